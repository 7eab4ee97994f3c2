Invermere-ME specification
==========================

Invermere-ME refines the two motion vectors of a bi-predicted block of 8 to
32 luma samples in each direction. It is one flat hard block,
``invermere_me``, in ASAP7 at 1.06 GHz (943 ps), with twelve SRAM macros,
full scan in 16 chains, March C- memory BIST and a TAP after IEEE 1149.1. The
encoder carries two engines, one per pipeline. Ports, formats and registers
are specified in the Invermere-ME interface specification. Views, pins and
test access for the chip are described in the Invermere-ME integration notes
and the Invermere-ME BIST and TAP usage note.

Algorithm
---------

Coordinates
~~~~~~~~~~~

Both reference windows are 128 samples wide and 64 rows high, with 8-bit
samples. A job places its block at integer window position ``(bx, by)``
and gives each vector in quarter samples relative to that position. The
window position of a vector ``mv`` is::

    qx = 4 * bx + mv.x        ix = qx >> 2        fx = qx & 3
    qy = 4 * by + mv.y        iy = qy >> 2        fy = qy & 3

Shifts are arithmetic. The footprint of a ``w`` x ``h`` block at that
position covers window columns ``ix`` to ``ix + w`` and rows ``iy`` to
``iy + h``, whatever the phase. A vector is inside the window when
``ix >= 0``, ``ix + w <= 127``, ``iy >= 0`` and ``iy + h <= 63``.

Prediction
~~~~~~~~~~

Prediction is bilinear at quarter-sample phase, horizontal first, with one
rounding at the end::

    a = W[iy + r][ix + c]          b = W[iy + r][ix + c + 1]
    d = W[iy + r + 1][ix + c]      e = W[iy + r + 1][ix + c + 1]
    h0 = (4 - fx) * a + fx * b                    (10 bits)
    h1 = (4 - fx) * d + fx * e
    P[r][c] = ((4 - fy) * h0 + fy * h1 + 8) >> 4  (8 bits)

Target and distortion
~~~~~~~~~~~~~~~~~~~~~

With list ``F`` held at vector ``mvF``, the target is
``T[r][c] = 2 * C[r][c] - P_F[r][c]``, where ``C`` is the current block.
``T`` lies in -255 to 510 and is stored as a 16-bit two's complement value.
The distortion of a candidate ``mvS`` of the other list is
``SAD = sum |T[r][c] - P_S[r][c]|`` over the block, at most 783,360 (20
bits). Because ``|2C - P0 - P1|`` is symmetric in the lists, the SAD of a
pair does not depend on which list is fixed, so the best cost of one
iteration is the centre cost of the next.

Rate
~~~~

The precision index ``k`` (0 to 4) of the pair gives a step of
``s = 1 << k`` quarter samples. Each vector difference component is taken
at that precision, ``d = (mv - mvp) >> k`` (arithmetic), and costs the
length of its binarization:

=================  =============================================
``|d|``            bins
=================  =============================================
0                  1
1                  3
2                  4
3 and above        ``5 + 2 * floor(log2(|d| - 2))``
=================  =============================================

The last row is three flags, the sign and an order-0 Exp-Golomb code of
``|d| - 3``. The ``bits`` of a pair are the sum over both components of
both vectors, each against its own predictor. With the 16-bit unsigned
``lambda`` of the job's QP (4 fractional bits), the cost is::

    cost = SAD + ((lambda * bits) >> 4)

Cost fits 22 bits and is returned in 24.

Iteration
~~~~~~~~~

The initial pair is checked first. If either vector is outside the window,
the job is not refined and its result returns the job's vectors, a cost of
``0xFFFFFF``, zero iterations and the outside flag. Otherwise the initial
cost is the cost of the pair.

Iteration ``i`` (1 to 4) searches list ``S = i mod 2`` (list 1 first) with
list ``F = 1 - S`` fixed. The eight neighbours of the searched vector, at
``(dx, dy)`` times ``s``, are numbered in raster order:

=====  ======  =====  ======  =====  ======  =====  ======
index  offset  index  offset  index  offset  index  offset
=====  ======  =====  ======  =====  ======  =====  ======
0      -1, -1  2      +1, -1  4      +1, 0   6      0, +1
1      0, -1   3      -1, 0   5      -1, +1  7      +1, +1
=====  ======  =====  ======  =====  ======  =====  ======

A neighbour outside the window is not evaluated and never wins. Of the
others, the one of least cost wins, the lowest index among equals. It
replaces the searched vector only if its cost is strictly below the
current cost, which it then becomes. The job ends after iteration L, its
iteration limit, or earlier after an iteration that kept its centre when
the iteration before it also kept its centre. In release 1.2 the limit is
taken from the job header (Invermere-ME interface specification, section
Jobs), and in release 1.1 it is always 4. The ``iterations`` field of the result gives
the iterations run.

The converged flag of the result is set when the last iteration kept its
centre and so did the one before it. It keeps this meaning for a job cut
at its limit, which therefore reports converged only if its last two
iterations both kept their centres. A limit of 1 refines list 1 alone,
because iteration 1 searches list 1 with list 0 fixed, and such a job
never reports converged.

Microarchitecture
-----------------

Units
~~~~~

================  ========================================================
module            function
================  ========================================================
win_fill          fill port, window state, write bus of the eight window
                  macros
job_intake        job port, two job slots, current samples into the slot's
                  current-block macro, predictors into the parameter macro
prm_arbiter       the parameter macro's one port, shared by fixed priority
refine_ctrl       job sequencing, iterations, cost compare, centre update,
                  termination, result staging, performance counts
target_builder    fixed prediction, target words, the first iteration's
                  initial SAD
row_aligner       window reads for a step, line buffer, lane feed, target
                  reads, pass results
cand_lane         16 interpolators, 16 absolute differences, adder tree and
                  SAD accumulator (``LANES`` instances)
rate_est          binarized lengths and rate cost of the eight neighbours
                  and the centre
result_out        result port, reads staged results
cfg_ring          ring node, register file, four-phase crossing into
                  ``clk``, lambda-loaded mask
mbist             March C- on all twelve macros, per-macro status
jtag_tap          IDCODE, BYPASS, MBIST_CTRL, MBIST_STATUS, TEST_CTRL
sram_64x256,      macro wrappers with functional and BIST ports and the
sram_128x64,      test-mode read bypass
sram_256x64
sync_cell         two-flop synchronizer
reset_sync        reset synchronizer with test-mode bypass
reset_stage       staging of a domain's reset into port and unit resets
clock_gate        latch-based clock gate with test enable, one for each
                  gated register bank
================  ========================================================

Register banks of 8 or more flops are clocked through ``clock_gate``
(section Clock gating). Smaller banks, and banks with a late enable, hold
their value through an enable multiplexer.

Lane count
~~~~~~~~~~

``LANES`` is a parameter of ``invermere_me``, 3 or 4, and is built as 3.
Trial synthesis gave these sizes against the 50,000 instances planned:

=====  ==========  ===========================
lanes  cells       area with macros (um2)
=====  ==========  ===========================
4      93,614      27,944
3      86,018      27,130
=====  ==========  ===========================

Three lanes are nearer the plan and were chosen. The cost is throughput,
because a step takes ``ceil(8 / LANES)`` passes.

Passes
~~~~~~

Pass ``p`` gives lane ``l`` candidate ``p * LANES + l``. With three lanes
pass 0 takes candidates 0 to 2 and runs from the top block row down, pass 1
takes candidates 3 to 5 and runs from the bottom block row up, and pass 2
takes candidates 6 and 7 and runs down again. A lane with no candidate
reports not inside. A pass that turns direction starts on rows that the
pass before it left in the line buffer.

Passes after the last pass that holds a candidate inside the window are not
run. They are reported at once, one a cycle, so the controller still sees
every pass in order. This keeps lane cycles from following the step's last
window read, which the step loop could not absorb.

Lane cycles
~~~~~~~~~~~

A lane takes one target word a cycle: 16 samples of one block row, or 8
for a block 8 samples wide, whose target words hold one block row each
with samples 8 to 15 zero and ignored. A pass over a ``w`` x ``h`` block
takes ``h * max(1, w / 16)`` lane cycles, 64 for 32x32. The passes of a
step follow each other with no idle lane cycle, so a 32x32 step takes
``3 * 64 = 192`` lane cycles at every precision index (128 with four
lanes). The ``step_cycles`` field of a result counts this span, from the
first lane cycle to the last, plus one.

Each lane is a pipeline of offset select, horizontal interpolation,
vertical interpolation, absolute difference, adder tree and accumulate. The
last adder stage is merged into the accumulator to save one cycle.

Line buffer
~~~~~~~~~~~

The row aligner keeps ten window rows of 48 samples. Row ``r`` is held in
slot ``r mod 10``, written cropped to start at column ``ix - 4`` of the
step's centre, and read at most once a pass. At precision index 4 a pass
needs six live rows, and the turn between passes needs the six rows of the
first pass's last block row and the four below it. With eight rows, as
first planned, three rows of one bank would be needed within two lane
cycles at the turn, which would cost a bubble of two to four cycles.

The last row that a step uses is read in the step's final pass, just before
that pass's lane cycles, even when an earlier pass left it in the buffer.
The re-read is deliberate, because it places the step's last window read a
fixed distance before the last pass result, and the step loop is measured
from that read.

Target build
~~~~~~~~~~~~

The builder reads eight current samples a cycle, so a ``w`` x ``h`` build
makes ``w * h / 8`` reads, 128 for 32x32. It writes one target word per 16
samples, at word ``row * 2 + half`` for blocks 32 wide and ``row``
otherwise. In a job's first iteration, which always fixes list 0, it also
interpolates list 1 at the initial vector from list 1's banks, which the
build does not otherwise use, and accumulates the initial SAD against the
target it builds. Every step therefore evaluates exactly eight candidates.
From ``build_start`` to ``build_done`` a build takes 142 cycles for 32x32
with the initial SAD and 19 for 8x8.

Rate
~~~~

The rate estimator starts with the build and has the rate cost of all eight
neighbours and of the centre ready 11 cycles after ``rate_start``, well
before the first pass result. A neighbour one step away moves the scaled
difference by exactly one, so the eight lengths come from three per axis.

Step loop
~~~~~~~~~

The step loop runs from a step's last window read to the job's next window
read, which is the next iteration's target build at the moved centre. It
must not exceed 16 core cycles, and the budget is split between units:

* the row aligner and the lanes give the last pass result at most 10
  cycles after the step's last window read,
* the controller, rate estimator and builder make the build's first window
  read exactly 5 cycles after the last pass result.

The controller compares the lanes of a pass in one stage, every lane
against every other in parallel, then compares with the best so far. The
next centre's address is precomputed for every neighbour and selected by
the compare result. The ``loop_cycles`` field of a result is the cycle of
the build read minus the cycle of the step's last aligner read. The
testbench's workload run measures at most 14 cycles, leaving a margin of 2.

Iteration and job time
~~~~~~~~~~~~~~~~~~~~~~

A 32x32 iteration with three lanes adds up as follows:

==============================================  =======
part                                            cycles
==============================================  =======
target build, ``build_start`` to done           140-142
step start and line-buffer preload              11-13
lane cycles                                     192
lane pipeline to the last pass result           5
last pass result to the next ``build_start``    3
==============================================  =======

The workload run measures 351 to 354 cycles an iteration, and about 1,418
cycles (1.34 us) for a 32x32 job of four iterations, so one engine refines
about 0.75 such jobs a microsecond. The lanes are busy for 192 of each
iteration's cycles, which is the window in which power is taken.

Results
~~~~~~~

The controller writes both words of a result into a staging entry of the
parameter macro and then posts it (``res_post``). With the result port
idle, beat 0 is offered exactly 3 cycles after the post. The
``tail_cycles`` field counts from the final step's last lane cycle to the
cycle of the post.

Memories
--------

=============================  =================  ==========================
instances                      macro              content
=============================  =================  ==========================
``u_win_l{0,1}_b{0..3}``       fakeram7_64x256    window of list L, rows
                                                  with ``row mod 4`` = b
``u_tgt``                      fakeram7_64x256    target words
``u_cur_{0,1}``                fakeram7_128x64    current block of job slot
                                                  0 or 1
``u_prm``                      fakeram_256x64     lambda, predictors,
                                                  result staging
=============================  =================  ==========================

Window row ``r`` of list ``L`` is held in bank ``r mod 4`` at word
``(r >> 2) * 4 + segment``. Segment ``g`` holds columns ``32 g`` to
``32 g + 31``, column ``32 g + k`` in bits ``8 k + 7`` to ``8 k``.

The current block is stored in raster order, eight samples a word, at word
``(r * w + c) / 8``, sample ``(r * w + c) mod 8`` in bits ``8 n + 7`` to
``8 n``.

==========  ============================================================
u_prm word  content
==========  ============================================================
0x00-0x3F   lambda of QP 0 to 63 in bits 15:0
0x40        predictors of job slot 0: mvp0.x, mvp0.y, mvp1.x, mvp1.y in
            bits 15:0, 31:16, 47:32 and 63:48
0x41        predictors of job slot 1
0x48-0x4B   result staging entries 0 and 1, two words each, beat 0 at the
            even word
==========  ============================================================

The parameter macro's port is shared at fixed priority: ``refine_ctrl``,
then ``result_out``, then ``job_intake``, then ``cfg_ring``. Read data is
valid in the cycle after the grant. Nothing is granted while the engine is
held in reset. Every requester but the ring node holds its request until
granted. The ring node's core half takes the synchronized ``rst_n``
without staging, so it drops its request one cycle before the arbiter
enters reset.

The window belongs to the fill or to the jobs, never both. The eight
window macros share one write bus from the fill register. In any cycle the
target builder and the row aligner never read the same bank. ``u_tgt`` is
written only by the builder and read only by the aligner, in separate
phases of an iteration.

Every macro wrapper has a BIST port, selected while BIST runs. In test mode
a wrapper returns its functional write data as read data, so the logic
behind the macro is controlled from scan flops during capture.

Clocks, resets and modes
------------------------

=========  ========  ==============================  =====================
clock      port      period                          use
=========  ========  ==============================  =====================
clk        clk       943 ps (func, capture,          engine, ports, BIST
                     mbist), 10 ns (shift)
clk_ring   clk_ring  4 ns (func, capture, mbist),    ring node
                     10 ns (shift)
tck        tck       20 ns                           TAP
=========  ========  ==============================  =====================

The clocks are mutually asynchronous, except that in shift ``clk`` and
``clk_ring`` come from the tester in phase and are timed together.

``rst_n`` and ``rst_ring_n`` are asynchronous and active low. Each is
sampled by a ``reset_sync`` of two plain flops, so reset is both asserted
and released on an edge of the domain's clock. A ``reset_stage`` then
gives two resets. The unit reset follows the synchronized reset one cycle
later. The port reset is the synchronized reset, the unit reset and the
unit reset one cycle later combined, so the registers that hold a port's
handshake enter reset one cycle before the logic behind them and leave it
one cycle after. In the core domain the synchronized reset is combined with
the BIST hold before the staging, so BIST closes and reopens the ports in
the same way. Functional registers take the synchronous reset, because
ASAP7's scan flops have no asynchronous reset. In test mode each domain's
reset bypasses its synchronizer, so port registers are in reset after the
first edge with the pin low and units after the second. ``trst_n`` clears the TAP directly
through asynchronous-reset flops and is timed against ``tck``. The effect
of each reset at the ports is specified in the Invermere-ME interface
specification, section Resets.

=======  ===================  ===============================================
mode     constraints          state
=======  ===================  ===============================================
func     func                 test mode 0, ``scan_en`` 0
shift    shift                test mode 1, ``scan_en`` 1, ``clk`` and
                              ``clk_ring`` at 100 MHz in phase
capture  capture              test mode 1, ``scan_en`` 0, clocks at speed
mbist    mbist                test mode 0, BIST controller in its run state,
                              ports not ready
=======  ===================  ===============================================

Each mode is held by case analysis on ``scan_en`` and on the mode
registers (the TAP's test-mode register and its two synchronizers, and the
BIST state).

Clock gating
------------

A register bank is the set of registers of one clock that load under one
and the same enable, reset branch included. Every bank of 8 or more flops
whose enable is early is clocked through one ``clock_gate``, named
``u_gate_<bank>``, which drives the bank's clock net ``<bank>_clk``. The
bank then has no enable multiplexer, and its clock stops while it holds.
Smaller banks, and banks whose enable is late, keep their multiplexer.

A gate's enable is exactly the load enable that the bank's multiplexer
obeyed in release 1.0, with no new idle terms, so every register takes
the same value in every cycle as in release 1.0. The idle cycles are
already in those enables. A line-buffer slot loads only in its row write,
the target builder only during a target build, and the controller, rate
estimator, intake and result registers only at their events. A new idle
term is a hazard even where it looks safe. Closing the line buffer outside
a pass, for example, would miss the rows preloaded before the pass.

An enable is early when it comes from registers through at most about
four levels of logic, and not through an adder, a comparator chain, a wide
decode of a data path, a macro's read data or a long path from an input
port. The gate's clock pin sits higher in the tree than its flops, so the
enable path has that much less time than a path between registers.

Wrapper
~~~~~~~

``clock_gate`` instantiates the kit's latch-based integrated clock gate
(ICGx1_ASAP7_75t_L). The enable is latched while ``clk`` is low, so it can
change in the high phase without a glitch on the gated clock. Synthesis
must keep every gate as instantiated and never merge or remove one.

=============  =========  ================================================
port           direction  function
=============  =========  ================================================
clk            input      clock of the bank's domain
enable         input      load enable of the bank, ORed with its reset term
test_enable    input      ``scan_en``, opens the gate whatever the enable
gated_clk      output     clock of the bank
=============  =========  ================================================

Reset
~~~~~

Functional registers take a synchronous reset, so a bank needs its clock
to reset. A gate whose bank has a reset ORs that bank's own reset term
into its enable, the same term that the bank's multiplexer obeyed in
release 1.0, and nothing else. In the units that BIST holds in reset,
the gates of banks with a reset are therefore open for the whole run, and
banks without a reset hold as they did in release 1.0. ``mbist`` and the
core side of ``cfg_ring``, which BIST does not reset, keep their
functional enables. A gate forced open during BIST would step the BIST
address register in every cycle and fail sound macros. The minimum reset
lengths count clock cycles and are those of release 1.0.

Test enable
~~~~~~~~~~~

``test_enable`` is ``scan_en`` on every gate. In shift every gate is open
and every flop is clocked in every cycle, whatever the functional
enables. In capture ``scan_en`` is low and the gates follow their
functional enables, so the enable logic is tested at speed. ``scan_en``
must be low in functional operation and in BIST, because a gated bank
has no multiplexer and loads in every cycle while its gate is held open.

Scan
~~~~

Each gate's bank is a clock branch of its own, apart from the ungated
registers of the same clock. The chains are ordered by clock branch
first, so that each gate's flops stay together where placement allows,
and a DLLx1 lockup latch stands wherever a chain passes from one branch
to another (another gate, the ungated part of the same clock, or the
other clock). The lockup count is reported with the chains.

Gates
~~~~~

The table lists every gate of the RTL. A lane's gates are instantiated in
each of the ``LANES`` lanes (``u_align.g_lane[l].u_lane``), and the plan
registers of the aligner scale with the passes of a step
(``ceil(8 / LANES)``, 3 at three lanes). Every enable is the condition
under which the bank loaded in release 1.0, ORed with the reset term where
one is given, and the body left behind the gate selects the same value as
before, so every register has the same next state in every cycle. The last
column names that condition and anything that changed around it. An
enable's depth counts the gates after its registers.

