hold_eco
========

The first fresh-clone sign-off of the new clock tree (run
``release_candidate``, commit 34276c9, ``make signoff signoff_flags="--release
-j 8"``) failed one endpoint in one scene:

.. code-block:: text

   FAIL  slack        95 of 96 items passed, 1001 s
           fail hold/shift/FF: -0.002558 ns (at least 0), scan_in[4] to u_mbist.wide_miss[64]$_DFF_P_/SI; 1 of 29918 endpoints miss, by 0.002558 ns in all

The path is a scan input into the head of chain 4, with one delay cell on
it:

.. code-block:: text

                              0.0000    0.1500 v input external delay
     1    0.6093    0.0062    0.0005    0.1505 v scan_in[4] (in)
     1    1.1828    0.0108    0.0128    0.1633 v hold12652/Y (HB1xp67_ASAP7_75t_L)
     1   16.5591    0.0168    0.0125    0.1758 v input9589/Y (BUFx6f_ASAP7_75t_L)
                    0.0435    0.0125    0.1883 v u_mbist.wide_miss[64]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                    0.0138    0.0018    0.1781 ^ u_mbist.wide_miss[64]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                       -0.0026   slack (VIOLATED)

Diagnosis
---------

Hold is repaired on global routes with an 8 ps margin, and the routed
wires then took part of it. On the routed and extracted block the router's
timer gives this end 2.4 ps, and sign-off's gives -2.6 ps, because its
input delay refers to a register clock pin at 150 ps where the capture
flop is clocked at 178 ps (FF, with the 5% derates). No other end came
within 5 ps of its margin: the router counted seven ends below 8 ps, one
of them below 5.

Fix
---

A scripted ECO stage (``flow/eco.tcl``) now runs between detailed routing
and the final stage. It reads the routed database, times it with the
parasitics that ``route_detail`` extracts after saving, and repairs only
the ends that miss the hold margin, with delay cells, then legalizes and
routes the changed nets again. Without ``-hold_missed_only`` the repair
padded every end near the margin and inserted 1,507 cells. With it, it
inserted two cells and resized one:

.. code-block:: text

        0 |       0 |       0 |            0 |    +0.0% |   2.432 |   0.000 | u_mbist.wide_miss\[64\]$_DFF_P_/SI
    final |       1 |       2 |            0 |    +0.0% |   8.551 |   0.000 | u_mbist.fail\[5\]$_SDFF_PP0_/SI

The incremental detailed route of the changed nets ended with 0
violations.

==========================================  ===========  ===========
figure                                      before       after
==========================================  ===========  ===========
worst hold, router's timer, routed          +2.43 ps     +8.54 ps
cells added by the ECO                      none         2 (+1 resized)
sign-off hold, shift at FF                  -2.6 ps      +6.6 ps    
==========================================  ===========  ===========

The before figures are the release candidate's. The ECO was tried on a
copy of its routed database, and the sign-off figure after it comes from
the release run (``release_1_0``).
