Global-route overflow at the list 0 channel
===========================================

The three-lane netlist on the 276 x 199.8 um core reached detailed routing
with overflow left by global routing, which the detailed router then
cleared with 0 violations:

::

   [INFO GRT-9010] 80 gcell edges exceed the adjusted capacity by 81 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (57.0, 147.1) (59.3, 149.3) um: 113% of what detailed routing can fill
   [INFO GRT-9010] 75 gcell edges exceed the adjusted capacity by 76 tracks; all have free tracks.

The second line of 76 tracks is the figure after the repair on global
routes. Detailed routing must start from a global route without overflow,
so this run was judged at global route and was not taken further.

Where
-----

The gcell usage of the routed global database was read layer by layer and
drawn as maps of demand over capacity. After repair, the overflowed gcells
were spread over the layers as follows:

======  =====  =====  =====  =====  =====  =====
layer   M2     M3     M4     M5     M6     M7
======  =====  =====  =====  =====  =====  =====
tracks  2      13     23     7      27     4
======  =====  =====  =====  =====  =====  =====

Nearly all of it lies at the west channel of the north row, between
``u_win_l0_b0`` and ``u_win_l0_b1``:

- a block of cells under ``u_win_l0_b1`` (x 44 to 90 um, y 128 to 153 um),
  in front of the channel's mouth, where M4 and M6 are above 80% over the
  whole area and overflow on the gcells of the M5 straps (x 55.9 and
  61.6 um), whose via stacks take M3 and M4 tracks;
- the column of gcells along the pin edge of ``u_win_l0_b1`` (x 60.4 um,
  y 155 to 180 um) on M6, which carries the wires that cross the macro
  eastwards;
- the same column on the pin edge of ``u_win_l0_b2`` and ``u_win_l1_b2``
  (x 128.3 um), and the mouth of the south row's east channel
  (x 129 to 133 um, y 48 um).

Cause
-----

Every window bus leaves its channel through the mouth, and the placer put
logic in front of each mouth at the same density as in the open band
(3,200 to 4,300 cells in each of the four mouth areas below). Those cells
use the lower layers just where the buses turn out of the channel. M5 to
M7 over the macros have no pins, yet global routing kept the same 20% of
them in reserve as on M2 to M4.

Fix
---

Two changes were made, both in the flow scripts:

- Global placement (``place_global.tcl``, sizes in ``settings.tcl``)
  places a partial blockage of 40% density in front of each facing pair
  of window banks, from the centre of one bank to the centre of the other
  and 25 um deep. The blockages are removed after global placement,
  because detailed placement rejects the taps under them (DPL-0033).
- Global routing (``route_global.tcl``) reserves 10% of M5 to M7 instead
  of 20%. M2 to M4 keep 20%, and the placer still reads 20% on every
  layer.

The cells placed in each mouth area by global placement:

=======================  ======  ======
mouth area               before  after
=======================  ======  ======
list 0, west channel     3,949   1,802
list 1, west channel     3,165   1,343
list 0, east channel     3,737   1,573
list 1, east channel     4,283   1,439
=======================  ======  ======

Each variant was taken from the previous run's databases through global
route only, with the router's own timing at SS after the repair on
global routes:

==============================  ==========  ===========  ======  ======  ======
variant                         first       after        WNS     TNS     hold
                                route       repair
==============================  ==========  ===========  ======  ======  ======
previous run                    81          76           +26.2   0       +7.7
mouths at 40%                   58          42           +19.1   0       +6.8
M5 to M7 at 10%                 3           5            +35.1   0       +7.7
both (kept)                     4           3            +50.1   0       +7.3
both, M5 to M7 at 5%            3           3            +52.3   0       +7.0
both, 50 rounds forced          4           3            +50.1   0       +7.3
==============================  ==========  ===========  ======  ======  ======

Overflow is in tracks and timing in ps. The utilization at global route
was 53.0% (29,223 um2 over the 55,144 um2 core).

The mouths alone removed the block of overflow under ``u_win_l0_b1``, and
what they left lies mostly along its pin edge. The lighter reserve on M5
to M7 clears most of that. With both, three tracks remain, one on M6 at the pin edge of
``u_win_l0_b1`` (60.4, 171.0) and two on M3 at its south-west corner
(59.3 and 60.4, 154.5), which lies in the macro halo and holds no cells. A
smaller reserve and more rounds of the router did not remove them.

Macro clocks
------------

Every macro's clock target was the mean arrival of the whole ``clk`` tree
less 50 ps (237.2 ps in the previous run), because after port buffering
and repair no register sits on a net of a macro pin, so the search for
the registers around a macro finds none. ``u_win_l0_b0`` and
``u_win_l0_b1`` were clocked 85 to 100 ps after their target in both
runs. Trying 24 taps instead of 8 chose the same taps, so the search is
not what limits them. The likely limit is the repeater chain from the tree
to the north-west corner, which is slower than the lead it must give. ``u_win_l1_b2`` was 47 ps early at the
tree and 157 ps early on extracted parasitics in the previous run. The
tree script was left unchanged.

Not done
--------

The flow was not taken to detailed routing or GDS, because three tracks of
overflow remain. There is no DRC count, no extracted timing and no
``check-figures`` result for these scripts. The variants were run with the
scan stitching of the previous run. Placement varies from run to run: the
committed script, run once more to global placement, gave the same mouth
densities but a setup slack of +19.4 ps where the variant had +34.2 ps.