.. list-table::
   :header-rows: 1
   :widths: 13 17 21 8 21 8 12

   * - unit
     - gate
     - bank
     - flops
     - enable and its source
     - reset term
     - next state
   * - cand_lane
     - ``u_gate_blend``
     - top_blend, bottom_blend, blend_phase_y
     - 322
     - ``stage_valid[1]``, a register
     - none
     - old outer condition
   * - cand_lane
     - ``u_gate_prediction``
     - prediction
     - 128
     - ``stage_valid[2]``, a register
     - none
     - old outer condition
   * - cand_lane
     - ``u_gate_magnitude``
     - magnitude, negative
     - 176
     - ``stage_valid[3]``, a register
     - none
     - old outer condition, and the inner choice for blocks 8 wide is kept
   * - cand_lane
     - ``u_gate_quad_sum``
     - quad_sum
     - 48
     - ``stage_valid[4]``, a register
     - none
     - old outer condition
   * - cand_lane
     - ``u_gate_sad``
     - sad
     - 20
     - ``stage_valid[5]``, a register
     - none
     - old outer condition, and ``sad_base`` still reads the held sum
   * - row_aligner
     - ``u_gate_command``
     - command_list, command_qx, command_qy, command_prec, command_wcode,
       command_hcode
     - 29
     - ``accept = step_start && (state == IDLE || step_done)``, registers
       through 3 gates (``step_start`` from ``u_ctrl``)
     - none
     - old outer condition
   * - row_aligner
     - ``u_gate_variants``
     - left_offset, right_offset, column_phase, column_inside, row_start,
       row_phase, row_inside, segment_rotate, segment_base, segment_count,
       segment_descend
     - 60
     - ``state == SETUP_VARIANTS``, 1 gate
     - none
     - old outer condition
   * - row_aligner
     - ``u_gate_plan``
     - pass_top, pass_bottom, pass_need_top, pass_need_bottom,
       pass_fetch_end, candidate_inside, start_bottom, last_pass
     - 40 x passes + 18 (138)
     - ``state == SETUP_PASSES``, 1 gate
     - none
     - old outer condition, and the inner selects are kept
   * - row_aligner
     - ``u_gate_slots``
     - pass_upper_slot, pass_lower_slot, final_slot
     - 8 x passes + 4 (28)
     - ``state == SETUP_SLOTS``, 1 gate
     - none
     - old outer condition
   * - row_aligner
     - ``g_slot[s].g_column[c].u_gate_line`` (10 x 48)
     - one byte of ``line[s][c]``
     - 8 each
     - ``write_slot[s] && column_match[s % 2][c]``, registers through 1 gate
     - none
     - the two nested conditions of the old byte write, so preloaded rows are
       written in the same cycles
   * - row_aligner
     - ``u_gate_target``
     - target_word
     - 176
     - ``target_pending``, a register
     - none
     - old condition, split from the target read address
   * - win_fill
     - ``u_gate_hold_beat``
     - hold_beat
     - 266
     - ``beat_in & (pop | ~hold_valid)``, registers through 2 gates once
       reduced
     - none
     - old condition, same D input
   * - win_fill
     - ``u_gate_fill_word``
     - fill_addr, fill_wd
     - 262
     - ``pop``, registers through 2 to 3 gates
     - none
     - old outer condition
   * - target_builder
     - ``u_gate_command``
     - fixed_list, width_code, height_code, slot, with_center, path_on,
       column, phase_x, row, phase_y
     - 43
     - ``build_start`` (``u_ctrl``'s issue), registers through about 4 gates
     - none
     - old outer condition
   * - target_builder
     - ``u_gate_timer``
     - cycle
     - 8
     - ``rst || build_start || busy``, about 4 gates
     - ``rst``
     - priority kept (reset, start, count), and ``busy`` moved to a block of
       its own
   * - target_builder
     - ``g_path[p].u_gate_first_segment`` (2)
     - first_segment[p]
     - 256 each
     - ``arrive_first[1][p]``, a register
     - none
     - old condition
   * - target_builder
     - ``g_path[p].u_gate_lower`` (2)
     - lower[p]
     - 264 each
     - ``arrive_first[2][p]``, a register
     - none
     - old condition
   * - target_builder
     - ``g_group[g].u_gate_upper_blend`` (4)
     - upper_blend[0][g], upper_blend[1][g]
     - 160 each
     - ``busy && column_group == g``, registers through 1 to 2 gates
     - none
     - the old write indexed by ``column_group`` under ``busy``, one gate per
       group
   * - target_builder
     - ``u_gate_target_word``
     - tgt_wd
     - 256
     - ``valid_tag[2] && (width_code == 0 || group_tag[2][0])``, 2 gates
     - none
     - the two old branches, and the inner choice takes the same value
   * - target_builder
     - ``u_gate_low_half``
     - low_half
     - 128
     - ``valid_tag[2] && width_code != 0 && !group_tag[2][0]``, 2 gates
     - none
     - the old final branch
   * - target_builder
     - ``u_gate_center_sad``
     - center_sad
     - 20
     - ``build_start || valid_tag[5]``, about 4 gates
     - none
     - clear on ``build_start`` first, as before
   * - rate_est
     - ``u_gate_command``
     - vector, predictor, prec, lambda
     - 147
     - ``rate_start`` (``u_ctrl``'s issue), about 4 gates
     - none
     - old outer condition
   * - rate_est
     - ``u_gate_left_costs``
     - rate_cost[0], rate_cost[3], rate_cost[5]
     - 66
     - ``token[7] && !token[8] && !token[9]``, 1 gate
     - none
     - the old writes of column 0
   * - rate_est
     - ``u_gate_middle_costs``
     - rate_cost[1], rate_center_cost, rate_cost[6]
     - 66
     - ``token[8] && !token[9]``, 1 gate
     - none
     - the old writes of column 1
   * - rate_est
     - ``u_gate_right_costs``
     - rate_cost[2], rate_cost[4], rate_cost[7]
     - 66
     - ``token[9]``, a register
     - none
     - the old writes of column 2
   * - refine_ctrl
     - ``u_gate_best``
     - best_cost, best_index, decide_improved
     - 26
     - ``winner_valid``, a register
     - none
     - old outer condition
   * - refine_ctrl
     - ``u_gate_job``
     - slot, wlast, width_code, height_code, prec, qp, tag, beyond
     - 25
     - ``!rst && state == IDLE && job_avail``, 2 gates
     - none
     - old branch, which held in reset
   * - refine_ctrl
     - ``u_gate_vectors``
     - mv_x, mv_y, position_x, position_y, kept_before
     - 107
     - ``!rst && (state == IDLE && job_avail || state == STEP && decide)``, 3
       gates
     - none
     - the two old branches, which exclude each other
   * - refine_ctrl
     - ``u_gate_predictors``
     - predictor_x, predictor_y
     - 64
     - ``!rst && state == READ_LAMBDA && capture_predictor``, 2 gates
     - none
     - old branch
   * - refine_ctrl
     - ``u_gate_lambda``
     - lambda
     - 16
     - ``!rst && state == CHECK``, 2 gates
     - none
     - old branch
   * - refine_ctrl
     - ``u_gate_first_sad``
     - first_sad
     - 20
     - ``!rst && state == BUILD && build_done && iteration == 1``, 2 gates
     - none
     - old branch
   * - refine_ctrl
     - ``u_gate_center_cost``
     - center_cost
     - 22
     - ``!rst && (center_pending && rate_valid || state == STEP && decide &&
       decide_improved)``, 3 gates
     - none
     - the ``STEP`` write keeps its priority
   * - refine_ctrl
     - ``u_gate_step``
     - step_list, step_qx, step_qy, step_prec, step_wcode, step_hcode,
       neighbour_mv_x, neighbour_mv_y, neighbour_position_x,
       neighbour_position_y
     - 453
     - ``!rst && state == BUILD && (build_done || built) && !step_busy``, 3
       gates
     - none
     - old branch
   * - refine_ctrl
     - ``u_gate_since_first_lane``
     - since_first_lane
     - 8
     - ``rst || job_take || step_active && lane_cycle && !lane_seen ||
       since_first_lane`` neither 0 nor 255, about 4 gates
     - ``rst || job_take``
     - priority kept, count last
   * - refine_ctrl
     - ``u_gate_tail_count``
     - tail_count
     - 8
     - ``rst || job_take || step_active && lane_cycle || tail_count`` neither
       0 nor 255, about 4 gates
     - ``rst || job_take``
     - priority kept, count last
   * - job_intake
     - ``u_gate_descriptor``
     - job_slot, job_wcode, job_hcode, job_prec, job_qp, job_wlast, job_tag,
       job_bx, job_by, job_mv0x, job_mv0y, job_mv1x, job_mv1y
     - 100
     - ``pend_move``, registers through about 4 gates
     - none
     - old condition, low in the engine reset as before
   * - cfg_ring
     - ``u_gate_cross_write`` (``clk_ring``)
     - cross_lambda, cross_qp, cross_data
     - 23
     - ``node_state == CROSS_IDLE && !ack_sync``, 2 gates
     - none
     - old condition, still without reset
   * - cfg_ring
     - ``u_gate_core_write``
     - core_lambda, core_qp, core_data
     - 23
     - ``!core_busy && req_sync && !ack``, 1 gate
     - none
     - old condition, not opened by BIST
   * - mbist
     - ``u_gate_address``
     - address
     - 8
     - ``rst || state != RUN || sweeping && !(element_two_ops && !phase)``,
       about 4 gates
     - ``rst || state != RUN``
     - old condition, so the address holds through each read
   * - jtag_tap
     - ``u_gate_dr_shift`` (``tck``)
     - dr_shift
     - 32
     - ``state == CAPTURE_DR || state == SHIFT_DR``, 2 gates
     - none (``trst_n`` clears the bank asynchronously)
     - old condition, and the capture or shift choice is kept

At three lanes the RTL has 534 gates over 10,296 flops. Columns 41 to 47
of the line buffer are never read, and synthesis removes their 70 bytes
with their gates, as it removed the bytes in release 1.0, which leaves 464
gates over 9,736 flops.

Banks without a gate
~~~~~~~~~~~~~~~~~~~~

These banks of 8 or more flops keep their multiplexer because their enable
is late. Every other bank with an enable has fewer than 8 flops.

.. list-table::
   :header-rows: 1
   :widths: 14 40 12 34

   * - unit
     - bank
     - flops
     - late enable
   * - cand_lane
     - top_samples, bottom_samples, select_phase_x, select_phase_y
     - 276 a lane
     - ``take``, the aligner's ``issue_go``, three 8-bit signed compares
       after a 4:1 select
   * - row_aligner
     - issue_pass, issue_row, issue_half, need_top, need_bottom,
       upper_slot, upper_next_slot, lower_slot, lower_next_slot,
       lane_phase_x, lane_phase_y, and separately issue_started,
       lanes_left, issue_first
     - 40 + 4 x LANES (52), 10
     - ``issue_go``, as above
   * - row_aligner
     - fetch_end, fetch_top, fetch_bottom, fetch_pass, fetch_upward
     - 27
     - ``fetch_empty``, an 8-bit signed compare
   * - row_aligner
     - fetch_row, fetch_slot, fetch_refresh; held_top, held_bottom,
       held_count, held_top_slot, held_bottom_slot; ahead_pass,
       ahead_done, ahead_row, ahead_half, ahead_top, ahead_bottom;
       port_row[q], port_slot[q]
     - 13, 28, 25, 12 a port
     - ``fetch_go``, with an 8-bit add and compare and four 8-bit signed
       compares
   * - refine_ctrl
     - step_cycles
     - 8
     - an 8-bit magnitude compare on ``step_span``
   * - job_intake
     - entry_beat[0], entry_beat[1], the pending header, prm_addr and
       prm_wd, cur_waddr and cur_wd, high_word
     - 130, 130, 100, 72, 71, 64
     - ``pop``, about nine levels through the head kind select and the
       7-bit compare of ``frame_left``
   * - result_out
     - res_data; spare_last and spare_data; prm_addr
     - 64, 65, 8
     - the input ``res_ready`` (425 ps outside), directly or through the
       credit count and the arbiter's grant
   * - cfg_ring
     - skid_data[0], skid_data[1], exec_data, ring_out_data, exec_write
       and exec_addr (all ``clk_ring``)
     - 16 each, 11
     - the input ``ring_out_ready`` (2.0 ns outside), directly or through
       the frame sequence's ``take``
   * - mbist
     - fail, cycles
     - 12 each
     - ``start``, which needs the idle state of four units across the
       block, and the 12-bit saturation compare

Costs
~~~~~

The line buffer loads by byte, so its gates clock one byte each. That
makes 410 branches of 8 flops in the netlist, and a chain through the line
buffer can need a lockup latch at every change of branch, up to about one
for each 8 line flops. One gate a slot on ``write_slot[s]`` would need far
fewer gates and latches, but its enable would not be the bytes' load
enable, and the column multiplexers would stay.

The largest banks left with a multiplexer are the job port's 567 flops,
which load on ``pop``, and the 129 flops of the result port's output and
spare registers, which follow ``res_ready``. Gating them would need
``pop`` restructured, or a gate enable taken from an input port, and
this release does neither.

Crossings
---------

=====================  ============  ========================================
from, to               scheme        signals
=====================  ============  ========================================
clk_ring to clk        four-phase    request, with held QP, data and kind
                       handshake     registers that have no reset
clk to clk_ring        synchronizer  acknowledge, seven status bits
tck to clk, clk_ring   synchronizer  BIST request (to clk), test mode (to
                                     both, static)
clk to tck             synchronizer  BIST done, with the fail bits, pass bit
                                     and cycle count qualified by it, and
                                     BIST running through its own
                                     synchronizer
=====================  ============  ========================================

Every crossing path is bounded by a maximum delay of one core period
(943 ps) and has no hold check. On each side of the ring handshake the held
words load through a clock gate whose enable is the load condition of
release 1.0 (``u_gate_cross_write`` on ``clk_ring``, ``u_gate_core_write``
on ``clk``), so the core side still takes them only while it is idle, the
synchronized request is high and its acknowledge low. The test-mode
synchronizers have no reset and stay off the scan chains, so test mode
holds while the chains shift.

Memory BIST
-----------

BIST runs March C-, ``{⇕(w0); ⇑(r0,w1); ⇑(r1,w0); ⇓(r0,w1); ⇓(r1,w0);
⇕(r0)}``, with solid data backgrounds, on all twelve macros at once. One
sweep of 256 addresses serves every macro, and a macro of 64 or 128 words
is masked by its chip enable at addresses above its size. Read data is
compared in 32-bit chunks in a registered stage, and each macro has a
sticky fail bit. From start to done BIST takes ten operations at each of
256 addresses, three cycles to drain the read pipeline and one to register
the result, 2,564 core cycles (2.42 us) against the 4,000 allowed, a margin
of 1,436 cycles.

BIST is started only while the core is idle. Before the start, the BIST
controller holds the fill and job ports not ready for two cycles and starts
only if the core stayed idle through both. If a beat ends the idle state,
the controller withdraws at once, so the ports can reopen after one cycle.
From the start until BIST ends
or is abandoned, every unit but ``mbist`` and the crossings is held in
reset, the fill and job ports are not ready, no result is offered, the
parameter-macro arbiter grants nothing and ring writes wait. The engine then comes up as after ``rst_n``.
BIST destroys the contents of every macro and clears the lambda-loaded
mask and the job error flag. Its use through the TAP is described in the Invermere-ME BIST and
TAP usage note.

Production test
---------------

Full scan replaces every functional flop but the first stages of the
synchronizers, the two test-mode synchronizers, the flops of the ``tck``
domain and the spare flops taken by the metal-only revisions: the two of
``spare_g28``, which synchronize the TAP's copy of BIST done into ``clk``
from revision B1 on, and the two of ``spare_g27``, which hold
``done_shown`` and the copy returned from the TAP from revision B2 on.
These have no reset and keep their scan inputs tied low, so no chain
reaches them or the gates that feed them. The chains are stitched after
global placement, ordered by clock branch and then by placement, and cut
into 16 chains of lengths equal to within two flops, with lockup latches
between branches as given in section Clock gating. The chains and their
use are described in the Invermere-ME integration notes, section Scan.

Floorplan
---------

Outline
~~~~~~~

The outline is fixed at RTL freeze from the routed area of the first
three-lane pass. That pass routed at 50.15% on a 292 x 199.8 um core, so
cells, taps and macros took 0.5015 x 292 x 199.8 = 29,260 um2. At 53%
the core is 55,210 um2. The height is held by the two macro rows and the
band between them, so the core is 276 x 199.8 um (ratio 1.38) inside a
2.16 um margin, and the die is 280.32 x 204.32 um. The macros take
15,430 um2 (nine at 33.25 x 46.8 um, two at 16.72 x 21.6 um and one at
16.72 x 42.0 um). Synthesis of the three-lane design gives 11,100 um2 of
standard cells, and scan flops, taps, the clock tree, repair and hold
buffers bring the routed cells to about 13,800 um2. Utilization is
measured on the routed design (standard cells and taps, no fill or decap,
plus macros, over the core).

Clock gating removes enable multiplexers, so release 1.1 fixes the outline
again from the gated design's routed area at 53%. The core stays 276 um
wide, and the area recovered comes out of the height of the band between
the macro rows, which is expected to give a core near 276 x 190 um. The
macro rows, the M7 bands, the pin sides and the bump columns up to
x = 275 um therefore stay where they are. A die under 275 um wide would
lose the eastern bump column, 80 to 90 um from the parameter and
current-block macros, and narrow the channels where the window write bus
trunk already uses 30 of its 30 tracks.

Macros
~~~~~~

Every fakeram pin sits on the macro's west edge on M4. List 0's four banks
form a row along the north edge and list 1's along the south edge. Each
row is laid out as two facing pairs, bank 0 mirrored facing bank 1 across a
channel, then bank 2 mirrored facing bank 3, with banks 1 and 2 back to
back 1.5 um apart. The channel width follows from the M7 band pitch (two
pitches less two macro widths, 2 x 46.0 - 2 x 33.25 = 25.5 um), so that
both channels of a row sit between bands. The row is 4 x 33.25 + 2 x 25.5
+ 1.5 = 185.5 um long from the west edge of the core. The target macro sits 10 um east of the
rows at mid-height. The two current-block macros are stacked at the north
edge 12 um east of the rows, and the parameter macro 12 um east of them.
The row aligner and the lanes sit in the 106 um band between the two rows.

M7 bands and channels
~~~~~~~~~~~~~~~~~~~~~

Signal routing uses M2 to M7, and M8 and M9 carry power. One third of M7
is left to the top's sample buses, which cross the block north to south.
Six vertical bands are blocked on M7 for them, each 15.33 um wide and
centred in one sixth of the core width (a period of 46.0 um), so the bands
cover one third of the core and the gaps between them are 30.7 um. The
channel width is derived from the band period as
``2 * 46.0 - 2 * 33.25 = 25.5`` um, so each facing pair spans two periods
and both channels fall on gaps between bands. The second channel of each
row is shifted 1.5 um east by the gap between banks 1 and 2.

Power grid
~~~~~~~~~~

==========  ==============================================================
layer       supply metal
==========  ==============================================================
M1, M2      follow-pin rails, 18 nm
M5          straps 0.12 um wide at a 5.4 um pitch, over rows and macros,
            joined to the macros' M4 supply pins
M6          straps 0.288 um wide at a 5.4 um pitch
M7          five pairs of 0.544 um straps in each gap between bands, none
            in the bands
M8, M9      mesh of 1.6 um straps at a 6.25 um pitch, centred a quarter
            pitch either side of every bump column and row
==========  ==============================================================

The M7 pairs take about 17% of the tracks in each gap, so the block's
signals keep about 55% of M7 across the whole core. Because no supply
metal stands in the bands, the M8 to M6 via stacks sit only in the gaps.
The M8 and M9 straps are placed a quarter pitch either side of each bump
row and column, so every bump square holds two straps of its own supply.
Supply enters from bumps on one 50 um lattice starting at (25, 25) um,
VDD and VSS alternating in a checkerboard, six columns by four rows, twelve
bumps of each supply. The IR limit and its share with the top are given in
the Invermere-ME integration notes, section Power.

Pins
~~~~

Fill pins take the west edge between the two macro rows, job pins the
north edge east of the list 0 row, and result pins the east edge. Ring,
TAP, scan and reset pins take the south edge east of the list 1 row. The
clock pin is at the west end of that span, nearest the middle band, where
the clock tree's root is placed.

Clock tree
----------

Each clock's register tree is built by the tree builder from its port.
Each clock gate is a node of its clock's tree. The tree runs from the
port to the gates and to the ungated flops, each gate drives a subtree of
its own bank, and the placer puts each gate at its bank. The tree is
balanced through the gates, so a gated flop is clocked at the same time
as an ungated one. The ``clk`` register spread, over every register clock
pin whether gated or not, must be at most 25 ps at SS on the routed
database (17.1 ps in release 1.0), and it is checked after the tree,
before routing. Unbalanced, a gate and its subtree would clock its flops
45 to 130 ps after the ungated ones. The step loop's paths from gated lane
accumulators into ungated compare registers, at +41.7 ps, cannot absorb
that, and paths into gated registers would need as much more hold at FF.

The macros' clock pins are taken off before the tree is built, and each
macro is then driven through a chain of its own, so that it is clocked
ahead of the registers that launch into it and capture from it. The lead
replaces hold buffers at the macro inputs and gives the macro outputs
part of the next cycle.

Macro clock lead
~~~~~~~~~~~~~~~~

The fakeram views give every input a setup and a hold of 50 ps and the
outputs a clock-to-output of 218 ps, derated 10% both ways. A macro
clocked L ahead of its registers gains L on its output paths and loses L
on its input paths at SS, and gains L on its input hold at FF.

==============================  ===========================================
path                            slack with a lead L
==============================  ===========================================
macro output to register, SS    a + L, a = 36 ps at the tightest macro
                                (``u_win_l0_b3``)
register to macro input, SS     b - L, b = 173 ps at the tightest macro
                                (``u_prm``)
register to macro input, FF     hold: met for L of 0 and more, with at
hold                            most a few buffers
==============================  ===========================================

The figures a and b were measured on the routed block with the macros at
known leads, at SS with sign-off's extraction (run ``clock_tree``, the
layout before it). Every macro path keeps at least the block's worst
register-to-register slack (about 50 ps) for leads from about 15 ps to
120 ps. The lead is set at
50 ps, near the low end, so that the macros farthest from the clock port
can still reach it. A macro must come within 30 to 70 ps of its registers
at SS, measured on the routed database with sign-off's extraction. At FF
every stage is faster and the leads are about 0.6 times as large.

Macro clock chains
~~~~~~~~~~~~~~~~~~

A chain is a row of BUFx12 repeaters about 80 um apart, ending in a
BUFx12 beside the macro's clock pin. It starts at any buffer of the
register tree or at the clock port itself, which is the only point early
enough for the four window macros at the west end. The repeaters follow an
L from the tap to the macro, or a Z through the middle of the core where
both Ls would cross a macro row, because a repeater on a macro is moved by
the legalizer and shifts the arrival. The chain nets are clock nets, so
that estimates price them as the tree and the router keeps them on the
clock layers (M4 to M7).

The target of a macro is the mean clock arrival of the registers in its
fan-in and fan-out, less the lead. Taps and repeater counts are ranked
with the delay per stage measured on a first chain from the port, and the
best ten are built, legalized and timed on placement estimates. The
targets are taken again before the second round, because each chain loads
the tree where it taps and delays the registers below it.

Scan clock balance and hold
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``clk_ring`` drives 146 registers and its tree is shallower than
``clk``'s, while the two shift in phase. Buffers are added at its root
until its registers' mean arrival is nearest that of ``clk``.

Hold is repaired with the kit's delay cells (HB1xp67 to HB4xp67) as well
as buffers, aiming for 8 ps of margin. Most hold repair is on scan paths
in shift, between neighbouring flops of a chain on different leaves of
the tree.

RTL freeze
----------

The release 1.0 RTL was frozen at commit 975fb9d, and the outline above
was fixed with it. Clock gating changes the RTL, so release 1.1 declares
RTL freeze again once the gated design has passed a first full layout.
The release 1.1 RTL is frozen at commit 10a8100. Its first routed pass
(run gated_first_pass) had 28,324 um2 of cells, taps and macros, which at
53% utilization and a 276 um core width gives a core height of 193.86 um
in whole rows (section Outline). A
later change to the RTL must give its reason from a sign-off report, a
review case or a failing test. One such change followed, at commit 833c5f2:
sign-off's RTL check could not read three register arrays of the target
builder whose elements take different gated clocks (``first_segment``,
``lower``, ``upper_blend``), so each path's or group's registers are
declared in its own generate block. Function, gates and the synthesized
cell count (68,542) are unchanged, so the outline stands. The release 1.1
RTL is the RTL of commit 833c5f2.

Release 1.2
-----------

Release 1.2 adds the per-job iteration limit and raises the IDCODE
version from 1 to 2. It is made as a functional ECO on the routed release
1.1 database. The release 1.1 RTL, testbench, constraints and layout
scripts stay as they are, and make still rebuilds that database from
them. Release 1.1 has no spare cells, so every new cell takes a free site
and no cell of release 1.1 moves. Ports, memories, pipeline, step
loop, throughput, BIST and the ring's registers are unchanged.

RTL change
~~~~~~~~~~

The RTL change is the patch ``eco/rtl.patch``. The limit follows the
header's other fields through the same three banks, three flops in each,
and every new flop is a scan flop clocked on its bank's own branch.

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - register
     - bank and clock branch
     - content
   * - ``u_intake.pend_limit[2:0]``
     - pending header, an enable multiplexer bank on the ungated ``clk``
       branch
     - header bits 42:40 after their decode, loaded with the header beat
   * - ``u_intake.job_limit[2:0]``
     - descriptor, behind ``u_intake.u_gate_descriptor``
     - the pending limit, loaded on ``pend_move`` with the rest of the
       descriptor
   * - ``u_ctrl.limit[2:0]``
     - the controller's job register, behind ``u_ctrl.u_gate_job``
     - the descriptor's limit, loaded when the controller takes the job

The three banks grow from 100, 100 and 25 flops to 103, 103 and 28. The
header beat's bits 42:40 already reach the intake's entry registers,
because sample beats use every bit, so no port register is added.

The controller's end test compares the iteration count with the job's
limit in place of the constant 4::

    finish = (iteration == limit) || (!decide_improved && kept_before)

Both operands of the compare are registers, so it settles beside the late
``decide_improved`` term and the step loop keeps its depth (14 of 16
cycles in release 1.1).

The IDCODE's version field (bits 31:28) goes from 1 to 2, so the capture
values of ``u_tap.dr_shift[28]`` and ``dr_shift[29]`` change (1 to 0 and 0
to 1) and every other capture value stays.

ECO stage
~~~~~~~~~

``make`` copies ``rtl/`` and ``tb/`` into ``build/eco``, applies
``eco/rtl.patch`` and ``eco/tb.patch`` to the copies and synthesizes the
patched RTL, which is the reference for equivalence. It rebuilds the
release 1.1 database from the committed release 1.1 files and then runs
the ECO stage on that routed database. The stage finds every object by
query, from named registers, gate instances and pins, and never by a
generated net name. It does the following:

1. Adds the nine flops, named as synthesis names the patched RTL's
   registers so that the equivalence proof pairs them, and the logic of
   the header decode and the new end test.
2. Reconnects the end test's load and the IDCODE capture bits 28 and 29.
   A cell that this leaves without a load is disconnected, left in place
   and listed.
3. Places each new cell near its loads and drivers on a free site. The
   final database fills every empty site, so only the fill cells under a
   new cell are removed, and the gaps left beside it are filled again.
   No other cell moves.
4. Stitches each new flop into a chain beside a flop of its own clock
   branch. Where that takes a chain past the two-flop bound, flops at
   chain ends are moved onto the short chains, with a lockup latch where
   a moved flop meets another branch. Every added lockup is counted.
5. Routes the changed nets incrementally, with the overflow of each global
   route checked, and repairs setup and hold on the new cells as the hold
   ECO stage does.

The ``clk`` register spread of 25 ps at SS and the macro clock leads of
30 to 70 ps are checked again on the ECO's final database.

ECO sign-off
~~~~~~~~~~~~

The ECO is signed off in a configuration of its own, ``invermere_me_eco``,
with release 1.1's limits. It reads the patched RTL and testbench, the
synthesized patched RTL and the ECO's final database. Its frozen table
starts from release 1.1's final database and keeps ports, pins, pin order,
outline and placement. The comparison leaves fill cells out, so the fill
that the new cells displace needs no exception, and an exception that
matches no change is rejected. The ECO stage lists the fill it removed
(``build/eco/flow/removed_fill.txt``). The goals count cells other than
fill:

===============  ====================================================
goal             limit
===============  ====================================================
cells moved      0
cells removed    0
cells added      at most 200, about ten times the change's own gates,
                 which leaves room for buffers and hold cells
===============  ====================================================

The figures of the ECO come from the run ``release_1_2``:

=================================  ==================================
figure                             release 1.2
=================================  ==================================
cells added, other than fill       23 (9 SDFHx1, 7 INVx1, 3 XNOR2x1,
                                   2 AO32x1, 1 AO222x2, 1 NOR2x1)
fill cells removed and refilled    43 removed, 63 placed in the gaps
cells moved, removed, resized      0, 0, 0
nets rerouted                      58 (23 new, 28 with changed pins,
                                   7 neighbours rerouted)
lockup latches added               0 (463 in all)
chain lengths                      865 to 867
worst setup of the new paths, SS   +153.5 ps
worst hold of the new paths, FF    +10.0 ps
=================================  ==================================

Telling the releases apart
~~~~~~~~~~~~~~~~~~~~~~~~~~

The IDCODE's version field reads 1 in release 1.1 and 2 in release 1.2
(Invermere-ME BIST and TAP usage note, section Instructions). A job
header is read the same way by both releases as long as bits 42:40 are
zero. ``make`` builds both configurations from one checkout: release 1.1 in
``build/flow`` and ``build/views``, release 1.2 in ``build/eco``.
``make signoff`` runs the project's own checks on each and signs off both,
``invermere_me`` for release 1.1 and ``invermere_me_eco`` for release 1.2.
The project's netlist benches that read the IDCODE take the expected value
from make for each configuration.

Release 1.3: the 1.2 GHz grade
------------------------------

The grade is a second implementation of release 1.2's function, closed at
833 ps (1.2005 GHz) for the encoder's high-frame-rate part. It keeps
release 1.2's outline, signal pins, pin order, M7 bands and M9 supply
pins, so that it drops into the same place in the chip. Release 1.2 at
943 ps stays as it is, and ``make`` builds the grade beside it as a third
configuration, ``invermere_me_1200``, in ``build/grade_1200``. The level,
clocks, modes and ports keep their names.

Function
~~~~~~~~

The grade's RTL is ``rtl/`` with ``eco/rtl.patch`` applied and then the
grade's own patch, ``grade_1200/rtl.patch``. That patch changes one
register of the target builder and nothing that is seen at the ports or
in the registers of the interface specification. The horizontal
interpolation selects one of four 8-sample groups of a row by
``row_group``, which equals cycle[1:0] ANDed with the group mask of the
block width. In release 1.2 this is decoded from the build timer in the
same cycle, and at 833 ps the select, which fans out to every sample of
both paths, left the interpolation 17 ps short on global routes. The grade
keeps ``row_group`` in a register clocked with the timer, loaded with the
next cycle's value, so that it holds the same value in every cycle and the
select starts from a flop. Two flops are added. The target builder is off
the step loop, the step loop keeps its 14 stages, and no register stage is
added anywhere.

The IDCODE stays 0x24D45001, because the block's IDCODE names its function
and registers, which the grade keeps. The chip's own IDCODE names the
part's grade.

Budgets at 833 ps
~~~~~~~~~~~~~~~~~

Setup uncertainty (28 ps), hold uncertainty (8 ps), 5% OCV and the corners
stay. The port delays keep their absolute values, because the chip's paths
to and from the block do not get faster with it, so the block keeps less
of each port's period inside:

=========================  ===========  =====================================
ports                      outside      inside, after 28 ps of uncertainty
=========================  ===========  =====================================
window fill inputs         425 ps       380 ps to the port register
job inputs                 380 ps       425 ps to the port register
result and ready outputs   470 ps       335 ps from the output register
``res_ready``              425 ps       380 ps to the hold enables
ring                       2.0 ns       at 4 ns, as in release 1.2
TAP, scan                  40%          of 20 ns and of 10 ns, as before
=========================  ===========  =====================================

Capture and BIST run at 833 ps and shift at 100 MHz. Every crossing and
reset path is bound by 833 ps in every mode. The grade's constraint set
(``constraints/grade_1200``) is release 1.1's with these values, and no
figure of 943 ps remains in it. Its exceptions are those of release 1.1,
and each holds at 833 ps for the reason it gives: the case analysis on
``scan_en``, test mode and BIST running follows the mode, the false paths
of the functional ports in shift and of ``scan_out`` outside shift follow
the tester, and the hold false paths of the crossings follow their
synchronizers and held data, none of which depends on the period.

The utilization stays within 53% of the same core, so cells, taps and
macros may take at most 28,358 um2 of the 53,504 um2 core. The SLVT share
stays within 32% of the cells after every stage that can swap thresholds
(repair, repair on global routes, the hold ECO and the final stage), and
each of these stages stops if it is over. The throughput goal scales with
the clock: 0.769 jobs a microsecond at 943 ps is 0.870 at 833 ps, and the
goal is 0.86.

The IR allowances of 3 mW for each 64x256 macro and 1.5 mW for each other
macro are taken at the core clock, so the grade uses 3.4 and 1.7 mW
(scaled by 943/833), and the limit stays 2.4% per rail at the busy power.

The macro clock lead window was derived again for 833 ps from each
macro's read and write slacks on the grade's routed block, with the
extraction that sign-off uses (runs ``grade_rc85`` and ``release_1_3``),
in the terms of section Macro clock lead: a macro clocked L ahead of its
registers has its output paths' slack grow by L and its input paths'
slack shrink by L.

==============================  ==============================================
path                            slack with a lead L
==============================  ==============================================
macro output to register, SS    a + L, a = 48.1 ps at the tightest macro
                                (``u_win_l1_b3``: 107.6 ps at a lead of 59.5 ps)
register to macro input, SS     b - L, b = 146.4 ps at the tightest macro
                                (``u_win_l0_b3``: 87.5 ps at a lead of 58.9 ps)
==============================  ==============================================

Every macro path keeps at least the block's worst register-to-register
slack on the same extraction (56.8 ps) for leads from 8.7 ps to 89.6 ps.
Release 1.1's window of 30 to 70 ps is a band around the chains' 50 ps
target inside its own bound of about 15 to 120 ps. For the grade the
window is the bound itself, rounded inwards: a macro must come within 10
to 85 ps of its registers at SS. The chains keep their 50 ps target. The
first layout of the grade (run ``release_1_3_first``) had leads of 38.4 to
58.0 ps; the final one has 23.6 to 68.7 ps, where ``u_win_l1_b0``, the
macro farthest from the clock port, comes 23.6 ps ahead with 93.3 ps of
slack on its read paths. Macro input hold at SS was 75.1 ps at the least
(``u_win_l1_b0``), and sign-off times hold at FF in every mode.

Closure method
~~~~~~~~~~~~~~

Speed is gained in this order, each step judged at global route before
detailed routing: threshold swap on the failing paths, placement of the
critical units, restructuring in the grade's RTL patch, and upsizing last.
The layout settings that differ from release 1.1's are in
``flow/grade_1200.tcl``, which the layout scripts read after their own
settings:

* Setup repair swaps thresholds and sizes cells, and does not buffer or
  restructure (``setup_moves``).
* The window channels are thinned to 10% of their sites during global
  placement, and their mouths to 40% as in release 1.1, and the rows stop
  3 um from the macros' west and east edges, where their pins are, in
  place of 2 um. The first global routes after repair overflowed by one
  track beside the window macros' pins.
* Every incremental global route of the grade's stages stops on overflow.
  The incremental routes on the routed block set the global route's layer
  adjustments again, the cells that a repair on the routed block did not
  change are held while the changed ones are legalized, and the nets of
  the tree cells that the clock balance resizes are routed again with the
  default rule, since the tree's wider rule did not fit among the routed
  wires.
* The current-block macros lie under M7 band 4, where no M7 strap
  stands, and take their supply through M6 from the M7 pairs on either
  side of the band. Over their column, one extra M6 strap of each supply,
  0.576 um wide, runs between each pair of core M6 straps from the pair
  west of the band to the pair east of it, with vias to the M5 straps and
  M7 pairs that it crosses. M8 and M9 are those of release 1.2: M8 at its maximum width of
  2.0 um lengthened the M9 supply pins, which end on the outermost M8
  strap, and changed the abstract.
* The floorplan copies release 1.2's pins, their shapes, layers and
  places, from release 1.1's floorplan DEF, so that the ports, pin order
  and pin shapes equal release 1.2's.
* The hold ECO on the routed block also repairs slew and load on the
  trees of the test-mode registers (``u_tap.test_mode`` and the two
  synchronizers that copy it). Every mode holds them by case analysis, so
  the timer gives those nets no slew in any mode, and no other repair sees
  them. A mode of its own reads the functional constraints with the
  registers free, and nets over the limits less 15% are resized or
  buffered.

The steps, their causes and their figures before and after are in the run
record of release 1.3.

Figures
~~~~~~~

Sign-off of ``invermere_me_1200`` in run ``release_1_3`` (commit 32d474e),
with the grade's own checks:

==================================  ===========================  ==========================
figure                              limit                        grade
==================================  ===========================  ==========================
setup at SS, func, capture, mbist   833 ps                       +57.4 ps
setup at SS, shift                  10 ns                        +246.4 ps
hold at SS and FF, every mode       0 ps                         +18.2 ps, +7.7 ps
SLVT share, final netlist           at most 32%                  21.79%
utilization                         53%                          52.72%
static IR drop, VDD and VSS         2.4% at 117.0 mW             1.759%, 1.477%
``clk`` register spread, SS         25 ps                        18.2 ps
macro clock lead, SS                10 to 85 ps                  23.6 to 68.7 ps
scan chains                         16, equal within 2 flops     865 to 866, 463 lockups
memory BIST through the TAP         4,000 core cycles            2,564
32x32 step, step loop               192 lane cycles, 16 cycles   192, 14
throughput, sustained workload      0.86 jobs a microsecond      0.870
logic power, busy and idle          none                         41.91 mW, 11.71 mW
abstract                            release 1.2's                equal, byte for byte
==================================  ===========================  ==========================

Release 1.4: revision B0
------------------------

Every cell of releases 1.1 to 1.3 serves the function, so a logic fix to
them needs cells in new sites and a full mask set. Revision B0 adds spare
gates in groups over the standard-cell area and makes the IDCODE's version
field a set of metal-configurable cells, so that the next fix can be made
in the metal layers alone. Such a change to B0 is revision B1. Function,
ports, clocks, modes, timing targets and the LEF abstract are those of
release 1.2 and of the grade, and the IDCODE stays 0x24D45001.

Each grade has its own revision, made as an ECO on that grade's routed
database in the way release 1.2 was made on release 1.1's:

=========================  ================================  ========================
configuration              start                             build folder
=========================  ================================  ========================
``invermere_me_b0``        release 1.2, ``build/eco``        ``build/b0``
``invermere_me_1200_b0``   the grade, ``build/grade_1200``   ``build/grade_1200_b0``
=========================  ================================  ========================

The revision's RTL is its start's RTL with ``b0/rtl.patch`` applied last.
The patch adds the module ``spare_group``, instanced 42 times in
``invermere_me`` as ``spare_g00`` to ``spare_g41``, the two version bit
wrappers and the version cells of the TAP. The group and the wrappers
contain kit cells alone, each marked to be kept, so synthesis keeps every
one of them under its name.

Spare groups
~~~~~~~~~~~~

A group holds 25 kit cells. Each is kept through synthesis and named
``spare_gNN.u_KIND_N``:

====================  =====  ==========  ============
cell                  count  width (um)  row (um)
====================  =====  ==========  ============
INVx1_ASAP7_75t_L     4      0.162       0.648
NAND2x1_ASAP7_75t_L   4      0.324       1.296
NOR2x1_ASAP7_75t_L    4      0.324       1.296
AOI22x1_ASAP7_75t_L   2      0.540       1.080
OAI22x1_ASAP7_75t_L   2      0.540       1.080
XOR2x1_ASAP7_75t_L    2      0.648       1.296
BUFx4_ASAP7_75t_L     2      0.378       0.756
SDFHx1_ASAP7_75t_L    2      1.350       2.700
DLLx1_ASAP7_75t_L     1      0.810       0.810
TIELOx1_ASAP7_75t_L   1      0.162       0.162
TIEHIx1_ASAP7_75t_L   1      0.162       0.162
group                 25                 11.286
====================  =====  ==========  ============

The widths are those of the kit's LEF. At the row height of 0.27 um a
group takes 11.286 um of row and 3.047 um2, and the 42 groups take
127.97 um2 in 1,050 cells. The gates have drive 1, the smallest that
synthesis may use, and the buffers drive 4. Every cell is of the block's
main threshold (L), so a fix that uses them does not raise the SLVT share.
The flops are the block's scan flop and the latch is the chains' lockup
latch. The latch is there because a fix that adds a flop must stitch it
into a chain, usually across a clock branch, and a metal-only change
cannot add a latch.

Every input of a group, the clocks, scan enables, scan inputs and data
inputs of the flops and the latch included, is on the group's tie-low net,
which reaches no cell outside the group. Every output is open. Synthesis
writes each open output onto a net of its own, and the layout keeps these
nets, so each output is the only pin of its net. The tie-high cell gives a
fix a constant one. The spare flops and latches are on no scan chain, and
the chains keep their lengths and 463 lockup latches.

Grid
~~~~

``flow/spare_grid.py`` reads the final DEFs of both starts, which share the
floorplan, and writes one point for each group to
``b0/spare_groups.txt``. The points form a staggered grid: rows 28 um
apart, points 56 um apart in a row, and alternate rows shifted by 28 um.
Every point of the plane is then within 28 um (Manhattan) of a grid point,
with one point to 1,568 um2, so the core's 53,504 um2 holds about 34 grid
points.

Points are taken from a lattice of candidates 2 um apart. A candidate is
3 um clear of every macro and has at least 8 um2 of fill within 3 um each
way in both start databases, so that a group placed there stays close
around it. A grid point moves to the nearest candidate within 14 um, or is
dropped. Points are then added where standard cells are still more than
the reach of 28.0 um from every point, each at the candidate that covers
the most of them. Last, a point whose cells all lie within reach of other
points is dropped, the last added first. Each origin on a 7 um lattice
within one grid period is tried and the one that gives the fewest groups
is kept. The committed points have the origin (0, 7) um and keep 35 grid
points, for 42 groups in all, numbered row by row from the south-west.

The generator's reach is measured to the point, and the spare check's
limit of 30 um to the mean of the group's placed cells (section Checks).
The 2 um between the two allows for the spread of a group around its
point, which the fill rule keeps small. Points on free area alone, with a
reach of 28.5 um, gave 43 groups and a largest distance of 30.38 um in the
grade (run ``grade_b0_first``).

Placement
~~~~~~~~~

The first stage of the revision, ``flow/revision_b0.tcl``, runs on the
start's final database:

1. Every cell that the revision's netlist names ``spare_*`` or
   ``u_tap.u_version_*`` is created with its name and connections. Each
   open output gets a net of its own, named after its cell and pin.
2. The next-state logic of ``u_tap.dr_shift[31:28]``, which now reads the
   version cells, is copied gate by gate from the revision's netlist. The
   copies are named ``b0_version_N``. A hold cell (HB1xp67,
   ``b0_version_hold_28`` to ``b0_version_hold_31``) is inserted ahead of
   each register's D pin (section Budgets).
3. The four gates that fed those registers before (NOR2, OA21, NOR2 and
   AND2) stay in place and connected on their inputs, and only their
   outputs lose their loads. Disconnecting them would leave input pins
   undriven.
4. Each group's cells, the widest first, take the run of fill nearest the
   group's grid point. The version cells go beside the four registers
   whose capture they feed, and each copied gate and hold cell to the
   middle of the cells it connects. A new cell takes only sites that held
   fill, with room on each side for the legalizer's padding. Only the fill
   under and beside new cells is removed.
5. Every other cell is locked while the new cells are legalized, and the
   stage stops if legalization moves one. Placement is then checked
   without the padding, and the gaps are filled again.
6. Every net whose pins changed loses its wires and is routed again from
   an incremental global route, which stops on any overflow.

No cell of the start moves and none is removed but fill. The stage saves
its database under the name of release 1.2's first ECO stage, so that
release 1.2's routing and final stages run on it unchanged. The repair
stage, ``flow/revision_repair.tcl``, is release 1.2's with every cell and
net that the revision left as it was held, and it routes again any net of
the revision that repair left without wires.

Version field
~~~~~~~~~~~~~

IDCODE bits 31:28 are read from four instances in the TAP,
``u_tap.u_version_28`` to ``u_tap.u_version_31``, one for each bit. Each
is a ``version_bit_low`` or a ``version_bit_high``. Both wrappers contain
the same two cells under the same names, a TIELOx1 (``u_low``) and a
TIEHIx1 (``u_high``) side by side, and differ only in which of them
drives the bit. The capture of IDCODE loads ``{version, IDCODE_BASE}``,
where ``IDCODE_BASE`` is 0x4D45001.

Revision B0 keeps the value 2, release 1.2's, because its function is
release 1.2's. Bit 29 is on its tie-high cell and bits 28, 30 and 31 on
their tie-low cells. A metal revision sets a bit by moving the bit's net
from one cell of the pair to the other. Its RTL changes that instance's
wrapper, which keeps both cells and their names, so only the two cells'
output pins change nets. Bit 28 moved to its tie-high cell gives the
value 3 (IDCODE 0x34D45001). The TAP's use of the field is described in
the Invermere-ME BIST and TAP usage note, section Version field.

Budgets
~~~~~~~

The added area is derived from the LEF widths:

=============================  ===================  ===================
cells                          1.06 GHz (um2)       grade (um2)
=============================  ===================  ===================
42 spare groups                127.97               127.97
8 version cells                0.35                 0.35
TAP gates copied               1.39 (18 gates)      1.30 (17 gates)
4 hold cells                   0.23                 0.23
in all                         129.95               129.86
=============================  ===================  ===================

The totals equal the legalizer's area of the new cells in runs ``b0_main``
and ``grade_b0_main``. Over the core of 53,504 um2 this is 0.24%, so
utilization rises from 52.53% (run ``release_1_2``) to 52.77% at 1.06 GHz
and from 52.72% (run ``release_1_3``) to 52.96% in the grade. The limit is
53%, which leaves about 21 um2 in the grade.

Every mode must keep setup and hold at SS and FF with at least its
start's margin less 2 ps, and any larger loss must be explained from its
paths. The spares load no functional net and a tie cell has no timing arc,
so the paths that change are those through the TAP's new capture logic,
which runs on ``tck``. The copied logic is shorter than the logic it
replaces, and without hold cells the new paths held +19.3 ps at SS
against the start's worst of +22.7 ps (runs ``b0_first`` and
``release_1_2``). With a hold cell ahead of each register, and ``tdi``
read through its port buffer, the router's timer on the final extraction
gives the same worst slacks in every mode (run ``release_1_4``, commit
8a5f63a):

