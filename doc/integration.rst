Invermere-ME integration notes
==============================

``invermere_me`` is delivered as a flat hard block of 280.32 x 204.32 um
with a 276 x 199.8 um core, twelve SRAM macros, three clock domains, 16 scan
chains and its own TAP. Its function, floorplan and clocking are
specified in the Invermere-ME specification, and its ports and registers in
the Invermere-ME interface specification. These notes give what the chip
needs to place, route, time, power and test it.

Views
-----

==========================  ==================================================
view                        content
==========================  ==================================================
GDS                         the block's layout merged with the standard cells.
                            The kit ships the fakeram macros without layout,
                            so their cells are empty and the chip merges them.
LEF abstract                outline, signal pins, VDD and VSS pins on M9, and
                            obstructions on the layers the block uses, with M7
                            open in the six bands
Liberty                     timing models of the routed block at the SS, TT
                            and FF corners, each written with that corner
                            alone loaded and without port drivers
netlist                     Verilog of the routed database, with scan
SPEF                        parasitics of the routed database
SDC                         the functional constraints as applied to the
                            routed database
scan chain definition       every chain element in shift order, with its
                            clock and inversion parity
BIST and TAP usage note     the Invermere-ME BIST and TAP usage note
==========================  ==================================================

The macro timing models are typical only and are derated 10% either way,
so every timing figure of the block that passes through a macro is an
estimate.

Clocks and resets
-----------------

The chip supplies ``clk`` (943 ps), ``clk_ring`` (4 ns) and ``tck``
(20 ns), mutually asynchronous, and all three must run while their resets
are asserted. In shift the tester drives ``clk`` and ``clk_ring`` at
100 MHz in phase. The clock pin ``clk`` is on the south edge at x = 191.7
um, nearest the root of the block's tree. The block has no clock gates.

``rst_n`` and ``rst_ring_n`` are asynchronous, active low, and must be held
for at least 8 cycles of their own clock. Each is synchronized inside the
block, and the chip needs no synchronizer of its own for them. ``trst_n``
clears the TAP asynchronously, but is timed against ``tck`` like TMS, so
the chip must release it synchronously to ``tck`` within the TAP budget
below. The outcome of each reset alone is given in the Invermere-ME
interface specification, section Resets.

Port budgets
------------

Every port is timed with a BUFx4_ASAP7_75t_L driver and a 5 fF load. The
budget is the time that the chip takes outside the block. What remains
inside is the clock period less that budget and the 28 ps setup
uncertainty, before the 5% derates.

=========================================  ========  ========  ===========
ports                                      period    outside   inside
=========================================  ========  ========  ===========
win_valid, win_addr, win_last, win_data    943 ps    425 ps    490 ps
job_valid, job_last, job_data              943 ps    380 ps    535 ps
res_ready                                  943 ps    425 ps    490 ps
win_ready, job_ready, res_valid,           943 ps    470 ps    445 ps
res_last, res_data
ring inputs and outputs                    4 ns      2.0 ns    1.972 ns
tms, tdi, trst_n                           20 ns     8 ns      11.972 ns
tdo (launched on the falling edge)         20 ns     8 ns      1.972 ns
scan_en, scan_in, scan_out (shift)         10 ns     4 ns      5.972 ns
=========================================  ========  ========  ===========

Inputs are registered at the port with no logic in front, and outputs come
straight from registers, so the inside time is spent on wire and
buffering. ``res_ready`` and ``ring_out_ready`` are the exception. Each
drives the hold enable of its port's output registers directly, because a
sender must see the same cycle's ready, so these two inputs carry logic and
fanout inside the block. Hold is checked with a minimum delay of 0 on every
port.

Pins
----

=============================================  ======  ===================
ports                                          edge    layer
=============================================  ======  ===================
window fill                                    west    M4
jobs                                           north   M5
results                                        east    M4
ring, TAP, scan, clocks and resets             south   M5
=============================================  ======  ===================

Fill pins lie between the two macro rows. Job pins and the south group lie
east of x = 191.7 um, clear of the macro rows.

