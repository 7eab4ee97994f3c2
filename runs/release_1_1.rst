release_1_1
===========

Release 1.1 is commit 77a72b3. It was checked out into a fresh clone
whose ``build`` folder was an empty link to a cache folder, and run with
an empty ``HOME``:

.. code-block:: text

   make signoff signoff_flags="--release -j 8"

That ran synthesis, every layout stage from the floorplan to the GDS (the
clock balance and hold ECO stages included), the hand-off views and their
check against the database, the project's own checks (the clock gate
checks and the logic power run among them), and ``signoff run
signoff/invermere_me.toml --release -j 8``. It took 66 minutes on
the 15-core machine. The sign-off ended:

.. code-block:: text

   PASS  slack        96 of 96 items passed, 1049 s
   PASS  ir           2 of 2 items passed, 1221 s
   PASS  drc          3 of 3 items passed, 2134 s
   PASS  mutants      2 of 2 items passed, 2223 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS invermere_me: 30 passed; not applicable: frozen, antenna, levels, faults

Every line of the sign-off summary, and its notes on estimates and
sampling, is in ``signoff_release_1_1.txt``.

Runs before it
--------------

- ``release_1_1_try``, the same command at commit cc0390a: 28 checks
  passed, and ``rtl`` and ``record`` failed. Sign-off's RTL check could not
  read three register arrays of the target builder whose elements take
  different gated clocks (it reads them as memories with clashing write
  clocks), which commit 833c5f2 changed; the record check compared the
  run's figures with release 1.0's, which the gates move by more than 2%.
- ``release_1_1_try2``, at commit 7d028b5 with ``--release --record``:
  synthesis, layout, views and every project check passed, and sign-off
  refused the pair of flags (``SIGNOFF ERROR: CI and releases compare
  figures with the record; write it in a run of your own``).
- ``release_1_1_record``: ``signoff run signoff/invermere_me.toml --only
  size,placement,routing,power,slack,constrained,exceptions --record -j
  12`` on the working build of commit 7d028b5, whose final DEF equals the
  one of ``release_1_1_try2`` (SHA-256). It renewed every figure of
  ``signoff.csv`` but the bench's, which the gates leave unchanged, and was
  committed as a749cc5.

Layout
------

.. code-block:: text

   synth: 464 clock gates of 534 in the RTL, 0 of them without a load
   cts: clk register spread 18.2 ps (316.3 to 334.5 ps) over 13707 flops, 9681 of them behind 462 gates, limit 25 ps
   scan_stitch: 13837 flops in 16 chains, lengths 864 865, 465 clock branches, 463 lockup latches
   repair: 79272 cells, 5711 SLVT (7.2%, limit 32%)
   repair: shift hold at FF on 13837 of 13837 scan inputs, worst 8.1 ps
   repair: shift hold at FF on 463 of 463 lockup latches, worst 10.8 ps
   clock_balance: clk register spread 18.1 ps once routed again (304.1 to 322.3 ps)

Global route ended without overflow after the tree and after the repairs
on global routes, with 3.9% of the die above what the detailed router can
fill; detailed routing ended with 0 violations. The incremental global
routes of the later stages on the routed database (clock balance and hold
ECO, ``congestion_balance.rpt`` and ``congestion_eco.rpt``) each reported
3 edges one track over at the west pin edge of ``u_win_l1_b1`` (capacity 1
to 2, on the few nets those stages touched), with the router's layer
adjustments not set in those stages; their detailed routing ended with 0
violations. The flow checks overflow only ahead of the first detailed
route.

Clock gates and clock tree
--------------------------