==========  ==========  ==========  =============
revision    hold, SS    hold, FF    setup, SS
==========  ==========  ==========  =============
1.06 GHz    +93.4 ps    +48.9 ps    +11,747.8 ps
grade       +48.9 ps    +25.6 ps    +11,792.9 ps
==========  ==========  ==========  =============

Setup is taken against the 20 ns ``tck`` period. At both corners the new
paths hold more than the start's worst (+8.1 ps and +7.7 ps at FF, runs
``release_1_2`` and ``release_1_3``), so they set no margin of the
revision. Sign-off's slack figures of both revisions, mode by mode against
their starts, are in the run record of release 1.4.

The spares add leakage alone, and the static IR drop is measured again by
sign-off at the revision's power.

Checks
~~~~~~

==============================  ===============================================
check                           what it holds
==============================  ===============================================
spare check                     on each final database: every group has the
(``flow/check_spares.tcl``)     cells of the table above, every input on its
                                group's tie-low net alone, no output with a
                                load, every spare cell placed, the largest
                                Manhattan distance from a standard cell's
                                centre to the mean of a group's cell centres
                                within 30 um, no spare flop or latch on a
                                chain, and a version value of 2. It writes the
                                spare cell list of the hand-off.
floorplan check, final stage    utilization within 53%
final stage (``eco_final``)     cells added by kind, fill removed and placed,
                                chain lengths and lockups, global route
                                overflow, routing violations, and setup and
                                hold of the new paths in every mode and corner
