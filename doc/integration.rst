Invermere-ME integration notes
==============================

``invermere_me`` is delivered as a flat hard block of 280.32 x 198.18 um
with a 276 x 193.86 um core, twelve SRAM macros, three clock domains, 16 scan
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
                            and FF corners, for the functional mode
                            (``invermere_me_ss.lib``, ``_tt``, ``_ff``)
netlist                     Verilog of the routed database, with scan
SPEF                        parasitics of the routed database, one extraction
                            for all three corners
SDC                         the constraints of each mode as applied to the
                            routed database (``invermere_me_func.sdc``,
                            ``_shift``, ``_capture``, ``_mbist``)
scan chain definition       every chain element in shift order, with its
                            clock and inversion parity
BIST and TAP usage note     the Invermere-ME BIST and TAP usage note
==========================  ==================================================

``make views`` compares the views with the routed DEF and the netlist
before hand-off and stops on any difference. It checks the abstract's
outline and the names, directions, layers, edges and shapes of its pins
against the DEF, the netlist's ports against the DEF, the pins and
directions of each timing model against the netlist's ports, and the scan
chain definition against the chains traced through the netlist. It also
loads each mode's SDC on the netlist and requires that every object it
names is found.

Constraints
~~~~~~~~~~~

Each SDC holds one mode's constraints, read on the routed database with
the SS libraries and written back with every object resolved. The port
budgets refer to a register clock pin whose SS latency is nearest the mean
of its clock's registers, and the mode registers are held by case analysis
on their output pins. The files therefore name instances of this netlist
and are valid for it alone. They carry the port drivers (BUFx4_ASAP7_75t_L)
and the 5 fF loads.

=======  ================================  ===================================
mode     clocks                            values held
=======  ================================  ===================================
func     ``clk`` 943 ps, ``clk_ring``      test mode 0, ``scan_en`` 0,
         4 ns, ``tck`` 20 ns               ``scan_in`` 0
shift    ``clk`` and ``clk_ring`` 10 ns    test mode 1, ``scan_en`` free, the
         in phase, ``tck`` 20 ns           TAP's data shift gate open
capture  as func                           test mode 1, ``scan_en`` 0,
                                           ``scan_in`` 0
mbist    as func                           test mode 0, BIST running,
                                           ``scan_en`` 0, ``scan_in`` 0
=======  ================================  ===================================

In shift the functional ports are false paths, and in every other mode
``scan_out`` is.

Timing models
~~~~~~~~~~~~~

Each Liberty model is written with its own corner alone loaded, without
the port drivers and with the SPEF below. The functional models
(``invermere_me_ss.lib``, ``_tt``, ``_ff``) are written from the functional
constraints, in which ``scan_en`` and ``scan_in`` are held low, so these
ports have no arcs in them. The shift models (``invermere_me_shift_ss.lib``,
``_tt``, ``_ff``) are written from the shift constraints and carry the setup
and hold arcs of ``scan_en`` and ``scan_in`` to ``clk`` and ``clk_ring``,
and the arcs of ``scan_out`` and the TAP. The chip loads the functional
models in func and the shift models in shift, and times capture and BIST
with the netlist, the SPEF and the mode's SDC. In shift ``scan_en`` is not
held, so the shift SDC and the shift models time it from the port to every
scan flop and clock gate against the 4 ns scan budget, which covers its
change between the last shift and the capture. The test enable of the
TAP's data shift gate is held at 1 instead, because ``tck`` is asynchronous
to the shift clocks and the TAP is off the chains. A model cannot hold a
path exception that ends at a port, so ``scan_out`` keeps a clock-to-output
arc in the functional models and the functional outputs keep theirs in the
shift models, and the chip should ignore these outside their mode.

Parasitics
~~~~~~~~~~

