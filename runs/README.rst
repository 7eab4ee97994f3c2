Runs
====

Each row is one run of the flow on the committed scripts of its commit.
Setup and hold are the router's own timing at SS on extracted parasitics
(hold also at FF, the worse of the two is given), in ps. Overflow is the
global route's last figure, in tracks. DRC is the detailed router's
violation count. Area is the routed utilization over the core. The record
of each run that decided something is beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - core (um)
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - `four_lanes`_
     - four lanes, 92,766 cells
     - 292 x 200
     - routed
     - +45.5
     - 0
     - +6.2
     - 33
     - 0
     - 52.3%
   * - `three_lanes_wide`_
     - three lanes, 83,082 cells
     - 292 x 199.8
     - GDS
     - +54.4
     - 0
     - +6.6
     - n/a
     - 0
     - 50.2%
   * - `three_lanes_276`_
     - three lanes, 83,082 cells
     - 276 x 199.8
     - GDS, sign-off
     - +30.0
     - 0
     - +7.1
     - 61
     - 0
     - 52.7%
   * - `overflow`_
     - three lanes, 82,433 cells
     - 276 x 199.8
     - global route
     - +50.1
     - 0
     - +7.3
     - 3
     - n/a
     - 53.0%
   * - `final`_
     - three lanes, 82,433 cells
     - 276 x 199.8
     - GDS, sign-off
     - +42.8
     - 0
     - +4.1
     - 4
     - 0
     - 53.0%

   * - `release_candidate`_
     - three lanes, 83,193 cells
     - 276 x 199.8
     - GDS, sign-off
     - +29.3
     - 0
     - +2.4
     - 0
     - 0
     - 52.6%
   * - `release_1_0`_
     - three lanes, 83,193 cells
     - 276 x 199.8
     - GDS, views, sign-off
     - +29.3
     - 0
     - +8.5
     - 0
     - 0
     - 52.6%

   * - `gated_outline_1`_
     - gated, 68,542 cells
     - 276 x 193.86
     - global route
     - +38.1
     - 0
     - +8.8
     - 1
     - not run
     - 52.6%
   * - `release_1_1_try`_
     - gated, 68,530 cells
     - 276 x 193.86
     - GDS, views, sign-off
     - +33.7
     - 0
     - +8.6
     - 2
     - 0
     - 52.1%
   * - `release_1_1`_
     - gated, 68,530 cells
     - 276 x 193.86
     - GDS, views, sign-off
     - +77.4
     - 0
     - +8.5
     - 0
     - 0
     - 52.5%

   * - `release_1_2`_
     - release 1.1 and the ECO, 23 cells added
     - 276 x 193.86
     - ECO stages, GDS, views, sign-off
     - +153.5 (new paths only)
     - 0
     - +10.0 (new paths only)
     - 0
     - 0
     - 52.5%
   * - `grade_trial`_
     - grade, 70,204 cells
     - 276 x 193.86
     - detailed placement (ideal clocks)
     - -13.9
     - -76.8
     - n/a
     - n/a
     - n/a
     - 51.9%
   * - `grade_swap`_
     - grade, threshold swap
     - 276 x 193.86
     - global route (stopped)
     - -17.0
     - -35.4
     - +8.1
     - 8 edges
     - n/a
     - 52.7%
   * - `grade_restructure`_
     - grade RTL patch, 69,448 cells
     - 276 x 193.86
     - global route
     - -9.5
     - -41.6
     - +8.2
     - 0
     - n/a
     - 52.7%
   * - `grade_size`_
     - grade, swap and sizing
     - 276 x 193.86
     - global route (stopped)
     - +10.4
     - 0
     - +8.5
     - 2 edges
     - n/a
     - 52.8%
   * - `grade_channels`_
     - grade, channels at 20%
     - 276 x 193.86
     - clock balance (stopped)
     - +31.8
     - 0
     - +8.0
     - 8 edges (clock balance)
     - 0
     - 52.9%
   * - `grade_rows`_
     - grade, new grid, rows 3 um from pin edges
     - 276 x 193.86
     - GDS, checks, sign-off (failed frozen)
     - +12.8 (global route)
     - 0
     - +8.6 (global route)
     - 0
     - 0
     - 52.6%
   * - `grade_pins`_
     - grade with release 1.2's pins
     - 276 x 193.86
     - GDS, checks
     - +20.2
     - 0
     - +8.3
     - 1 edge (listed)
     - 0
     - 52.9%
   * - `grade_signoff_working`_
     - layout of grade_pins
     - 276 x 193.86
     - sign-off (failed ir and electrical)
     - +29.4 (sign-off)
     - 0
     - +8.0 (sign-off)
     - 1 edge (listed)
     - 0
     - 52.9%
   * - `grade_grid_m8`_
     - supply wiring only, on grade_pins' routing
     - 276 x 193.86
     - grid, sign-off power and ir alone
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `grade_grid_straps`_
     - supply wiring only, on grade_pins' routing
     - 276 x 193.86
     - grid, sign-off power and ir alone
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `grade_grid_wide`_
     - supply wiring only, on grade_pins' routing
     - 276 x 193.86
     - grid, sign-off power and ir alone
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `grade_unheld_eco`_
     - hold ECO on grade_pins' clock balance database
     - 276 x 193.86
     - hold ECO
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - 53.1%
   * - `grade_abstract`_
     - supply wiring only (M8 at 1.6 um), on release_1_3_first's routing
     - 276 x 193.86
     - grid, sign-off power and ir alone
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `grade_m8_back`_
     - grade, M8 at 1.6 um
     - 276 x 193.86
     - global route (stopped)
     - +20.2 (global route)
     - 0
     - +8.2 (global route)
     - 3 edges
     - n/a
     - 52.8%
   * - `grade_rc85`_
     - grade, cells swell above 85% of the tracks
     - 276 x 193.86
     - GDS, figures check (leads 23.6 to 68.7 ps)
     - +50.2
     - 0
     - +8.2
     - 1 edge (listed)
     - 0
     - 52.7%
   * - `grade_rc80`_
     - grade, cells swell above 80% of the tracks
     - 276 x 193.86
     - global route (stopped)
     - +16.0 (global route)
     - 0
     - +8.0 (global route)
     - 2 edges
     - n/a
     - 52.6%
   * - `grade_density60`_
     - grade, placement density 0.60
     - 276 x 193.86
     - global route (stopped)
     - +10.0 (global route)
     - 0
     - not read
     - 3 edges
     - n/a
     - not read
   * - `release_1_3_first`_
     - grade, 69,448 cells synthesized
     - 276 x 193.86
     - GDS, views, checks, sign-off (failed frozen: no release 1.2 DEF yet)
     - +16.1
     - 0
     - +8.4
     - 0
     - 0
     - 52.7%
   * - `release_1_3`_
     - grade, 69,448 cells synthesized, with releases 1.1 and 1.2
     - 276 x 193.86
     - GDS, views, checks, sign-off of all three (PASS)
     - +50.2
     - 0
     - +8.2
     - 1 edge (listed)
     - 0
     - 52.7%
   * - `b0_first`_
     - revision B0 of release 1.2, 43 groups, 1,101 cells added
     - 276 x 193.86
     - ECO stages; extraction stopped on an unwired net
     - +11,840.2 (new paths only)
     - 0
     - +7.7 (new paths only)
     - 0
     - 0
     - 52.78%
   * - `grade_b0_first`_
     - revision B0 of the grade, 43 groups, 1,100 cells added
     - 276 x 193.86
     - ECO stages; spare check failed (30.38 um)
     - +11,831.1 (new paths only)
     - 0
     - +6.3 (new paths only)
     - 0
     - 0
     - 52.97%
   * - `b0_main`_
     - revision B0 of release 1.2, 42 groups, 1,080 cells added
     - 276 x 193.86
     - ECO stages, GDS, views, project checks
     - +11,813.5 (new paths only)
     - 0
     - +19.2 (new paths only)
     - 0
     - 0
     - 52.78%
   * - `grade_b0_main`_
     - revision B0 of the grade, 42 groups, 1,079 cells added
     - 276 x 193.86
     - ECO stages, GDS, views, project checks
     - +11,798.4 (new paths only)
     - 0
     - +20.9 (new paths only)
     - 0
     - 0
     - 52.96%
   * - `release_1_4_first`_
     - all five configurations
     - 276 x 193.86
     - all five final databases; stopped at the revisions' GDS
     - -
     - 0
     - -
     - -
     - -
     - -
   * - `b0_trial`_
     - both revisions' synthesized netlists, 43 groups
     - 276 x 193.86
     - sign-off before layout; structure listed the spare latches
     - -
     - 0
     - -
     - -
     - -
     - -
   * - `b0_record`_
     - revision B0 of release 1.2 at 9ea26c4
     - 276 x 193.86
     - sign-off subset with --record, all passed
     - +86.7
     - 0
     - +8.1
     - 0
     - 0
     - 52.78%
   * - `grade_b0_record`_
     - revision B0 of the grade at 9ea26c4
     - 276 x 193.86
     - sign-off subset with --record, all passed
     - +57.4
     - 0
     - +7.7
     - 0
     - 0
     - 52.96%
   * - `b0_metal_trial`_
     - copy of revision B0 of release 1.2
     - 276 x 193.86
     - metal-only change, frozen with base layers PASS
     - -
     - 0
     - -
     - 0
     - 0
     - 52.78%
   * - `grade_b0_metal_trial`_
     - copy of revision B0 of the grade
     - 276 x 193.86
     - metal-only change, frozen with base layers PASS
     - -
     - 0
     - -
     - 0
     - 0
     - 52.96%
   * - `release_1_4_second`_
     - all five configurations at 40b0393
     - 276 x 193.86
     - revisions' checks; stopped at the power runs (cell models missing)
     - -
     - 0
     - -
     - 0
     - 0
     - -
   * - `grade_b0_rest`_
     - revision B0 of the grade at 55b930a (working build)
     - 276 x 193.86
     - sign-off subset; electrical failed on tdi
     - -
     - 0
     - -
     - 0
     - 0
     - 52.96%
   * - `release_1_4_third`_
     - all five configurations at 55b930a
     - 276 x 193.86
     - revisions' checks; stopped for the tdi fix
     - -
     - 0
     - -
     - -
     - -
     - -
   * - `release_1_4`_
     - all five configurations at 8a5f63a, both revisions 1,080 and 1,079 cells added
     - 276 x 193.86
     - GDS, views, checks, sign-off of both revisions
     - +11,747.8 (new paths only)
     - 0
     - +48.9 (new paths only)
     - 0
     - 0
     - 52.78%, 52.96%