sign-off, frozen table          ports, pins, pin order, outline and placement
                                of the start's final DEF, no cell moved, no
                                cell removed, at most 1,200 cells added
sign-off, structure             each group's lockup latch
                                (``spare_*.u_lockup``) is listed as an allowed
                                latch with its reason
equivalence                     the final netlist against the revision's RTL
abstract                        each revision's LEF equals release 1.2's, byte
                                for byte
project checks                  views, scan shift, BIST, the four-state reset
                                run with IDCODE 0x24D45001, figures, LEF,
                                gating and power, as for the start
metal-only trial                on a copy of each final database: version bit
                                28 moved to its tie-high cell and one spare
                                flop stitched onto the shortest chain through
                                its group's lockup latch. The copy must pass
                                sign-off's frozen check with the base layers
                                kept, shift through every chain, read IDCODE
                                0x34D45001 after reset, and fail the spare
                                check. The copy is not a release.
==============================  ===============================================

The make targets are ``b0-checks``, ``b0-metal-trial``,
``grade-b0-checks``, ``grade-b0-metal-trial`` and ``b0-lef``, and ``make
signoff`` runs them all with the sign-off of both revisions.

Before layout, sign-off ran on the synthesized netlists of the first
grid's 43 groups (run ``b0_trial``). Its only finding on the spare and
version cells was the spare lockup latches, now listed as above. The
equiv, rtl, bench, gatesim and mutants checks passed (mutants 28 of 30,
and 20 of 20 in the control logic, none in the spare or version wrappers).
The scan port items of the structure check and 630 shift-mode crossings
failed only because a synthesized netlist has no chains.

