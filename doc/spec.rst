Invermere-ME specification
==========================

Invermere-ME refines the two motion vectors of a bi-predicted block of 8 to
32 luma samples in each direction. It is one flat hard block,
``invermere_me``, in ASAP7 at 1.06 GHz (943 ps), with twelve SRAM macros,
full scan in 16 chains, March C- memory BIST and an IEEE 1149.1 TAP. The
encoder carries two engines, one per pipeline. This document is the
reference for the algorithm, the microarchitecture and the physical plan.
Ports, formats and registers are in the Invermere-ME interface
specification.

Algorithm
---------

Coordinates
~~~~~~~~~~~

Both reference windows are 128 samples wide and 64 rows high, 8-bit
samples. A job places its block at integer window position ``(bx, by)``
and gives each vector in quarter samples relative to that position. The
window position of a vector ``mv`` in quarter samples is::

    qx = 4 * bx + mv.x        ix = qx >> 2        fx = qx & 3
    qy = 4 * by + mv.y        iy = qy >> 2        fy = qy & 3

Shifts are arithmetic. The footprint of a ``w`` x ``h`` block at that
position is the window columns ``ix`` to ``ix + w`` and rows ``iy`` to
``iy + h``, whatever the phase. A vector is inside the window when
``ix >= 0``, ``ix + w <= 127``, ``iy >= 0`` and ``iy + h <= 63``.

Prediction
~~~~~~~~~~

Prediction is bilinear at quarter-sample phase, done horizontally and then
vertically, with one rounding at the end::

    a = W[iy + r][ix + c]          b = W[iy + r][ix + c + 1]
    d = W[iy + r + 1][ix + c]      e = W[iy + r + 1][ix + c + 1]
    h0 = (4 - fx) * a + fx * b                  (10 bits)
    h1 = (4 - fx) * d + fx * e
    P[r][c] = ((4 - fy) * h0 + fy * h1 + 8) >> 4  (8 bits)

Target and distortion
~~~~~~~~~~~~~~~~~~~~~

With list ``F`` held fixed at vector ``mvF``, the target is
``T[r][c] = 2 * C[r][c] - P_F[r][c]``, where ``C`` is the current block.
``T`` lies in -255 to 510 and is stored as a 16-bit two's complement
value. The distortion of a candidate ``mvS`` of the other list is
``SAD = sum |T[r][c] - P_S[r][c]|`` over the block, at most 783,360 (20
bits). Because ``|2C - P0 - P1|`` is symmetric in the lists, the SAD of a
pair does not depend on which list is fixed.

Rate
~~~~

The precision index ``k`` (0 to 4) of the pair gives a step of ``s = 1 <<
k`` quarter samples. Each vector difference component is taken at that
precision, ``d = (mv - mvp) >> k`` (arithmetic), and costs the length of
its binarization:

=================  =============================================
``|d|``            bins
=================  =============================================
0                  1
1                  3 (greater-than-0, greater-than-1, sign)
2                  4 (greater-than-0, -1, -2 flags, sign)
3 and above        4 + ``2 * floor(log2(|d| - 2)) + 1``
=================  =============================================

The last row is the three flags, the sign and an order-0 Exp-Golomb code
of ``|d| - 3``. ``bits`` of a pair is the sum over both components of
both vectors, each against its own predictor. With the 16-bit unsigned
``lambda`` of the job's QP (4 fractional bits), the cost is::

    cost = SAD + ((lambda * bits) >> 4)

Cost fits 22 bits and is carried in 24.

Iteration
~~~~~~~~~

The initial pair is checked first. If either vector is outside the window,
the job is not refined: the result returns the job's vectors, a cost of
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
current cost, which it then becomes. The job ends after iteration 4, or
after an iteration that kept its centre when the iteration before it also
kept its centre. The result carries the final vectors, the final cost, the
number of iterations run and whether the job ended by convergence.

Microarchitecture
-----------------

Units
~~~~~

================  ========================================================
module            function
================  ========================================================
win_fill          fill port, window state, write bus of the eight window
                  macros
job_intake        job port, two job slots, current samples into the free
                  current-block macro, predictors into the parameter macro
prm_arbiter       the parameter macro's one port, shared by fixed priority
refine_ctrl       job sequencing, iterations, rate and cost compare, centre
                  update, termination, result staging, performance counts