.. _four_lanes: four_lanes.rst
.. _three_lanes_wide: three_lanes_wide.rst
.. _three_lanes_276: three_lanes_276.rst
.. _overflow: overflow.rst
.. _final: final.rst
.. _release_candidate: hold_eco.rst
.. _release_1_0: release_1_0.rst
.. _gated_outline_1: release_1_1_first_pass.rst
.. _release_1_1_try: release_1_1.rst
.. _release_1_1: release_1_1.rst
.. _release_1_2: release_1_2.rst
.. _grade_trial: release_1_3.rst
.. _grade_swap: release_1_3.rst
.. _grade_restructure: release_1_3.rst
.. _grade_size: release_1_3.rst
.. _grade_channels: release_1_3.rst
.. _grade_rows: release_1_3.rst
.. _grade_pins: release_1_3.rst
.. _grade_signoff_working: release_1_3.rst
.. _grade_grid_m8: release_1_3.rst
.. _grade_grid_straps: release_1_3.rst
.. _grade_grid_wide: release_1_3.rst
.. _grade_unheld_eco: release_1_3.rst
.. _grade_abstract: release_1_3.rst
.. _grade_m8_back: release_1_3.rst
.. _grade_rc85: release_1_3.rst
.. _grade_rc80: release_1_3.rst
.. _grade_density60: release_1_3.rst
.. _release_1_3_first: release_1_3.rst
.. _release_1_3: release_1_3.rst
.. _b0_first: release_1_4.rst
.. _grade_b0_first: release_1_4.rst
.. _b0_main: release_1_4.rst
.. _grade_b0_main: release_1_4.rst
.. _release_1_4_first: release_1_4.rst
.. _b0_trial: release_1_4.rst
.. _b0_record: release_1_4.rst
.. _grade_b0_record: release_1_4.rst
.. _b0_metal_trial: release_1_4.rst
.. _grade_b0_metal_trial: release_1_4.rst
.. _release_1_4_second: release_1_4.rst
.. _grade_b0_rest: release_1_4.rst
.. _release_1_4_third: release_1_4.rst
.. _release_1_4: release_1_4.rst