``make clock-report`` on the final database, at SS with the extracted
parasitics (run on the working build, whose final DEF equals the release
run's):

.. code-block:: text

   stage final, corner ss, extracted parasitics from final.spef
   macro                    clock    fan_in   fan_out   lead   regs in_setup out_setup  in_hold
   u_cur_0.u_mem            250.1     312.6     313.0   62.7    157 234.860229 436.730163 96.505462
   u_cur_1.u_mem            270.0     312.6     313.0   42.8    157 244.829040 416.919189 90.643371
   u_prm.u_mem              255.1     312.2     310.0   56.0    464 171.525634 432.748657 105.042724
   u_tgt.u_mem              255.4     315.9     316.4   60.8    464 145.318481 228.796081 119.429351
   u_win_l0_b0.u_mem        267.1     310.3     314.6   47.0   2447 265.600585 204.053405 106.378967
   u_win_l0_b1.u_mem        254.2     310.3     313.9   59.4   2447 264.757934 204.239624 113.236846
   u_win_l0_b2.u_mem        262.2     310.3     314.6   51.9   2447 240.129638 184.774353 133.626007
   u_win_l0_b3.u_mem        266.5     310.3     314.0   47.1   2447 240.942382 158.652221 114.936279
   u_win_l1_b0.u_mem        261.6     310.3     312.8   50.9   2447 221.534729 176.301025 127.512695
   u_win_l1_b1.u_mem        260.2     310.2     312.2   51.7   2447 213.645080 220.983337 168.036987
   u_win_l1_b2.u_mem        273.0     310.3     312.8   39.5   2447 215.415100 142.194885 99.823455
   u_win_l1_b3.u_mem        274.6     310.1     312.1   37.3   2447 215.903808 154.536560 89.100311
   macro lead 37.3 to 62.7 ps
   domain clk      rise registers  13707 arrival 304.1 to 322.4 ps, spread 18.2 ps, mean 313.8 ps
   domain clk_ring rise registers    146 arrival 307.3 to 311.2 ps, spread 3.9 ps, mean 310.2 ps
   domain tck      rise registers     50 arrival 197.9 to 198.6 ps, spread 0.8 ps, mean 198.3 ps
   domain tck      fall registers      1 arrival 183.2 to 183.2 ps, spread 0.0 ps, mean 183.2 ps
   clock gates 464, gated flops 9736
   mode        slack gate_clock flop_clock   given  gate / startpoint
   func        157.7     244.8     313.5    68.7  u_build.u_gate_timer.u_cell / u_ctrl.state[0]$_SDFFE_PP0P_/QN
   shift       549.6     282.4     310.5    28.1  u_mbist.u_gate_address.u_cell / rst_n
   capture     157.7     244.8     313.5    68.7  u_build.u_gate_timer.u_cell / u_ctrl.state[0]$_SDFFE_PP0P_/QN
   mbist       157.7     244.8     313.5    68.7  u_build.u_gate_timer.u_cell / u_ctrl.state[0]$_SDFFE_PP0P_/QN
   shift is read with scan_en free, as the flow repairs it
   hold buffers 2761
   func: worst slack max 77.4 min 23.0
   shift: worst slack max 201.7 min 23.0
   capture: worst slack max 77.4 min 23.0
   mbist: worst slack max 77.4 min 23.0

The worst setup path into a gate's enable, per mode, ends at
``u_build.u_gate_timer`` in func, capture and mbist (+157.7 ps, the
gate's clock at 244.8 ps against 313.5 ps at its flops) and at
``u_mbist.u_gate_address`` in shift (+549.6 ps, read with scan enable
free as the flow repairs it).

The project's own checks in the same run
----------------------------------------

.. code-block:: text

   PASS netlist_ports: 544 ports of the netlist match the DEF in name and direction
   PASS lef_outline: invermere_me of 280.32 x 198.18 um, as the DEF die area
   PASS lef_pins: 546 pins, the DEF's own set
   PASS lef_directions: 546 pins agree in direction
   PASS lef_layers: 546 pins agree in layer
   PASS lef_sides: signal pins by edge: south 78, north 131, east 67, west 268
   PASS lef_shapes: 546 pins have the DEF's shapes
   PASS liberty_ss: 544 pins in 8 buses and alone match the netlist's ports
   PASS liberty_tt: 544 pins in 8 buses and alone match the netlist's ports
   PASS liberty_ff: 544 pins in 8 buses and alone match the netlist's ports
   PASS scan_chains: 16 chains of 864 to 865 flops and 463 lockup latches match the netlist element by element
   PASS sdc_func: invermere_me_func.sdc names no object that is missing from the netlist, 3 clocks
   PASS sdc_shift: invermere_me_shift.sdc names no object that is missing from the netlist, 3 clocks
   PASS sdc_capture: invermere_me_capture.sdc names no object that is missing from the netlist, 3 clocks
   PASS sdc_mbist: invermere_me_mbist.sdc names no object that is missing from the netlist, 3 clocks
   check_views: 15 passed, 0 failed in build/views
   SCAN SHIFT PASS: 16 chains
   MBIST PASS: fail bits 000000000000 in 2564 core cycles
   MBIST PASS: fail bits 000001000000 in 2564 core cycles
   RESET X PASS: control outputs known after 8 cycles of reset in each domain
   RESET X PASS: control outputs known after 8 cycles of reset in each domain
   FIGURE utilization_pct            52.53          limit 53 +/- 1           PASS
   FIGURE routed_area_um2            28103          limit none               RECORD
   FIGURE core_height_at_target_um   192.24         limit none               RECORD
   FIGURE slvt_share_pct             11.91          limit <= 32              PASS
   FIGURE scan_chains                16             limit 16 unbroken        PASS
   FIGURE scan_length_spread         1              limit <= 2               PASS
   FIGURE scan_length_range          864-865        limit none               RECORD
   FIGURE scan_lockups               463, 0 unlatched limit a latch at every branch change PASS
   FIGURE clock_skew_clk_ps          141.2          limit none               RECORD
   FIGURE clock_latency_clk_ps       224.59-324.54  limit none               RECORD
   FIGURE clock_skew_clk_ring_ps     50.9           limit none               RECORD
   FIGURE clock_latency_clk_ring_ps  267.53-311.56  limit none               RECORD
   FIGURE clock_skew_tck_ps          35.5           limit none               RECORD
   FIGURE clock_latency_tck_ps       171.68-199.63  limit none               RECORD
   FIGURE hold_buffers               2761           limit none               RECORD
   FIGURE register_pins_clk          13707, 9681 gated limit 13707, 9681 gated  PASS
   FIGURE register_spread_clk_ps     18.4           limit <= 25.0            PASS
   FIGURE register_pins_clk_ring     146, 23 gated  limit 146, 23 gated      PASS
   FIGURE register_spread_clk_ring_ps 4.3            limit none               RECORD
   FIGURE register_pins_tck          51, 32 gated   limit 51, 32 gated       PASS
   FIGURE register_spread_tck_ps     1.0            limit none               RECORD
   FIGURE macro_lead_ps              33.9-61.7      limit 30.0 70.0          PASS
   FIGURE ir_source_points           272            limit on M9 in square    PASS
   FIGURE ir_source_bumps            VDD 12 VSS 12  limit checkerboard       PASS
   figures: every figure with a limit passed on final
   PASS outline: macro 'invermere_me' of size 280.32 x 198.18 um, expected invermere_me of 280.320 x 198.180 um
   PASS bands_open: 6 bands of 15.333 um at a period of 45.999 um hold no M7 obstruction
   PASS m7_closed: core M7 obstructed outside the bands by 7 rectangles
   PASS supply_pins: power and ground pins on M9, 544 signal pins
   check_lef: 4 passed, 0 failed on invermere_me.lef
   PASS m7_closed: core M7 obstructed outside the bands by 6 rectangles
   PASS supply_pins: power and ground pins on M9, 1 signal pins
   check_lef: 2 passed, 2 failed on abstract_band_closed.lef
   netlist_gates: 68542 cells in build/synth/invermere_me.v
   netlist_gates: 464 gates, 9736 gated flops, 0 gates with no flop, an unknown clock or an inverted branch
   gates 534, gated flops 10248, errors 0, never closed 0, never open 0, reset findings 0
   GATES PASS: traffic at 43428.450 ns
   gates 464, gated flops 9736, errors 0, never closed 0, never open 0, reset findings 0
   GATES PASS: traffic at 43428.450 ns
   gate reset: rst_n alone reached 4 of 4 gated banks with a reset term in clk
   gate reset: rst_ring_n alone reached 0 of 0 gated banks with a reset term in clk_ring
   GATES PASS: resets at 25034.292 ns
   MBIST PASS: fail bits 000000000000 in 2564 core cycles
   MBIST PASS: fail bits 000001000000 in 2564 core cycles
   netlist_gates: 265109 cells in build/flow/final.v
   netlist_gates: 464 gates, 9736 gated flops, 0 gates with no flop, an unknown clock or an inverted branch
   MBIST PASS: fail bits 000000000000 in 2564 core cycles
   MBIST PASS: fail bits 000001000000 in 2564 core cycles
   SCAN SHIFT PASS: 16 chains
   IDLE PASS: 4242 core cycles with no transfer after reset
   GATES IDLE PASS: 464 clock gates, every enable known in the window, 1 of them opened
   IDLE PASS: 4242 core cycles with no transfer after reset
   FIGURE power_busy_annotated_pct     100.00     limit >= 99.0  PASS
   FIGURE power_busy_logic_mw          37.138     limit -        RECORD
   FIGURE power_busy_macro_mw          36.177     limit -        RECORD
   FIGURE power_busy_macro_pct         49.34      limit -        RECORD
   FIGURE power_busy_total_mw          73.315     limit -        RECORD
   FIGURE power_busy_sequential_mw     13.007     limit -        RECORD
   FIGURE power_busy_combinational_mw  16.773     limit -        RECORD
   FIGURE power_busy_clock_mw          7.358      limit -        RECORD
   FIGURE power_idle_annotated_pct     100.00     limit >= 99.0  PASS
   FIGURE power_idle_logic_mw          10.667     limit -        RECORD
   FIGURE power_idle_macro_mw          35.778     limit -        RECORD
   FIGURE power_idle_macro_pct         77.03      limit -        RECORD
   FIGURE power_idle_total_mw          46.445     limit -        RECORD
   FIGURE power_idle_sequential_mw     4.686      limit -        RECORD
   FIGURE power_idle_combinational_mw  0.136      limit -        RECORD
   FIGURE power_idle_clock_mw          5.846      limit -        RECORD
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 45 s
   PASS  placement    4 of 4 items passed, 49 s
   PASS  structure    7 of 7 items passed, 61 s
   PASS  design       14 of 14 items passed, 82 s
   PASS  grid         7 of 7 items passed, 83 s
   PASS  crossings    11 of 11 items passed, 220 s
   PASS  coverage     3 of 3 items passed, 291 s
   PASS  lvs          7 of 7 items passed, 367 s
   PASS  equiv        6 of 6 items passed, 514 s
   PASS  bench        17 of 17 items passed, 609 s
   PASS  power        5 of 5 items passed, 942 s
   PASS  parasitics   3 of 3 items passed, 1043 s
   PASS  electrical   25 of 25 items passed, 1044 s
   PASS  slack        96 of 96 items passed, 1049 s
   PASS  corners      17 of 17 items passed, 1049 s
   PASS  rtl          6 of 6 items passed, 1069 s
   PASS  ir           2 of 2 items passed, 1221 s
   PASS  macros       15 of 15 items passed, 1492 s
   PASS  routing      6 of 6 items passed, 1726 s
   PASS  gatesim      24 of 24 items passed, 1957 s
   PASS  drc          3 of 3 items passed, 2134 s
   PASS  mutants      2 of 2 items passed, 2223 s
   PASS  exceptions   3 of 3 items passed, 2669 s
   PASS  constrained  33 of 33 items passed, 2670 s
   PASS  clocks       44 of 44 items passed, 2670 s
   PASS  sdc          44 of 44 items passed, 2671 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   figures: bench_step_cycles=192 bench_loop_cycles=14 bench_busy_from_ns=15768 bench_busy_to_ns=15948 bench_jobs_per_us=0.7688 bench_mbist_cycles=2564 synth_cells=68530 die_area_um2=55554 core_area_um2=53504 cell_area_um2=12499 wire_length_um=1.0356e+06 power_mw=103.36 period_ns=0.943 setup_slack_ns=0.086657 hold_slack_ns=0.008132 timed_endpoints=1.2498e+05 exceptions=16 excepted_endpoints=2274 max_delays_ns=0.943
   PASS utilization: 52.5% (cells 12674 um2, macros 15429 um2, core 53504 um2, limit 53%)
   PASS outline: core 275.99 x 193.86 um, ratio 1.42, set to 276.00 x 193.86 um
   PASS macros: 12 macros placed, oriented and on track
   PASS keepouts: no row or cell within 2.0 um of a macro
   PASS m7_bands: 6 bands over 33.3% of the core width, no supply metal in them
   PASS pins: every port on its edge, clk at the west end of the south span
   PASS scan_chains: 16 chains of 864 to 865 flops
   PASS routing_layers: signals on M2-M7, clocks on M4-M7, supply on M1 M2 M3 M5 M6 M7 M8 M9

Each was seen to fail on its bad input in the same run: the damaged views
(four FAIL lines), the late macro clock and the late gate clock of the
figures check, the abstract with a band closed, a gate left ungated and a
gate stuck open under traffic, a gate without its reset term, the BIST
engine's gates held open on the RTL and on the final netlist, a chain
with one gate's scan enable cut, one gate's enable made unknown in the
idle window, and the power report read one level above the netlist. The
reset check's bad input is fewer reset cycles: ``make check-reset
reset_cycles=1`` on the working build of commit 7d028b5 gave ``RESET X
FAIL: 4 errors`` (ring outputs unknown); it is not part of the release
run.

Figures
-------

See the table of release 1.0 against release 1.1 in the Release notes,
section Release 1.1, which names this run and ``release_1_0`` for each
figure, and ``power_release_1_1.rst`` for the logic power.

Not covered by this run: the fakeram macros have typical-only timing views
and no layout, so every path through them, the power and the IR drop are
estimates, and their cells in the GDS are empty. Sign-off's DRC ran the
deck on a sample of the die's windows. No ATPG was run. The gated netlist
is not proved equal to the release 1.0 RTL as a whole (``make
equiv-release``: every changed unit is proved, the whole block is
undecided).
