Invermere-ME BIST and TAP usage note
====================================

The block's TAP controls the memory BIST and test mode. It has a 4-bit
instruction register and no boundary register, so EXTEST and SAMPLE stay
with the chip's own TAP. The TAP follows IEEE 1149.1 except in three
points: ``tdo`` is driven low outside the shift states, each update
register loads half a ``tck`` cycle late, on the rising edge that leaves
its Update state, and the IDCODE's manufacturer field is zero. The chip's
own TAP gives its TDO pin the inactive state and carries the
manufacturer's code. Every TAP flop is cleared asynchronously by
``trst_n`` and none is on a scan chain. Instruction and data registers
shift least significant bit first, and ``tdo`` changes on the falling
edge. The block has no output enable for ``tdo``.

Instructions
------------

The instruction register captures 0101. Test-Logic-Reset selects IDCODE.

======  ============  ======  ====================================================
code    instruction   length  data register
======  ============  ======  ====================================================
0001    IDCODE        32      captures 0x44D45001 in revision B2,
                              0x34D45001 in revision B1,
                              0x24D45001 in release 1.2 and revision B0,
                              0x14D45001 in release 1.1
1000    MBIST_CTRL    1       captures the request, and an update of 1 requests
                              BIST, of 0 withdraws the request
1001    MBIST_STATUS  28      captures the BIST status, an update has no effect
1010    TEST_CTRL     1       captures test mode, and an update sets it
other   BYPASS        1       captures 0
======  ============  ======  ====================================================

The IDCODE's version field, bits 31:28, is 4 in revision B2, 3 in
revision B1, 2 in release 1.2 and revision B0, and 1 in release 1.1, and
tells them apart.
The other bits are the same in every release: the part number 0x4D45 in bits 27:12, as in the ring's ID
register, zero in bits 11:1 and the 1 in bit 0 that IEEE 1149.1 requires.

Both grades report the same IDCODE in each revision, 0x24D45001 in
release 1.2, the grade's release 1.3 and revision B0, 0x34D45001 in
revision B1 and 0x44D45001 in revision B2. The block's IDCODE names its function and registers, which
the grade keeps. The grade of the part is named by the
SoC's own IDCODE.

Version field
-------------

From revision B0 on, the version field is read from four pairs of tie
cells in the TAP, one pair for each bit, which a change in the metal
layers alone can set. Bits 27:0 stay constants of the RTL. Each pair is a
tie-low and a tie-high cell side by side, and the bit's net is on one of
them:

=====  =======================  ==============================================  ========  ========  ========
bit    instance                 cells                                           B0 value  B1 value  B2 value
=====  =======================  ==============================================  ========  ========  ========
28     ``u_tap.u_version_28``   ``u_low`` (TIELOx1), ``u_high`` (TIEHIx1)       0         1         0
29     ``u_tap.u_version_29``   as bit 28                                       1         1         0
30     ``u_tap.u_version_30``   as bit 28                                       0         0         1
31     ``u_tap.u_version_31``   as bit 28                                       0         0         0
=====  =======================  ==============================================  ========  ========  ========

Revision B0 reads 2, release 1.2's value, in both grades, because its
function is release 1.2's. A metal-only revision changes the value by
moving a bit's net from one cell of its pair to the other, with no change
in the base layers. Revision B1 moves bit 28 to its tie-high cell, which
gives the version 3 and the IDCODE 0x34D45001. Revision B2 moves bits 28
and 29 to their tie-low cells and bit 30 to its tie-high cell, which gives
the version 4 and the IDCODE 0x44D45001. The field is
captured with the rest of the IDCODE and leaves ``tdo`` last, after bits
27:0.

MBIST_STATUS
------------

=========  ============  ====================================================
bits       field         meaning
=========  ============  ====================================================
11:0       fail          a fail bit per macro, in the order below
12         done          BIST has finished its sweep
13         running       BIST is running
14         pass          done with no fail bit set
15                       zero
27:16      cycles        core cycles from start to done, saturating at 4095
=========  ============  ====================================================

