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

Global route at the new outline
-------------------------------

Each attempt ran the committed stages from the one it changed up to global
route, on 4 threads. Overflow is counted in the global router's congestion
reports, before the repairs on global routes (first) and after them
(after repair). "Above 100%" is the router's share of the die routed above
what the detailed router can fill.

.. list-table::
   :header-rows: 1

   * - run
     - change, and the reason for it
     - first
     - after repair
     - above 100%
   * - ``gated_outline_1``
     - none (commit 0402905)
     - 1 edge
     - 1 edge, M6 at (128.25, 29.07) um, at u_win_l1_b2's write pins
     - 5.4%
   * - ``gated_outline_iter``
     - 100 rounds of congestion removal in place of 21 (the router had
       stopped early); global route only, on the same placement
     - 1 edge
     - not run
     - 5.4%
   * - ``gated_outline_channels``
     - window channels kept free of cells for global placement, because
       aligner registers stood in a channel at the write pins
     - 2 edges
     - not read (the next run replaced the report)
     - 6.8%, and setup -12.8 ps
   * - ``gated_outline_bus``
     - a buffer for each channel and bit of the window write bus, placed
       by the placer, because each bit ran over the banks on M6 at the
       height of the pins
     - 1 edge
     - 1 edge, in the aligner at (67.83, 111.72) um
     - 5.8%
   * - ``gated_outline_bus_mouth``
     - the same buffers fixed at the channel mouths, packed in six rows,
       because left free they stood beside the pins and the bus still
       crossed the banks between them
     - 3 edges
     - 33 edges, at the mouths
     - 5.6%
   * - ``gated_outline_bus_spread``
     - the same, eight buffers a row over 32 rows
     - 3 edges
     - 34 edges, at the mouths
     - 5.6%
   * - ``gated_outline_rc09``
     - placement swells cells where routes fill 90% of the tracks rather
       than 100%, to leave the repairs room
     - 0 edges
     - 2 edges, vertical, capacity 22 and usage 23, at the south-east
       corner of u_win_l0_b0 where its read bus leaves the channel
     - 3.7%
   * - ``gated_outline_rc09_fresh``
     - a full global route after the repairs in place of the incremental
       one, on the same database
     - n/a
     - 1 edge, at the same corner
     - 4.0%
   * - ``gated_outline_rc09_bus``
     - the 90% target with the placer's window write buffers
     - 1 edge
     - 3 edges
     - 5.4%
   * - ``gated_outline_rc09_root``
     - the 90% target with the wider clock spacing on the trunk alone,
       since the gated tree has twice the clock nets
     - 1 edge
     - 1 edge, at the same corner
     - 3.8%, and the ``clk`` register spread after the tree rose from
       16.4 to 23.9 ps (limit 25)

Every edge left is one track over, and the router reports free tracks on
each. The cause seen in every run is the window banks' pins: 256 read and
256 write pins on each bank's channel side take one M4 track each, and
their wires crowd the channel mouths and the rows above and below the pin
bands. The window buses, the tree and the repairs after it put the last
track over at varying places. The write bus buffers moved the crowding
into the mouths and were dropped, as was the trunk-only spacing for its
register spread. The flow keeps the 90% placement target, which gave the
least crowded die. Commit cc0390a let detailed routing start from at most
two overflowed edges (``route_overflow_listed`` in the flow settings) and
listed the overflow as open. That run (``release_1_1_try``, a fresh clone
at cc0390a) routed with 0 violations from its two edges.

Commit 833c5f2 then declared three register arrays of the target builder
in generate blocks, for sign-off's RTL check; the netlist is the same but
for those registers' names, and placement changed with them. The same flow
on it (run ``release_1_1_try2``, a fresh clone at 7d028b5, and the release
run) ended without overflow in both passes, with 3.9% of the die
above what detailed routing fills, so ``route_overflow_listed`` is 0 again
and detailed routing starts only from a global route without overflow.
The margin is small: another placement of the same design brought back
edges one track over.