Sign-off's own figures for the final run (setup +51.4 ps at SS, hold
+3.1 ps at FF, 0 DRC, IR 2.30%) are in ``signoff.csv``, written by
``signoff run --record``. The release run gave SIGNOFF PASS with setup
+41.7 ps at SS and hold +5.9 ps (``release_1_0.rst``,
``signoff_release.txt``).

The closure runs between them (the clock tree, the global route overflow,
the hold ECO and the paths that limit the clock) are recorded in
`clock_tree`_, `global_route_overflow`_, `hold_eco`_, `worst_paths`_ and
`netlist_checks`_.

.. _clock_tree: clock_tree.rst
.. _global_route_overflow: global_route_overflow.rst
.. _hold_eco: hold_eco.rst
.. _worst_paths: worst_paths.rst
.. _netlist_checks: netlist_checks.rst

The synthesis runs that set the lane count are in `trial_synthesis`_.
The first layouts of the gated design and the attempts on its global
route overflow are in ``release_1_1_first_pass.rst``, and its logic power
in ``power_release_1_0.rst`` and ``power_release_1_1.rst``. For release
1.1, ``signoff.csv`` was renewed by a run of its own with ``--record``
(``release_1_1.rst``). Release 1.2's ECO configuration has its own rows
there, written in the same way (``release_1_2.rst``). The ECO's row in the
table gives its stage's timing of the paths through its new cells alone;
sign-off's figures for the whole block are in ``release_1_2.rst``.

.. _trial_synthesis: trial_synthesis.rst

The runs of the 1.2 GHz grade (release 1.3) are recorded in
``release_1_3.rst``. Their setup and hold are on global route
parasitics where the row says so, and otherwise on the router's own
extraction of the final database at SS (hold the worse of SS and FF).

The runs of revision B0 (release 1.4) are recorded in
``release_1_4.rst``. Their rows give the final stage's timing of the
paths through the new cells alone, on the router's extraction, but for
the record runs, whose rows give sign-off's worst setup and hold; sign-off's
figures for the whole block, and the record runs ``b0_record`` and
``grade_b0_record`` that wrote the revisions' rows of ``signoff.csv``, are
in ``release_1_4.rst``.