One SPEF serves the SS, TT and FF corners. The kit's extraction rules
(``rcx_patterns.rules``) hold a single model with no corner variation, and
sign-off extracts the routed DEF once and gives that extraction to every
corner, so its SS, TT and FF parasitic files are identical. The SPEF is extracted
in the same way, from the DEF with the kit's rules and with the cut
resistances that the kit's LEF leaves out (17.2 ohm for V1 to V3, 11.8 ohm
for V4 and V5, 8.2 ohm for V6 and V7, 6.3 ohm for V8 and V9). Its
capacitances and resistances equal sign-off's on every net. The spread of
wire parasitics across corners is not modelled, and the corners differ in
their cell libraries alone. The layout tool's own extraction gives about 8%
more wire capacitance and is not handed off.

Estimates
~~~~~~~~~

The fakeram macros have typical timing views only, derated 10% either way
in every mode, so every timing figure of a path that reaches or leaves a
macro is an estimate. No port arc of the timing models passes through a
macro, because every data input ends at a register and every output starts
at one, so the models do not depend on the fakeram views. The busy power
and the IR drop take assumed macro power (see Power) and are estimates too.

Clocks and resets
-----------------

The chip supplies ``clk`` (943 ps), ``clk_ring`` (4 ns) and ``tck``
(20 ns), mutually asynchronous. Each clock may run slower than its rated
period, at any ratio to the others. ``clk`` and ``clk_ring`` must run
while their resets are asserted. In shift the tester drives ``clk`` and ``clk_ring`` at
100 MHz in phase. The clock pin ``clk`` is on the south edge at x = 191.7
um, nearest the root of the block's tree. The clock chains of
``u_win_l0_b0`` and ``u_win_l0_b1`` start at the port beside the root
buffer, so the pin drives three BUFx12 inputs. In the release run
(``release_1_0``) the ``clk`` registers are clocked 284 to 301 ps after
the pin at SS and 162 to 185 ps at FF, and each macro 38 to 60 ps (SS)
ahead of its registers.

Register banks inside the block are clocked through latch-based clock
gates whose test enable is ``scan_en`` (Invermere-ME specification,
section Clock gating). ``scan_en`` opens every gate, so it must be low
whenever the block runs its function or BIST, or the gated banks load in
every cycle.

``rst_n`` and ``rst_ring_n`` are asynchronous, active low, and must be held
for at least 8 cycles of their own clock. Each is synchronized inside the
block, and the chip needs no synchronizer of its own for them. ``trst_n``
must be asserted at power-up, before ``rst_n`` is released, with or without
``tck`` running. It clears the TAP asynchronously, but is timed against ``tck`` like TMS, so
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

The block has 16 chains from ``scan_in[n]`` to ``scan_out[n]``, of lengths
equal to within two flops. In release 1.1 they hold 13 chains of 865 flops
and 3 of 864, with 463 lockup latches. Every functional flop is on a chain
except the first stages of the synchronizers, the two test-mode
synchronizers, the flops of the ``tck`` domain and the spare flops that a
metal-only revision takes (two from revision B1 on, four from B2 on).
Chains are ordered by clock branch (one clock gate's bank, or the ungated
registers of a clock) and then by placement. A DLLx1 lockup latch stands
wherever a chain passes from one branch to another. Each takes the clock
of the flop ahead of it and is open while that clock is low, so it adds no
shift cycle.

Every scan flop is an SDFH cell, whose only output is QN, so every flop
inverts the bit it passes on and a lockup latch does not. A chain with an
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

2. In test mode each domain's reset bypasses its synchronizer, so hold
   ``rst_n`` and ``rst_ring_n`` high during shift and capture unless a
   pattern resets a domain on purpose.

3. Shift with ``scan_en`` high, pulsing ``clk`` and ``clk_ring`` together
   at up to 100 MHz. ``scan_en`` opens every clock gate, so every flop
   shifts whatever its functional enable. A load or unload takes one cycle
   for each flop of the longest chain (865 cycles, 8.65 us, in release
   1.1).

4. Capture with ``scan_en`` low and ``scan_in`` held low, with the clocks
   at speed (``clk`` at 943 ps, ``clk_ring`` at 4 ns). The clock gates
   then follow their functional enables.

