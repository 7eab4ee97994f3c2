Release 1.4: revision B0 of both grades
=======================================

Revision B0 adds 42 spare groups and the IDCODE version cells to the
signed-off routed databases of release 1.2 (``invermere_me_b0``) and of the
1.2 GHz grade (``invermere_me_1200_b0``), as ECOs that move no start cell.
The design is described in the specification, section Release 1.4:
revision B0. Every figure below names its run. Runs ``b0_main`` and
``grade_b0_main`` are the working build at commit 9ea26c4. The released
design is that of commit 8a5f63a, whose final DEFs (MD5 ce5245b3 and
3b76305e) the working build and run ``release_1_4``, from a fresh clone,
gave byte for byte. It differs from 9ea26c4 only in the port buffer of
step 5.

Trial before layout
-------------------

Run ``b0_trial`` synthesized each revision's RTL (the first grid's 43
groups) and ran sign-off's design, structure, crossings, equiv, rtl, bench,
gatesim and mutants checks on the synthesized netlists, each into a folder
of its own. Sign-off reads a final netlist from a database, so each netlist
was linked and written as one for these runs.

=========  ==========================  ==========================
check      1.06 GHz revision           grade revision
=========  ==========================  ==========================
design     PASS, 14 of 14              PASS, 14 of 14
structure  FAIL, 3 of 7                FAIL, 3 of 7
crossings  FAIL, 12 of 13              FAIL, 12 of 13
equiv      PASS, 13,999 registers      PASS, 14,001 registers
rtl        PASS                        PASS (2 points on random runs)
bench      PASS, 17 of 17              PASS, 17 of 17
gatesim    PASS, 24 of 24              PASS, 24 of 24
mutants    PASS, 28 of 30, 20 of 20    PASS, 28 of 30, 20 of 20
=========  ==========================  ==========================

The only item on the spare or version cells was the spare latches::

  fail latch: 43 latches not listed under [[allow]] what = "latch": spare_g00.u_lockup, spare_g01.u_lockup, ...

They are listed under ``[[allow]]`` as ``spare_*.u_lockup`` with their
reason, and the spares' form stayed as planned. Tied clocks gave no
crossing item (``0 registers whose clock pin can switch and takes no clock
of the SDC``), equiv proved the 86 spare flops with the rest, and no mutant
fell in the spare or version wrappers. The other structure items
(``scan_in`` unread, ``scan_out`` constant, ``scan_lockup_*`` matching
nothing) and 630 shift-mode crossings come from a netlist without chains,
and do not appear on the final databases.

Steps
-----

Step 1, first build (runs ``b0_first`` and ``grade_b0_first``, commit 19ab0ec)
   The first grid (points on free area, reach 28.5 um, 43 groups) and the
   first ECO stage. Release 1.2's repair stage, at its 8 ps hold margin,
   tried a hold cell at ``u_tap.dr_shift[31]`` (+7.7 ps at FF), found no
   room, and left the net without wires (GRT-1347); extraction in the
   final stage then stopped on an open net (RCX-0577). The revision's repair
   stage (``flow/revision_repair.tcl``) routes such nets again. The grade
   revision's largest distance from a cell to a group was 30.38 um against
   30 um: a crowded point had spread its group up to 7 um away
   (``spare_g24``). The copied TAP logic was shorter than the gates it
   replaced, and the new paths held +19.3 ps at SS against the start's
   +22.7 ps (grade +13.6 ps against +18.2 ps).

Step 2, grid and hold cells (commit ff28e28)
   A reach of 28.0 um alone gave 30.93 um. Grid points now need 8 um2 of
   fill within 3 um in both starts, which keeps each group compact: 42
   groups, largest distance 29.30 um and 28.21 um. A hold cell ahead of
   each of ``u_tap.dr_shift[31:28]`` gives the new paths +41.9 ps at SS and
   +19.2 ps at FF (grade +41.4 ps and +20.9 ps), so repair adds nothing.

