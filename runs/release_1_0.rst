release_1_0
===========

Release 1.0 is commit f47858a. It was checked out into a fresh clone
whose ``build`` folder was an empty link to a cache folder, and run with
an empty ``HOME``:

.. code-block:: text

   make signoff signoff_flags="--release -j 8"

That ran synthesis, every layout stage from the floorplan to the GDS (the
hold ECO included), the hand-off views and their check against the
database, the project's own checks, and ``signoff run
signoff/invermere_me.toml --release -j 8``. It took 61 minutes on the
15-core machine, 11 of them for synthesis and layout on 4 threads. The
sign-off ended:

.. code-block:: text

   PASS  slack        96 of 96 items passed, 987 s
   PASS  ir           2 of 2 items passed, 2103 s
   PASS  drc          3 of 3 items passed, 2122 s
   PASS  mutants      2 of 2 items passed, 2246 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS invermere_me: 30 passed; not applicable: frozen, antenna, levels, faults

Every line of the sign-off summary, and its notes on estimates and
sampling, is in ``signoff_release.txt``.

The run before it (``release_candidate``, commit 34276c9, run in the same
way) failed hold by 2.6 ps on one end in shift at FF, which led to the
hold ECO stage (``hold_eco.rst``). Nothing else differed between the two
commits.

Figures
-------

================================  ==========================================
figure                            release_1_0
================================  ==========================================
setup at SS                       +41.7 ps (func, capture, mbist),
                                  +232.3 ps (shift)
hold, worst of every mode         +5.9 ps (shift, SS), +6.6 ps (shift, FF),
                                  +8.5 ps (func, capture, mbist, FF)
static IR drop                    VDD 2.30%, VSS 2.00% (limit 2.4%)
power, busy window at TT          115.1 mW (macros 67.6 mW)
utilization                       52.63% (limit 53 +/- 1%)
SLVT share                        6.58% of cells
cells                             83,193 synthesized (82,887 without
                                  304 buffers and 2 tie cells),
                                  93,788 placed
die                               280.32 x 204.32 um, 57,275 um2
global route overflow             0 in both passes
router violations                 0
macro clock lead, SS              37.7 to 60.1 ps (window 30 to 70 ps)
``clk`` register spread, SS       17.1 ps
hold buffers and delay cells      2,579
32x32 step, three lanes           192 lane cycles (limit 192)
step loop                         14 cycles (limit 16)
memory BIST                       2,564 cycles (limit 4,000)
coverage                          99.4% of lines, 98.1% of branches
mutants caught                    93.3% (28 of 30), control 95% (19 of 20)
================================  ==========================================

The project's own checks in the same run:

.. code-block:: text

   check_views: 15 passed, 0 failed
   SCAN SHIFT PASS: 16 chains
   MBIST PASS: fail bits 000000000000 in 2564 core cycles
   MBIST PASS: fail bits 000001000000 in 2564 core cycles
   RESET X PASS: control outputs known after 8 cycles of reset in each domain
   figures: every figure with a limit passed on final
   check_lef: 4 passed, 0 failed on invermere_me.lef

Each of these was also seen to fail on its bad input in the same run: the
damaged views (four FAIL lines, as expected), the late macro clock of the
figures check (``macro_lead_ps -897.9-60.1 ... FAIL``) and the abstract
with a band closed. The scan, BIST and reset simulations are recorded in
``netlist_checks.rst``.

Not covered by this run: the fakeram macros have typical-only timing views
and no layout, so every path through them, the power and the IR drop are
estimates, and their cells in the GDS are empty. Sign-off's DRC ran the
deck on 122 of the die's 609 windows. No ATPG was run.
