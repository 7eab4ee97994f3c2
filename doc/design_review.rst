Design review
=============

The plan was reviewed before design work from the requirements and the
plan alone, and a second set of cases was later raised from the same two
documents. Each row gives the failing case,
its severity, the fix taken (or the reason for none) and the bench run or
flow run that covers it. Bench runs are named by their plusargs.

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
