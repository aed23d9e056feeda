..
   ------------------------------------------------------------------
   signoff_release.rst  Release sign-off from a clean checkout
   ------------------------------------------------------------------

======================================
Release sign-off from a clean checkout
======================================

1 Runs
======

Commit c24f040 was cloned into a new folder with an empty build folder.
There ``make signoff RECORD=1`` synthesized the RTL, built the layout
through the ECO stage (hold margin 13 ps) and the GDS in 4 min 49 s, ran
the whole sign-off with ``--record`` and then the project's own checks and
their bad cases, in 48 min in all on 8 cores. ``make handoff`` then built
every view in 2 min 12 s, and ``make signoff-run RELEASE=1`` ran the
whole sign-off again with the release bars and the record of the first
run. The layout picture of this block is ``doc/layout.png``.

.. image:: ../doc/layout.png
   :width: 600

The verdict lines of the recorded run are the following.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 62 s
   PASS  design       14 of 14 items passed, 74 s
   PASS  size         2 of 2 items passed, 75 s
   PASS  grid         7 of 7 items passed, 83 s
   PASS  structure    7 of 7 items passed, 85 s
   PASS  crossings    7 of 7 items passed, 285 s
   PASS  lvs          7 of 7 items passed, 420 s
   PASS  equiv        6 of 6 items passed, 528 s
   PASS  macros       11 of 11 items passed, 528 s
   PASS  bench        16 of 16 items passed, 844 s
   PASS  coverage     3 of 3 items passed, 1151 s
   PASS  parasitics   3 of 3 items passed, 1873 s
   PASS  electrical   13 of 13 items passed, 1873 s
   PASS  slack        39 of 39 items passed, 1876 s
   PASS  corners      11 of 11 items passed, 1876 s
   PASS  routing      6 of 6 items passed, 1964 s
   PASS  gatesim      22 of 22 items passed, 2180 s
   PASS  power        5 of 5 items passed, 2209 s
   PASS  drc          3 of 3 items passed, 2268 s
   PASS  ir           2 of 2 items passed, 2368 s
   PASS  clocks       22 of 22 items passed, 2490 s
   PASS  constrained  19 of 19 items passed, 2490 s
   PASS  exceptions   3 of 3 items passed, 2490 s
   PASS  sdc          22 of 22 items passed, 2490 s
   PASS  mutants      2 of 2 items passed, 2617 s
   PASS  rtl          7 of 7 items passed, 2804 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS thirsk_sic: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The release run's verdict lines are given in section 4.

2 Worst paths
=============

The worst setup path of each clock at SS in the functional mode is given
below, from the recorded run (``scripts/path_excerpt.py`` on its setup
report). The group named path holds the paths that set_max_delay bounds,
here the sample-side reset status into the core's synchronizer.

.. code-block:: text

   group core_clk: slack 28.1 ps
     start u_core.u_solver.u_cordic.vector_stage[0][17]$_DFF_P_
     end   u_core.u_solver.u_cordic.vector_stage[1][56]$_DFF_P_
                         0.0476    0.0026    0.3743 ^ u_core.u_solver.u_cordic.vector_stage[0][17]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L
                         0.0207    0.0000    1.2059 ^ u_core.u_solver.u_cordic.vector_stage[1][56]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                             1.2059   data arrival time
                         0.0405    0.0010    1.2603 ^ u_core.u_solver.u_cordic.vector_stage[1][56]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R
                                  -0.0280    1.2323   clock uncertainty
                                   0.0286    1.2608   clock reconvergence pessimism
                                  -0.0268    1.2340   library setup time
   group smp_clk: slack 109.2 ps
     start u_tap_out.coefficients[23]$_SDFF_PP0_
     end   u_canceller.product_i_s2[1][25]$_DFF_P_
                         0.0382    0.0034    0.3829 ^ u_tap_out.coefficients[23]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
                         0.0194    0.0000    2.1793 ^ u_canceller.product_i_s2[1][25]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                             2.1793   data arrival time
                         0.0223    0.0004    2.3550 ^ u_canceller.product_i_s2[1][25]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                  -0.0600    2.2950   clock uncertainty
                                   0.0283    2.3233   clock reconvergence pessimism
                                  -0.0349    2.2885   library setup time
   group path: slack 205.6 ps
     start u_smp_reset.reset_stage[1]$_DFF_P_
     end   u_core.u_smp_sync.stage[0][0]$_DFF_P_
                         0.0269    0.0000    0.0000 ^ u_smp_reset.reset_stage[1]$_DFF_P_/CLK (DFFHQNx1_ASAP7_75t_R)
                         0.1119    0.0139    0.6896 ^ u_core.u_smp_sync.stage[0][0]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                             0.6896   data arrival time
                         0.0269    0.0000    0.0000 ^ u_smp_reset.reset_stage[1]$_DFF_P_/CLK (DFFHQNx1_ASAP7_75t_R)
                                  -0.0460    0.8952   library setup time
   group apb_clk: slack 3508.3 ps
     start u_bridge.request_word[49]$_DFF_P_
     end   scan_out[7] (output port clocked by apb_clk)
                         0.0139    0.0003    0.1634 ^ u_bridge.request_word[49]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                         0.0511    0.0011    0.4138 v scan_out[7] (out)
                                             0.4138   data arrival time
                         0.0124    0.0001    8.1622 ^ u_bridge.apb_prdata[4]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
                                  -0.2400    7.9222   clock uncertainty
                                   0.0000    7.9222   clock reconvergence pessimism

