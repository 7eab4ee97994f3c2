Invermere-ME interface specification
====================================

Every data interface of the block is valid/ready. A beat transfers in a
cycle in which both are high, and a sender holds valid and data until it
does. Incoming valid and data are registered at the port with no logic in
front, outgoing valid, data and ready come straight from registers, and an
incoming ready (``res_ready``, ``ring_out_ready``) drives the hold enable
of its port's output registers directly. All functional ports but the ring
and the TAP are in the ``clk`` domain.

Ports
-----

=================  =====  ======  ========  ==================================
port               dir    width   clock     function
=================  =====  ======  ========  ==================================
clk                in     1                 core clock
rst_n              in     1                 core reset, active low,
                                            asynchronous
clk_ring           in     1                 ring clock
rst_ring_n         in     1                 ring reset, active low,
                                            asynchronous
win_valid          in     1       clk       fill beat valid
win_ready          out    1       clk       fill beat accepted
win_addr           in     9       clk       list (8), row (7:2), segment (1:0)
win_last           in     1       clk       last beat of the window
win_data           in     256     clk       32 samples
job_valid          in     1       clk       job beat valid
job_ready          out    1       clk       job beat accepted
job_last           in     1       clk       last beat of a job
job_data           in     128     clk       header, predictors or 16 current
                                            samples
res_valid          out    1       clk       result beat valid
res_ready          in     1       clk       result beat accepted
res_last           out    1       clk       second beat of a result
res_data           out    64      clk       result beat
ring_in_valid      in     1       clk_ring  ring word valid
ring_in_ready      out    1       clk_ring  ring word accepted
ring_in_data       in     16      clk_ring  ring word
ring_out_valid     out    1       clk_ring  ring word valid
ring_out_ready     in     1       clk_ring  ring word accepted
ring_out_data      out    16      clk_ring  ring word
tck                in     1                 test clock
tms                in     1       tck       test mode select
tdi                in     1       tck       test data in
tdo                out    1       tck       test data out, from a falling-edge
                                            flop, 0 outside the shift states
trst_n             in     1       tck       TAP reset, active low
scan_en            in     1                 scan shift enable
scan_in            in     16                scan chain inputs
scan_out           out    16                scan chain outputs
=================  =====  ======  ========  ==================================

Window fill
-----------

A window is 512 beats, two lists of 64 rows of four 32-sample segments.
The beat at ``win_addr`` = ``{list, row, segment}`` writes 32 samples,
sample ``k`` in ``win_data[8k+7:8k]`` at column ``32 * segment + k``.
Beats may come in any order, and a later beat to the same address
overwrites an earlier one. The beat with ``win_last`` high is written and
ends the fill. The window is then loaded.

``win_ready`` is high only while the window is free, which is after
``rst_n``, after BIST, and once the result of the job flagged as the
window's last has been staged. Because ready is registered, ``win_ready``
can still be high in the cycle after the ``win_last`` beat. A beat taken in
that cycle is held, and is written after the window is released, as part
of the next window. The fill port holds one such beat and accepts a beat
in every cycle otherwise.

Jobs
----

A job is a header beat, a predictor beat and then ``w * h / 16`` sample
beats, with ``job_last`` on the final beat. A header is accepted only when
a window is loaded, no job flagged as that window's last has been accepted,
all 64 lambda entries have been written since the last ``rst_n`` or BIST,
and a job slot is free. Slots are allocated in turn as headers arrive and
are freed when the job's result is staged. The port holds up to two beats
ahead of the intake, which takes one beat every other cycle, because each
sample beat carries two 64-bit current-block words. While a slot is free
and the refinement is not reading the parameter macro, a job of n beats is
taken in at most 2n cycles and the next header can follow at once.

Header beat:

========  ==========  ==================================================
bits      field       meaning
========  ==========  ==================================================
1:0       wcode       width 8, 16, 32 for 0, 1, 2 (3 is taken as 2)
3:2       hcode       height, as wcode
6:4       prec        precision index 0 to 4 (5 to 7 are taken as 4)
12:7      qp          QP, selects lambda
13        wlast       last job of the current window
15:14                 zero
22:16     bx          block column in the window, integer
23                    zero
29:24     by          block row in the window, integer
31:30                 zero
39:32     tag         returned with the result
42:40     iter_limit  iteration limit 1 to 4 (0 and 5 to 7 are taken as
                      4), release 1.2 only