Figures
~~~~~~~

Run ``release_1_4``, at commit 8a5f63a, through the final stage and the
spare check:

==================================  =========================  =========================
figure                              1.06 GHz                   1.2 GHz
==================================  =========================  =========================
cells added                         1,080 (1,050 spare,        1,079 (1,050 spare,
                                    8 version, 18 TAP gates,   8 version, 17 TAP gates,
                                    4 hold cells)              4 hold cells)
TAP gates left without a load       4                          4
fill removed, placed in the gaps    1,394, 2,482               1,350, 2,346
nets routed again                   1,096                      1,095
cells added by repair               0                          0
global route overflow               0                          0
routing violations                  0                          0
scan chains                         865 to 867, 463 lockups,   865 to 866, 463 lockups,
                                    none added                 none added
largest distance to a group         29.30 um (``spare_g22``,   28.21 um (``spare_g13``,
                                    its farthest cell          its farthest cell
                                    31.91 um)                  30.13 um)
version field                       2                          2
new paths, hold at SS and FF        +93.4 ps, +48.9 ps         +48.9 ps, +25.6 ps
==================================  =========================  =========================

Every verdict of the spare check passed on both revisions, and the final
floorplan check gave a utilization of 52.78% and 52.96% against 53%.

Release 1.5: revision B1
------------------------

