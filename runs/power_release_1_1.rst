power_release_1_1
=================

Logic power of release 1.1 at TT, without the twelve macros, from ``make
power`` inside the release run (``release_1_1.rst``, commit 77a72b3), on
that run's routed database, its final netlist and its hand-off SPEF. The
method is the one of release 1.0 (``power_release_1_0.rst``): the busy
figure over the workload's window, the idle figure over 4,242 core cycles
after both domains leave reset, every clock running, no transfer offered.
The busy window is the same as in release 1.0 (16,044.115 to 16,224.228 ns,
0.7923 jobs/us), since the gates change no cycle of the design.

.. code-block:: text

   FIGURE busy_from_ns 16044.115
   FIGURE busy_to_ns 16224.228
   BENCH PASS
   IDLE PASS: 4242 core cycles with no transfer after reset
   power: 357467 pins by activity origin: clock 5938 vcd 351529
   FIGURE power_busy_annotated_pct     100.00     limit >= 99.0  PASS
   FIGURE power_busy_logic_mw          37.138     limit -        RECORD
   FIGURE power_idle_annotated_pct     100.00     limit >= 99.0  PASS
   FIGURE power_idle_logic_mw          10.667     limit -        RECORD

The report that reads the busy dump one level above the netlist failed on
its annotated share, as it must.

Figures
-------

=================================  ===========  ===========  ===========  ===========
figure (mW at TT)                  busy 1.0     busy 1.1     idle 1.0     idle 1.1
=================================  ===========  ===========  ===========  ===========
logic, without the macros          48.97        37.14        24.38        10.67
of which sequential                21.98        13.01        15.12        4.69
of which combinational             17.86        16.77        0.12         0.14
of which clock tree                9.14         7.36         9.14         5.85
macros, Liberty                    36.15        36.18        35.78        35.78
total                              85.12        73.32        60.16        46.45
pins annotated                     100%         100%         100%         100%
=================================  ===========  ===========  ===========  ===========

The 1.0 columns are run ``power_release_1_0``, the 1.1 columns this run.

Busy logic power fell by 11.83 mW (24.2%), and idle logic power by 13.71 mW
to 43.8% of release 1.0's, which meets the aim of at most half. In the idle
window the gated flops see no clock edge, so the sequential figure falls
from 15.12 to 4.69 mW, and the tree's last stages behind the gates stop
too (9.14 to 5.85 mW). What stays is the ungated part: 2,101 enable flops,
the flops of banks under 8, the TAP and ring domains, the gates' own clock
pins and the tree above them. In the busy window the combinational figure
falls by 1.09 mW, with 9,445 fewer multiplexers in the netlist; how much of
that is theirs was not separated.

Clock gates in the idle window
------------------------------

``make check-gate-idle`` (part of ``make check-gating``, which ``make
signoff`` runs) runs the same idle window on the same final netlist and
watches every gate's enable at each clock edge. In the release run:

.. code-block:: text

   IDLE PASS: 4242 core cycles with no transfer after reset
   GATES IDLE PASS: 464 clock gates, every enable known in the window, 1 of them opened
   gate opened in the idle window: u_mbist.u_gate_address.u_cell
   GATES IDLE FAIL: 456 of 464 clock gates with an unknown enable in the window

The last line is its bad input: the largest gate's enable made unknown,
which must fail. The one gate that opens is the BIST engine's address
register, whose release 1.0 load enable is true while the engine is idle;
it clocks 8 flops.

Unchecked and open
------------------

- The macro figures rest on the kit's fakeram Liberty and are estimates;
  that Liberty charges each macro's clock pin in every cycle.
- The remaining points of ``power_release_1_0.rst`` (two equal workload
  runs, four-state idle) hold here as there.