63:43                 zero
79:64     mv0x        list 0 vector, quarter samples, two's complement
95:80     mv0y
111:96    mv1x        list 1 vector
127:112   mv1y
========  ==========  ==================================================

Release 1.1 does not read bits 42:40. In release 1.2 a zero there means
a limit of 4, so a job whose header holds zero in these bits runs exactly
as in release 1.1, to the cycle. Bits 63:43 are not read in either
release. The iteration limit and the result of a job cut at its limit are
specified in the Invermere-ME specification, section Iteration.

Predictor beat: ``mvp0x``, ``mvp0y``, ``mvp1x`` and ``mvp1y`` in bits
15:0, 31:16, 47:32 and 63:48. Bits 127:64 are zero.

Sample beats carry 16 samples of the current block in raster order, sample
``n`` in ``job_data[8n+7:8n]``. For a block 8 wide a beat holds two rows.
The header fixes the beat count. A ``job_last`` on any other beat, or one
missing on the final beat, sets the sticky job error flag, and the job is
still run as its header gives.

Results
-------

A result is two 64-bit beats with ``res_last`` on the second. Results
leave in the order the jobs were accepted.

Beat 0: ``mv0x``, ``mv0y``, ``mv1x`` and ``mv1y`` in bits 15:0, 31:16,
47:32 and 63:48.

Beat 1:

========  ===========  =========================================================
bits      field        meaning
========  ===========  =========================================================
23:0      cost         final cost, 0xFFFFFF for a job not refined
31:24     tag          the job's tag
34:32     iterations   iterations run, 0 to 4
35        converged    the last iteration and the one before it both kept their
                       centre
36        outside      an initial vector was outside the window
39:37                  zero
47:40     step_cycles  longest step of the job, first lane cycle to last plus
                       one, saturating at 255, and 0 for a job not refined
53:48     loop_cycles  longest step loop of the job, from the step's last
                       window read to the next build's first window read,
                       saturating at 63, and 0 for a job with no step loop
                       (not refined, or one iteration)
55:54                  zero
63:56     tail_cycles  cycles from the final step's last lane cycle to the
                       cycle in which the result is staged, saturating at 255,
                       and 0 for a job not refined
========  ===========  =========================================================

A 32x32 job gives ``step_cycles`` of exactly 192 when every candidate of
every step is inside the window, and ``loop_cycles`` of at most 16. With
the port idle, beat 0 is offered 3 cycles after the result is staged.

Configuration ring
------------------

The ring carries 16-bit words, two to a frame, a header and then data.

=======  ======  =============================================================
bits     field   meaning
=======  ======  =============================================================
15:14    op      0 write, 1 read, 2 response, 3 reserved
13:10    hop     nodes to pass before the addressed one
9:0      addr    register address
=======  ======  =============================================================

A node forwards a write or read frame whose hop is not zero with hop less
one, and forwards response and reserved frames unchanged. A write or read
frame with hop zero is executed and leaves the node as a response (hop 0,
same address). A node sends frames on in the order in which it takes
them, each response in the place of its frame. A write's response carries
the written data at every address, once the write has taken effect. A
read's carries the register's value, which the read takes in the cycle in
which its response header is taken. A write to LAMBDA or CLEAR crosses
into the core. One more word can be taken in the cycle after the write's
data word and is handled after the write, and ``ring_in_ready`` then stays
low until the core has done it, which includes any wait on ``rst_n``, BIST
or the parameter macro.

=============  ======  ====  =============================================
address        name    type  content
=============  ======  ====  =============================================
0x000          ID      RO    0x4D45
0x001          STATUS  RO    0 lambda loaded, 1 window loaded, 2 BIST
                             running, 3 BIST done, 4 BIST failed, 5 engine
                             in reset (``rst_n`` or BIST), 6 job error,
                             bits 15:7 zero
0x002          CLEAR   WO    bit 6 written as 1 clears the job error flag
0x100-0x13F    LAMBDA  WO    lambda of QP (addr - 0x100), 16 bits
=============  ======  ====  =============================================

