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
