Design review
=============

The plan was reviewed before design work from the requirements and the
plan alone, and a second set of cases was later raised from the same two
documents. The clock gating of release 1.1 was reviewed from the
requirements, the plan with its clock gating section and the release 1.0
specification, RTL and flow. The iteration limit of release 1.2, made as
a functional ECO, was reviewed from the requirements, the plan with its
section on the ECO and parts of the release 1.1 specification, RTL,
tests, flow and sign-off documentation. The spare cells and version field
of revision B0 were reviewed from the requirements and the plan, with the
spare budget recomputed on the outline. The faults found while the
revision was built and run follow in a table of their own. Each row gives
the failing case, its severity, the fix taken (or the reason for none)
and the test or run that covers it. Bench runs are named by their
plusargs. A cover marked planned does not exist yet.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - At precision index 4 a pass holds neighbours whose rows lie in the
       same bank, and each half-row straddles a segment, so four words of
       one bank are needed in two cycles.
     - high
     - Line buffer written once per row and pass, cropped to the step
       centre, passes split by neighbour row. The buffer holds ten rows
       (the plan's eight cost a bubble at the turn between passes).
     - ``test=precision``
   * - R2
     - A registered ``res_ready`` sends beat 0 twice when ready stays high
       two cycles.
     - high
     - ``res_ready`` and ``ring_out_ready`` drive the hold enable of the
       output registers directly.
     - ``test=backpressure``
   * - R3
     - A 32x32 step at index 4 took about 134 cycles because of the
       preload and the refill at the pass boundary.
     - medium
     - Second pass runs bottom-up, preload before the first lane cycle,
       ten-row buffer.
     - ``test=workload`` (FIGURE step_cycles), ``test=precision``
   * - R4
     - With four lanes the first step of a job had nine candidates.
     - medium
     - The initial SAD is computed during the first target build from
       list 1's banks.
     - ``test=workload``, ``test=sizes``
   * - R5
     - 8-wide blocks packed two rows into one target word.
     - medium
     - One block row per target word, lane differences 8 to 15 forced to
       zero.
     - ``test=sizes``
   * - R6
     - A toggle handshake invented a write on a ring reset and lost one on
       a core reset.
     - high
     - Four-phase level handshake idle at 0, held data out of reset.
     - ``test=resets``
   * - R7
     - The ring had no backpressure and lost frames during reset and BIST.
     - medium
     - ``ring_in_ready`` and ``ring_out_ready``, ready held low while a
       write is pending.
     - ``test=ring``, ``test=bist``
   * - R8
     - BIST in the middle of a job left slots and flags pointing at
       cleared memory.
     - high
     - BIST is an engine reset taken only when the core is idle, and it
       clears the lambda-loaded mask.
     - ``test=bist``
   * - R9
     - Asynchronous reset assertion into synchronous-reset flops let a port
       accept a beat that the logic behind it dropped.
     - medium
     - Reset synchronized on both edges, port registers staged one cycle
       around the logic.
     - ``test=resets``
   * - R10
     - A synchronized ``trst_n`` made the TAP miss its first two TCK edges.
     - low
     - TAP cleared directly by ``trst_n``, timed against ``tck``.
     - ``test=tap``
   * - R11
     - The first bump map had twice the supply points of a 50 um pitch.
     - high
     - One 50 um lattice, VDD and VSS in a checkerboard.
     - sign-off ir with the bump sources
   * - R12
     - IR was scaled from average power, but lanes idle through the
       target build.
     - medium
     - Power taken over the bench's busy window.
     - sign-off power and ir
   * - R13
     - No room for growth after synthesis.
     - medium
     - Outline fixed at RTL freeze from the routed area, SRAM clock pins
       scheduled early.
     - run records (utilization, hold buffers)
   * - R14
     - A 173 um macro row is wider than two thirds of the core, and the
       clock pin landed at a channel mouth.
     - low
     - Row width stated, clock pin at the west end of the free south span.
     - floorplan check in CI

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A job accepted behind the window's last job starts while the window
       is being refilled, and reads a mixture of two windows.
     - high
     - ``job_ready`` stays low for a header after a job flagged as the
       window's last, until the next window's last beat.
     - ``test=window``
   * - S2
     - The M7 bands kept as obstructions in the LEF close exactly the
       tracks the top needs for its sample buses.
     - high
     - The abstract obstructs M7 everywhere but the bands. Inside the
       layout the bands stay routing blockages.
     - LEF view check
   * - S3
     - Logic between the window macros' outputs and the line buffer is
       tested by neither scan nor BIST.
     - medium
     - In test mode each wrapper returns its functional write data as read
       data, from scan flops, in the read path from the first synthesis.
     - scan shift simulation, capture timing
   * - S4
     - BIST started during a fill or a job leaves the neighbours out of step
       with the engine.
     - high
     - BIST is taken only with the window free and no fill begun, no job
       accepted and unfinished, and no result staged or on offer.
     - ``test=bist``
   * - S5
     - A ring write during BIST is lost, and a table partly written before
       BIST is marked loaded after it.
     - high
     - Acknowledge withheld during BIST, and lambda counts as loaded only
       after all 64 entries are written since the last reset or BIST.
     - ``test=bist``

Clock gating review
-------------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R15
     - With every gate forced open during the BIST engine reset, the BIST
       address register (8 flops, one enable) loads the next address in
       every cycle. Element 1 then reads address 0, writes 1 and reads 2,
       element 2 reads 0 where it expects 1, and all twelve fail bits are
       set after about 1,540 cycles on sound macros.
     - high
     - A gate ORs into its enable only the reset term of its own bank,
       the one that the bank's multiplexer obeyed in release 1.0.
       ``mbist`` and the core side of ``cfg_ring`` keep their functional
       enables during BIST.
     - BIST through the TAP on RTL (``test=bist``, ``test=tap
       +faulty_macro=u_cur_0``) and on the final netlist
       (``check-bist``), with and without a faulty macro, exact fail bits
       and 2,564 cycles; ``check-bist-gates`` on the final netlist, which
       must fail with the BIST engine's gates forced open; reset of each domain alone reaching the
       gated banks (``check-gate-reset``)
   * - R16
     - If the tree is not balanced through the gates, a gated flop is
       clocked 45 to 130 ps after an ungated one at SS (an ICGx1 driving
       eight flops adds about 46 ps, a large bank more buffer stages).
       The step loop's paths from gated lane accumulators into ungated
       compare registers have only +41.7 ps, and paths from ungated into
       gated registers would need that much more hold at FF.
     - high
     - The tree is balanced through the gates. The ``clk`` register
       spread over every register clock pin, gated or not, is held to
       25 ps at SS on the routed database and checked after the tree.
     - figures check of the ``clk`` register spread at 25 ps, on the
       tree stage and the final database (``check-figures``, seen to fail
       on a damaged SPEF); worst setup and hold of every mode in the
       release 1.1 sign-off run (``runs/release_1_1.rst``)
   * - R17
     - If the area recovered by gating is taken from the width with the
       core height held, a cut of only 360 um2 of routed area brings the
       die under 275 um wide and loses the bump column at x = 275 um. The
       north-east macros are then 80 to 90 um from a VDD bump with VDD
       already at 2.30% against 2.4%, and the M7 band period and the write
       bus channels shrink.
     - medium
     - The core stays 276 um wide, and the area recovered by gating comes
       out of the height of the middle band.
     - floorplan check in CI (outline, bands, pin sides); sign-off IR
       with the recorded bump sources in the release 1.1 sign-off run
       (``runs/release_1_1.rst``)
   * - R18
     - Line buffer rows gated outside a pass miss the rows preloaded
       before the pass, so pass 0 of a later step computes SADs on the
       previous step's rows.
     - medium
     - Each gate's enable is exactly its bank's release 1.0 load enable,
       with no new idle terms, so every register takes the same value in
       every cycle as before.
     - the release 1.0 bench unchanged on RTL and netlists (sign-off
       bench and gatesim); the per-bank argument in the gate table
       (Invermere-ME specification, section Clock gating); gate hold
       under traffic, every gate seen open and closed
       (``check-gate-hold``)
   * - R19
     - A lane with no candidate in the third pass, if gated, stops for a
       third of the bench's busy window, and the power behind the IR
       limit is understated by about a third of a lane.
     - low
     - Removed with R18. No gate has a new idle term, so every lane runs
       through the busy window as in release 1.0.
     - busy-window power in the release 1.1 sign-off run and logic power
       by ``make power``, compared with release 1.0
       (``runs/release_1_1.rst``)

Iteration limit ECO review
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R20
     - The release 1.1 final database has no free site, because the final
       stage fills every empty site (265,109 cells against 79,272 after
       repair). A new flop can only go where a filler stands, and removing
       that filler fails the frozen placement and the goal of no cell
       removed. Starting from the database before fill instead makes the
       refill count as about 185,000 added cells.
     - high
     - The ECO starts from the final database, removes only the fill under
       each new cell and fills the gaps left again. The ECO's cell goals
       count cells other than fill. Sign-off's frozen comparison leaves
       fill out, and rejects an exception that matches no change, so the
       fill removed is listed by the ECO stage instead of named there.
     - frozen check of the ECO sign-off (``invermere_me_eco``) and its
       figures in the run record (``runs/release_1_2.rst``)
   * - R21
     - In release 1.1, 13 chains hold 865 flops and 3 hold 864, and each
       gated bank's flops sit in one chain. Three new flops stitched beside
       their own branch make one chain 868 flops long against 864.
     - high
     - Flops at chain ends may be moved from lengthened chains onto the
       short ones, with a lockup latch where a moved flop meets another
       branch. The lockups added are counted, not assumed to be none.
     - chain lengths and lockups by the figures check
       (``check-figures``) and the scan shift simulation (``check-scan``,
       ``check-scan-gates``) on the ECO netlist
   * - R22
     - The project's own netlist benches expect the release 1.1 IDCODE
       (the four-state reset run and the gate traffic bench), so they fail
       on the ECO netlist with version 2. Changed in place, they would fail
       release 1.1's run in the same ``make signoff``.
     - medium
     - These benches take the expected IDCODE from make for each
       configuration.
     - both configurations' own checks in one ``make signoff``, where the
       reset run (``check-reset``) and the gate traffic bench
       (``check-gating``) take the IDCODE from make
   * - R23
     - The ECO's checks would read release 1.1. Sign-off's paths are
       relative to the project's root, the design description names
       ``rtl/`` and ``tb/``, and the equivalence script takes its
       reference from ``rtl/``. With ``eco/`` patching only the RTL and
       the testbench, the ECO configuration's netlist simulation, RTL
       check and equivalence would run against release 1.1, and fail at
       the IDCODE capture bits and the end test or check nothing new.
     - high
     - ``eco/`` also holds the ECO's design description, which names the
       patched copies, and the ECO configuration reads it. The equivalence
       script takes its reference folder as an argument.
     - the rtl, equiv and bench items of ``invermere_me_eco``, and a proof
       of the ECO's final netlist against the patched RTL (``eco-equiv``,
       which also requires it to differ from release 1.1's RTL)

Revision B0 review
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R28
     - A square grid of groups misses the distance or the area. A group of
       drive-1 cells is 2.83 um2 without its latch, so 48 groups take
       136 um2 and the grade reaches 52.97%. With rows 28 um apart, a fill
       port register at (0.5, 49) um is 34.5 um from the group at
       (14, 70) um, and more rows along the band between the macro rows
       take the grade to 53.01%.
     - medium
     - A staggered grid (rows 28 um apart, groups 56 um apart in a row,
       alternate rows shifted by 28 um) with points added where cells are
       still out of reach, 42 groups in all. The group is counted at its
       true size with the latch of R29, 11.286 um of row and 3.047 um2.
     - the spare check's reach on both final databases (runs ``b0_main``
       and ``grade_b0_main``); utilization by the final floorplan check
       (``b0-checks``, ``grade-b0-checks``)
   * - R29
     - A metal-only fix that adds flops cannot keep the scan rules.
       Release 1.2's change made on B0 would put three flops in one gated
       bank's chain, 868 flops against 865. Moving flops at chain ends
       onto the short chains crosses clock branches and needs lockup
       latches, which a metal-only change cannot add, and a latch made of
       spare NAND2 gates is a combinational loop. A trial of the version
       bit alone would pass and hide this.
     - high
     - Each group holds one lockup latch of the chains' type. The
       metal-only trial stitches a spare flop onto the shortest chain
       through it, clocked from the nearest ``clk`` branch.
     - the metal-only trial (``b0-metal-trial``,
       ``grade-b0-metal-trial``), whose figures are in the run record of
       release 1.4