Other addresses and reads of write-only registers return zero, and writes
to them have no effect. STATUS bits are synchronized into ``clk_ring`` and
lag the core by up to three ring cycles. The lambda-loaded bit is set when
every LAMBDA entry has been written since the last ``rst_n`` or BIST.

TAP
---

The TAP has a 4-bit instruction register and follows IEEE 1149.1 except
in three points: ``tdo`` is driven low outside the shift states, each
update register loads half a ``tck`` cycle late, on the rising edge that
leaves its Update state, and the IDCODE's manufacturer field is zero. The
chip's own TAP gives its TDO pin the inactive state and carries the
manufacturer's code. The instructions and data registers are specified in
the Invermere-ME BIST and TAP usage note, section Instructions.

Resets
------

=============  ===============================================================
reset          effect
=============  ===============================================================
rst_n          Engine, ports, window state (free), job slots, staged results,
               lambda-loaded mask, job error flag and BIST results cleared.
               A fill beat held for the next window is dropped. Port
               registers are in reset after the third ``clk`` edge with
               ``rst_n`` low and units after the fourth. On release the ports
               reopen one cycle after the units. Macro contents are kept. A
               ring write waiting on the core is done once after reset ends,
               and a write already done is never repeated. A running BIST
               stops, and a request still held in MBIST_CTRL, after a
               finished run too, starts a new run once the core is idle
               and the TAP has taken the fall of its copy of done, for
               which ``tck`` must run.
rst_ring_n     Ring node cleared, with its frame in progress and every word
               that it holds dropped. Port registers are in reset after the
               third ``clk_ring`` edge and the node after the fourth, and on
               release the ports reopen one cycle after the node. A write
               already in the crossing is completed by the core once but gets
               no response, so the ring master cannot tell whether it took
               effect and may repeat it.
trst_n         TAP to Test-Logic-Reset, IDCODE selected, test mode off, BIST
               request withdrawn. A running BIST is abandoned and the engine
               comes up as after ``rst_n``. ``trst_n`` must be asserted at
               power-up, before ``rst_n`` is released, with or without
               ``tck`` running.
=============  ===============================================================

The minimum length of ``rst_n`` and ``rst_ring_n`` is 8 cycles of the
domain's own clock, with that clock running. The synchronizer and the
staging take four edges to put every register in reset, and the other four
cover the sampling of the asynchronous edge. No port accepts a transfer
while the logic behind it is in reset, and each port takes a transfer from
the first cycle in which its ready is high again.

Requests that meet
------------------

====================================  =============================================
case                                  outcome
====================================  =============================================
fill against jobs                     never together, because the window is free
                                      or loaded
job behind a window's last job        not accepted until the next window is loaded
current-block slots                   intake writes one slot while the engine
                                      reads the other, and a slot is freed when
                                      its result is staged
parameter macro                       fixed priority: engine, results, intake,
                                      ring; the ring waits at most 13 cycles
target macro                          builder writes and aligner reads in separate
                                      phases of an iteration
lambda write during a job             order free, because a job reads its lambda
                                      once, before its first build
jobs with different limits            each job ends at its own limit, which is
                                      taken from its header and travels with it
                                      (release 1.2)
ring write during ``rst_n``           waits, done once after reset ends
ring write during BIST                waits until BIST ends
CLEAR against a job error             an error in the cycle in which the clear
                                      takes effect leaves the flag set
BIST start with traffic               taken only when the core is idle and stays
                                      idle through two cycles of closed ports
TAP reset during BIST                 BIST abandoned, engine up as after ``rst_n``
TAP reset just after a BIST request   the start can fall either side, so either no
                                      run begins and the last results hold, or the
                                      run begins and is abandoned
====================================  =============================================

Every job takes the parameter macro seven times, for one cycle each: the
intake's predictor write, the engine's predictor and lambda reads and two
staging writes, and the two reads of its result. While ``res_ready`` is
low, the two job slots and two staging entries let at most 12 of these
build up (the second staged result's two reads, the four grants of the job
waiting to stage and six of the job behind it), and once ``res_ready``
rises they run back to back with the next job's predictor write among
them. That job's next read comes no earlier than 15 cycles after its slot
was freed, so a ring write (outside ``rst_n`` and BIST) is granted by the
14th cycle of its request.