M7 bands and the abstract
-------------------------

The chip routes its sample buses north to south across the block on M7.
Six vertical bands, each 15.33 um wide at a pitch of 46.0 um and spanning
the die height, are kept
free for them. Inside the block the bands are routing blockages on M7 and
hold no supply metal. The abstract is the reverse of the layout on M7. It
obstructs M7 everywhere but the bands, so the chip's router uses exactly
those tracks and no others over the block.

====  ===============  ====  ===============
band  x (um)           band  x (um)
====  ===============  ====  ===============
0     17.49 - 32.83    3     155.49 - 170.82
1     63.49 - 78.83    4     201.49 - 216.82
2     109.49 - 124.82  5     247.49 - 262.82
====  ===============  ====  ===============

The LEF holds the exact rectangles. The bands take one third of M7 across
the block, and the block's own supply straps take about 17% of the
remaining tracks, so the block's signals use about 55% of M7. M8 and M9
belong to the block's supply mesh over its whole area.

Power
-----

The block's VDD and VSS pins are the M9 straps of its supply mesh.
Supply is expected from bumps on one 50 um lattice starting at (25, 25) um
in the block's coordinates, VDD and VSS alternating in a checkerboard with
VDD at (25, 25). That gives six columns by four rows, twelve bumps of each
supply. Each bump lands on the block's M9 inside a 16 um square, and every
square holds two M9 straps of the bump's own supply.

The static IR limit is 3% per rail at 1.25 times the block's heaviest draw,
which is a step with every lane busy. Static drop is linear in current, so
the block is held to 2.4% at that busy power. The busy power is taken over
one 32x32 step of the testbench's workload run, with 3 mW for each 64x256
macro and 1.5 mW for each other macro. The block's drop is measured from
ideal sources at the bump squares, so every drop above them, in the bumps,
the package and any chip metal, adds to it. The chip's own IR budget must
therefore leave the block this share.

Scan
----

The block has 16 chains from ``scan_in[n]`` to ``scan_out[n]``. At three
lanes they hold 13,836 flops, 12 chains of 865 flops and 4 of 864. Every
functional flop is on a chain except the first stages of the synchronizers,
the two test-mode synchronizers and the flops of the ``tck`` domain. Chains are ordered by
clock domain and then by placement. One DLLx1 lockup latch stands where the
order passes from ``clk`` to ``clk_ring``. It is clocked by the flop ahead
of it and is open while that clock is low, so it adds no shift cycle.

Every scan flop is an SDFH cell, whose only output is QN, so every flop
inverts the bit it passes on and the lockup latch does not. A chain with an
odd number of flops delivers its input inverted. The scan chain definition
lists each chain's elements from ``scan_in`` to ``scan_out`` with the
element's kind, instance, cell, clock root and parity. The parity is the
number of inversions from that element to ``scan_out``, modulo 2, and a
bit held in an element of parity 1 leaves the chain inverted. The
definition's header line for each chain also gives the chain's length, its
lockup count and whether the whole chain inverts.

To use the chains:

1. Set test mode through the TAP (TEST_CTRL) and run ``clk`` and
   ``clk_ring`` for at least three cycles. Keep the TAP out of
   Test-Logic-Reset, with ``trst_n`` high and TMS low.

2. In test mode each domain's reset comes straight from its pin, so hold
   ``rst_n`` and ``rst_ring_n`` high during shift and capture unless a
   pattern resets a domain on purpose.

3. Shift with ``scan_en`` high, pulsing ``clk`` and ``clk_ring`` together
   at up to 100 MHz. A load or unload takes 865 cycles (8.65 us).

4. Capture with ``scan_en`` low and ``scan_in`` held low, with the clocks
   at speed (``clk`` at 943 ps, ``clk_ring`` at 4 ns).

In test mode every macro wrapper returns its functional write data as read
data, so the logic behind the macros is tested by scan and the macros
themselves by BIST. Test mode and BIST are described in the Invermere-ME
BIST and TAP usage note.