Step 3, structure (commit 9ea26c4)
   The first stage disconnected the six TAP gates that lost their load,
   and sign-off's structure check found their eleven open input pins::

     fail undriven: 11 undriven nets and pins not listed under [[allow]] what = "undriven": _080372_.A, _100979_.A, ...

   The gates now stay connected on their inputs, four of them lose their
   loads, and structure passes 7 of 7.

Step 4, release runs (runs ``release_1_4_first`` and ``release_1_4_second``)
   The release run at commit 9ea26c4 rebuilt releases 1.1, 1.2 and 1.3
   byte-identical (MD5 c4df181d, 44001993, d162ffe2) and both revisions'
   final databases byte-identical to runs ``b0_main`` and
   ``grade_b0_main``, then stopped in both streams: the revisions' GDS rule
   named release 1.1's run folder, which a fresh build does not have
   (commit ff68154 fixes it). Sign-off's record check also needs rows of
   both revisions in ``runs/signoff.csv``, which a probe found missing
   (``runs/signoff.csv has no row for invermere_me_b0``); runs
   ``b0_record`` and ``grade_b0_record`` wrote them (commit 40b0393). The
   release run at 40b0393 passed both revisions' equivalence proofs, spare
   checks, views, scan, BIST and clock gate checks, and stopped at their
   logic power runs, whose file list named the cell models of release
   1.1's check folder. Only release 1.1's own checks make that file, and
   they no longer run in ``make signoff`` (commit 55b930a).

Step 5, port buffer (run ``grade_b0_rest``, commit 55b930a)
   Sign-off's remaining logic and timing checks on the working build of
   the grade's revision passed frozen (5 of 5), crossings (11 of 11),
   corners and parasitics, and failed one electrical item::

     fail port_buffers: 1 ports meet logic with no buffer or pad between: tdi

   The copied TAP logic read ``tdi`` from its port, beside the port's
   buffer. The first stage now reads an input port through its buffer, so
   every input port of both revisions meets its buffer alone, as in the
   starts (commit 8a5f63a). The release run then in progress at 55b930a
   (``release_1_4_third``) had passed both revisions' logic power runs
   and was stopped. With the buffer in the path the new TAP paths hold
   +93.4 ps at SS and +48.9 ps at FF on the 1.06 GHz revision, +48.9 ps
   and +25.6 ps on the grade (router's timer, final stage).

Step 6, the release run (run ``release_1_4``, commit 8a5f63a)
   ``make signoff signoff_flags="--release -j 8"`` from a fresh clone at
   8a5f63a, with an empty build folder and an empty ``HOME``. Releases
   1.1, 1.2 and 1.3 were rebuilt with final DEFs byte-identical to their
   signed-off builds (MD5 c4df181d, 44001993, d162ffe2, ``make
   release-defs``), and both revisions' final DEFs equal the working
   build's (ce5245b3, 3b76305e). Every project check of both revisions
   passed: the proof of each final netlist against its RTL (EQUIVALENT,
   exit 0), the spare checks, the views and their check, scan shift
   through 16 chains, BIST through the TAP in 2,564 core cycles with and
   without a faulty macro, the four-state reset run reading 0x24D45001,
   the clock gate checks, the figures, the logic power runs and the final
   floorplan check (utilization 52.78% and 52.96%).

   .. code-block:: text

      SIGNOFF PASS invermere_me_1200_b0: 31 passed; not applicable: antenna, levels, faults
      SIGNOFF PASS invermere_me_b0: 31 passed; not applicable: antenna, levels, faults

   The grade's revision passed every check of the release run (slack 96 of
   96, electrical 25 of 25, IR 1.759% on VDD and 1.477% on VSS, DRC and
   LVS 7 of 7, frozen 5 of 5, structure 7 of 7, crossings 11 of 11,
   mutants, record 21 of 21). The 1.06 GHz revision passed every check too
   (slack 96 of 96, electrical 25 of 25, IR 2.218% on VDD and 1.879% on
   VSS, DRC and LVS 7 of 7, frozen 5 of 5, record 21 of 21). Both
   metal-only trials passed (below), ``make release-defs`` found the three
   earlier DEFs equal to their MD5s, and ``make b0-lef`` found both
   revisions' abstracts equal to release 1.2's byte for byte. The run took
   113 minutes and ended with exit 0; ``runs/signoff_release_1_4.txt``
   holds an excerpt of its reports.