target_builder    fixed prediction, target words, first iteration's initial
                  SAD
row_aligner       window reads for a step, line buffer, lane feed, target
                  reads
cand_lane         16 interpolators, 16 absolute differences, adder tree,
                  SAD accumulator (LANES instances)
rate_est          binarized lengths and rate cost of every candidate
result_out        result port, reads staged results
cfg_ring          ring node, register file, four-phase crossing into clk
mbist             March C- on all twelve macros, per-macro status
jtag_tap          IDCODE, BYPASS, MBIST_CTRL, MBIST_STATUS, TEST_CTRL
sram_64x256,      macro wrappers: functional and BIST ports, test-mode read
sram_128x64,      bypass
sram_256x64
clock_gate        ICG wrapper, test enable on scan_en
sync_cell         two-flop synchronizer
reset_sync        reset synchronizer with test-mode bypass
================  ========================================================

``LANES`` is a parameter of ``invermere_me`` (3 or 4). A step evaluates
candidates in ``ceil(8 / LANES)`` passes. Pass ``p`` gives lane ``l``
candidate ``p * LANES + l``, and a lane with no candidate reports not
inside. With four lanes the first pass holds the three upper neighbours
and the left one, and the second pass the right one and the three lower
ones.

Lane cycles
~~~~~~~~~~~

A lane takes one target word a cycle: 16 samples of one block row, or 8
for a block 8 samples wide, whose target words hold one block row each
with samples 8 to 15 zero and ignored. A pass over a ``w`` x ``h`` block
takes ``h * max(1, w / 16)`` lane cycles, 64 for 32x32. Within a step the
passes follow each other with no idle lane cycle, so a 32x32 step with
four lanes is exactly 128 lane cycles at every precision index.

The first pass runs from the top block row down, the second from the
bottom block row up, so it starts on rows the first left in the line
buffer. The line buffer holds ten window rows of 48 samples, each written
cropped to start at column ``ix - 4`` of the step's centre. At precision
index 4 a pass needs six live rows, and the turn between passes needs the
six rows of the first pass's last block row and the four below it (ten
rows). With eight rows, three rows of one bank would have to be fetched
within two lane cycles at the turn, which costs a bubble of two to four
cycles and breaks the 128-cycle step. Each row is read at most once a
pass.

Step loop
~~~~~~~~~