The worst hold path of each mode at FF is given below. In both modes it
is the apb_pwdata[19] input into the APB request register, at +9.8 ps,
where the input delay is taken from the mean arrival of apb_clk, so the
reference register's clock pin opens the path.

.. code-block:: text

   func
   group apb_clk: slack 9.8 ps
     start apb_pwdata[19] (input port clocked by apb_clk)
     end   u_bridge.request_word[23]$_SDFF_PP0_
                         0.0059    0.0001    0.0714 ^ u_bridge.apb_prdata[2]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
                         0.0064    0.0002    0.1014 v u_bridge.request_word[23]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
                                             0.1014   data arrival time
                         0.0079    0.0004    0.0826 ^ u_bridge.request_word[23]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
                                   0.0080    0.0906   clock uncertainty
                                   0.0000    0.0906   clock reconvergence pessimism
                                   0.0011    0.0917   library hold time
   shift
   group apb_clk: slack 9.8 ps
     start apb_pwdata[19] (input port clocked by apb_clk)
     end   u_bridge.request_word[23]$_SDFF_PP0_
                         0.0059    0.0001    0.0714 ^ u_bridge.apb_prdata[2]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
                         0.0064    0.0002    0.1014 v u_bridge.request_word[23]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
                                             0.1014   data arrival time
                         0.0079    0.0004    0.0826 ^ u_bridge.request_word[23]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
                                   0.0080    0.0906   clock uncertainty
                                   0.0000    0.0906   clock reconvergence pessimism
                                   0.0011    0.0917   library hold time

3 Figures
=========

The main figures are listed in the following table beside those of the
previous whole runs. The own checks ran on sign-off's parasitics.

=================================  =====================  =====================  =====================
Figure                             Previous layout        52%, margin 5 ps       Release, margin 13 ps
=================================  =====================  =====================  =====================
Setup slack, func SS / TT / FF     +23.2 ps at SS         +28.1 / +252.8 / +306  +28.1 / +252.8 / +306
Hold slack, SS / TT / FF           +25.3 / +17.8 / +9.3   +22.8 / +10.0 / +7.5   +27.8 / +12.1 / +9.8
Setup slack, smp_clk, apb_clk SS   n/a                    +109.2 / +3,508.0 ps   +109.2 / +3,508.3 ps
Insertion at SS, core / smp        363.2 / 361.6 ps       n/a                    361.0 / 357.8 ps
Skew, worst                        36.7 ps                n/a                    37.9 ps (core_clk, SS)
Macro offsets at FF                28 to 49 ps early      n/a                    30.2 to 48.9 ps early
Clock-pin slew at TT               56.3 ps                n/a                    50.8 ps
Static drop VDD, VSS               1.04%, 1.48%           1.05%, 1.44%           1.05%, 1.44%
Power on the workload              114.4 mW               114.4 mW               114.4 mW
Cell area                          8,962 um2              8,951 um2              8,955 um2
Hold cells, share                  0.98%                  0.92%                  0.96%
SLVT share                         6.4%                   6.4%                   6.4%
Mutants, all / control             25 / 15                26 / 15                26 / 15
Die area                           26,706 um2             26,209 um2             26,209 um2
=================================  =====================  =====================  =====================

Two figures are worse than on the previous layout. Hold at TT fell from
+17.8 to +12.1 ps. It is an APB input's hold, which the 13 ps ECO margin
now sets at every corner. The worst skew rose by 1.2 ps, to 37.9 ps
against 80 ps, with the tree built on the narrower core. Hold at FF
(+9.8 ps) is back above the previous layout's +9.3 ps.

The own checks passed: all eight floorplan and scan rules (51.97% at the
floorplan, 53.9% placed), 0 clock targets missed at SS, TT and FF in both
modes, hold cells of 85.9 um2 (0.96%: scan links 0.79%, ports 0.08%,
other 0.09%, macro pins and crossings 0%, every one bound at FF), SLVT
3,588 of 56,424 cells (6.4%), the scan flush of all eight chains on the
final netlist, and the four-state run. Each own check failed its bad case.

