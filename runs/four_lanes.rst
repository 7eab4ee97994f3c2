Four lanes, first pass to the routed database
=============================================

The first netlist (four lanes, 92,766 cells, 14,861 registers) was taken
through every stage on a core of 292 x 200 um, on 4 threads in about 9
minutes.

==================  ==========================================================
stage               figures
==================  ==========================================================
scan                14,796 flops swapped, 16 chains of 924 to 925, 1 lockup
global placement    51%, WNS +16.2 ps with ideal clocks
detailed placement  WNS -64 ps, TNS -321 ps before repair
tree and repair     WNS +34.1 ps, hold +6.2 ps, 2,049 hold buffers, 102,585
                    cells, SLVT 1.1%
global route        overflow 33 tracks on 31 gcell edges
detailed route      0 violations
final, extracted    52.3%, WNS +45.5 ps, hold +6.2 ps
==================  ==========================================================

Repair of the func mode alone left capture setup at -41 ps and shift hold
at -40 ps, so the repair stage times and repairs all four modes at both
corners. In shift, ``clk`` and ``clk_ring`` are timed together, and the
ring tree was 120 ps early, so six buffers were added at its root.

The grid was sized with the router's own drop analysis at an assumed 102
mW (20% activity), which is not the sign-off figure:

=========================================  ========  ========
grid                                       VDD drop  VSS drop
=========================================  ========  ========
10 um mesh, one M7 pair per gap            4.57%     4.52%
6.25 um mesh, one pair                     3.79%     3.94%
6.25 um mesh, three pairs                  2.18%     2.28%
6.25 um mesh, five pairs (kept)            1.89%     1.97%
=========================================  ========  ========

The worst point is under ``u_cur_0`` and ``u_cur_1``, below an M7 band
that carries no supply.

Unchecked in this run: sign-off, the GDS and the scan simulation. Two
window macros of list 0 (``u_win_l0_b0``, ``u_win_l0_b1``) got their clock
about 30 ps after their registers instead of 50 ps before.
