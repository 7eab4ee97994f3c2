worst_paths
===========

The paths that limit the clock in the release run (``release_1_0``,
commit f47858a), read from sign-off's timing reports and its endpoint
tables (``timing/MODE/CORNER/setup.rpt``, ``hold.rpt`` and ``sta.tsv``).

Worst setup at SS
-----------------

==========  =========  =====================================================
mode        slack      path
==========  =========  =====================================================
func        +41.7 ps   ``u_build.column_group[0]`` to
                       ``u_build.prediction[1][4][7]``
capture     +41.7 ps   the same path
mbist       +41.7 ps   the same path
shift       +232.3 ps  ``rst_n`` to ``u_mbist.param_miss[0]``, a bounded
                       reset path; the worst register path is +783.0 ps,
                       ``u_mbist.cycles[9]`` to ``u_tap.dr_shift[25]``
==========  =========  =====================================================

Capture and BIST time the functional logic at the same clock as func, so
the same path limits all three. It is the target builder's interpolation
of one prediction sample: the column group select fans out through an
AND2x6 and an INVx6 to 37 loads, and then runs through a chain of full
adders and carry logic to the register. Excerpt:

.. code-block:: text

   Startpoint: u_build.column_group[0]$_DFF_P_
   Endpoint: u_build.prediction[1][4][7]$_DFF_P_
                       0.0270    0.0014    0.2928 ^ u_build.column_group[0]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
        5    5.1916    0.0254    0.0509    0.3437 v u_build.column_group[0]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)
        7   19.8018    0.0430    0.0353    0.3923 ^ _110930_/Y (AND2x6_ASAP7_75t_SL)
       37   29.8288    0.0526    0.0302    0.4224 v rebuffer646/Y (INVx6_ASAP7_75t_SL)
        3    2.4711    0.0937    0.0878    0.6546 v _141922_/SN (FAx1_ASAP7_75t_L)
        1    0.5934    0.0118    0.0270    1.1290 ^ _157198_/Y (XOR2x2_ASAP7_75t_L)
                       0.0118    0.0001    1.1291 ^ u_build.prediction[1][4][7]$_DFF_P_/D (SDFHx2_ASAP7_75t_L)
                       0.0252    0.0009    1.1954 ^ u_build.prediction[1][4][7]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
                                -0.0280    1.1674   clock uncertainty
                                -0.0230    1.1708   library setup time
                                           0.0417   slack (MET)

Five worst setup endpoints (func, SS):

=========  ==============================================  ================
slack      endpoint                                        unit
=========  ==============================================  ================
+41.7 ps   ``u_build.prediction[1][4][7]``                 target_builder
+43.2 ps   ``u_build.prediction[1][4][6]``                 target_builder
+44.6 ps   ``u_align.g_lane[1].u_lane.quad_sum[47]``       cand_lane 1
+47.3 ps   ``u_build.prediction[0][6][7]``                 target_builder
+47.5 ps   ``u_build.prediction[0][7][7]``                 target_builder
=========  ==============================================  ================

The worst endpoint of each further unit: ``u_align`` (row aligner,
``final_slot[1]``) +54.6 ps, ``u_rate`` +66.2 ps, ``u_ctrl`` +78.2 ps,
``u_result`` +115.6 ps, a macro input (``u_win_l1_b2`` write data from
BIST) +181.7 ps, ``u_intake`` +190.4 ps and ``u_fill`` +226.7 ps. The
worst path from a macro output is +82.2 ps, ``u_win_l0_b3`` read data to
the line buffer (``u_align.line[522]``). The clock is therefore limited by
the target builder's and the lanes' adder paths, within 6 ps of each
other, and not by the macros.

Worst hold at FF
----------------

==========  =========  =====================================================
mode        slack      path
==========  =========  =====================================================
func        +8.5 ps    ``u_align.g_lane[2].u_lane.magnitude[129]`` to the
                       scan input of ``magnitude[149]``
capture     +8.5 ps    the same path
mbist       +8.5 ps    the same path
shift       +6.6 ps    ``scan_in[4]`` to the scan input of
                       ``u_mbist.wide_miss[64]``, the head of chain 4,
                       after the hold ECO
==========  =========  =====================================================

The functional modes' worst hold is a scan path between neighbours of a
chain, whose hold check stands in every mode. Excerpt:

.. code-block:: text

   Startpoint: u_align.g_lane[2].u_lane.magnitude[129]$_DFFE_PP_
   Endpoint: u_align.g_lane[2].u_lane.magnitude[149]$_DFFE_PP_
                       0.0138    0.0007    0.1445 ^ u_align.g_lane[2].u_lane.magnitude[129]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
        2    1.2816    0.0142    0.0293    0.1738 v u_align.g_lane[2].u_lane.magnitude[129]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
                       0.0142    0.0001    0.1739 v u_align.g_lane[2].u_lane.magnitude[149]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
                       0.0155    0.0014    0.1664 ^ u_align.g_lane[2].u_lane.magnitude[149]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    0.1744   clock uncertainty
                                -0.0149    0.1596   clock reconvergence pessimism
                                 0.0059    0.1655   library hold time
                                           0.0085   slack (MET)

The excerpts keep the clock pins, the first and last cells and the check
lines, and leave out the clock tree and the middle of the data path. The
full paths are in the release run's reports, which are not committed.