4 Release run
=============

The release run, ``signoff run --release`` on the same layout in the same
checkout, compared its figures with the record of the first run and
passed every item. Its verdict lines are the following.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 51 s
   PASS  size         2 of 2 items passed, 63 s
   PASS  structure    7 of 7 items passed, 68 s
   PASS  design       14 of 14 items passed, 79 s
   PASS  grid         7 of 7 items passed, 89 s
   PASS  crossings    7 of 7 items passed, 267 s
   PASS  bench        16 of 16 items passed, 274 s
   PASS  lvs          7 of 7 items passed, 346 s
   PASS  coverage     3 of 3 items passed, 629 s
   PASS  equiv        6 of 6 items passed, 641 s
   PASS  macros       11 of 11 items passed, 715 s
   PASS  routing      6 of 6 items passed, 1296 s
   PASS  power        5 of 5 items passed, 1589 s
   PASS  parasitics   3 of 3 items passed, 1820 s
   PASS  electrical   13 of 13 items passed, 1820 s
   PASS  slack        39 of 39 items passed, 1822 s
   PASS  corners      11 of 11 items passed, 1822 s
   PASS  ir           2 of 2 items passed, 1962 s
   PASS  gatesim      22 of 22 items passed, 2120 s
   PASS  drc          3 of 3 items passed, 2170 s
   PASS  constrained  19 of 19 items passed, 2470 s
   PASS  clocks       22 of 22 items passed, 2470 s
   PASS  exceptions   3 of 3 items passed, 2470 s
   PASS  sdc          22 of 22 items passed, 2470 s
   PASS  mutants      2 of 2 items passed, 2527 s
   PASS  rtl          7 of 7 items passed, 2825 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS thirsk_sic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures of the release run equal those of the recorded run, and the
README's figures are those of these two runs. Against the layout of the
earlier whole run in the working checkout (ECO margin 5 ps), the only
differences are those of the ECO's 13 ps margin: 64 more hold cells
(8,955 against 8,951 um2 of cells), hold +9.8 against +7.5 ps at FF and
+12.1 against +10.0 ps at TT, and 3.7 um2 more hold cells from scan links
and ports. The hand-off views of this checkout differ from those built
in the working checkout by the same cells.

The test command, ``make ci``, ran through ``.ci/run`` with an empty HOME
in a fresh clone of the release commit dcbdc34 and gave 8 passed, 0
failed, in 10 min.

5 Survivors
===========

Four of the 30 mutants drawn over all modules survive, and five of the 20
in control logic. None of them changes what the interface specification
defines at the ports, for the following reasons.

========  ==========================================  ========================================================
Draw      Change                                      Reason no port-level test sees it
========  ==========================================  ========================================================
17        Auto-apply arm lost from the iterate state  The update pending flag is set on the edge that enters
                                                      the apply state and cleared on the edge back to idle, so
                                                      it is never set in the iterate state.
21, 30    Bank-window response flags forced on        The bank feed reloads from the response banks more often
                                                      while idle. Every use of the feed reloads it first, from
                                                      the same bank output.
22        Solver gradient flag widened to idle        It can be set in idle only in the cycle after the bin
                                                      loop ends into idle, which is the first edge of a core
                                                      reset. The reset flushes every pipeline it could touch.
95        Rebuilt-valid flag starts at 1              The rebuilt weights are rebuilt before every use.
99        Core reset status ignored by the bridge     A core reset clears the acknowledge's valid bit before
                                                      the bridge can see the reset, so no valid acknowledge
                                                      meets the status.
100, 105  Reset of a short control pipe lost          The pipes' inputs are 0 during the reset, which clears
                                                      them within a few cycles, long before it ends.
102       Divider step count with bit 2 inverted      Equivalent: the counter still takes 16 steps and is
                                                      reloaded at each division.
========  ==========================================  ========================================================

The one-stage update synchronizer, which survived before, is now caught
by the update-latency check of the registers run (interface
specification, section 6.4). That check's bounds use the 41-cycle
length of APPLY's quantization pass, which was read from the design and
then specified.

6 Not checked
=============

Capture mode is not a constrained mode. The macro timing, the macro
clock window, the macro power and the drop rest on the SRAMs'
typical-only views. The drop is not split by layer group, and the scan
chains are not re-ordered by clock leaf after the tree. The hand-off
views were checked against the database and against each other (pins,
supply mesh, clock-to-output ordered FF, TT, SS), not in an SoC timing
run.