Revision B0 layout
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The repair stage tried a hold cell on the new TAP paths at its 8 ps
       margin, found no room and, giving the repair up, took the detailed
       wires off a net of the revision (GRT-1347, run ``b0_first``).
       Release 1.2's repair stage routes again only the nets of cells that
       it added or resized, so that net would have stayed open.
     - high
     - The revision's repair stage (``flow/revision_repair.tcl``) routes
       again every net of the revision that repair left without wires,
       with a global route checked for overflow and a detailed route
       checked for violations.
     - the repair stage's count of such nets (0 in runs ``b0_main`` and
       ``grade_b0_main``, where repair adds no cell) and the new-path
       timing of the final stage (``eco_final``)
   * - F2
     - The grade's hold buffers abut their neighbours. A placement check
       made with the legalizer's padding still set reports them, although
       no cell of the start moved.
     - low
     - The revision's cells are legalized with the padding, and placement
       is checked after the padding is cleared.
     - the placement checks of the revision's first stage and of the final
       stage, in runs ``b0_main`` and ``grade_b0_main``
   * - F3
     - The copied TAP logic is shorter than the logic it replaced, so the
       version registers' hold paths lost margin. At SS they held
       +19.3 ps against the start's +22.7 ps, and +13.6 ps against
       +18.2 ps in the grade (runs ``b0_first`` and ``grade_b0_first``),
       more than the 2 ps allowed.
     - medium
     - A hold cell (HB1xp67) ahead of the D pin of each of
       ``u_tap.dr_shift[31:28]``. The new paths hold +41.9 ps at SS and
       +19.2 ps at FF (run ``b0_main``), and +41.4 ps and +20.9 ps in the
       grade (run ``grade_b0_main``).
     - new-path timing of the final stage in every mode and corner, and
       sign-off of ``invermere_me_b0`` and ``invermere_me_1200_b0``, whose
       figures are in the run record of release 1.4
   * - F4
     - Synthesis writes each open output of a spare cell onto a net of its
       own, so no output is left without a net. A check that an output has
       no net, or a metal change that expects to create one, fails on
       every spare and on the version cell that does not drive its bit.
     - low
     - The revision's first stage keeps these nets, named after the cell
       and pin. The spare check counts an output as open when it is the
       only pin of its net, and the metal-only trial adds its loads to the
       output's own net.
     - spare check (``outputs_open`` passed in runs ``b0_main`` and
       ``grade_b0_main``); metal-only trial (``b0-metal-trial``)
   * - F5
     - Grid points taken on free area alone can stand in crowded rows,
       where a group spreads far from its point. The mean of the cells of
       ``spare_g24`` stood 7 um from its point (run ``b0_first``), and the
       grade's largest distance was 30.38 um against 30 um (run
       ``grade_b0_first``). A reach of 28.0 um alone did not bring it
       within the limit.
     - medium
     - A point must be 3 um clear of every macro and hold at least 8 um2
       of fill within 3 um each way in both start databases, with a reach
       of 28.0 um. The grid has 42 groups.
     - the spare check's reach on both final databases: 29.30 um (run
       ``b0_main``) and 28.21 um (run ``grade_b0_main``)
   * - F6
     - The first stage disconnected the gates that fed
       ``u_tap.dr_shift[31:28]`` and lost their load. Their input pins
       were then left undriven, and sign-off's structure check failed.
     - medium
     - The four gates that lose their load stay in place and connected on
       their inputs, and only their outputs lose their loads.
     - sign-off's structure check (7 of 7 in run ``b0_main``)
   * - F7
     - The copied TAP logic read ``tdi`` straight from its port, beside the
       port's buffer, and sign-off's electrical check failed
       ``port_buffers`` on the grade's revision (run ``grade_b0_rest``).
     - medium
     - The first stage reads an input port through the port's buffer, so
       every input port meets its buffer alone, as in the starts.
     - sign-off's electrical check in run ``release_1_4``
