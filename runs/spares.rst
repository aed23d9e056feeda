..
   ------------------------------------------------------------------
   spares.rst  Release 1.2: spare-cell islands on the 1.1 layout
   ------------------------------------------------------------------

=================================================
Release 1.2: spare-cell islands on the 1.1 layout
=================================================

1 Cause
=======

The 1.x layouts had no spare cells, so every later fix would have needed
new base layers, as release 1.1 did. Release 1.2 puts islands of spare
gates into the free sites of 8_eco1 with the function unchanged, as the
base of metal revisions (design specification, section 18).

2 Fix
=====

The stage script (``flow/spares.tcl``, stage 9_spare) placed a 9 by 4
grid of islands over the core, skipping five squares of the macro
columns, and greedy groups at the control flip-flops of each domain. A
trial with seven islands came first (``runs/spares_trial.rst``). The
first full run gave 98.1 um2 of spares, 1.10% of the standard-cell area,
too near the lower end of the window, so the groups were raised to three
mixes for eight control flip-flops or more and two for fewer. The second
run's log gave:

.. code-block:: text

   spares: grid of 9 by 4 squares, 24.72 um by 27.81 um
   spares: core1 for 45 control flip-flops, at 109.0 73.0
   spares: apb1 for 7 control flip-flops, at 107.0 5.0
   spares: 45 islands, 1161 cells, 120.5 um2
   spares: route pass 0 leaves 0 nets with markers
   worst slack max 21.8
   worst slack min 13.0

The stage took 21 s. The project's spare check on its DEF:

.. code-block:: text

   ok area   spares 120.47 um2 of 8955.90 um2 standard cells, 1.35% (limits 1.0% to 2.0%); 45 islands, 1116 gates, 45 tie cells
   ok reach  worst u_bridge.apb_prdata[22]$_SDFF_PP0_ 20.69 um from grid_2_0 (limit 30 um), 10979 flip-flops
   ok core   worst u_core.u_solver.pass_cycle[1]$_DFFE_PP_ 6.05 um from core1 (limit 10 um), 96 control flip-flops; fewest SLVT gates 6 in core1 (at least 2), 10 islands
   ok ties   2420 spare inputs on the tie nets of 45 islands, no spare output connected

The check fails a copy without the island nearest the core's centre
(``FAIL core   1 of 96 control flip-flops over 10 um;
u_core.u_solver.tap_cycle[1]$_DFF_P_ 10.32 um from core3``) and a copy
with a spare flip-flop. The layout picture ``doc/sp_layout.png`` marks
the islands.

3 Result
========

The sign-off of stage 9_spare ran twice in the development build, at
commit 958d15e (3,129 s) and with ``--record`` at commit 03a1e34, on
the same layout and netlist. The first ended with every check passed but the record,
which had no row for the configuration yet:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 346 s
   PASS  equiv        6 of 6 items passed, 718 s
   PASS  ir           2 of 2 items passed, 2298 s
   PASS  goals        5 of 5 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL thirsk_sic_sp (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The recorded run (3,079 s) gave the same figures and ended:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 1781 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS thirsk_sic_sp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check found ports, pins, pin order, outline, clock tree and
placement unchanged against 8_eco1, 1,161 cells added, none removed,
resized or moved, and 58 nets rerouted, 45 of them the tie nets. The
structure check needed no entry for the spares. Every worst path of
every mode, corner and check is the path of release 1.1, with its slack
within 1.2 ps. The figures against release 1.1 are listed in the
following table, for 1.1 from its sign-off run and own checks in the
clean run of commit 97cd580.

=======================================  =====================  =====================
Figure                                   Release 1.1            Release 1.2
=======================================  =====================  =====================
Placed cells                             56,437                 57,598
Cell area                                8,955.9 um2            9,076.4 um2
Wire length                              414,963 um             415,595 um
Setup, func, SS / TT / FF                +28.1 / +253.9 /       +28.1 / +253.5 /
                                         +306.7 ps              +305.6 ps
Setup, shift, SS / TT / FF               +4,430.7 / +4,536.1 /  +4,430.9 / +4,536.1 /
                                         +4,592.8 ps            +4,592.9 ps
Hold, both modes, SS / TT / FF           +27.8 / +12.1 /        +27.8 / +12.1 /
                                         +9.8 ps                +9.8 ps
Insertion at SS, core_clk / smp_clk      358.8 / 356.8 ps       358.8 / 356.8 ps
Skew, worst domain and corner            36.8 ps                36.8 ps
Macro clock pins early at FF             28.7 to 48.7 ps        28.7 to 48.7 ps
Hold cells                               0.96% of cell area     0.95%
SLVT share                               6.4%                   6.3%
Static drop, VDD / VSS                   1.05% / 1.44%          1.05% / 1.44%
Power on the workload at TT              114.39 mW              114.39 mW
=======================================  =====================  =====================

The own checks on the run's parasitics passed: floorplan rules, clock
targets at every corner and mode, hold cells and SLVT, the scan flush of
the final netlist, the four-state run and the spare check. Each bad case
failed.

The worst path of each clock, setup at SS and hold at FF in the
functional mode (``scripts/path_excerpt.py`` on the recorded run's
reports), is the same path as in 1.1's sign-off run of the clean run of
commit 97cd580, with the same slack to 0.1 ps but apb_clk's setup
(3,508.0 ps there):

.. code-block:: text

   setup, SS
   group core_clk: slack 28.1 ps   u_core.u_solver.u_cordic.vector_stage[0][17] to vector_stage[1][56]
   group smp_clk: slack 109.2 ps   u_tap_out.coefficients[23] to u_canceller.product_i_s2[1][25]
   group path: slack 205.6 ps      u_smp_reset.reset_stage[1] to u_core.u_smp_sync.stage[0][0]
   group apb_clk: slack 3507.7 ps u_bridge.request_word[49] to scan_out[7]
   hold, FF
   group apb_clk: slack 9.8 ps     apb_pwdata[19] to u_bridge.request_word[23]
   group core_clk: slack 12.2 ps   u_core.u_solver.g_weight[27].value[15] to g_weight[25].value[15]
   group smp_clk: slack 12.7 ps    u_canceller.valid_s2 to u_capture.tx_high[28]

4 Not checked
=============

Both runs were in the development build. The clean whole run of commit
9268fd4 signed 9_spare off again on the same bytes with the record
unchanged (``runs/signoff_sp_eco2.rst``); 1.2's release run, which sets
the released DEF hash, is still to come. The spares have not been used in a fix other than
release 1.3's, so whether each island can be reached in metal is judged
only by the distance rules and the 1.1 congestion. The macro views are
typical only, so drop and power remain estimates.
