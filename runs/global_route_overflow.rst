global_route_overflow
=====================

The layout of the final run (``final``) went into detailed routing from a
global route that still had overflow, against the flow's own rule:

.. code-block:: text

   [INFO GRT-9038] Overflow: 4 tracks on 4 gcell edges, 0 edges short of tracks.
   M3             1478264        467271           31.61%             0 /  1 /  3
   M6             1165075        361312           31.01%             1 /  0 /  1
   [INFO GRT-9011] Tightest area (69.5, 188.1) (71.8, 190.4) um: 119% of what detailed routing can fill; 4.6% of the die is above 100%.

After the repair on global routes, ``congestion_repair.rpt`` listed five
edges, three at x 35.9 to 40.5 um and y 86.6 to 94.6 um, and two at the
south-west pin corner of ``u_win_l0_b1`` (x 57.6 to 61.0 um, y 154.5 to
155.6 um).

Diagnosis
---------

The nets through each overflowed edge were traced to their drivers and
loads on the routed database. The edges at x 36 to 40 um carry the shared
window write bus. Each of its bits is one net from an AO21 beside the
fill unit (x 28 to 33 um, y 110 to 128 um, under M7 band 0) to all eight
window macros, and its trunks to the list 1 row run south along the east
side of band 0 towards the first channel. The edges at the corner of
``u_win_l0_b1`` carry that macro's read data leaving the channel.

In the final run the clock chains of ``u_win_l0_b0`` and ``u_win_l0_b1``
also ran through both places. They were built as plain signal nets, so
they were routed on M3 like data, with vertical legs along x = 38.7 um and
x = 57.2 um that ended at the two macros' clock pins.

Fixes and attempts
------------------

Each attempt was judged at global route, in both passes: the first route,
and the incremental update after the repair on global routes. The figure
is the overflow in tracks, after repair in gcell edges.

=====  ===================================================  =======  ======
run    change                                               first    after
                                                                     repair
=====  ===================================================  =======  ======
final  before                                               4        5
r1     chains typed as clock nets, routed on M4 to M7,      0        0
       Z paths through the core middle
r2     r1 with the chain targets moved 18 ps later          1        3
r3     r1 with the targets taken again in each round of     1        1
       the chain search, and a thinned corridor along
       the write bus
r4     r3 and the channels thinned as well as their         2        5
       mouths
r5     r3 with a global placement density of 0.58 in        8        5
       place of 0.62
r6     r3 with a full global route after repair, up to      1        2
       100 rounds
r7     chains along the inner edge of their macro row,      1        2
       no corridor
r8     r7 with a 5% reserve on M5 to M7 in place of 10%     2        4
r9     corridor and chains along the row edges              0        0
r10    r9 with leaf clock clusters of at most 20 um, the    0        0
       release configuration
=====  ===================================================  =======  ======

Runs r4, r5 and r8 made it worse. Thinner channels and a lower density
pushed cells into the mouths and the middle band, and a smaller reserve
was filled at once by the same trunks, whose edges went to 31 of 31
tracks. A longer or full global route ended at the same one or two edges.
What cured it is keeping other wires and cells off the two trunks:

* Macro clock chains are clock nets (routed on M4 to M7), and a chain
  runs along the inner edge of its macro's row where that crosses no
  macro, so its last leg stays inside the channel.
* A corridor 12 um wide along the east side of band 0, between the two
  channel mouths, is held to 40% density during global placement, like
  the mouths.

The margin is small. The trunks stand at 30 of 30 tracks on single
edges, so a change of placement or clock targets can bring one or two
edges back. ``route_detail`` therefore stops unless the global route after
repair reports no overflowed edge.

=====================  =======================  ======================
figure                 final (before)           release_1_0 (after)
=====================  =======================  ======================
first global route     4 tracks (M3 3, M6 1)    0
after repair           5 gcell edges            0
detailed route         0 violations             0 violations
=====================  =======================  ======================

Runs r1 to r10 were made with the flow scripts of the working tree on
2026-12-23, from the placed database of the final run (r1, r2, r7, r8)
or from global placement (r3 to r6, r9, r10). The stage logs were read,
and the runs were not kept beyond this record. The release run repeated
r10 from a fresh clone and gave the same figures.