Fail bits 0 to 11 belong to ``u_win_l0_b0`` to ``u_win_l0_b3``,
``u_win_l1_b0`` to ``u_win_l1_b3``, ``u_tgt``, ``u_cur_0``, ``u_cur_1``
and ``u_prm``.

The running bit has its own synchronizer into ``tck`` and is always valid.
The other fields are captured only while the TAP's synchronized copy of
the controller's ``done_shown`` is high, and read as zero otherwise.
``done_shown`` follows done, but is low from the time a new request finds
the core idle until its start (section Abandon), and it changes only after
its last change has come back from the TAP through a synchronizer into
``clk``. A run, which clears the fields and counts, starts only once its
fall has come back. From revision B2 on, a read therefore gives the whole
result or zero, with ``tck`` at any speed or stopped. Revisions B0 and B1
can give done 1 with fields that are cleared or counting when ``rst_n``
falls close to the capture or to the end of a run (Invermere-ME
specification, sections Release 1.5 and Release 1.6). A completed run with
no fault reads done 1, pass 1, fail 0 and a cycle count of 2,564 (0xA04),
which is within the 4,000 cycles allowed.

Running BIST
------------

The sequence below starts with ``clk`` running at speed, test mode off,
``scan_en`` low and the TAP in Test-Logic-Reset, reached by a low pulse on
``trst_n`` or by five TCK cycles with TMS high. ``scan_en`` must stay low
for the whole run, because it opens every clock gate, and the BIST
controller's address register would then step in every cycle and fail
sound macros. TDI is only sampled in the shift states and is shown
there. Each line is one TCK cycle, as the TMS value and the state reached.

1. Quiet the ports. Assert ``rst_n`` for at least 8 ``clk`` cycles and keep
   ``win_valid`` and ``job_valid`` low until BIST has started (see Quiet
   ports below).

2. Go to Run-Test/Idle with TMS 0.

3. Load MBIST_CTRL into the instruction register:

   ====  ==================  ====================================
   TMS   state reached       TDI
   ====  ==================  ====================================
   1     Select-DR-Scan
   1     Select-IR-Scan
   0     Capture-IR
   0     Shift-IR
   0     Shift-IR            0 (bit 0), TDO shows 1
   0     Shift-IR            0 (bit 1), TDO shows 0
   0     Shift-IR            0 (bit 2), TDO shows 1
   1     Exit1-IR            1 (bit 3), TDO shows 0
   1     Update-IR
   0     Run-Test/Idle       the instruction loads on this edge
   ====  ==================  ====================================

4. Write 1 to MBIST_CTRL with TMS 1, 0, 0 (Select-DR-Scan, Capture-DR,
   Shift-DR), then TMS 1 with TDI 1 (Exit1-DR), TMS 1 (Update-DR) and
   TMS 0 (Run-Test/Idle). The request is set on the last edge.

5. Wait in Run-Test/Idle. The request passes a two-flop synchronizer into
   ``clk``, the BIST controller closes the fill and job ports for two
   cycles, and then runs for 2,564 core cycles (2.42 us at 943 ps), which is
   122 TCK cycles at 50 MHz. Waiting 130 TCK cycles covers the
   synchronizers in both directions.

6. Load MBIST_STATUS (1001) into the instruction register as in step 3,
   with TDI 1, 0, 0, 1.

7. Read MBIST_STATUS with TMS 1, 0, 0 (Select-DR-Scan, Capture-DR,
   Shift-DR), then 27 cycles with TMS 0 and one with TMS 1 (Exit1-DR),
   collecting 28 bits from TDO, then TMS 1 (Update-DR) and TMS 0
   (Run-Test/Idle). If done reads 0, repeat this step.

8. Load MBIST_CTRL again and write 0. The request is withdrawn and the
   results stay readable.

9. Rewrite lambda and refill the window (see After BIST below).

While BIST runs, the configuration ring's STATUS register shows BIST
running, and then BIST done and BIST failed.

Quiet ports
-----------

BIST starts only while the core is idle, which means all of the following:

* the window is free, with no fill beat taken since it became free,
* no job beat has been taken for a job that has not finished,
* no job descriptor is waiting and both job slots are free,
* no result is staged or on offer.

