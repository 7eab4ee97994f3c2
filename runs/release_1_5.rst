Release 1.5: revision B1 of both grades
=======================================

Revision B1 changes the metal layers of both grades' revision B0 alone,
with B0's spare cells (``invermere_me_b1`` and ``invermere_me_1200_b1``).
It mends the BIST status read under ``rst_n`` and signs off shift with
``scan_en`` free. The design is described in the specification, section
Release 1.5: revision B1. Every figure below names its run:

=========================  =========  ===============================================
run                        commit     what
=========================  =========  ===============================================
``b1_bench``               ac6a00b    ``make b1-bench`` on the working build
``b0_scan_en``             5bbc5f3    sign-off's slack, sdc, constrained, exceptions,
                                      electrical and clocks on both B0 databases with
                                      the free shift reading, before B1 existed
``b1_stage``               63bcb46    the B1 stages and project checks of ``make
                                      signoff signoff_flags="--record -j 6"`` in the
                                      working build
``b1_record``              4e0fc8c    that run's sign-off of ``invermere_me_b1`` with
                                      ``--record``
``grade_b1_record``        4e0fc8c    ``signoff run signoff/invermere_me_1200_b1.toml
                                      --record -j 4`` on the same build, by hand,
                                      beside ``b1_record``
=========================  =========  ===============================================

Commits 63bcb46 and 4e0fc8c differ only in the two B1 sign-off
configurations. The make run's own sign-off of the grade was stopped after
three minutes, because it had read the configuration before the entry of
step 4 below, and was run again by hand as ``grade_b1_record``. The
earlier releases' final DEFs, B0's included, matched their signed-off MD5s
in the same build (``make release-defs``), and both B1 abstracts equal
release 1.2's byte for byte (``make b1-lef``). No release run from a fresh
clone was made for this release.

Fault and test
--------------

The results block of ``mbist`` cleared done, pass, fail and cycles on one
``clk`` edge when ``rst_n`` or a start arrived. The TAP captures the fields
whenever its copy of done, two ``tck`` flops behind, reads 1, so a capture
in those two edges took cleared fields under done 1. The bench's tap run
now finishes BIST, withdraws the request and reads MBIST_STATUS with
``rst_n`` falling at -6, 1, 10, 19.9, 30, 39.9 and 41 ns from the read's
first ``tck`` edge, then at four times with the request held, each read
checked for the result or zero (run ``b1_bench``)::

  B0 RTL:  ERROR at 12420.160 ns: MBIST_STATUS 0001000 after rst_n at 0.340 ns from the read's first edge, expected a045000 or 0
  B1 RTL:  reads under rst_n, request withdrawn: 6 kept the results, 1 read 0
           reads under rst_n, request held: 3 kept the results, 1 read 0
           BENCH PASS

The grade's RTL gives the same (0.420 ns on B0), and B1's synthesized
netlist passes. Each of four parts of the mend broken alone in a scratch
copy (the arm gating, the done clear, the fields' clear and the BIST failed
flop) failed the run with a faulty macro.

Steps
-----

1. The RTL change (``b1/rtl.patch``) and a first synchronizer group
   (``spare_g06``) were written against B0's RTL, and the bench passed on
   it. The stage then chose ``spare_g28``, the group nearest both ends of
   the crossing and the controller in both layouts, and the patch names it.

2. The first metal stage found nets by simulating 2,048 random patterns.
   In the grade the start term was met too rarely, and the copy that
   stood for it read an unrelated register. Sign-off's equiv check failed
   on 26 TAP capture registers and a netlist proof named the cell. The
   stage now takes 65,536 biased patterns, requires each copy's value to
   be met in at least 64 of them, and computes every changed register's
   next state again before routing. A new reset load on the copy of the
   shift-critical reset path cost 12 ps at 1.2 GHz, and new loads now go to
   the copy with the most setup slack. Leaving the unused tie-low cell of
   version bit 28 without a net counted it as removed, and the two tie
   cells now swap nets.

3. The direct proof of the final netlist against B1's RTL ran out of its
   1,200 s, and of 3,600 s, undecided, because the stages of B1's own
   synthesis no longer match a netlist that keeps B0's gates. The proof
   now takes two steps (``make b1-equiv``), both EQUIVALENT in run
   ``b1_stage``.

4. Read with ``scan_en`` free, sign-off first failed constrained on the
   layout's false path from ``scan_en`` to ``tck`` (run ``b0_scan_en``,
   ``clk to tck: no bound on the paths to u_tap.u_gate_dr_shift.u_cell/SE``),
   which the TAP gate's held test enable replaced, and then crossings on
   630 paths from the functional inputs to their port registers in shift.
   Those inputs are listed for shift alone with their reason.

Figures
-------

Runs ``b1_stage`` (stages and project checks), ``b1_record`` and
``grade_b1_record`` (sign-off):

=====================================  ==========================  ==========================
figure                                 1.06 GHz                    1.2 GHz
=====================================  ==========================  ==========================
spare cells in use                     25                          25
pins rewired                           78                          81
nets routed again                      53                          53
overflow, routing violations           0, 0                        0, 0
cells added, removed, moved, resized   0, 0, 0, 0                  0, 0, 0, 0
largest loss against B0                1.0 ps (setup, shift SS)    none
new paths, setup SS / hold FF          +347.1 ps / +16.0 ps        +114.2 ps / +13.5 ps
``scan_en`` setup slack, SS            4,984 ps                    5,050 ps
``scan_en`` hold slack, FF             +45.4 ps                    +16.6 ps
IR drop, VDD and VSS                   2.22%, 1.88%                1.76%, 1.48%
busy power                             103.4 mW                    117.0 mW
=====================================  ==========================  ==========================

The stage's own timing compares every mode and corner with B0's final
extraction and stops on a loss of more than 2 ps or a new path that
misses; the new-path slacks above are the worst through the spare cells
in use, in the router's timer. The losses are sign-off's, against B0 read
with ``scan_en`` free (run ``b0_scan_en``). At 1.06 GHz the loss is on
the start's own worst shift path (``rst_n`` through the reset bypass to
``u_mbist.param_miss[0]``), whose cells the change did not touch; its
reset gate sees about 0.1 fF more from rerouted neighbours (not traced
further). ``scan_en`` reaches 13,846 scan flop enables and 463 clock gate
test enables, which the held reading never timed.


Not checked
-----------

* No release run from a fresh clone was made, so this release is signed
  off on the working build. Its inputs are committed and ``make`` rebuilds
  it, but the rebuild was not repeated in an empty folder.
* The spare synchronizer flops are off the scan chains and have no reset,
  and their stuck-at faults are not tested by scan.
* A new BIST run now waits for two ``tck`` edges after done falls, which
  the bench covers only with ``tck`` running; a stopped ``tck`` was not
  simulated.
* The ring's STATUS bits done and failed are synchronized into
  ``clk_ring`` one by one, so a read in the ring cycle in which ``rst_n``
  clears both can show one old and one new (argued from the RTL, not
  simulated). The interface specification gives the lag of up to three ring
  cycles.
* Revision B0's configurations still sign off shift with ``scan_en`` held.
* A probe for this release ran the bench's resets run with other seeds:
  ``+test=resets +seed=2`` and ``+seed=3`` fail on the RTL of every
  release since 1.1, B1 included (``reset at 7: response 81250125``, a ring
  response that carries its own header word as data after a reset, then
  lambda-loaded reading 1). The sign-off bench runs seed 1, which passes.
  The README's Known weaknesses gives the cause, in the testbench's ring
  driver.
* The direct proof of the final netlist against B1's RTL stays undecided.