In test mode every macro wrapper returns its functional write data as read
data, so the logic behind the macros is tested by scan and the macros
themselves by BIST. Test mode and BIST are described in the Invermere-ME
BIST and TAP usage note.

Release 1.2
-----------

Release 1.2 adds a per-job iteration limit and raises the IDCODE to
0x24D45001 (version 2). These are the only changes that the chip sees:

* Job header bits 42:40 carry the limit (Invermere-ME interface
  specification, section Jobs). A header with zero there, as every
  release 1.1 header has, is refined exactly as in release 1.1, to the
  cycle, so software that does not use the limit needs no change.
* The IDCODE's version field reads 2 in place of 1, so a tester or the
  chip's software can tell the two releases apart (Invermere-ME BIST and
  TAP usage note, section Instructions).

The change is a functional ECO on the routed release 1.1 block. Ports,
pins, pin order, outline and the LEF abstract are those of release 1.1.
``make`` compares the ECO's abstract with release 1.1's and stops on any
difference, and in the release run the two LEF files were equal byte for
byte (run ``release_1_2``). The other views are
written from the ECO's database, and the netlist, SPEF, SDC and scan
chain definition name its new cells, so the chip must take the whole set
of one release and never mix them. The scan chains keep their count and
the two-flop bound, and the scan chain definition gives their lengths and
lockups: 865 to 867 flops with 463 lockup latches, none added (run
``release_1_2``).

The 1.2 GHz grade
-----------------

The grade, ``invermere_me_1200``, is release 1.2's function closed at
833 ps, for the encoder's high-frame-rate part. Its LEF abstract equals
release 1.2's byte for byte: the same outline, signal pins, pin order,
M7 bands and M9 supply pins, so the chip's floorplan, its sample-bus
routes through the bands and its bumps do not change when one grade
replaces the other. ``make`` compares the two abstracts and stops on any
difference, and sign-off holds the grade's ports, pins, pin order and
outline against release 1.2's final layout. The placement, power grid
below M9, clock tree and routing are the grade's own.

Every other view is written from the grade's own database, in
``build/grade_1200/views``: GDS, Liberty at SS, TT and FF (each corner in a
session of its own, from the functional constraints without the port
drivers), netlist, SPEF, the SDC of each mode and the scan chain
definition. The chip must take the whole set of one grade and never mix
views of the two. The timing models are those of an 833 ps block: the
port budgets keep the absolute values of the specification (fill 425 ps,
jobs 380 ps, results 470 ps), so the chip's paths to and from the block
are timed as in release 1.2, and the clock latency and the arcs of each
model are the grade's. The grade's constraints (``constraints/grade_1200``)
bound every crossing and reset path by 833 ps.

The grade draws more power at its clock. The IR allowances of the macros
are 3.4 mW for each 64x256 macro and 1.7 mW for each other macro, and the
static drop limit of 2.4% per rail holds at the grade's busy power. Both
grades report IDCODE 0x24D45001 (Invermere-ME BIST and TAP usage note,
section Instructions), so the chip's own IDCODE must tell the part's grade.

Revision B0
-----------

Revision B0 of each grade, ``invermere_me_b0`` at 1.06 GHz and
``invermere_me_1200_b0`` at 1.2 GHz, adds 42 groups of spare cells and
makes the IDCODE's version field configurable in metal, so that a later
fix can be made in the metal layers alone. Function, ports, pins, timing
targets and the IDCODE (0x24D45001) are those of release 1.2. ``make``
compares each revision's LEF abstract with release 1.2's and stops on any
difference. The other views are written from the revision's own database,
in ``build/b0/views`` and ``build/grade_1200_b0/views``, and the chip must
take the whole set of one revision.

Spare cells
~~~~~~~~~~~

Each revision hands off a list of its spare cells, ``spare_cells.txt``
in its views folder, written from its final database by the spare check.
It has one line for each cell:

=========  ============================================================
column     content
=========  ============================================================
instance   the cell's name in the netlist and DEF (``spare_g06.u_lockup``)
cell       the kit cell
group      ``spare_g00`` to ``spare_g41``, or ``version`` for the eight
           cells of the version field
