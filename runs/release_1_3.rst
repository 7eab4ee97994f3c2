Release 1.3: the 1.2 GHz grade
==============================

The grade is release 1.2's function laid out anew at 833 ps in release
1.1's floorplan, with its own constraint set (``constraints/grade_1200``),
its own layout settings (``flow/grade_1200.tcl``) and its own build folder
(``build/grade_1200``). Every figure below is the router's own, at SS,
from the run named beside it, unless a line says otherwise. The steps ran
on the working tree before the commits that hold their scripts. The
layout repeats exactly whatever the thread count: runs ``grade_threads``
on 4, 5, 6 and 8 threads gave the same figures at every stage.

Trial at 833 ps
---------------

Run ``grade_trial`` (commit 4ef82c4 with the grade's constraint set)
synthesized release 1.2's RTL at 833 ps and placed it through scan
stitching and detailed placement on release 1.1's floorplan, before any
closure work. Synthesis gave 70,204 cells, 13,913 of them registers, and
25,444.2 um2 with the macros, against 68,972 cells and 25,350.6 um2 for the
ECO's RTL at 943 ps. Its estimate missed 833 ps by 8 ps.

The worst paths at SS after detailed placement, with scan flops, clock
gates, 5% OCV and 28 ps of uncertainty, on placement parasitics and ideal
clocks (``make grade-unit-paths``), were the same in func, capture and
mbist:

.. code-block:: text

   unit_paths: place_detail, mode func at SS, 317 endpoints within 50 ps of failing
   unit                    worst ps  failing     TNS ps  worst path
   u_build                    -13.9       10      -68.5  u_build.phase_y[0][1] -> u_build.prediction[0][7][7]
   u_align                     -4.5        3       -8.4  u_align.g_lane[1].u_lane.bottom_blend[30] -> ...prediction[30]
   u_rate                      10.7        0        0.0  u_rate.lambda[0] -> u_rate.product_low[2][18]
   u_ctrl                      13.8        0        0.0  u_align.pass_num[0] -> u_ctrl.lane_cost[1][21]
   ports                       44.4        0        0.0  u_fill.win_ready -> win_ready

Worst slack -13.9 ps, TNS -76.8 ps. No macro path came within 50 ps of
failing. The target builder's interpolation and the lanes' interpolation
were the only misses. The controller's compare, the rate estimator and the
ports had 10 to 44 ps in hand.

Closure steps
-------------

Step 1, threshold swap (run ``grade_swap``)
   Setup repair after the tree and on the global routes allowed threshold
   swaps alone (``setup_moves`` ``vt_swap``). After the tree the worst
   slack was -42.6 ps before repair, and the swap of 13,740 cells left the
   target builder's ``row_blend`` registers 7.9 ps short. On the global
   routes the swap took the block from -27.2 ps (TNS -497.6 ps) to
   -17.0 ps (TNS -35.4 ps). The last misses were the target builder's
   horizontal interpolation, whose wide sample select (``row_group``,
   cycle[1:0] ANDed with the width mask) started from the build timer's
   carry through 16 levels of logic. The repair's 1,103 hold cells on the
   global routes left eight gcell edges one track over, inside the window
   channels beside the macro pins.

Step 2, placement of the critical units
   Not applied. The misses of step 1 started and ended inside the target
   builder, and their wires carried at most 25 fF except the select's own
   fanout. The time went to logic depth (a select with 24 loads, then the
   interpolation adders), which moving the unit would not shorten.

Step 3, restructuring (run ``grade_restructure``)
   The grade's RTL patch (``grade_1200/rtl.patch``) keeps ``row_group`` in
   a register of its own, clocked beside the build timer and loaded with
   the next cycle's value, so that it equals cycle[1:0] ANDed with the mask
   in every cycle and the select starts from a flop. Two flops are added,
   and synthesis gave 69,448 cells and 25,393.8 um2. The target builder is
   off the step loop, and no stage was added anywhere. For the overflow,
   the placement thinning at the channel mouths was extended over the
   channels themselves (``channel_thinning``). On the global routes the
   swap took the block from -39.2 ps (TNS -1,806 ps) to -9.5 ps
   (TNS -41.6 ps), with no overflow. The last misses were the target
   builder's bank select (``arrive_bank``, one SDFHx1 driving the select of
   four banks' read data, 95 ps from clock to output) and the fill ready
   register, 0.3 ps from its port budget.

Step 4, upsizing (run ``grade_size``)
   Setup repair was then allowed to size cells as well (``setup_moves``
   ``vt_swap size``). On the global routes the block went from -24.9 ps
   to +10.4 ps with hold +8.5 ps, but two gcell edges overflowed by one
   track, one at the pin edge of ``u_win_l1_b2`` and one at its channel's
   mouth, on nets of the shared window write bus.

Step 5, channel density (run ``grade_channels``)
   The channels got a placement blockage of their own at 20% density,
   apart from the mouths at 40%. The global route after repair ended with
   no overflow, +31.8 ps of setup (TNS 0) and +8.0 ps of hold on global
   route parasitics, and detailed routing ended with 0 violations. The
   clock balance stage then resized 53 tree cells, bringing the ``clk``
   register spread from 25.7 ps to 16.3 ps, and its incremental global
   route, which rerouted the 6,564 nets that the resizing and legalization
   touched, ended with eight gcell edges over. The grade's settings stop
   there.

Step 6, clock balance on the routed block (runs ``balance_held`` to ``balance_default_rule``)
   Legalizing the resized cells had moved 3,059 neighbours, because the
   repair on global routes had legalized without cell padding and the
   balance restored it. With unchanged cells held, only the 127 nets of
   the changed cells were rerouted, but eight edges were still over, all on
   one trunk net with the tree's non-default rule (``clknet_4_2__f_clk``).
   Leaving cells on such nets at their size, and setting the global
   route's layer adjustments for the incremental route, ended without
   overflow on this database. The clock balance and hold ECO stages were
   also found reading a congestion report left by an earlier run, and now
   delete it first. On the later placement of step 8, keeping the trunk
   cells at their size left the spread at 27.2 ps against 25 ps, and
   allowing them gave 21.1 ps with two trunk edges over. The nets of the
   resized cells that carry the non-default rule (12) are therefore routed
   again with the default rule: spread 21.0 ps once routed, no overflow,
   0 routing violations.

Step 7, power grid (runs ``grade_ir_first`` and ``grade_grid``)
   Measured first on the routed database of step 5 with the release grid,
   at the grade's busy power of 118.4 mW (sign-off's power and ir checks
   alone), the drop was 2.506% on VDD (17.5 mV at ``u_cur_0``) against
   2.4%, and 2.122% on VSS. Away from the current-block macros the worst
   VDD drop was 1.43% (10.0 mV beside ``u_prm``). M8 was widened to
   2.0 um and the current-block macros got a grid of their own with M5
   (0.216 um) and M6 (0.576 um) straps at a 2.7 um pitch, joined to their
   M4 pins and to the M7 pair west of M7 band 4. Its first version met the
   core grid's vias on that pair and left 64 V6 cut spacing faults (the
   router's DRC check on the grid alone); the grid's west margin of 2.04 um
   takes the whole pair and left none.

