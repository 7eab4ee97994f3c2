release_1_1_first_pass
======================

These are the first layouts of the gated design: RTL commit 10a8100, which is
the release 1.1 RTL freeze, with the flow of commit 372064a.

Synthesis
---------

Synthesis keeps 464 of the RTL's 534 clock gates. The other 70 clock only
the line buffer's unread columns 41 to 47, and those registers were removed
as unread in release 1.0 too. Registers are counted by the synthesized cell
type of each register name: an enable flop (``$_DFFE``, ``$_SDFFE``) holds
through a multiplexer.

=============================  ===============  ===============
figure                         release 1.0      release 1.1 RTL
=============================  ===============  ===============
registers                      13,904           13,904
clock gates                    0                464
flops behind a gate            0                9,736
enable flops (multiplexers)    11,546           2,101
cells synthesized              83,205           68,542
=============================  ===============  ===============

The release 1.0 figures come from run release_1_0. The 9,445 multiplexers
removed and 9,736 gated flops come from the synthesized netlist of commit
10a8100 (gate hold check and the cell type count above).

First routed pass at the release 1.0 outline (276 x 200 um core)
-----------------------------------------------------------------

Run ``gated_first_pass``. The stages to global route ran as committed.
Global route ended with 4 overflowed tracks on 4 edges near the aligner, so
the flow's own check stopped detailed routing. To measure the routed area
that fixes the new outline, route_detail, clock_balance, eco and final were
run from a copy of the scripts without that one check. Detailed routing
then ended with 0 violations.

.. code-block:: text

   cts: clk register spread 15.5 ps (343.2 to 358.7 ps) over 13721 flops, 9681 of them behind 462 gates, limit 25 ps
   scan_stitch: 13851 flops in 16 chains, lengths 865 866, 465 clock branches, 463 lockup latches
   repair: shift hold at FF on 13851 of 13851 scan inputs, worst 8.1 ps
   FIGURE register_spread_clk_ps     19.1           limit <= 25.0            PASS
   FIGURE macro_lead_ps              38.7-65.6      limit 30.0 70.0          PASS
   FIGURE utilization_pct            51.32          limit 53 +/- 1           FAIL
   FIGURE routed_area_um2            28297          limit none               RECORD
   FIGURE hold_buffers               2885           limit none               RECORD

Setup and hold from the router's timer were +89.7 ps and +8.2 ps on the
final database, and the worst clock gate enable path had +191.1 ps in func,
capture and mbist (gate clock at 272.9 ps against 339.0 ps at its flops) and
+684.9 ps in shift. The routed spread was 36.9 ps before the clock balance
stage resized 38 tree cells. Utilization fails at this outline, which is
why the outline is fixed again.

Pass at the new outline (276 x 193.86 um core)
-----------------------------------------------

Run ``gated_outline_1``, ``make final`` from commit 372064a with the core
height taken from the routed area at 53%. The core height in the flow
settings uses the first pass's area of cells, taps and macros (28,324 um2
from the router's report).

.. code-block:: text

   cts: clk register spread 16.4 ps (323.8 to 340.2 ps) over 13707 flops, 9681 of them behind 462 gates, limit 25 ps
   scan_stitch: 13837 flops in 16 chains, lengths 864 865, 465 clock branches, 461 lockup latches
   repair: 79400 cells, 3714 SLVT (4.7%, limit 32%)
   [INFO GRT-9038] Overflow: 1 tracks on 1 gcell edges, 0 edges short of tracks.
   Error: route_detail.tcl, 12 route_detail: the global route after repair has 1 overflowed gcell edges

After repair, setup was +38.1 ps and hold +8.8 ps on placement estimates.
At global route, setup was +15.9 ps and hold -6.8 ps (hold is mended by the
eco stage on the routed database, which was not reached). The one
overflowed edge is horizontal, capacity 5 and usage 6, at (128.25, 29.07)
um. The run stopped there, so this outline has no routed database, no
sign-off run and no power, drop or hold figures at FF.

Not run
-------

Detailed routing at the new outline, the hand-off views, ``make signoff``
and the release run, ``make power`` on a gated database and the netlist
checks on a gated final netlist from the committed flow. The overflow was
not worked on at this outline.
