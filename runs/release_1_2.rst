release_1_2
===========

Release 1.2 is commit d4e5312. It was checked out into a fresh clone
whose ``build`` folder was an empty link to a cache folder, and run with
an empty ``HOME``:

.. code-block:: text

   make signoff signoff_flags="--release -j 8"

That rebuilt release 1.1 from its committed files (synthesis, every layout
stage to the GDS, the views and release 1.1's own checks), copied and
patched the RTL and the testbench into ``build/eco``, synthesized the
patched RTL, ran the ECO's four stages on release 1.1's final database,
and ran the ECO's own checks: the patched bench on the synthesized ECO
netlist and its failing runs on release 1.1's RTL, the proofs of the
ECO's final netlist against the patched RTL and against release 1.1's
RTL, the comparison of the two abstracts, the ECO's views and their check,
and scan, BIST, reset, figures, gate and power runs on the ECO's final
database. It then ran ``signoff run`` on both configurations with
``--release -j 8``. It took 133 minutes on the 15-core machine.
The two sign-off runs ended:

.. code-block:: text

   PASS  slack        96 of 96 items passed, 695 s
   PASS  drc          3 of 3 items passed, 2046 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS invermere_me: 30 passed; not applicable: frozen, antenna, levels, faults

   PASS  frozen       5 of 5 items passed, 257 s
   PASS  slack        96 of 96 items passed, 1027 s
   PASS  drc          3 of 3 items passed, 2055 s
   PASS  mutants      2 of 2 items passed, 2172 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS invermere_me_eco: 31 passed; not applicable: antenna, levels, faults

The figures of both configurations equal those of the working runs below,
and the ECO's final DEF is byte for byte the working build's.

Every line of both sign-off summaries, with their notes on estimates and
sampling, is in ``signoff_release_1_2.txt``.

Runs before it
--------------

- ``release_1_2_working``: ``make signoff signoff_flags="-j 8"`` on the
  working build of commit 1b62c36. Every project check of both
  configurations passed, and ``SIGNOFF PASS invermere_me: 30 passed``.
  Its sign-off of the ECO configuration was stopped, to be run again with
  ``--record``. An earlier start of this run passed the patched RTL list
  into release 1.1's synthesis stamp through the ECO's sub-make and began
  to rebuild release 1.1. It was stopped, and the ECO's checks now name
  their RTL by ``check_rtl`` (commit 1b62c36).
- ``release_1_2_record``: ``signoff run signoff/invermere_me_eco.toml
  --record -j 8`` on the same working build, with the checkout at 9dc8981
  (a comment of the ECO's final stage changed), gave ``SIGNOFF PASS
  invermere_me_eco: 30 passed`` and wrote the ECO's 19 rows of
  ``signoff.csv`` (commit d4e5312). Release 1.1's rows were left as they
  were, and its record check passed against them in the run before.

ECO change list
---------------

The ECO stage's own report (``build/eco/flow/eco_final.log``):

.. code-block:: text

   eco_final:   INVx1_ASAP7_75t_L            7
   eco_final:   NOR2x1_ASAP7_75t_L           1
   eco_final:   SDFHx1_ASAP7_75t_L           9
   eco_final:   AO32x1_ASAP7_75t_L           2
   eco_final:   AO222x2_ASAP7_75t_L          1
   eco_final:   XNOR2x1_ASAP7_75t_L          3
   eco_final: 23 cells added in all, 43 fill cells removed (removed_fill.txt), 63 fill cells placed in the gaps
   eco_final: chain lengths 865 866 867 (865 865 865 865 865 865 865 865 865 865 865 866 866 865 867 867), lockup latches 463, 0 added
   eco_final: 51 nets routed again
   eco_final: global route overflow of functional_eco 0 gcell edges
   eco_final: global route overflow of eco_repair 0 gcell edges
   eco_final: routing violations after eco_route 0
   eco_final: routing violations after eco_repair 0

The nine flops take the names that synthesis gives the patched RTL's
registers, and each sits on its bank's clock branch and in a chain beside
a flop of that bank:

.. code-block:: text

   u_intake.pend_limit[0..2]  clk leaves of the pending bank   chains 13, 11, 12
   u_intake.job_limit[0..2]   behind u_intake.u_gate_descriptor  chain 15
   u_ctrl.limit[0..2]         behind u_ctrl.u_gate_job           chain 14

The header decode takes bits 42:40 from the gates that already select
them from the entry or port register for the sample path, and loads the
pending flops through the same enables as the pending bank. The end test
keeps its gate, whose three count inputs now take a bitwise match of the
count and the limit (three XNOR2). The IDCODE's bits 28 and 29 trade their
next-state gates, which adds no cell. No cell was left without a load, and
no flop at a chain end had to move, since the short chains took the new
flops. Repair on the routed ECO found nothing to mend.

Sign-off's frozen comparison with release 1.1's final DEF:

=================  ===========  ======
figure             goal         ECO
=================  ===========  ======
cells added        at most 200  23
cells removed      0            0
cells moved        0            0
cells resized      none         0
nets rerouted      none         58
=================  ===========  ======

Sign-off leaves fill out of the comparison, so the 43 fill cells removed
and the 63 placed again are not in its figures; ``build/eco/flow/
removed_fill.txt`` lists the removed ones.

Sign-off counts 58 rerouted nets against the stage's 51 nets whose pins
changed. A comparison of the NETS sections of release 1.1's final DEF and
the ECO's, both from this run, accounts for all 58:

=====================================  =====
nets                                   count
=====================================  =====
new, driven or loaded by a new cell    23
same name, pins changed                28
same name and pins, wiring changed     7
=====================================  =====

The first two rows are exactly the stage's list
(``rerouted_functional_eco.txt``). Of the other seven, six are data nets
and one is a scan enable branch (``net4209``, 11 SE pins). None is a
clock. Every changed segment lies between x 233 and 252 um and y 142 and
169 um, among the new cells (x 226 to 248 um, y 143 to 174 um). The
detailed router rerouted 8 to 14 segments of each to clear spacing to the
new wires. Their timing is in sign-off's slack check, which passed.

New paths
---------

Worst slack of the paths through the 23 new cells, from the ECO's final
stage on its own extraction (``eco_final.log``), in ps:

========  ======  ======  =====
mode      corner  setup   hold
========  ======  ======  =====
func      SS      153.5   30.1
func      FF      506.4   10.0
shift     SS      5147.7  30.1
shift     FF      5518.9  10.0
capture   SS      153.5   30.1
capture   FF      506.4   10.0
mbist     SS      153.5   30.1
mbist     FF      506.4   10.0
========  ======  ======  =====

Release 1.1 against release 1.2
-------------------------------

Both columns are from this run: release 1.1 from ``invermere_me``, and
release 1.2 from ``invermere_me_eco`` and the ECO's own checks.

=====================================  ======================  ======================
figure                                 release 1.1             release 1.2
=====================================  ======================  ======================
setup at SS, func, capture, mbist      +86.7 ps                +86.7 ps
setup at SS, shift                     +221.6 ps               +221.5 ps
hold at SS, every mode                 +22.7 ps                +22.7 ps
hold at FF, every mode                 +8.1 ps                 +8.1 ps
``clk`` register spread at SS          18.4 ps                 18.8 ps
macro clock leads at SS                33.9 to 61.7 ps         33.9 to 61.7 ps
scan chains                            16 of 864 to 865        16 of 865 to 867
lockup latches                         463                     463
registers                              13,904                  13,913
cells placed (sign-off)                80,741                  80,764
logic power, busy (make power)         37.14 mW                37.15 mW
logic power, idle (make power)         10.67 mW                10.67 mW
power over the busy window (sign-off)  103.4 mW                103.4 mW
static IR drop, VDD and VSS            2.22%, 1.88%            2.22%, 1.88%
abstract (LEF)                         ``build/views``         equal, byte for byte
=====================================  ======================  ======================

Checks of the ECO
-----------------

- Equivalence: the ECO's final netlist against the patched RTL,
  ``EQUIVALENT (exit 0)``; against release 1.1's RTL, ``NOT-EQUIVALENT
  (exit 1)`` after about 17 minutes, as it must be. Sign-off's ``equiv``
  (against the synthesized patched RTL) and ``rtl`` passed.
- Patched bench: all twelve runs on the patched RTL (sign-off ``bench``)
  and on the synthesized ECO netlist (sign-off ``gatesim``), and the
  vectors, random and TAP runs by ``make eco-bench`` on the synthesized
  ECO netlist. On release 1.1's RTL the vectors run fails on the jobs cut
  at their limits and the TAP run on the IDCODE, and a copy of the limit
  vectors with five jobs fails the case list.
- Netlist checks on the ECO's final database: scan shift through the 16
  chains, also with every gate's enable low; BIST through the TAP in 2,564
  core cycles, with a faulty macro giving fail bits 000001000000; the
  four-state reset run with IDCODE 24D45001 (and failing with 14D45001);
  gate hold under traffic and each domain's reset; every gate's enable
  known while idle; figures; views and their check, each also failing on
  its damaged input.

Not checked
-----------

- The chain balancing step (moving flops at chain ends onto the short
  chains, with lockups) did not run in this build, since the short chains
  took the new flops. It ran once on a scratch copy with a tighter bound
  (two flops moved, two lockups added, chains traced), which is not part
  of the flow's checks.
- One fault of the limit logic is not visible at the ports: a controller
  that reads the pending header's limit directly, without the descriptor
  bank, passes the bench. The next header can be written into the pending
  bank no earlier than the clock edge on which the controller loads the
  job before it. The header needs the job slot that the controller frees
  in the cycle before it goes idle, and the pending bank that empties in
  the cycle before that job is offered, while an idle controller loads an
  offered job at once. The pending bank therefore still holds the taken
  job's limit when it is read (argued from the RTL, not proved).
- Sign-off's DRC samples windows of the die, as for release 1.1.
- The release 1.1 stages' own incremental global routes (clock balance and
  hold ECO) are still not checked for overflow; the ECO's two stages are.
