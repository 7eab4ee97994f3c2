Three lanes at the fixed outline, first sign-off
================================================

The three-lane netlist (83,082 cells) was laid out on the 276 x 199.8 um
core and reached GDS with 0 router violations. The router's own timing
gave +30.0 ps setup and +7.1 ps hold. The routed utilization was 52.72%
and SLVT 5.6% of cells. Global routing ended with 61 tracks of overflow on
60 gcell edges, which detailed routing cleared.

The whole sign-off then ran once (``signoff run`` at commit 4948031, 41
minutes):

::

   SIGNOFF FAIL invermere_me (not signed off): 24 passed; failed: gatesim,
   crossings, electrical, goals, record
   PASS  slack        96 of 96 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   figures: setup_slack_ns=0.038962 hold_slack_ns=0.007278 power_mw=114

Every mode met setup and hold at SS and FF with extracted parasitics,
and routing, DRC, LVS, equivalence, the RTL match, coverage and mutants
passed. The failures and their causes:

=============  ==============================================  ===============================
check          report                                          cause and fix
=============  ==============================================  ===============================
gatesim        ``ERROR at 1.625 ns: res_last 1 on beat 0``,    The testbench judged the result
               final netlist, every run, from seed 3           port of a random start state
                                                               before reset had acted. It now
                                                               waits for the first reset.
crossings      3 crossings with no entry (``bist_fail_any``,   The list named old sources. The
               ``u_mbist.bist_active``)                        entries now match the design.
crossings      ``scan_out[15] takes u_ring.cross_data``        A chain ends on the ring's held
                                                               data. Listed as scheme other
                                                               towards the scan outputs.
crossings      ``in mode mbist, rst_n to u_fill.port_taken:    Synthesis merged the test-mode
               stage 1 of 2``                                  reset bypass into the reset OR,
                                                               so case analysis could not
                                                               block the pin. The bypass is
                                                               now a library gate kept whole.
electrical     ``5 ports meet logic with no buffer``           Ports are buffered at placement.
goals          ``bench_step_cycles: 192 (at most 128)``        Three lanes take three passes.
                                                               Open (Release notes, section
                                                               Release 1.1).
record         no row in ``runs/signoff.csv``                  The next run records.
=============  ==============================================  ===============================

The IR check in this run fed each rail over its 44 pin shapes on M9,
because the bump sources were not yet in the configuration, so its pass
does not stand for the bump map. The next run takes the bump sources.
Power over the busy window (15,768 to 15,948 ns of the workload run) was
114 mW, with the macros' figures added as estimates.
