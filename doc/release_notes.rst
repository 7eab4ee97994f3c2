Release notes
=============

Invermere-ME is released as the flat hard block ``invermere_me``. Each
release is one commit, from which ``make`` rebuilds the signed-off
database, the GDS and the hand-off views.

=======  =======  ==================================  ==========================
release  commit   change                              sign-off
=======  =======  ==================================  ==========================
1.6      b95fea3  revision B2 of both grades: the     ``SIGNOFF PASS`` for both
                  BIST status handshake completed     revisions, run
                  in the metal layers alone           ``release_1_6``
1.5      4e0fc8c  revision B1 of both grades: the     ``SIGNOFF PASS`` for both
                  BIST status read mended in the      revisions, runs
                  metal layers alone, and shift       ``b1_record`` and
                  signed off with ``scan_en`` free    ``grade_b1_record`` on the
                                                      working build
1.4      8a5f63a  revision B0 of both grades: 42      ``SIGNOFF PASS`` for both
                  spare groups and a metal-           revisions, run
                  configurable IDCODE version field   ``release_1_4``
1.3      32d474e  the 1.2 GHz grade, a second         ``SIGNOFF PASS`` for all
                  implementation of release 1.2 at    three configurations, run
                  833 ps                              ``release_1_3``
1.2      d4e5312  per-job iteration limit and IDCODE  ``SIGNOFF PASS``, run
                  version 2, as an ECO on release     ``release_1_2``
                  1.1's routed database
1.1      77a72b3  clock gates on the register banks   ``SIGNOFF PASS``, run
                                                      ``release_1_1``
1.0      f47858a  first release                       ``SIGNOFF PASS``, run
                                                      ``release_1_0``
=======  =======  ==================================  ==========================

A release is rebuilt by checking out its commit in a fresh clone with an
empty build folder and running ``make signoff signoff_flags="--release -j
8"``. For release 1.0 this runs synthesis, the whole layout to GDS with the
hold ECO, the hand-off views and their check, the project's own checks, and
``signoff run signoff/invermere_me.toml --release -j 8``. Releases 1.1 and
1.2 are rebuilt in the same way, and their release runs also had an empty
``HOME``. Release 1.5 was signed off on the working build and has no
release run from a fresh clone (its run record). Release 1.6's release run
``release_1_6`` at b95fea3 took 92 minutes, and its record rows come from
two ``--record`` runs of their own, because sign-off refuses ``--record``
in a release run. Only the ``SIGNOFF PASS`` of the ``signoff`` command
counts as signed off.

Release 1.6
-----------

Release 1.6 is revision B2 of both grades, ``invermere_me_b2`` on revision
B1's routed database and ``invermere_me_1200_b2`` on the grade's, made in
the metal layers alone with B0's spare cells. It mends two faults of
release 1.5:

* MBIST_STATUS could read done 1 with pass 0, no fail bit and a small
  cycle count when ``rst_n`` fell just after the read's first ``tck``
  edge at the end of a run with the request held, because a held request
  could start a new run while the TAP was still taking done's rise. The
  TAP now reads ``done_shown``, which changes only after the TAP has taken
  and returned its last change, and a run starts only once its fall has
  come back.
* A TAP reset within the wait between a request and its start left no run
  and no results, because a request seen while idle cleared done. Done now
  clears only at the start. From the time a request finds the core idle
  until its start MBIST_STATUS reads 0 (while it waits for a busy core the
  last results still read), and the results come back if the request is
  withdrawn.

The IDCODE is 0x44D45001 (version 4). No cell is added, removed, moved or
resized, and the abstract is release 1.2's. The revision's RTL is B1's
with ``b2/rtl.patch`` applied last, and its bench B1's with
``b2/tb.patch``. ``make signoff`` builds all nine configurations and
signs off the two B2 revisions; B1's checks and ``b1-bench`` run only with
``signoff_earlier=1``. The design and checks are in the specification
(section Release 1.6: revision B2), and the steps and figures in the run
record of release 1.6.

