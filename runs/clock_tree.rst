clock_tree
==========

The specification clocks each macro about 50 ps ahead of the registers
that launch into it and capture from it. The final run (``final``, layout
from the scripts of fce915e) missed that by far, and its hold repair took
4,158 buffers. This record compares that layout with the release run
(``release_1_0``), both read by the project's clock report
(``flow/clock_report.tcl``) on the routed database with sign-off's
extraction, one corner loaded at a time.

Before
------

The clock report on the final layout, at SS:

.. code-block:: text

   u_win_l0_b0.u_mem        321.4     287.4     287.5  -33.9   2447
   u_win_l0_b1.u_mem        290.9     287.5     286.9   -3.9   2447
   u_win_l1_b0.u_mem        165.1     287.5     287.2  122.2   2447
   u_win_l1_b1.u_mem        162.4     287.5     286.6  124.3   2447
   macro lead -33.9 to 124.3 ps
   domain clk      rise registers  13707 arrival 270.1 to 294.2 ps, spread 24.1 ps, mean 282.1 ps

The tree stage's own log, on placement estimates, already showed misses
of -33 to +117 ps, for example:

.. code-block:: text

   cts: u_win_l0_b0.u_mem clock at 348.9 ps, target 232.3 ps, tapped at clkbuf_2_0_0_clk through 2 repeaters
   cts: u_win_l1_b1.u_mem clock at 199.0 ps, target 232.3 ps, tapped at clkbuf_0_clk through 2 repeaters

Diagnosis
---------

Four causes were found, in this order of weight.

* The chain nets were created as plain nets. Estimates priced them with
  the signal wire values of the kit, and the router laid them on M3 with
  the data. Every macro came out 26 to 51 ps earlier once routed than
  the tree stage had measured, while the registers moved by under 10 ps.
* The tap search ranked tree buffers by a fixed 45 ps a stage and built
  only eight of them. With the chains priced as signal wire, nothing on
  the tree was early enough for the macros at the west end, and the
  ranking missed the right repeater count for the others.
* Repeaters were placed along an L that crossed the south macro row for
  some macros. The legalizer moved them off the macros by up to 31 um,
  which shifted arrivals by tens of ps after they had been measured.
* Each chain loads the tree net it taps. The targets were taken before
  any chain was built, so the registers below the tapped buffers came
  later than the targets assumed.

The register spread of 24 ps at SS came from the leaf wires. The tree
builder balanced the registers to 10 ps on placement estimates, and the
routing of leaf clusters up to the default size added the rest.

Fix
---

* Chain nets and the ring's balance nets are clock nets, so estimates
  price them as the tree and the router keeps them on M4 to M7.
* A chain may start at any buffer of the tree or at the clock port. Its
  delay per stage is measured on a first chain from the port, taps and
  repeater counts are ranked by it, and the best ten are built,
  legalized and timed. The targets are taken again before each of the two
  rounds.
* A chain follows an L, or a Z through the middle of the core or along
  its row's inner edge, whichever crosses no macro and ends with the
  shortest leg into the channel.
* Leaf clusters are held to 20 um, and hold repair may use the kit's
  delay cells (HB1xp67 to HB4xp67), with an 8 ps margin in place of 6.
* The ring tree keeps a balance buffer only if it brings the ring's mean
  arrival nearer that of ``clk``.

The specification now derives the lead from the macros' setup, hold and
clock-to-output (section Clock tree): every macro path keeps the block's
worst register slack for leads from about 15 to 120 ps, and the build
holds each macro within 30 to 70 ps of its registers at SS. The figures
check reads the leads with the hand-off SPEF and fails outside that
window, and fails on ``tests/cases/clock_chain_damage.tcl``'s copy with
one chain slowed.

Before and after
----------------

Macro clock lead over the mean arrival of the registers in its fan-in and
fan-out, in ps:

====================  =========  ========  =========  ========
macro                 SS before  SS after  FF before  FF after
====================  =========  ========  =========  ========
``u_cur_0``           61.1       47.4      39.2       24.2
``u_cur_1``           86.1       51.0      52.8       26.6
``u_prm``             56.3       39.8      35.4       22.3
``u_tgt``             48.2       50.7      30.5       29.0
``u_win_l0_b0``       -33.9      37.7      -18.0      16.5
``u_win_l0_b1``       -3.9       44.2      -1.9       20.7
``u_win_l0_b2``       41.5       52.9      30.2       31.0
``u_win_l0_b3``       47.3       45.0      33.7       27.3
``u_win_l1_b0``       122.2      47.9      77.6       28.5
``u_win_l1_b1``       124.3      52.8      79.0       31.7
``u_win_l1_b2``       37.6       60.1      27.6       36.0
``u_win_l1_b3``       46.1       42.8      33.0       25.4
====================  =========  ========  =========  ========

Skew, hold and setup:

==================================  ===============  ===============
figure                              before           after
==================================  ===============  ===============
``clk`` register spread, SS         24.1 ps          17.1 ps
``clk`` register spread, FF         23.9 ps          22.5 ps
``clk_ring`` register spread, SS    2.5 ps           4.3 ps
``tck`` register spread, SS         0.8 ps           0.7 ps
``clk`` skew by figures script      142.6 ps         74.7 ps
hold buffers and delay cells        4,158            2,579
worst setup, SS, at-speed modes     +51.4 ps         +41.7 ps
worst setup, SS, shift              +296.7 ps        +232.3 ps
worst hold, FF, at-speed modes      +3.1 ps          +8.5 ps
worst hold, FF, shift               +5.1 ps          +6.6 ps
==================================  ===============  ===============

Setup lost 9.7 ps. The limiting path moved from the rate estimator to
the target builder (``runs/worst_paths.rst``), whose launch flop is
clocked 40 ps after its capture flop on the new tree, 14 ps after the
common path's pessimism is taken back. The hold figures include the hold
ECO (``runs/hold_eco.rst``), without which shift at FF missed by 2.6 ps.

The at-speed modes are func, capture and mbist, which gave the same
worst paths in both runs.

The skew of the figures script is the tool's clock skew report less the
uncertainty, and still counts the macros' intended lead. The register
spread is the one that the register paths see. The ring tree's spread
rose by 2 ps, because its seven balance buffers are now placed and routed
as clock nets at the port. Its 146 registers still lie within 5 ps.

Every figure above was read on the routed database of its run, and the
setup and hold figures are sign-off's own. The before figures of the
clock report were read from the final run's database, kept in the build
folder, with the same script as the after figures.