Revisions against their starts
------------------------------

Timing and power are sign-off's. The starts' figures are from runs
``release_1_2`` and ``release_1_3``, the revisions' from run
``release_1_4``; the record runs ``b0_record`` and ``grade_b0_record``
(on the working build at 9ea26c4, before the port buffer) gave slacks
within 0.6 ps of these. The tables are written by
``flow/compare_reports.py`` from the runs' ``report.json``. Every mode at SS and FF keeps its start's setup and hold
within 2 ps. The largest loss is 1.2 ps of setup at FF on the 1.06 GHz
revision, on the start's own worst path (``res_ready`` to
``u_result.read_entry``), whose cells the revision did not touch; the
difference was not traced further. The grade's worst hold at SS in func,
capture and mbist was ``tdi`` to ``u_tap.dr_shift[31]`` (+20.0 ps), which
now passes through a hold cell, so the worst there is another path at
+21.1 ps. Its shift-mode worst rose from +18.2 to +20.1 ps.

1.06 GHz revision against release 1.2:

=======================  =======  ========  =======
figure                   start    revision  change
=======================  =======  ========  =======
setup func SS (ps)       86.7     86.7      -0.0
setup func FF (ps)       281.6    280.4     -1.2
setup shift SS (ps)      221.5    221.4     -0.0
setup shift FF (ps)      559.7    559.7     -0.0
setup capture SS (ps)    86.7     86.7      -0.0
setup capture FF (ps)    281.6    280.4     -1.2
setup mbist SS (ps)      86.7     86.7      -0.0
setup mbist FF (ps)      281.6    280.4     -1.2
hold func SS (ps)        22.7     22.7      +0.0
hold func FF (ps)        8.1      8.1       +0.0
hold shift SS (ps)       22.7     22.7      +0.0
hold shift FF (ps)       8.1      8.1       +0.0
hold capture SS (ps)     22.7     22.7      +0.0
hold capture FF (ps)     8.1      8.1       +0.0
hold mbist SS (ps)       22.7     22.7      +0.0
hold mbist FF (ps)       8.1      8.1       +0.0
cells placed             80764    81844     +1080
logic cells              68745    69412     +667
cell area (um2)          12503.1  12633.1   +130.0
utilization (%)          52.534   52.777    +0.243
power (mW)               103.37   103.37    +0.00
leakage (mW)             1.773    1.774     +0.001
IR drop, worst rail (%)  2.218    2.218     +0.000
clock skew (ps)          34.6     33.9      -0.7
jobs a microsecond       0.7688   0.7688    +0.0000
=======================  =======  ========  =======

1.2 GHz revision against the grade:

=======================  =======  ========  =======
figure                   start    revision  change
=======================  =======  ========  =======
setup func SS (ps)       57.4     57.4      +0.0
setup func FF (ps)       193.1    193.9     +0.8
setup shift SS (ps)      246.4    246.4     -0.0
setup shift FF (ps)      505.9    505.9     -0.0
setup capture SS (ps)    57.4     57.4      +0.0
setup capture FF (ps)    193.1    193.9     +0.8
setup mbist SS (ps)      57.4     57.4      +0.0
setup mbist FF (ps)      193.1    193.9     +0.8
hold func SS (ps)        20.0     21.1      +1.0
hold func FF (ps)        7.7      7.7       +0.0
hold shift SS (ps)       18.2     20.1      +2.0
hold shift FF (ps)       7.7      7.7       +0.0
hold capture SS (ps)     20.0     21.1      +1.0
hold capture FF (ps)     7.7      7.7       +0.0
hold mbist SS (ps)       20.0     21.1      +1.0
hold mbist FF (ps)       7.7      7.7       +0.0
cells placed             81505    82584     +1079
logic cells              69177    70135     +958
cell area (um2)          12601.6  12731.4   +129.9
utilization (%)          52.718   52.961    +0.243
power (mW)               116.96   116.96    +0.00
leakage (mW)             1.869    1.870     +0.001
IR drop, worst rail (%)  1.759    1.759     +0.000
clock skew (ps)          36.5     36.5      -0.0
jobs a microsecond       0.8703   0.8703    +0.0000
=======================  =======  ========  =======

Logic power from the project's checks (runs ``b0_main`` and
``grade_b0_main``, at TT on each netlist's own activity) is 37.15 mW busy
and 10.68 mW idle at 943 ps, and 41.91 mW and 11.71 mW at 833 ps, the
starts' figures. The SLVT share falls from 11.91% to 11.75% and from
21.79% to 21.50%, as the added cells are all of threshold L. The project's
checks of both revisions passed in those runs: scan shift of 16 chains
(865 to 867 and 865 to 866 flops, 463 lockups), BIST through the TAP in
2,564 core cycles with and without a faulty macro, the four-state reset
run reading 0x24D45001, the clock gate checks, the figures (``clk`` spread
18.8 and 18.2 ps, leads 33.9 to 61.7 and 23.6 to 68.7 ps), the views and
their check, the spare checks, and the proof of each final netlist against
its RTL (EQUIVALENT, exit 0). Both abstracts equal release 1.2's byte for
byte (``make b0-lef``).

Metal-only trial
----------------

``make b0-metal-trial`` and ``make grade-b0-metal-trial`` copy each final
database, move version bit 28 from its tie-low to its tie-high cell, and
stitch one spare flop onto the end of the shortest chain through its
group's lockup latch, clocked from the nearest flop's ``clk`` branch
(``flow/metal_trial.tcl``). No cell is added, removed or moved.
The figures below are from run ``release_1_4``, which repeated the
trials of runs ``b0_metal_trial`` and ``grade_b0_metal_trial`` on the
working build with the same choices and results.

=================================  ===============================  ===============================
figure                             1.06 GHz                         1.2 GHz
=================================  ===============================  ===============================
shortest chain, its last flop      0, ``u_align.line[3593]``        8, ``u_build.g_group[2].``
                                                                    ``upper_blend_q[1][76]``
spare flop and latch               ``spare_g06``                    ``spare_g31``
nets routed again                  8                                8
overflow, routing violations       0, 0                             0, 0
chain lengths after                865 to 867                       865 to 866
frozen, base layers kept           PASS, 5 of 5                     PASS, 5 of 5
scan shift, 16 chains              PASS                             PASS
IDCODE after reset                 0x34D45001                       0x34D45001
spare check on the copy            fails, as it must                fails, as it must
=================================  ===============================  ===============================

The spare check's failures on the copy name exactly the change::

  FAIL spares_off_chains: spare_g06.u_lockup on chain 0; spare_g06.u_flop_0 on chain 0
  FAIL version_field: IDCODE bits 31:28 read 3 from the version cells (expected 2)

The trial rerouted the clock leaf net that the spare flop joined, which a
real metal fix would time again; the copy was not timed.

Not checked
-----------

* The metal-only copies were not timed and not signed off beyond the
  frozen check; they are not releases.
* The spares' function was not simulated: their inputs are tied and no
  test drives them.
* Releases 1.1, 1.2 and 1.3 were rebuilt but not signed off again in the
  release run (``signoff_earlier=1`` does that); their DEFs equal the
  signed-off ones byte for byte.