The step loop, from a step's last window read to the job's next window
read (the next iteration's target build at the moved centre), is at most 16
core cycles. The budget is split between units:

* ``row_aligner`` and ``cand_lane``: a pass's result (``pass_valid``)
  comes at most 10 cycles after the step's last window read.
* ``refine_ctrl``, ``rate_est`` and ``target_builder``: the build's first
  window read comes at most 5 cycles after the last ``pass_valid``.

Rate costs of all eight candidates are ready before the first pass ends,
and the next address is selected from precomputed candidates by the compare
result.

Target build
~~~~~~~~~~~~

The builder reads eight current samples a cycle, so a ``w`` x ``h`` build
takes ``w * h / 8`` cycles plus its pipeline, 128 for 32x32. It writes one
target word per 16 samples, addressed ``row * 2 + half`` for blocks 32
wide and ``row`` otherwise. In a job's first iteration it also
interpolates list 1 at the initial vector and accumulates the initial SAD
against the target it builds.

Memories
--------

=============================  =================  ==========================
instances                      macro              content
=============================  =================  ==========================
``u_win_l{0,1}_b{0..3}``       fakeram7_64x256    window of list L, rows
                                                  with ``row mod 4`` = b
``u_tgt``                      fakeram7_64x256    target words
``u_cur_{0,1}``                fakeram7_128x64    current block of job slot
``u_prm``                      fakeram_256x64     lambda, predictors,
                                                  result staging
=============================  =================  ==========================

Window row ``r`` of list ``L`` is in bank ``r mod 4`` at word
``(r >> 2) * 4 + segment``, where segment ``g`` holds columns ``32 g`` to
``32 g + 31``, column ``32 g + k`` in bits ``8 k + 7`` to ``8 k``.

The current block is stored in raster order, eight samples a word, word
``(r * w + c) / 8``, sample ``(r * w + c) mod 8`` in bits ``8 n + 7`` to
``8 n``.

==========  ============================================================
u_prm word  content
==========  ============================================================
0x00-0x3F   lambda of QP 0 to 63, bits 15:0
0x40        predictors of job slot 0: mvp0.x, mvp0.y, mvp1.x, mvp1.y in
            bits 15:0, 31:16, 47:32, 63:48
0x41        predictors of job slot 1
0x48-0x4B   result staging entries 0 and 1, two words each (beat 0 at the
            even word)
==========  ============================================================

The parameter macro's port is shared by ``prm_arbiter`` at fixed priority:
``refine_ctrl``, then ``result_out``, then ``job_intake``, then
``cfg_ring``. A requester holds its request until granted. Read data is
valid in the cycle after the grant.

The window belongs to the fill or to the jobs, never both. The eight
window macros share one write bus from the fill register. In any cycle
the target builder and the row aligner never read the same bank.
``u_tgt`` is written only by the builder and read only by the aligner, in
separate phases of an iteration.

Clocks, resets and modes
------------------------

=========  ========  =========================================  ============
clock      port      period                                     use
=========  ========  =========================================  ============
clk        clk       943 ps (func, capture, mbist), 10 ns       engine,
                     (shift)                                    ports, BIST
clk_ring   clk_ring  4 ns (func, capture, mbist), 10 ns (shift) ring node
tck        tck       20 ns                                      TAP
=========  ========  =========================================  ============

The clocks are mutually asynchronous, except that in shift ``clk`` and
``clk_ring`` come from the tester in phase.

``rst_n`` and ``rst_ring_n`` are asynchronous active-low inputs, each
sampled by a ``reset_sync`` of plain flops, so reset is asserted and
released on a clock edge of its domain. Functional registers take the
synchronous reset. The registers that hold a port's handshake enter reset
one cycle before the logic behind them and leave it one cycle after. In
test mode each domain's reset comes straight from its pin. ``trst_n``
clears the TAP directly through asynchronous-reset flops and is timed
against ``tck``.

=============  ===============================================================
reset          effect
=============  ===============================================================
rst_n          Engine, ports, window state (free), job slots, staged results,
               lambda-loaded mask and error flags cleared. A ring write that
               is waiting on the core is completed after reset ends. SRAM
               contents are kept. Minimum length 8 ``clk`` cycles.
rst_ring_n     Ring node cleared, a frame in progress is dropped. A write that
               crossed before the reset is kept, and one in progress is done
               at most once more. Minimum length 8 ``clk_ring`` cycles.
trst_n         TAP to Test-Logic-Reset, IDCODE selected, test mode off, BIST
               request withdrawn (a running BIST is abandoned and the engine
               comes up as after ``rst_n``).
=============  ===============================================================

=======  ==================  =================================================
mode     constraints         state
=======  ==================  =================================================
func     constraints/func    test_mode 0, scan_en 0
shift    constraints/shift   test_mode 1, scan_en 1, ``clk`` and ``clk_ring``
                             at 100 MHz
capture  constraints/capture test_mode 1, scan_en 0, clocks at speed
mbist    constraints/mbist   test_mode 0, BIST running, ports not ready
=======  ==================  =================================================

Memory BIST
-----------

BIST is started through the TAP and runs March C-, ``{⇕(w0); ⇑(r0,w1);
⇑(r1,w0); ⇓(r0,w1); ⇓(r1,w0); ⇕(r0)}``, with solid data backgrounds, on
all twelve macros at once in three address groups (nine 64-word macros,
two 128-word, one 256-word). Each macro has a sticky fail bit. The start is
taken only while the core is idle: the window free with no fill beat since
it became free, no job beat accepted and not finished, and no result
staged or on offer. A tester reaches that state with ``rst_n``. From the
start until BIST ends or is abandoned every unit but ``mbist`` and the
crossings is held in reset, every ready output is low, and afterwards the
engine comes up as after ``rst_n``. BIST clears the lambda-loaded mask,
and ring writes wait until it ends. It destroys every macro's contents.

Crossings
---------

=====================  ============  ========================================
from, to               scheme        signals
=====================  ============  ========================================
clk_ring to clk        four-phase    request, with held address and data
                       handshake     registers out of reset
clk to clk_ring        synchronizer  acknowledge, status bits
tck to clk             synchronizer  BIST request, test mode (static)
clk to tck             synchronizer  BIST done, with the fail bits and cycle
                                     count qualified by it
=====================  ============  ========================================