Release 1.5
-----------

Release 1.5 is revision B1 of both grades, ``invermere_me_b1`` on revision
B0's routed database and ``invermere_me_1200_b1`` on the grade's, made in
the metal layers alone with B0's spare cells. It mends one fault and closes
one gap of release 1.4:

* MBIST_STATUS could read done 1 with pass 0 and no fail bit when
  ``rst_n`` cleared a finished run within two ``tck`` edges of the read's
  capture, so a tester could reject a sound part. The status now changes
  only while the TAP's copy of done reads 0, which the controller sees
  through two spare flops, and the ring's BIST failed bit still clears on
  ``rst_n``. A new run starts only once the TAP has seen done fall, so
  ``tck`` must run after a request.
* No sign-off mode timed ``scan_en``. Shift is now signed off, and handed
  off, with ``scan_en`` free, and the views carry a shift timing model per
  corner with its arcs.

The IDCODE is 0x34D45001 (version 3). No cell is added, removed, moved or
resized, and the abstract is release 1.2's. The revision's RTL is B0's
with ``b1/rtl.patch`` applied last, and its bench B0's with
``b1/tb.patch``. ``make signoff`` builds all seven configurations and
signs off the two B1 revisions; revision B0's metal-only trials
(``make b0-metal-trial``, ``grade-b0-metal-trial``) no longer run in it
and last ran in the release run of release 1.4 at commit 8a5f63a. The
design and checks are in the specification (section Release 1.5:
revision B1), and the steps and figures in the run record of release 1.5.

Targets of release 1.5
~~~~~~~~~~~~~~~~~~~~~~

Both columns are revision B1. Timing, power and IR are sign-off's, with
extracted parasitics and 5% OCV, from runs ``b1_record`` and
``grade_b1_record`` on the working build at commit 4e0fc8c; the other
figures are from the project's checks of run ``b1_stage`` (``make signoff``
in the same build at commit 63bcb46, whose build inputs equal 4e0fc8c's).
The slack against B0 compares every mode at SS and FF with B0's databases
read the same way, with ``scan_en`` free in shift (run ``b0_scan_en``).

=====================================  =======================  ===========================  ===========================
target                                 limit                    B1, 1.06 GHz                 B1, 1.2 GHz
                                                                (``invermere_me_b1``)        (``invermere_me_1200_b1``)
