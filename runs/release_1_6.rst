Release 1.6: revision B2 of both grades
=======================================

Revision B2 changes the metal layers of both grades' revision B1 alone,
with B0's spare cells (``invermere_me_b2`` and ``invermere_me_1200_b2``).
It completes the mend of the BIST status read. The design is described in
the specification, section Release 1.6: revision B2. Every figure below
names its run:

=======================  =========  =====================================================
run                      commit     what
=======================  =========  =====================================================
``b2_first``             none       the first RTL and metal change on the working
                                    build, with Test-Logic-Reset joined to the TAP's
                                    copy ahead of ``spare_g28``
``b2_stage``             8556c8b    the B2 stages of both grades on the working
                                    build, the two-step proof and sign-off's
                                    ``--only`` run of 20 checks on the 1.06 GHz
                                    revision (``b2_subset``)
``b2_bench``             8556c8b    the bench's two new runs on release 1.5's and
                                    B2's RTL of both grades and on B2's synthesized
                                    netlist, and five broken copies of the mend
``release_1_6_build``    f9e00dd    ``make signoff signoff_flags="--release --record
                                    -j 8"`` from a fresh clone with an empty build
                                    folder and an empty ``HOME``; it built and checked
                                    every configuration and stopped at sign-off
``b2_record``            f9e00dd    ``signoff run signoff/invermere_me_b2.toml --record
                                    -j 6`` on that build
``grade_b2_record``      f9e00dd    ``signoff run signoff/invermere_me_1200_b2.toml
                                    --record -j 5`` on that build, beside ``b2_record``
``release_1_6``          b95fea3    ``make signoff signoff_flags="--release -j 8"``
                                    from a fresh clone with an empty build folder and
                                    an empty ``HOME``
=======================  =========  =====================================================

Faults and tests
----------------

Revision B1 armed the controller when ``request_seen && !done_seen``. A
low ``done_seen`` only shows that the TAP's copy of done read low two
``clk`` edges earlier. When done rose just before a ``tck`` edge that the
read's first edge, and ``rst_n`` cleared it 1 ns later with the request
held, the TAP's first synchronizer stage already held the one, the held
request armed the controller as soon as the reset ended, and the start
cleared and counted the fields while the TAP's copy rose, so the capture
two edges later took them under done. B1 also cleared done when a request
was seen, before the start, so a TAP reset in the wait left neither a run
nor the results.

The bench's tap run now holds two more runs, each also run alone (run
``b2_bench``). ``bist_end_reset`` moves the read's first edge from -6 to
+22 ``clk`` cycles around the end of a run, in steps of at most 2, with
``rst_n`` 1 ns after it for 8 cycles and the request held, and each read
must be the whole result or zero. ``bist_request_trst`` applies ``trst_n``
for 3 ``tck`` cycles at every ``clk`` cycle from a request's update edge to
two past the first start, after a finished run, and each outcome must be
no run with the results held (MBIST_STATUS and the ring's STATUS) or an
abandoned run::

  release 1.5 RTL:  ERROR at 3784.400 ns: bist_end_reset: MBIST_STATUS 01a1000 at 11.24 clk cycles from the end of the run, expected a045000 or 0
                    ERROR at 5124.400 ns: bist_request_trst k 1: MBIST_STATUS 0000000 with no run begun, expected a045000
  B2 RTL:           15 reads kept the results, 2 read 0, from -6.07 to 23.29 clk cycles in steps of at most 1.96
                    63 k with no run, 2 withdrawn in the closed-port cycles, 3 abandoned, first run at k 66
                    BENCH PASS

The grade's RTL gives the same (MBIST_STATUS 0201000 at 11.60 cycles on
release 1.5; first run at k 75 on B2), and B2's synthesized netlist passes
both. The tap run takes 10.4 s of the sign-off build of the bench, against
about 5 s before.

Each of five parts of the mend was broken alone in a scratch copy of B2's
RTL:

==========================================  ==================================================
broken part                                 result
==========================================  ==================================================
``done_shown`` follows its target at once   ``bist_end_reset`` fails (01a1000 at 11.24 cycles)
the arm ignores ``done_shown``              ``bist_end_reset`` fails (01a1000 at 11.24 cycles)
done clears when a request is seen          ``bist_request_trst`` fails at k 1 (0000000)
the target ignores a waiting request        ``bist_request_trst`` fails, no run ever begins
no Test-Logic-Reset term on the returned    the bist and tap runs fail: ``done_shown`` stays
copy                                        unknown in four-state simulation and BIST never
                                            starts
==========================================  ==================================================

Steps
-----

Step 1, the first change (run ``b2_first``)
   The first RTL held ``done_seen`` high in Test-Logic-Reset by an OR of the
   TAP's copy and a decode of the TAP's state ahead of ``spare_g28``'s first
   flop. Sign-off's crossings check refused it::

     fail synchroniser/u_tap.bist_req: logic ahead of spare_g28.u_flop_0 joins u_sync_bist_done.stage2_q, u_tap.state[0], u_tap.state[1] and 2 more and can glitch

   The decode can pass through 0000 while the state changes, and a pulse
   taken by the synchronizer would let ``done_shown`` fall before the TAP
   had its rise. The term moved into a register of ``tck``, the second flop
   of ``spare_g27``, so one flop feeds each synchronizer. The return takes
   one ``tck`` period more, and the first start after a request moved from
   k 46 to k 66.

Step 2, the proof (run ``b2_stage``)
   The second step of the proof, the final netlist against B2's synthesized
   netlist, ended INCONCLUSIVE (exit 2) in both grades and named
   ``spare_g27.u_flop_0``'s data. The change took the request term from
   ``arm_wait``'s old input, which holds the reset, and B2's RTL did not
   gate ``request_seen`` with it, so the target of ``done_shown`` differed
   in the first cycle of a reset. The stage's own check on random words had
   passed, because it states the intent in the start's nets. B2's RTL now
   gates ``request_seen`` with the reset, and both steps give EQUIVALENT in
   both grades (7.6 s and 7.1 s for the second).

Step 3, the metal change (run ``b2_stage``)
   ``flow/revision_b2.tcl`` takes 14 spare cells in each grade:

   ================  ===============================  ===============================
   figure            1.06 GHz                         1.2 GHz
   ================  ===============================  ===============================
   spare cells       ``spare_g27`` 9 (2 flops),       ``spare_g27`` 12 (2 flops),
                     ``spare_g28`` 2, ``spare_g33`` 3  ``spare_g33`` 1, ``spare_g37`` 1
   farthest cell     45.2 um from its anchor          46.6 um from its anchor
   pins rewired      37                               38
   nets routed       36                               36
   overflow          0                                0
   routing           0 violations                     0 violations
   ================  ===============================  ===============================

   The inverter and NOR2 cells of ``spare_g27`` and ``spare_g28`` were taken
   by B1 and the first gates, so the TAP side's gates come from the next
   groups. The stage's timing check, with the router's extraction,
   against B1:

   .. code-block:: text

      mode     corner setup_start  setup  hold_start  hold  new_setup  new_hold
      1.06 GHz
      func     ss       77.4       77.4     23.0      23.0    346.5      44.8
      func     ff      272.4      272.4      8.5       8.5    624.0      16.0
      shift    ss      200.5      201.1     23.0      23.0    468.0      44.8
      1.2 GHz
      func     ss       50.2       50.2     18.8      18.8     98.5      40.9
      func     ff      193.4      193.4      8.2       8.2    423.1      13.5
      shift    ss      246.0      246.0     18.8      18.8    475.1      40.9

   Capture and mbist read as func. Sign-off's ``--only`` run of 20 checks
   on the 1.06 GHz revision (``b2_subset``) passed all 20, among them
   crossings 14 of 14, frozen 5 of 5, equiv, rtl, slack 96 of 96,
   electrical, DRC and LVS.