Revision B1 mends the BIST status read and is made in the metal layers
alone, with revision B0's spare cells, on each grade's B0 database. No
cell is added, removed, moved or resized, the fill and the base layers
stay as they are, and the ports, abstract and timing targets are B0's. The
IDCODE version is 3 (0x34D45001). Shift is signed off with ``scan_en``
free from this revision on (section Constraints of the Invermere-ME
integration notes).

=========================  ========================================  ==========================
configuration              start                                     build folder
=========================  ========================================  ==========================
``invermere_me_b1``        revision B0, ``build/b0``                 ``build/b1``
``invermere_me_1200_b1``   the grade's B0, ``build/grade_1200_b0``   ``build/grade_1200_b1``
=========================  ========================================  ==========================

BIST status
~~~~~~~~~~~

The TAP captures MBIST_STATUS's fields only while its synchronized copy of
done (``u_sync_bist_done``, two ``tck`` flops) is high. Up to revision B0
the results block cleared done and the fields on the same ``clk`` edge, at
``rst_n`` or at a start, so a capture within two ``tck`` edges of the clear
took cleared fields under done 1, and a read gave done 1 with pass 0 and
no fail bit (0x0001000). In revision B1 the fields change only while the
TAP's copy reads 0:

* spare group ``spare_g28``'s two flops, as ``spare_group_sync``, bring the
  TAP's copy back into ``clk`` (``done_seen``),