x, y       the cell's centre in um, in the block's coordinates
=========  ============================================================

A group holds 25 cells: four INVx1, four NAND2x1, four NOR2x1, two
AOI22x1, two OAI22x1, two XOR2x1, two BUFx4, two SDFHx1 scan flops, one
DLLx1 lockup latch, one TIELOx1 and one TIEHIx1, all at threshold L. The
groups stand on a grid over the standard-cell area (Invermere-ME
specification, section Release 1.4: revision B0). The largest distance
from a standard cell to the mean position of a group's cells is 29.30 um
at 1.06 GHz (run ``b0_main``) and 28.21 um in the grade (run
``grade_b0_main``), within the limit of 30 um.

In B0 every input of a group is on the group's own tie-low net, and every
output is the only pin of a net of its own. The spare flops and latches
are on no scan chain, so the chains keep 865 to 867 flops at 1.06 GHz and
865 to 866 in the grade, with 463 lockup latches, and the scan chain
definition names no spare cell.

A metal-only fix
~~~~~~~~~~~~~~~~

A fix made on B0 in the metal layers is a revision B1, and one made on B1
a revision B2. Such a fix adds, removes, moves and resizes no cell. A cell
is taken from the group nearest the logic that changes, its input pins
move from the group's tie-low net onto the nets they need, and its output
net gains the loads. The tie-high cell gives a constant one. A spare flop
takes its clock from the nearest leaf of its clock's tree. A flop that
must be scanned joins a chain through its group's lockup latch, and the
revision's scan chain definition then gives the chain's new length and
inversion parity. The version field changes by moving at least one bit's
net onto the other cell of its pair (Invermere-ME BIST and TAP usage note,
section Version field).

Release 1.5 is such a revision of both grades (``invermere_me_b1`` and
``invermere_me_1200_b1``). It takes 25 cells of ``spare_g27`` and
``spare_g28`` in each grade, listed with their roles in ``spare_use.txt``
of the revision's flow folder. Its two spare flops form a synchronizer and
keep their scan inputs tied low, so the chains keep their lengths, and
bit 28 moved to its tie-high cell gives IDCODE 0x34D45001. Its views, in
``build/b1/views`` and ``build/grade_1200_b1/views``, replace B0's as a
whole set, and its ``spare_cells.txt`` lists every spare cell, in use or
not.

Release 1.6 is revision B2 of both grades (``invermere_me_b2`` and
``invermere_me_1200_b2``), made in the same way on B1's database. It takes
14 more cells, from ``spare_g27``, ``spare_g28`` and one or two farther
groups, among them ``spare_g27``'s two flops, one of ``clk`` and one of
``tck``, which have no reset and keep their scan inputs tied low, so the
chains again keep their lengths. Bits 28 and 29 on their tie-low cells and
bit 30 on its tie-high cell give IDCODE 0x44D45001. Its views, in
``build/b2/views`` and ``build/grade_1200_b2/views``, replace B1's as a
whole set.

Rebuilding a release
--------------------

Each release is rebuilt from a fresh clone at its commit, with an empty
build folder, by ``make signoff signoff_flags="--release -j 8"``:

=======  ================================  ====================================
release  commit                            views
=======  ================================  ====================================
1.0      f47858a                           ``build/views``
1.1      77a72b3                           ``build/views``
1.2      d4e5312                           ``build/eco/views``, with release
                                           1.1's in ``build/views``
1.3      32d474e                           ``build/grade_1200/views``
1.4      8a5f63a                           ``build/b0/views``,
                                           ``build/grade_1200_b0/views``
1.5      4e0fc8c, signed off on the        ``build/b1/views``,
         working build                     ``build/grade_1200_b1/views``
1.6      b95fea3                           ``build/b2/views``,
                                           ``build/grade_1200_b2/views``
=======  ================================  ====================================

A release 1.2 checkout first rebuilds the release 1.1 database from the
committed release 1.1 files, then applies the ECO to it, and signs off
both configurations, ``invermere_me`` for release 1.1 and
``invermere_me_eco`` for release 1.2.