Step 4, the release build (run ``release_1_6_build``)
   ``make signoff signoff_flags="--release --record -j 8"`` from a fresh
   clone at f9e00dd, with an empty build folder and an empty ``HOME``,
   rebuilt releases 1.1 to 1.5 and both B2 revisions in 25 minutes. Both
   B1 DEFs equal their signed-off MD5s (65cb77cf, 68851752) and both B2
   DEFs equal the working build's (ec31b08d, 6fe28f11). Every project check
   of both B2 revisions passed: ``b2-bench``, both steps of the proof
   (EQUIVALENT), the spare check with the 39 cells in use, the views and
   their check, scan shift through 16 chains, BIST, the four-state reset
   run reading 0x44D45001, the clock gate checks, the figures, power and the
   final floorplan check. Sign-off then refused the run::

     SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

   Runs ``b2_record`` and ``grade_b2_record`` signed off both revisions on
   that build with ``--record`` (``SIGNOFF PASS``, 30 passed each) and
   wrote their rows of ``runs/signoff.csv``, committed in b95fea3.

Step 5, the release run (run ``release_1_6``, commit b95fea3)
   Commit b95fea3 adds the record rows and the documents to f9e00dd and
   changes no build input. Its release run from a fresh clone, with an
   empty build folder and an empty ``HOME``, took 92 minutes and ended
   with exit 0. The final DEFs of releases 1.1 to 1.4 equal their
   signed-off MD5s (``make release-defs``), and those of release 1.5
   (65cb77cf, 68851752) equal its signed-off build's, checked by hand with
   the two lines that ``signoff/release_defs.md5`` now holds for them. The
   B2 DEFs equal the working build's (ec31b08d, 6fe28f11), every project
   check of both revisions passed as in step 4, and both B2 abstracts
   equal release 1.2's byte for byte::

     SIGNOFF PASS invermere_me_1200_b2: 31 passed; not applicable: antenna, levels, faults
     SIGNOFF PASS invermere_me_b2: 31 passed; not applicable: antenna, levels, faults
     b2-lef: b2's abstract equals release 1.2's byte for byte
     b2-lef: grade_1200_b2's abstract equals release 1.2's byte for byte

   The record check compared 21 of 21 figures in each, and every figure
   below is the same in the record runs and the release run.

Figures
-------

Run ``release_1_6`` (equal in runs ``b2_record`` and ``grade_b2_record``)
against B1's sign-off (runs ``b1_record`` and ``grade_b1_record``):

=====================================  ==========================  ==========================
figure                                 1.06 GHz                    1.2 GHz
=====================================  ==========================  ==========================
setup SS, func / shift                 +86.7 ps / +221.1 ps        +57.4 ps / +246.4 ps
hold SS / FF, every mode               +22.7 ps / +8.1 ps          +18.4 ps / +7.7 ps
largest loss against B1                1.7 ps (setup, func TT)     1.6 ps (hold, shift SS)
nets rerouted (sign-off)               34                          34
IR drop, VDD and VSS                   2.22%, 1.88%                1.76%, 1.48%
busy power                             103.4 mW                    117.0 mW
bench RTL simulation                   14.4 s                      16.7 s
mutants caught                         27 of 30                    27 of 30
=====================================  ==========================  ==========================

The losses are within the stage's 2 ps tolerance. The grade's hold loss is
on shift at SS, which the stage's own timer read as unchanged (18.8 ps),
and its path was not traced. The third surviving mutant, new in B2, holds
the SI pin of ``done_shown``'s flop at 1 while its SE stays on the tie-low
net, which no test can observe (argued, not proved).

Not checked
-----------

* A stopped ``tck`` was not simulated. The bench runs ``tck`` at 20 ns
  throughout, so the claim that a read gives the whole result or zero with
  ``tck`` stopped rests on the handshake's argument.
* The four spare flops are off the scan chains and have no reset, and
  their stuck-at faults and those of the gates feeding them are not tested
  by scan.
* ``done_shown`` settles after power-up only once the TAP is clocked in
  Test-Logic-Reset. The bench does this after ``trst_n``; a power-up with
  ``tck`` still and a BIST request is impossible, because the request needs
  ``tck``.
* The direct proof of B2's final netlist against its RTL was not run.
* The ring's STATUS done and failed bits are still synchronized one by
  one (argued from the RTL, not simulated).