=====================================  =======================  ===========================  ===========================
setup at SS, func, capture, mbist      943 ps (1.2 GHz 833 ps)  +86.7 ps                     +57.4 ps
setup at SS, shift                     10 ns                    +220.5 ps                    +246.4 ps
hold at SS, every mode                 0 ps                     +22.7 ps                     +20.0 ps
hold at FF, every mode                 0 ps                     +8.1 ps                      +7.7 ps
slack against B0                       at most 2 ps lost        1.0 ps (setup, shift SS)     none lost
``scan_en`` inside, SS                 5.972 ns                 0.99 ns used                 0.92 ns used
``scan_en`` hold at FF                 0 ps                     +45.4 ps                     +16.6 ps
MBIST_STATUS under ``rst_n``           the result or zero       the result or zero           the result or zero
IDCODE                                 0x34D45001               0x34D45001                   0x34D45001
cells added, removed, moved, resized   none                     0, 0, 0, 0                   0, 0, 0, 0
base layers                            B0's                     kept                         kept
spare cells in use, pins rewired                                25, 78                       25, 81
nets routed again                                               53 (sign-off counts 52)      53 (sign-off counts 52)
utilization                            53%                      52.78%                       52.96%
SLVT share                             at most 32% of cells     11.75%, as B0                21.50%, as B0
static IR drop, VDD                    2.4% [#ir15]_              2.22%                        1.76%
static IR drop, VSS                    2.4%                     1.88%                        1.48%
scan chain lengths, 16 chains          equal within 2 flops     865 to 867, 463 lockups      865 to 866, 463 lockups
memory BIST through the TAP            4,000 core cycles        2,564                        2,564
32x32 step with three lanes            192 lane cycles          192                          192
throughput, sustained workload         0.86 jobs/us (1.2 GHz)   0.769 jobs/us                0.870 jobs/us
DRC, LVS, routing                      clean                    passed, LVS 7 of 7           passed, LVS 7 of 7
abstract (LEF)                         release 1.2's            equal, byte for byte         equal, byte for byte
cells placed                           about 50,000 (estimate)  81,844                       82,584
die                                    at most 55,554 um2       55,554 um2                   55,554 um2
=====================================  =======================  ===========================  ===========================

.. [#ir15] At the busy power over sign-off's window: 103.4 mW at 1.06 GHz
   and 117.0 mW at 1.2 GHz.

Release 1.4
-----------

Release 1.4 is revision B0 of both grades, ``invermere_me_b0`` on release
1.2's routed database and ``invermere_me_1200_b0`` on the 1.2 GHz grade's.
Each adds 42 spare groups of 25 kit cells (inverters, NAND2, NOR2, AOI22,
OAI22, XOR2, x4 buffers, two scan flops and a lockup latch, with tie-low
and tie-high cells) in sites that held fill, and makes IDCODE bits 31:28 a
pair of tie cells per bit in the TAP, so that a later fix, revision B1,
can be made in the metal layers alone. No start cell moves, the
function, ports, abstract and timing targets are the start's, and the
IDCODE stays 0x24D45001. The revision's RTL is the start's with
``b0/rtl.patch`` applied last, and its stages start from the start's
final database. ``make signoff`` builds all five configurations and signs
off the two revisions; releases 1.1 to 1.3 are rebuilt byte-identical and
signed off again on request. The design, grid, budgets and checks are in
the specification (section Release 1.4: revision B0), the spare list and
its use in the integration notes (section Revision B0), and the steps,
figures against the starts, metal-only trial and release run in the run
record of release 1.4.

Targets of release 1.4
~~~~~~~~~~~~~~~~~~~~~~

Both columns are revision B0 at commit 8a5f63a, from run ``release_1_4``
(``make signoff signoff_flags="--release -j 8"`` from a fresh clone at that
commit). Timing, power and IR are sign-off's, with extracted parasitics and
5% OCV, and the other figures are from the project's checks in the same
run.

==================================  =======================  ===========================  ===========================
target                              limit                    B0, 1.06 GHz                 B0, 1.2 GHz
                                                             (``invermere_me_b0``)        (``invermere_me_1200_b0``)
==================================  =======================  ===========================  ===========================
setup at SS, func, capture, mbist   943 ps (1.2 GHz 833 ps)  +86.7 ps                     +57.4 ps
setup at SS, shift                  10 ns                    +221.4 ps                    +246.4 ps
hold at SS, every mode              0 ps                     +22.7 ps                     +20.1 ps
hold at FF, every mode              0 ps                     +8.1 ps                      +7.7 ps
slack against the start             at most 2 ps lost        1.2 ps lost (setup, FF)      none lost
setup and hold uncertainty          28 ps, 8 ps              in every mode's SDC          in every mode's SDC
SLVT share                          at most 32% of cells     11.75%                       21.50%
utilization                         53%                      52.78%                       52.96%
static IR drop, VDD                 2.4%                     2.22%                        1.76%
static IR drop, VSS                 2.4%                     1.88%                        1.48%
spare groups                        about 40                 42                           42
cell to a group, largest            30 um                    29.30 um                     28.21 um
cells added, moved, removed         no start cell moved      1,080, 0, 0                  1,079, 0, 0
IDCODE                              0x24D45001               0x24D45001                   0x24D45001
metal-only trial                    frozen base layers       passed, 16 chains shift      passed, 16 chains shift
scan chain lengths, 16 chains       equal within 2 flops     865 to 867, 463 lockups      865 to 866, 463 lockups
memory BIST through the TAP         4,000 core cycles        2,564                        2,564
32x32 step with three lanes         192 lane cycles          192                          192
throughput, sustained workload      0.86 jobs/us (1.2 GHz)   0.769 jobs/us                0.870 jobs/us
``clk`` register spread, SS         25 ps                    18.8 ps                      18.2 ps
macro clock lead, SS                30-70 (1.2 GHz 10-85)    33.9 to 61.7 ps              23.6 to 68.7 ps
DRC, LVS, routing                   clean                    passed, LVS 7 of 7           passed, LVS 7 of 7
abstract (LEF)                      release 1.2's            equal, byte for byte         equal, byte for byte
cells placed                        about 50,000 (estimate)  81,844                       82,584
die                                 at most 55,554 um2       55,554 um2                   55,554 um2
==================================  =======================  ===========================  ===========================

The IR limit is taken at the busy power over sign-off's window: 103.4 mW at 1.06 GHz
   and 117.0 mW at 1.2 GHz.

Release 1.3
-----------

Release 1.3 adds the 1.2 GHz grade, ``invermere_me_1200``: release 1.2's
function laid out anew at 833 ps in release 1.1's floorplan, with release
1.2's abstract, its own constraint set, layout settings, RTL patch (one
register of the target builder) and build folder. Releases 1.1 and 1.2
are unchanged: their final DEFs rebuilt at release 1.3's commits are
byte-identical to their earlier builds. The grade's design, budgets and
method are in the specification (section Release 1.3: the 1.2 GHz grade),
its views in the integration notes (section The 1.2 GHz grade), and its
closure steps, figures and release run in the run record of release 1.3.

Targets of releases 1.2 and 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release 1.2 column is from run ``release_1_2`` at commit d4e5312
(configuration ``invermere_me_eco`` and the ECO's own checks); its layout
rebuilt at release 1.3's commit is byte-identical. The grade's column is
from run ``release_1_3`` at commit 32d474e (configuration
``invermere_me_1200`` and the grade's own checks). Timing is sign-off's,
with extracted parasitics and 5% OCV.

==================================  =======================  =======================  ===========================
target                              limit                    Release 1.2, 1.06 GHz    1.2 GHz grade (release 1.3)
==================================  =======================  =======================  ===========================
setup at SS, func, capture, mbist   943 ps (grade 833 ps)    +86.7 ps                 +57.4 ps
setup at SS, shift                  10 ns                    +221.5 ps                +246.4 ps
hold at SS, every mode              0 ps                     +22.7 ps                 +18.2 ps
hold at FF, every mode              0 ps                     +8.1 ps                  +7.7 ps
setup and hold uncertainty          28 ps, 8 ps              in every mode's SDC      in every mode's SDC
port budgets                        fill 425, jobs 380,      sign-off sdc 44 of 44    sign-off sdc 44 of 44
                                    results 470 ps, ring
                                    2.0 ns, TAP, scan 40%
SLVT share                          at most 32% of cells     11.91%                   21.8%
utilization                         53%                      52.5%                    52.7%
static IR drop, VDD                 2.4% [#ir13]_              2.22%                    1.76%
static IR drop, VSS                 2.4%                     1.88%                    1.48%
scan chain lengths, 16 chains       equal within 2 flops     865 to 867, 463 lockups  865 to 866, 463 lockups
memory BIST through the TAP         4,000 core cycles        2,564                    2,564
32x32 step with three lanes         192 lane cycles          192                      192
step loop                           16 cycles                14                       14
throughput, sustained workload      0.86 jobs/us (grade)     0.769 jobs/us            0.870 jobs/us
``clk`` register spread, SS         25 ps                    18.8 ps                  18.2 ps
macro clock lead, SS                30 to 70 (grade 10-85)   33.9 to 61.7 ps          23.6 to 68.7 ps [#lead13]_
DRC, LVS, routing                   clean                    passed, LVS 7 of 7       passed, LVS 7 of 7
abstract (LEF)                      release 1.2's            its own                  equal, byte for byte
cells placed                        about 50,000 (estimate)  80,764                   81,505
die                                 at most 55,554 um2       55,554 um2               55,554 um2
==================================  =======================  =======================  ===========================

.. [#slvt13] Release 1.2's share is from its figures check in run
   ``release_1_3_first``, whose final DEF equals run ``release_1_2``'s.
.. [#lead13] Within the grade's window of 10 to 85 ps, the bound derived
   from the macros' slacks at 833 ps (specification, section Release 1.3:
   the 1.2 GHz grade); release 1.1's band of 30 to 70 ps is not met.
.. [#ir13] At the busy power over sign-off's window: 103.4 mW for release
   1.2 and 117.0 mW for the grade.

Release 1.2
-----------

Release 1.2 adds the per-job iteration limit in job header bits 42:40 and
raises the IDCODE to 0x24D45001 (version 2), as a functional ECO on the
routed release 1.1 database (Invermere-ME specification, section Release
1.2). A job with zero in bits 42:40 runs exactly as in release 1.1.
Release 1.1's RTL, testbench, constraints and layout scripts are
unchanged. The ECO's RTL and testbench changes are the patches
``eco/rtl.patch`` and ``eco/tb.patch``, its design description is
``eco/design.json``, and its test inputs are in ``tests/eco``. Its four
layout stages (``flow/functional_eco.tcl``, ``eco_route.tcl``,
``eco_repair.tcl``, ``eco_final.tcl``) start from release 1.1's final
database. The ECO's views are written to ``build/eco/views`` and checked
against its database, and make compares its abstract with release 1.1's.

Sign-off
~~~~~~~~

The release run at commit d4e5312 (run ``release_1_2``) rebuilt release
1.1, applied the ECO, ran both configurations' own checks and signed off
both:

.. code-block:: text

   SIGNOFF PASS invermere_me: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS invermere_me_eco: 31 passed; not applicable: antenna, levels, faults

Every line of both summaries is in ``runs/signoff_release_1_2.txt``. The
ECO configuration's record check compared its figures with the rows that
a run of its own with ``--record`` had written to ``runs/signoff.csv``
from the same design (run ``release_1_2_record``).

Figures
~~~~~~~

Every figure below is from run ``release_1_2``. Release 1.2's come from
configuration ``invermere_me_eco`` and the ECO's own checks, and release
1.1's from configuration ``invermere_me`` in the same run.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - target
     - limit or goal
     - release 1.1
     - release 1.2
   * - cells added, other than fill (sign-off frozen)
     - at most 200
     - none
     - 23 (9 flops, 14 gates)
   * - cells moved, removed (sign-off frozen)
     - 0, 0
     - none
     - 0, 0 (0 resized, 58 nets rerouted)
   * - ports, pins, pin order, outline
     - unchanged
     - 280.32 x 198.18 um
     - unchanged (frozen), LEF equal byte for byte
   * - setup at SS with 5% OCV
     - 943 ps
     - +86.7 ps (func, capture, mbist), +221.6 ps (shift)
     - +86.7 ps (func, capture, mbist), +221.5 ps (shift)
   * - hold at SS and FF, every mode
     - 0 ps
     - +22.7 ps (SS), +8.1 ps (FF)
     - +22.7 ps (SS), +8.1 ps (FF)
   * - worst slack of the new paths
     - 0 ps
     - none
     - setup +153.5 ps (SS), hold +10.0 ps (FF)
   * - ``clk`` register spread, SS
     - 25 ps
     - 18.4 ps
     - 18.8 ps
   * - macro clock lead, SS
     - 30 to 70 ps
     - 33.9 to 61.7 ps
     - 33.9 to 61.7 ps
   * - scan chains, lockup latches
     - 16, equal within 2 flops
     - 864 to 865, 463
     - 865 to 867, 463 (0 added)
   * - global route overflow of the ECO's routes, DRC
     - 0, 0
     - none
     - 0 and 0 edges, 0 violations
   * - static IR drop per rail at the busy power
     - 2.4%
     - VDD 2.22%, VSS 1.88%
     - VDD 2.22%, VSS 1.88%
   * - logic power without the macros, busy and idle (make power)
     - none
     - 37.14 mW, 10.67 mW
     - 37.15 mW, 10.67 mW
   * - memory BIST through the TAP
     - 4,000 core cycles
     - 2,564
     - 2,564
   * - equivalence of the final netlist
     - proved
     - release 1.1 RTL
     - patched RTL, exit 0; release 1.1 RTL found unequal, exit 1
   * - coverage, mutants (patched RTL)
     - 90% lines and branches; 85% of all mutants, 70% of control
     - 99.4%, 98.1%; 93.3%, 100%
     - 99.4%, 98.1%; 93.3%, 100%

Open items
~~~~~~~~~~

* On the patched RTL the mutant bars pass at 93% of all and 100% of
  control mutants, with 99.4% of lines and 98.1% of branches covered. The
  draw is release 1.1's, moved only in line numbers, and none of it falls
  on the iteration limit. The same two mutants survive, 10 and 25, for the
  reasons given under release 1.1, since the ECO changes neither the chip
  enables of the current-block macros nor the target builder.
* The ECO's step that moves flops at chain ends onto the short chains,
  with a lockup latch where a moved flop meets another branch, did not run
  in the release 1.2 build, because the short chains took the new flops.
  It ran once on a scratch copy with a tighter bound, outside the flow's
  checks.
* One fault of the iteration limit is not visible at the ports, so the
  bench cannot catch it. A controller that reads the pending header's
  limit directly, without the descriptor bank, runs every job right. The
  next header can be written into the pending bank no earlier than the
  clock edge on which the controller loads the job before it. The header
  needs the job slot that the controller frees in the cycle before it goes
  idle, and the pending bank that empties in the cycle before that job is
  offered, while an idle controller loads an offered job at once. The
  pending bank therefore still holds the taken job's limit when it is read
  (argued from the RTL, not proved).
* The ECO's own incremental global routes are checked for overflow. Those
  of the release 1.1 stages (clock balance and hold ECO) are still not,
  since those scripts stay as released.
* Sign-off's DRC ran the deck on 116 of the die's 580 windows in both
  configurations, as it samples, and found no violation there.

Release 1.1
-----------

Release 1.1 clocks every register bank of 8 or more flops with an early
enable through ``clock_gate`` (Invermere-ME specification, section Clock
gating). Its RTL froze at commit 10a8100, with one later change at commit
833c5f2 that sign-off's RTL check asked for (specification, section RTL
freeze).

Sign-off
~~~~~~~~

The release run at commit 77a72b3 (run ``release_1_1``) gave:

.. code-block:: text

   SIGNOFF PASS invermere_me: 30 passed; not applicable: frozen, antenna, levels, faults

Its record check compared the run's figures with ``runs/signoff.csv``,
which a run of its own with ``--record`` had renewed from the same design
(commit a749cc5).

The project's own checks, which ``make signoff`` runs first, passed on the
same database: a scan shift through all 16 chains of the final netlist,
also with every clock gate's enable forced low (``check-scan-gates``),
BIST through the TAP on the RTL and the final netlist with and without a
faulty macro (exact fail bits in 2,564 cycles), a four-state reset run of
the RTL and the netlist, gate hold under traffic on the RTL and the
synthesized netlist, each domain's reset alone reaching the gated banks,
every gate's enable known through the idle window, the figures
(utilization, SLVT share, chain lengths, lockups, register spread, macro
clock leads, bump sources), the abstract's M7 bands, a comparison of every
hand-off view with the database, and the logic power busy and idle. Each
of these is seen to fail on a bad input in the same run.

Targets
~~~~~~~

Every figure comes from run ``release_1_1`` (commit 77a72b3) unless
another run is named.

.. list-table::
   :header-rows: 1
   :widths: 34 22 26 18

   * - target
     - limit
     - measured
     - status
   * - clock, setup at SS with 5% OCV, every mode
     - 943 ps
     - +86.7 ps (func, capture, mbist), +221.6 ps (shift)
     - met
   * - hold at SS and FF, every mode
     - 0 ps
     - +22.7 ps (every mode, SS), +8.1 ps (every mode, FF)
     - met
   * - setup and hold uncertainty
     - 28 ps, 8 ps
     - in every mode's constraints (sign-off sdc)
     - met
   * - port budgets (fill 425, jobs 380, results 470 ps, ring 2.0 ns,
       TAP and scan 40%)
     - as locked
     - sign-off sdc 44 of 44
     - met
   * - SLVT share
     - at most 32% of cells
     - 11.91%
     - met
   * - utilization
     - 53%
     - 52.53%
     - met
   * - die area
     - at most 57,275 um2
     - 55,554 um2 (280.32 x 198.18 um)
     - met
   * - static IR drop per rail at the busy power
     - 2.4%, the specification's 3% at 1.25 times the busy power, since
       static drop is linear in current
     - VDD 2.22%, VSS 1.88% at 103.4 mW
     - met
   * - scan chain lengths
     - equal within 2 flops
     - 16 chains of 864 to 865, 463 lockup latches
     - met
   * - memory BIST
     - 4,000 core cycles
     - 2,564
     - met
   * - step loop
     - 16 cycles
     - 14
     - met
   * - 32x32 step with three lanes
     - 192 lane cycles
     - 192
     - met
   * - ``clk`` register spread over every register, gated or not, SS
     - 25 ps
     - 18.4 ps
     - met
   * - macro clock lead, routed, SS
     - 30 to 70 ps
     - 33.9 to 61.7 ps
     - met
   * - global route before detailed routing
     - no overflow
     - 0 in both passes
     - met
   * - DRC, LVS, routing, antennas
     - clean
     - 0 violations, LVS 7 of 7
     - met
   * - size
     - about 50,000 instances (estimate)
     - 68,530 cells synthesized, 80,741 placed
     - over the estimate

Lane count and size
~~~~~~~~~~~~~~~~~~~

The requirements allow three or four lanes and ask for the count nearest
the planned size. Trial synthesis gave 93,614 cells at four lanes and
86,018 at three (run record Trial synthesis and the lane count), so
``LANES`` is 3, and a 32x32 step takes three passes of 64 lane cycles.
Throughput in the testbench's sustained workload is 0.769 jobs a
microsecond (0.937 with four lanes). With the gates the design is still
over the planned 50,000 instances.

Release 1.0 against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.0 (run ``release_1_0``)
     - release 1.1 (run ``release_1_1``)
   * - clock gates in the netlist
     - 0
     - 464
   * - flops behind a gate
     - 0
     - 9,736 of 13,904
   * - enable flops (multiplexers)
     - 11,546
     - 2,101 (9,445 removed)
   * - cells synthesized (sign-off)
     - 83,193
     - 68,530
   * - cells placed (sign-off)
     - 93,788
     - 80,741
   * - logic power without the macros, busy (make power)
     - 48.97 mW
     - 37.14 mW
   * - logic power without the macros, idle (make power)
     - 24.38 mW
     - 10.67 mW
   * - power over the busy window at TT (sign-off, macros with their IR allowance)
     - 115.1 mW (macros 67.6)
     - 103.4 mW (macros 67.7)
   * - static IR drop at the busy power
     - VDD 2.30%, VSS 2.00%
     - VDD 2.22%, VSS 1.88%
   * - hold buffers and delay cells
     - 2,579
     - 2,761
   * - register spread at SS (clk, clk_ring, tck)
     - 17.1, 4.3, 0.7 ps
     - 18.4, 4.3, 1.0 ps
   * - worst setup at SS
     - +41.7 ps (func, capture, mbist), +232.3 ps (shift)
     - +86.7 ps (func, capture, mbist), +221.6 ps (shift)
   * - worst hold at FF
     - +8.5 ps (func, capture, mbist), +6.6 ps (shift)
     - +8.1 ps (every mode)
   * - worst gate-enable setup path at SS
     - none (no gates)
     - +157.7 ps (func, capture, mbist; u_build.u_gate_timer, gate clock 244.8 ps, flops 313.5 ps), +549.6 ps (shift; u_mbist.u_gate_address)
   * - lockup latches
     - 1
     - 463
   * - die area
     - 57,275 um2 (280.32 x 204.32 um)
     - 55,554 um2 (280.32 x 198.18 um)
   * - utilization
     - 52.63%
     - 52.53%
   * - SLVT share
     - 6.58%
     - 11.91%

Power figures marked "make power" are the logic without the macros, from
the project's own script on each run's final netlist and its own activity
(run records ``power_release_1_0`` and ``power_release_1_1``). The busy
figure is taken over the bench's window, and the idle figure over 4,242
core cycles after reset with every clock running and no job. Both aims
are met, since idle logic power is 43.8% of release 1.0's and busy logic
power is 24.2% below it. Cell counts are sign-off's figures. The gate-enable
path is the worst setup path into a gate's enable at SS, with the gate's
clock arrival against its flops' (``make clock-report``).

Open items
~~~~~~~~~~

* In the release run the mutant bars pass at 93% of all and 100% of
  control mutants. Two survive, each argued equivalent at the ports, not
  proved (the bars allow them, and the design was not changed for them).
  Mutant 10 holds ``u_intake.cur_we[1]`` at 1 in the chip enable of
  ``u_cur_1``, which adds a read of a word that the builder never takes.
  Mutant 25 changes a copied sign bit of a target sample
  (``u_build.tgt_wd[142]``) that the aligner never reads. Two more, 21 (a
  masked byte lane of a ``u_build.prediction`` write) and 90 (the
  controller's grant, always 1 where the mutant forces it), survived the
  draw of the RTL freeze commit and are argued in the same way. The
  reasons come from reading the RTL, backed by port traces.
* Global route at the 193.86 um core is close to its limit. The release
  run ended without overflow, but the same flow on the same design before
  the target builder's register change (commit cc0390a) ended with two
  edges one track over, and nine attempts on that placement did not clear
  it (run record ``release_1_1_first_pass``). Detailed routing starts only
  from a global route without overflow, so a change that brings an edge
  back stops the flow. The incremental global routes of the clock balance
  and hold ECO stages on the routed database reported 3 edges one track
  over at a window bank's pin edge, which the flow does not check. Their
  detailed routing ended with 0 violations (run ``release_1_1``).
* The gated netlist is not proved equal to the release 1.0 RTL as a whole,
  because every proof of the whole block ended undecided. Each unit that
  gating changed is proved against its release 1.0 text, and a copy of
  ``mbist`` with its address gate held open is found unequal (``make
  equiv-release``, Tools, section Release 1.0 equivalence). The row
  ``release_1_1_equivalence`` of ``signoff/pending``, which sign-off does
  not read, records it.
* The line buffer's byte gates make one clock branch per 8 flops, so the
  chains need 463 lockup latches.
* The tree builder's estimates of routed clock arrivals are poor, so the
  ``clk`` spread is brought back under 25 ps by a clock balance stage on
  the routed database (run record ``release_1_1_first_pass``).
* Job intake's and result output's largest banks stay ungated, since
  their enables are late (specification, section Clock gating).
* The bench takes about four times the CPU time with the gates.
* Timing and power through the fakeram macros rest on their typical-only
  views, derated 10%, and are estimates. The fakeram cells in the GDS are
  empty, as the kit ships them.
* Sign-off's DRC ran the deck on 116 of the die's 580 windows, as it
  samples, and found no violation there.
* No ATPG was run, so the stuck-at coverage of the scan chains is not
  measured.

Release 1.0
-----------

Release 1.0 is commit f47858a, rebuilt as described at the top of these
notes. Its release run gave ``SIGNOFF PASS invermere_me`` (run
``release_1_0``). Its figures stand in the release 1.0 column of the
comparison under release 1.1.
