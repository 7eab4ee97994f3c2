Three lanes, final layout and sign-off
======================================

After the first sign-off the RTL was frozen at 975fb9d (the BIST done bit
taken from its synchronizer, the reset bypass as a kept library gate), the
chains were ordered ring domain first, every port was buffered, the M8 and
M9 straps were centred on the bump squares, and the window channel mouths
were thinned for global placement (run ``overflow``). The run then reached
GDS in about 17 minutes on 4 threads. The layout was built from the
scripts of fce915e, and the sign-off ran at 5f4268f.

========================  ==========================  ==========================
figure                    first sign-off (4948031)    final
========================  ==========================  ==========================
global route overflow     61 tracks                   4 tracks
router violations         0                           0
setup, SS, worst mode     +39.0 ps                    +51.4 ps
hold, FF, worst mode      +7.3 ps                     +3.1 ps
utilization               52.72%                      52.99%
VDD drop, bump sources    not run (fed from pins)     2.30% (limit 2.4%)
VSS drop, bump sources    not run                     2.00%
power over busy window    114 mW                      114.8 mW
sign-off                  24 passed, 5 failed         28 passed, 1 failed
========================  ==========================  ==========================

::

   PASS  slack        96 of 96 items passed
   PASS  ir           2 of 2 items passed
   PASS  crossings    11 of 11 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  goals        2 of 3 items passed
           fail bench_step_cycles: 192 (at most 128)
   SIGNOFF FAIL invermere_me (not signed off): 28 passed; failed: goals

The one failure is the step goal, which takes the four-lane figure while
the design has three lanes. It stands in ``signoff/pending``.

An intermediate sign-off on the run before the mesh was centred found
``drop/VDD: 2.4657 % (at most 2.4), 17.3 mV at u_cur_0.u_mem``. The mesh
offset placed strap edges where the grid generator takes strap centres,
so each VDD bump square held two VDD straps (88 source points) against
three for VSS (136). Centred, both rails have 136 points and VDD falls to
2.30%.

Global routing still ends with 4 tracks of overflow before detailed
routing, on M6 and M3 at the pin edge and south-west corner of
``u_win_l0_b1``. Detailed routing cleared them with no violation, but the
rule of starting detailed routing with no overflow was not met.

Left as recorded, not fixed: the clk tree skew at SS is 143 ps by the
project's figures script, because the macro clock pins are clocked up to
140 ps ahead of their registers instead of about 50, and
``u_win_l0_b0`` and ``u_win_l0_b1`` come 85 to 100 ps late instead. Sign-off's
clock check (registers at ports within 30 ps of the mean) passes. Hold at
FF has 3.1 ps to spare, with 4,158 hold buffers.
