..
   ------------------------------------------------------------------
   signoff_52.rst  Whole sign-off at the 52% outline
   ------------------------------------------------------------------

==================================
Whole sign-off at the 52% outline
==================================

1 Run
=====

The whole sign-off (``make signoff``) ran on the layout of the 52% outline
at commit 35e13e7, stage ``7_eco`` with the ECO's hold margin of 5 ps.
Other runs shared the machine, and it took 54 minutes. Its verdict was a
fail on one item: the testbench's new update-latency check had caught the
one-stage update synchronizer while the run was going, and the mutants
row in the open-items list, which still named 25 of 30, then had nothing
failing under it. The record check stayed open, since no figures had been
recorded.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 2244 s
   FAIL  mutants      2 of 3 items passed, 2868 s
         fail pending/all: nothing fails under the pending row thirsk_sic:mutants:all: remove the row
   PASS  sdc          22 of 22 items passed, 2894 s
   PASS  goals        3 of 3 items passed, 0 s
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL thirsk_sic (not signed off): 27 passed; failed: mutants; open: record; not
                applicable: frozen, antenna, rebuilt, levels, faults

The sdc check passed with the scan ports' functional budget, and the goals
check passed the die area (26,209 um2) and the iteration length (1,342
cycles against 1,356). The project's own checks then passed on the same
layout: the floorplan and scan rules, 0 clock targets missed at every
corner and mode, hold cells 0.92% of cell area, SLVT 6.4%, the scan flush
of all eight chains and the four-state run.

2 Hold at FF
============

Setup improved on the previous layout, from +23.2 to +28.1 ps, but hold at
FF fell from +9.3 to +7.5 ps, below the margin that the previous layout
kept. The worst hold ends of each clock at FF in the functional mode are
given below (``scripts/path_excerpt.py``).

.. code-block:: text

   group core_clk: slack 7.5 ps
     start u_core.g_lane[1].u_lane.operand_a_i[13]$_DFF_P_
     end   u_core.u_solver.feed[266]$_DFF_P_
   group apb_clk: slack 8.3 ps
     start apb_pstrb[3] (input port clocked by apb_clk)
     end   u_bridge.request_word[3]$_SDFF_PP0_

The first is a scan link (QN to SI) into a flip-flop behind the solver's
feed clock gate, which is clocked 33 ps later than the launching lane.
The ECO stage had lifted every end to its 5 ps margin on its own
extraction. With the margin at 10 ps the ECO added 6 delay cells and
reported +10.4 ps, and a sign-off of slack alone on that layout read
+8.3 ps at FF: the scan link rose to +9.7 ps, and the worst end was now
the apb_pstrb[3] input, unchanged at +8.3 ps. The ECO times the three
corners in one session, where the input ports' reference register is
chosen over all three, and sign-off times each corner alone. For that
input the two differ by 2.1 ps. The margin is now 13 ps, which added 65
delay cells and left the ECO's own hold at +13.0 ps, setup unchanged at
+21.9 ps and no router marker. The release run gives its sign-off
figures.

3 Figures
=========

The main figures are listed in the following table beside those of the
previous layout.

=================================  =====================  =====================  =====================
Figure                             Previous layout        52%, margin 5 ps       52%, margin 10 ps
=================================  =====================  =====================  =====================
Setup slack, func SS               +23.2 ps               +28.1 ps               +28.1 ps
Hold slack, SS / TT / FF           +25.3 / +17.8 / +9.3   +22.8 / +10.0 / +7.5   +26.3 / +10.0 / +8.3
Setup slack, smp_clk, apb_clk SS   n/a                    +109.2 / +3,508.0 ps   n/a
Mean clock arrival at SS           core 351.3, smp 348.9  core 348.0, smp 347.2  n/a
Static drop VDD, VSS               1.04%, 1.48%           1.05%, 1.44%           n/a
Power on the workload              114.4 mW               114.4 mW               n/a
Cell area                          8,962 um2              8,951 um2              n/a
Die area                           26,706 um2             26,209 um2             26,209 um2
=================================  =====================  =====================  =====================

The margin-10 column is the sign-off of slack alone (``--only slack``).
The TT hold figure of +10.0 ps is the apb_pstrb[3] input in both runs.