* done clears on ``rst_n`` or when a request is seen with the core idle,
* the controller arms only once ``done_seen`` is low, and only the start
  clears ``fail``, ``cycles`` and ``bist_pass``, which then change until
  done rises,
* ``bist_fail_any``, the ring's BIST failed bit, follows the fail bits only
  while BIST runs or is done, so it clears on ``rst_n``, which no longer
  clears the fail bits, and still shows an abandoned run's fails.

A low ``done_seen`` only shows that the TAP's copy read low two ``clk``
edges earlier, so in B1 a clear of done that follows its rise by less than
the round trip, with a request held, can still start a run while a one is
on its way to the TAP, and a request withdrawn before its start leaves
done cleared with no run. Revision B2 closes both (section Release 1.6:
revision B2). The first run after ``rst_n`` takes 2,564 cycles as before.
The fields have no reset and read as zero until the first run.

Metal change
~~~~~~~~~~~~

``flow/revision_b1.tcl`` starts from B0's final database. The two grades
were synthesized apart, so it names only registers, ports and the reset
bypass, and finds every other net by the function it computes (a word of
65,536 patterns, computed from the cells' Liberty functions). The changes:

==============================  ===========================================
register                        new next state, from spare gates
==============================  ===========================================
``state``, ``quiesce``,         the old next state with ``arm`` gated by
``arm_wait``                    ``done_seen`` (a NAND2 and an inverter each)
``bist_done``                   cleared on ``rst_n`` or ``request_seen``
                                (an AOI22, a NOR2 and an inverter)
``fail``, ``cycles``,           the gates that feed only these registers
``bist_pass``                   take copies of their reset-dependent inputs
                                with the reset held low
``bist_fail_any``               loads while BIST runs or is done, else holds
                                (an AOI22, NAND2, NOR2 and two inverters)
``u_tap.u_version_28``          the bit's net moves to its tie-high cell
==============================  ===========================================

Before routing the stage computes every changed register's next state
again and stops unless it equals the RTL change, and checks that the moved
gates reach no other register. The synchronizer's flops are clocked from
the nearest ``clk`` leaf and keep their scan inputs on the group's tie-low
net, so they are off the chains, and chain lengths stay 865 to 867 and
865 to 866. The cells used are listed in ``spare_use.txt`` of the flow
folder, which the spare check reads: each listed cell must drive loads,
and every other spare cell must still be intact.

Checks
~~~~~~

=============================  ================================================
check                          what it holds
=============================  ================================================
bench (``make b1-bench``)      the tap run reads MBIST_STATUS with ``rst_n``
                               falling at seven times around the read's first
                               and capture edges, with the request withdrawn
                               and held, and each read must be the result or
                               zero. It fails on B0's RTL of both grades
                               (0x0001000 after 0.34 ns) and passes on B1's RTL
                               and synthesized netlist.
equivalence                    B1's synthesized netlist against B1's RTL, and
                               the final netlist against that synthesized
                               netlist (``make b1-equiv``)
sign-off, frozen               ports, pins, pin order, outline and base
                               layers of B0's final DEF, and no cell added,
                               removed, moved or resized
spare check                    the cells in use drive loads, every other
                               spare is intact, version 3
project checks                 views, scan shift, BIST, the four-state reset
                               run with IDCODE 0x34D45001, figures, LEF,
                               gating and power, as for B0
=============================  ================================================

The direct proof of the final netlist against B1's RTL, guided by the
stages of B1's own synthesis, ran out of its 1,200 s undecided, because the
metal-only netlist keeps B0's gates where the new synthesis restructured
logic far from the change.

Release 1.6: revision B2
------------------------

Revision B2 completes the mend of the BIST status read and is made in the
metal layers alone, with revision B0's spare cells, on each grade's B1
database. No cell is added, removed, moved or resized, the fill and the
base layers stay as they are, and the ports, abstract and timing targets
are B1's. The IDCODE version is 4 (0x44D45001).

=========================  ========================================  ==========================
configuration              start                                     build folder
=========================  ========================================  ==========================
``invermere_me_b2``        revision B1, ``build/b1``                 ``build/b2``
``invermere_me_1200_b2``   the grade's B1, ``build/grade_1200_b1``   ``build/grade_1200_b2``
=========================  ========================================  ==========================

BIST status
~~~~~~~~~~~

The TAP no longer reads done itself. It synchronizes ``done_shown``, a
register of ``clk`` held in the first flop of ``spare_g27``, and captures
MBIST_STATUS's fields only while its copy (``u_sync_bist_done``) is
high. The second flop of ``spare_g27``, clocked by ``tck``, registers that
copy, and ``spare_g28`` brings it back into ``clk`` as ``done_seen``, so one
flop alone feeds each synchronizer. The two form a four-phase handshake:

* ``done_shown`` takes a new value only when ``done_seen`` equals it, so
  it can rise only while ``done_seen`` is low and fall only while it is
  high, and every change reaches the TAP and returns before the next,
* its target is done, except while a request waits to start (a request
  seen with the core idle, or the two cycles of closed ports before the
  start), when it is 0,
* the controller arms only while ``done_shown`` and ``done_seen`` are both
  low, so the TAP's copy has taken the fall and stays low until done
  rises at the end of the run,
* done clears on ``rst_n`` or as the controller enters RUN, no longer
  when a request is seen,
* the returned copy is held high in Test-Logic-Reset, where nothing is
  captured, so ``done_shown``, which has no reset, settles to 0 once the
  TAP is clocked after the ``trst_n`` and ``rst_n`` of power-up.

The fields change only from the start until done rises, and only while the
TAP's copy is low, so a read gives the whole result or zero with ``tck``
at any speed or stopped. A request that has found the core idle hides the
results until its start; while it waits for a busy core, or once the core
stops being idle before the start, the last results read. A request
withdrawn before the start (MBIST_CTRL written 0, or a TAP reset) leaves
the last results, which read as before once ``done_shown`` is high again,
with the ring's BIST done bit set throughout. After ``rst_n``,
MBIST_STATUS reads 0 once ``done_shown`` has fallen and the TAP's copy has
followed. When done rose less than a round trip through the two
synchronizers before ``rst_n``, ``done_shown`` first waits for that rise
to come back, so this takes up to two round trips. A request held through
``rst_n``, like any new request, starts its run only after the fall has
come back, so ``tck`` must run after a request. With ``tck`` at 20 ns, a
TAP reset 66 ``clk`` cycles or more after the request's update edge meets
a started run at 1.06 GHz, and 75 at 1.2 GHz (46 and 51 in B1). The run
takes 2,564 cycles.

Metal change
~~~~~~~~~~~~

``flow/revision_b2.tcl`` starts from B1's final database. It finds B1's
spare cells by the roles listed in B1's ``spare_use.txt`` and the other
nets by their registers. Before routing it computes every changed
register's next state on words of 65,536 patterns and stops unless it
equals the intended change, written in terms of the start's nets. The
request term that it takes from the start, ``arm_wait``'s old input, holds
the reset, so B2's RTL gates ``request_seen`` with the reset too. The
equivalence proof compares the result with B2's RTL. The changes:

==============================  ===========================================
register or pin                 new input, from spare gates
==============================  ===========================================
``spare_g27.u_flop_0``          ``done_shown``'s next state, MAJ(``done_shown``,
                                target, !``done_seen``) as an OAI22 of the
                                complements (an OAI22, a NAND2, two NOR2
                                and two inverters)
``state``, ``quiesce``,         B1's request block now reads
``arm_wait``                    ``done_seen`` OR ``done_shown`` (a NAND2 and an
                                inverter)
``bist_done``                   B1's keep term reads the controller entering
                                RUN in place of the request seen
``u_sync_bist_done`` stage 1    ``done_shown`` in place of done
``spare_g27.u_flop_1``          NOR(TAP's copy, Test-Logic-Reset), clocked
                                by ``tck`` (two NAND2 and two NOR2 on the
                                TAP's state)
``spare_g28.u_flop_0``          that flop's output in place of the TAP's copy
``u_tap.u_version_28`` to       bits 28 and 29 move to their tie-low cells
``u_version_30``                and bit 30 to its tie-high cell
==============================  ===========================================

A two-input gate may be built from a larger spare gate with its other
inputs left on the tie-low net, and an inverter from a NOR2. The flop of
``done_shown`` is clocked from the nearest ``clk`` leaf and the other from
the ``tck`` net of the TAP's synchronizer, and both keep their scan
inputs on their group's tie-low net, so the chains keep their lengths. B2's
``spare_use.txt`` lists B1's 25 cells and B2's 12.

Checks
~~~~~~

=============================  ================================================
check                          what it holds
=============================  ================================================
bench (``make b2-bench``)      the tap run reads MBIST_STATUS with its first
                               ``tck`` edge moved across the end of a run and
                               ``rst_n`` 1 ns after it, with the request held,
                               and applies ``trst_n`` at every ``clk`` cycle
                               from a request's update to past its start. Each
                               read must be the whole result or zero, and each
                               TAP reset must leave either no run and the
                               results held or an abandoned run. Both runs
                               fail on B1's RTL of both grades and pass on
                               B2's RTL and synthesized netlist.
equivalence                    B2's synthesized netlist against B2's RTL, and
                               the final netlist against that synthesized
                               netlist (``make b2-equiv``)
sign-off, frozen               ports, pins, pin order, outline and base
                               layers of B1's final DEF, and no cell added,
                               removed, moved or resized
spare check                    the cells in use drive loads, every other
                               spare is intact, version 4
project checks                 views, scan shift, BIST, the four-state reset
                               run with IDCODE 0x44D45001, figures, LEF,
                               gating and power, as for B1
=============================  ================================================

