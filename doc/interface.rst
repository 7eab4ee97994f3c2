Invermere-ME interface specification
====================================

Every data interface is valid/ready: a beat transfers in a cycle in which
both are high, and a sender holds valid and data until it does. All
functional ports but the ring and the TAP are in the ``clk`` domain.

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
job_data           in     128     clk       header or 16 current samples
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
tdo                out    1       tck       test data out (falling edge)
trst_n             in     1       tck       TAP reset, active low
scan_en            in     1                 scan shift enable
scan_in            in     16                scan chain inputs
scan_out           out    16                scan chain outputs
=================  =====  ======  ========  ==================================

Window fill
-----------

A window is 512 beats: two lists of 64 rows of four 32-sample segments.
Beat ``win_addr`` = ``{list, row, segment}`` writes 32 samples, sample
``k`` in ``win_data[8k+7:8k]`` at column ``32 * segment + k``. Beats may
come in any order. The beat with ``win_last`` high ends the fill, and the
window is then loaded.

``win_ready`` is high only while the window is free: after reset, after
BIST, and once the job flagged as the window's last has completed.

Jobs
----

A job is two header beats and then ``w * h / 16`` sample beats, with
``job_last`` on the final beat. ``job_ready`` rises for a header only when
a window is loaded, no job flagged as that window's last has been accepted,
all 64 lambda entries have been written since the last reset or BIST, and a
job slot is free.

Header beat 0:

========  =====  ==================================================
bits      field  meaning
========  =====  ==================================================
1:0       wcode  width 8, 16, 32 for 0, 1, 2 (3 is taken as 2)
3:2       hcode  height, as wcode
6:4       prec   precision index 0 to 4 (5 to 7 are taken as 4)
12:7      qp     QP, selects lambda
13        wlast  last job of the current window
15:14            zero
22:16     bx     block column in the window, integer
23               zero
29:24     by     block row in the window, integer
31:30            zero
39:32     tag    returned with the result
63:40            zero
79:64     mv0x   list 0 vector, quarter samples, two's complement
95:80     mv0y
111:96    mv1x   list 1 vector
127:112   mv1y
========  =====  ==================================================

Header beat 1: ``mvp0x``, ``mvp0y``, ``mvp1x``, ``mvp1y`` in bits 15:0,
31:16, 47:32, 63:48; bits 127:64 are zero.

Sample beats carry 16 samples of the current block in raster order, sample
``n`` in ``job_data[8n+7:8n]``. For a block 8 wide a beat holds two rows.
The header fixes the beat count. A ``job_last`` on another beat, or missing
on the final beat, sets the sticky job error flag; the job is still run as
its header gives.

Results
-------

A result is two 64-bit beats, in the order the jobs were accepted, with
``res_last`` on the second.

Beat 0: ``mv0x``, ``mv0y``, ``mv1x``, ``mv1y`` in bits 15:0, 31:16, 47:32,
63:48.

Beat 1:

========  ===========  =========================================================
bits      field        meaning
========  ===========  =========================================================
23:0      cost         final cost, 0xFFFFFF for a job not refined
31:24     tag          the job's tag
34:32     iterations   iterations run, 0 to 4
35        converged    the job ended because two iterations in a row kept
                       their centre
36        outside      an initial vector was outside the window
39:37                  zero
47:40     step_cycles  longest step of the job, first lane cycle to last plus
                       one, saturating at 255
53:48     loop_cycles  longest step loop of the job, last window read of a step
                       to the next window read, saturating at 63; 0 for a job
                       with one iteration or none
55:54                  zero
63:56     tail_cycles  cycles from the final step's last lane cycle to the
                       first cycle in which beat 0 is offered, saturating at
                       255
========  ===========  =========================================================

Configuration ring
------------------

The ring carries 16-bit words, two per frame: a header, then data.

=======  ======  =============================================================
bits     field   meaning
=======  ======  =============================================================
15:14    op      0 write, 1 read, 2 response, 3 reserved
13:10    hop     nodes to pass before the addressed one
9:0      addr    register address
=======  ======  =============================================================

A node forwards a write or read frame whose hop is not zero with hop less
one, and forwards response and reserved frames unchanged. A write or read
frame with hop zero is executed, and leaves the node as a response with
the same address: a write's carries the written data once the write has
taken effect, a read's the register's value. While a write waits on the
core (reset, BIST or the parameter macro), ``ring_in_ready`` stays low.

=============  ======  ====  =============================================
address        name    type  content
=============  ======  ====  =============================================
0x000          ID      RO    0x4D45
0x001          STATUS  RO    0 lambda loaded, 1 window loaded, 2 BIST
                             running, 3 BIST done, 4 BIST failed, 5 core in
                             reset, 6 job error
0x002          CLEAR   WO    bit 6 written as 1 clears the job error flag
0x100-0x13F    LAMBDA  WO    lambda of QP (addr - 0x100), 16 bits
=============  ======  ====  =============================================

Other addresses read as zero and ignore writes. STATUS bits are
synchronized into ``clk_ring`` and may lag the core by three ring cycles.

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which
captures 0101.

======  ============  ======  ======================================================
code    instruction   length  data register
======  ============  ======  ======================================================
0001    IDCODE        32      0x14D45001 (default after reset)
1000    MBIST_CTRL    1       1 requests BIST; 0 withdraws the request and abandons
                              a running BIST
1001    MBIST_STATUS  28      11:0 fail per macro, 12 done, 13 running, 14 passed,
                              15 zero, 27:16 core cycles from start to done
1010    TEST_CTRL     1       test mode
1111    BYPASS        1       bypass (also every other code)
======  ============  ======  ======================================================

MBIST_STATUS fail bits, in order: ``u_win_l0_b0`` to ``u_win_l0_b3``,
``u_win_l1_b0`` to ``u_win_l1_b3``, ``u_tgt``, ``u_cur_0``, ``u_cur_1``,
``u_prm``.

Requests that meet
------------------

=================================  =============================================
case                               outcome
=================================  =============================================
fill against jobs                  never together: the window is free or loaded
job behind a window's last job     not accepted until the next window is loaded
current-block ping-pong            intake writes one slot while the engine reads
                                   the other; a slot is freed at job end
parameter macro                    fixed priority: engine, results, intake, ring
target macro                       builder writes and aligner reads in separate
                                   phases of an iteration
ring write during core reset       waits, done once after reset ends
ring write during BIST             waits until BIST ends
BIST start with traffic            taken only when the core is idle
TAP reset during BIST              BIST abandoned, engine up as after rst_n
=================================  =============================================
