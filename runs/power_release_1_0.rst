power_release_1_0
=================

Logic power of release 1.0 at TT, without the twelve macros, on the routed
database of the release run (``release_1_0.rst``). The figures come from
``make power``, which simulates the final netlist with the kit's cell models
and the testbench macro models, dumps its activity and reads it into the
router's timer with the database, the typical Liberty of cells and macros,
the hand-off SPEF and the functional constraints' clocks:

.. code-block:: text

   make power check_flow=RELEASE/build/flow power_spef=RELEASE/build/views/invermere_me.spef

``RELEASE`` is the checkout of the release run. The busy figure is taken over
the workload's window, as printed by the testbench run on the netlist, and
the idle figure over 4,242 core cycles after both domains leave reset, with
every clock running, every valid low and the TAP in Run-Test/Idle. The
workload runs twice with one seed: the first run passes and gives the
window, the second dumps only the window and ends at its last edge. A third
report reads the busy dump one level above the netlist, finds 3.74% of the
pins and fails, as it must. A missing dump stops the report with an error.

.. code-block:: text

   FIGURE busy_from_ns 16044.115
   FIGURE busy_to_ns 16224.228
   BENCH PASS
   FIGURE idle_from_ns 318.262
   FIGURE idle_to_ns 4318.468
   IDLE PASS: 4242 core cycles with no transfer after reset
   power: 419268 pins by activity origin: vcd 403667 clock 15601
   FIGURE power_busy_annotated_pct     100.00     limit >= 99.0  PASS
   FIGURE power_busy_logic_mw          48.972     limit -        RECORD
   FIGURE power_idle_logic_mw          24.378     limit -        RECORD

Figures
-------

=================================  ===========  ===========
figure (mW at TT)                  busy         idle
=================================  ===========  ===========
logic, without the macros          48.97        24.38
of which sequential                21.98        15.12
of which combinational             17.86        0.12
of which clock tree                9.14         9.14
macros, Liberty                    36.15        35.78
macro share of the total           42.5%        59.5%
total                              85.12        60.16
pins annotated                     100%         100%
=================================  ===========  ===========

Idle logic power is half the busy figure. It is almost all clock: the
flops' clock pins (15.1 mW, since every one of the 13,904 flops is clocked
every cycle) and the tree (9.1 mW). Nothing else toggles, and the
combinational figure is leakage. The kit's fakeram Liberty charges its
clock-pin energy in every cycle, enabled or not, so the macros draw about
3 mW each in both states.

Against sign-off
----------------

Sign-off gave 115.1 mW over its busy window, 67.6 mW of it in the macros.
Its macro figure is the Liberty power (36.15 mW in its instance table, the
same as here) plus the specification's allowance for the macros' IR
analysis, which the sign-off configuration adds to each instance: 3 mW for
each of the nine 64x256 macros and 1.5 mW for each of the other three,
31.5 mW in all. Without that allowance sign-off's total is 83.6 mW and its
logic power 47.46 mW, 1.51 mW (3.2%) under the figure here.

=================================  ===========  ===========
figure (mW, busy)                  sign-off     here
=================================  ===========  ===========
clock tree                         9.14         9.14
sequential                         21.70        21.98
combinational                      16.62        17.86
logic, without the macros          47.46        48.97
macros                             67.65        36.15
=================================  ===========  ===========

The difference is the activity. The parasitics are not a cause: the same
report on sign-off's own TT extraction gives 48.972 mW again. Sign-off runs
the workload in Verilator, in two states from random initial values, and
its random draws give another sequence of jobs: its window is 15,767.829 to
15,947.942 ns at 0.7688 jobs/us, against 16,044.115 to 16,224.228 ns at
0.7923 jobs/us here. Both windows are one 192-cycle step of the watched
job, so the data in the lanes differs and the clock tree does not.
Sign-off also defines no clock for power and takes the clock pins from its
simulation, while here they take the constraints' clocks. Both run at the
same periods, and the clock tree agrees to 0.001 mW.

Unchecked and open
------------------

- The two workload runs are taken to be equal up to the window's end. This
  was checked once, by a run that kept going past the window: its
  testbench figures and its dump up to the window's end were identical.
- The netlist runs in four states, so registers without a reset stay
  unknown through the idle window. They do not toggle either way, and only
  their leakage state differs from silicon.
- Ungated clock pins are counted as annotated from the constraints' clocks.
  Behind a clock gate a pin is no longer a clock pin and takes the dump's
  activity. This was seen on a single ICGx1 gate driving one flop, simulated
  and read in the same way, not yet on the design. Release 1.1 must keep the annotated share at 99% or more, and
  a gate whose enable is unknown in the idle window must be found before
  its figure is used.
- The macro figures rest on the kit's fakeram Liberty and are estimates.
- The dumps hold every cell's model nets: 139 MB busy and 668 MB idle. The
  whole target takes about 4 minutes on 4 threads.