Step 8, rows at the pin edges (runs ``grade_rows``)
   With the new grid the global route after repair ended with one edge
   over at ``u_win_l1_b2``'s pin edge (capacity 2, usage 3), on 4, 5, 6 and
   8 threads alike, and a full global route of the repaired block left the
   same edge. Channel density 10% (in place of 20%) had cleared it on the
   grid before, not on this one. The rows now stop 3 um from the macros'
   west and east edges in place of 2 um, so that no repair cell stands
   next to the pins: no overflow, +12.8 ps setup and +8.6 ps hold on global
   routes. At 4 um the overflow moved into the middle band (two edges).

Step 9, release 1.2's pins (run ``grade_pins``)
   The first sign-off run of the grade (``grade_signoff_first``) failed
   ``frozen``: the pin placer had placed the pins anew for the grade's
   netlist, so 521 pins moved and 504 changed their order against release
   1.2. The floorplan now copies release 1.2's pins (shapes, layers and
   places) from release 1.1's floorplan DEF when a pin source is given, and
   the copied PINS section equals the source byte for byte. With those
   pins the global route after repair again ended with one edge one track
   over at ``u_win_l1_b2``'s pin edge (capacity 6, usage 7, +14.0 ps setup,
   +8.2 ps hold, 28,302 um2). This is the fourth placement on which that
   spot decided the overflow, after channel thinning to 40%, 20% and 10%,
   rows 3 and 4 um from the pin edges and a full global route of the
   repaired block. It stays open, listed in ``signoff/pending`` with the
   grade's ``route_overflow_listed`` at 1, and detailed routing starts from
   it.

====================  ========  ========  =======  ========  =========  =========  =======
step                  WNS ps    TNS ps    hold ps  overflow  area um2   SLVT       run
====================  ========  ========  =======  ========  =========  =========  =======
trial, placed         -13.9     -76.8     n/a      n/a       27,763     n/a        grade_trial
1 swap, repair        -7.4      -11.7     +7.6     n/a       28,134     12.0%      grade_swap
1 swap, global route  -17.0     -35.4     +8.1     8 edges   28,195     not read   grade_swap
3 restructure, GR     -9.5      -41.6     +8.2     0         28,171     24.1%      grade_restructure
4 upsizing, GR        +10.4     0         +8.5     2 edges   28,234     not read   grade_size
5 channels, GR        +31.8     0         +8.0     0         28,279     21.8%      grade_channels
5 clock balance       not read  not read  not read 8 edges   not read   not read   grade_channels
====================  ========  ========  =======  ========  =========  =========  =======

Setup and hold of each step are at SS on placement (repair) or global route
(GR) parasitics. Area is cells, taps and macros, against 28,358 um2 at 53%
of the 53,504 um2 core. The SLVT share is the stage's own check, which
stops the stage above 32%; where a stage stopped on overflow the check was
not reached.

Not checked
-----------

No sign-off item of the grade has run except ``lock``, ``design`` and
``bench`` (run ``grade_bench``: 17 of 17 items, step 192, loop 14,
0.8703 jobs a microsecond, BIST 2,564 cycles, all twelve runs at 833 ps).
Setup and hold at FF, every mode's sign-off timing, the IR drop at the
grade's power, the abstract comparison, equivalence and the project's
netlist checks wait for a routed database that passes every stage.