When the request arrives with the core idle, the fill and job ports are
held not ready for two cycles. BIST starts only if the core stayed idle
through both, which catches a beat taken in the cycle before ready fell.
Otherwise the controller withdraws and waits, and it starts as soon as the
core is idle again with the request still held. If a beat ends the idle
state, the controller withdraws at once, so the ports can reopen after one
cycle. The tester or the top must
therefore keep ``win_valid`` and ``job_valid`` low from the request until
the run has started, or a late beat can delay the start indefinitely. The
simplest idle state is the one after ``rst_n``.

From the start until BIST ends, every unit but the BIST controller and the
crossings is held in reset, the fill and job ports are not ready, no result
is offered, and ring writes to LAMBDA and CLEAR wait. The engine comes up as after ``rst_n`` when BIST
ends, even while the request is still high.

Abandon
-------

Writing 0 to MBIST_CTRL during a run, or any TAP reset (``trst_n`` low or
Test-Logic-Reset reached with TMS), withdraws the request. BIST stops, done
and pass stay 0, and the engine comes up as after ``rst_n``. Fail bits
caught before the abandon and the cycle count at the abandon are kept but
cannot be read through the TAP, because done is 0. The ring's BIST failed
bit still shows them.

``rst_n`` during a run also stops BIST and clears its results: done and
the ring's BIST done and failed bits clear, and MBIST_STATUS reads 0 once
``done_shown``'s fall has reached the TAP. The request held in MBIST_CTRL
then starts a new run once the core is idle again, so the request should
be withdrawn first when a stopped run is not wanted.

Results hold until the next start or ``rst_n``. A new run needs the
request to be written 0 and then 1, or an ``rst_n`` with the request held,
because a finished controller waits for the request to fall. While the
request waits for a busy core, MBIST_STATUS still reads the last results.
From the time the request finds the core idle until the start, it reads 0,
and if the core stops being idle before the start, the results read again
until the request next finds it idle. A request withdrawn before the
start, by a write of 0 or a TAP reset, leaves the results as they were,
which then read, and no run. The run starts only once the TAP has taken
``done_shown``'s fall and it has come back into ``clk``, which takes three
``tck`` edges and two ``clk`` edges, so ``tck`` must keep running after
the request, and after an ``rst_n`` that a request is held through.

After BIST
----------

BIST overwrites every macro, so the window, the target, the current blocks,
the predictors, the staged results and the lambda table are lost. It also
clears the lambda-loaded mask and the job error flag, and no job header is
accepted until all 64
LAMBDA entries (ring addresses 0x100 to 0x13F) have been written again. A
table partly written before BIST counts as not loaded. The window is free
after BIST and must be filled before the first job.

Timing
------

BIST runs at the core clock and is timed in its own mode, whose
constraints are handed off as ``invermere_me_mbist.sdc``. The Liberty
models cover the functional mode only, so the chip must time BIST with
the netlist, the SPEF and that SDC. BIST's write and read paths end or
start at a macro, whose views are typical only and derated 10%, so their
slack is an estimate. The sequence above, the cycle count and the fail bits were
simulated on the routed netlist, with every macro sound and with a fault
in ``u_win_l1_b2`` (fail bits 000001000000), in the release run
(``release_1_0``).

Test mode
---------

TEST_CTRL sets test mode. It is synchronized into ``clk`` and ``clk_ring``
by two synchronizers that have no reset and are kept off the scan chains,
so at least three cycles of each clock must pass after the update before
the first shift. In test mode each domain's reset bypasses its
synchronizer, so port registers are in reset after the first edge with
the pin low and units after the second. Each macro wrapper returns its functional write data as read
data, so the logic behind the macros is tested by scan. Test mode must be
off while BIST runs, because with the bypass every read would fail.

The TAP must stay out of Test-Logic-Reset while scan runs, because that
state clears test mode. Holding TMS low keeps it in Run-Test/Idle.
``scan_en`` also opens the clock gate of the TAP's data shift register,
which then shifts in every TCK cycle, so a data register scan must not be
paused across a scan shift. Use of the scan chains is described in the
Invermere-ME integration notes, section Scan.
