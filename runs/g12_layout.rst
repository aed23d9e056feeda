..
   ------------------------------------------------------------------
   g12_layout.rst  G12 grade: synthesis, layout and whole sign-off
   ------------------------------------------------------------------

==============================================
G12 grade: synthesis, layout and sign-off
==============================================

1 Synthesis
===========

The grade's netlist is synthesized from the patched copy of release 1.1
by the 1.0 script, on the grade's flow constraints (core_clk at
833.333 ps), so that mapping and sizing aim at the grade's clock. The
baseline (``runs/g12_baseline.rst``) showed that a netlist sized for
0.941 ns closes only by a repair of the whole core_clk domain at the tree
stage. Two settings were compared, each taken through the grade's flow to
the tree stage (``build/g12/try1`` and ``build/g12/high``); the higher
effort builds at both efforts and keeps the better by its own estimate.
The results are listed in the following table, beside the baseline.

===============================  ============  ============  ============
Figure                           1.1 netlist   Grade,        Grade,
                                 (baseline)    default       higher
                                               effort        effort
===============================  ============  ============  ============
Cells at synthesis               52,006        52,238        51,725
Cells as scan flip-flops, um2    8,590.3       8,616.1       8,603.2
Starting utilization             52.38%        52.49%        52.44%
SLVT at synthesis                7.0%          7.6%          6.6%
Tree stage, before repair:
  worst setup, ps                -114.7        -19.4         -121.8
  total negative slack, ps       -23,851       -263          -44,296
  failing ends                   1,225         55            1,687
Tree stage repair:
  cells resized (by flavor)      15,995        4,498         12,652
                                 (12,763)      (4,008)       (10,275)
  hold cells                     884           659           634
===============================  ============  ============  ============

The default effort was kept. Both grade netlists start inside the window
of 51.5% to 52.5% (design specification, section 16.2), the default one
with 3 um2 to spare. The higher effort saves 13 um2, but its netlist left
1,687 ends failing at the tree stage, the worst on a capture macro's write
enable, and needed 2.6 times as many threshold swaps to close. The
restructuring stays in the core_clk cones: the grade's netlist has 232
cells and 25.8 um2 more than the 1.1 netlist, and its registers keep
their names.

2 Layout
========

The grade's layout (``make g12``, ``build/g12/flow``) runs the 1.0 stage
scripts on the grade's netlist and constraints. The floorplan copies the
die and all 332 signal pins from 8_eco1. Macros keep the 1.0 columns,
because no macro path is among the limiting ones (section 4). The setup
gap at placement, against the baseline, is listed in the following table
(``make g12-gap``, SS, functional mode).

==============================  ===============  ===============
Stage, core_clk at SS           Baseline         Grade
==============================  ===============  ===============
Global placement, worst         -43.0 ps         -50.8 ps
Global placement, TNS, ends     -223.3 ps, 19    -141.5 ps, 13
Placement, worst                -5.3 ps          +10.6 ps
Placement, SLVT                 8.6%             6.7%
==============================  ===============  ===============

The tree stage's repair closed setup on estimated wires (+15.5 ps, worst
of SS, TT and FF) and added 659 hold cells. Routing left no marker. The
ECO stage added 90 delay cells for hold on its own extraction and made
one clock buffer larger, with no end left for want of setup slack.

3 Whole sign-off
================

The whole sign-off of 7_eco (``signoff run signoff/thirsk_sic_g12.toml``,
``build/signoff/thirsk_sic_g12``, 53 minutes on eight cores) passed 25
checks, among them frozen, equiv, rtl, slack, clocks, electrical, power,
ir, drc and lvs. It failed bench, gatesim, coverage and mutants, all on
one cause (section 5), and the record, which had no row yet. The recorded
clean-checkout run later wrote it (``runs/signoff_g12.rst``).

::

    PASS  frozen       4 of 4 items passed, 378 s
    PASS  equiv        6 of 6 items passed, 445 s
    PASS  slack        39 of 39 items passed, 2229 s
    PASS  ir           2 of 2 items passed, 2433 s
    PASS  clocks       22 of 22 items passed, 3020 s
    FAIL  bench        16 of 17 items passed, 1080 s
            fail run/test=registers: BENCH FAIL, after: 31920.090 ns
    SIGNOFF FAIL thirsk_sic_g12 (not signed off): 25 passed; failed: bench,
      coverage, mutants, gatesim, record

The sign-off's slack in ps is listed in the following table, against the
1.1 layout.

=====================  ===============  ===============
Item                   G12 grade        Release 1.1
=====================  ===============  ===============
Setup func SS          +18.5            +28.1
Setup func TT          +200.5           +253.9
Setup func FF          +245.3           +306.7
Setup shift SS         +4,415.3         +4,430.7
Hold SS, both modes    +22.1            +27.8
Hold TT, both modes    +20.4            +12.1
Hold FF, both modes    +11.3            +9.8
=====================  ===============  ===============

The worst path of each clock at SS, functional mode, is listed in the
following table.

=========  =======  ==========================================  ========================================
Clock      Slack    Start                                       End, and the path
=========  =======  ==========================================  ========================================
core_clk   +18.5    ``u_core.g_lane[0].u_lane.real_product``    ``product_i[32]`` of the same lane: 18
                                                                cells of the complex product's sum
                                                                (FA, MAJ, OA33, OA21, XNOR), 756 ps
smp_clk    +105.6   ``u_tap_out.coefficients[1]``               ``u_canceller.product_q_s2[0][25]``,
                                                                an FIR product
apb_clk    +3,579   ``u_bridge.apb_prdata[11]``                 ``scan_out[7]`` (functional budget)
=========  =======  ==========================================  ========================================

The project's own checks on 7_eco (``make own-checks-g12`` and
``own-checks-bad-g12``) all passed, and each bad case failed as it must.
Their figures are listed in the following table.

===================================  ==========================================
Check                                G12 grade
===================================  ==========================================
Starting utilization                 52.49% (8,616.1 um2 of cells as scan
                                     flip-flops), placed 54.5%
Insertion at SS                      core_clk 356.9 ps, smp_clk 347.6 ps
Skew, worst corner                   33.9 ps (core_clk, SS)
Macro clock offsets, early           FF 28.4 to 54.5 ps, TT 39.4 to 67.6 ps,
                                     SS 59.1 to 91.1 ps
Hold cells                           105.8 um2, 1.16% of 9,119.7 um2 (scan
                                     links 0.94%, other 0.12%, ports 0.08%,
                                     macro pins 0.02%), all bound at FF
SLVT                                 3,470 of 58,298 cells, 6.0%
Scan flush                           8 chains of 1,370 to 1,371, all flushed
Four-state run at 0.833 ns           passes
===================================  ==========================================

The sign-off's power on the workload at TT is 121.2 mW (1.1: 114.4 mW), of
which 100.9 mW is the macros' and 4.7 mW the clock trees'. The static drop
is 1.11% on VDD and 1.53% on VSS (1.1: 1.05% and 1.44%). Both rest on the
macros' typical-only views and are estimates.

4 Limiting paths
================

At SS the worst core_clk ends are the lanes' complex product sums, then
the CORDIC steps. No macro path is among them, so no macro was moved. The
setup margin of +18.5 ps is 9.6 ps below the 1.1 layout's at a period
107.8 ps shorter, with a smaller SLVT share (6.0% against 6.4%).

5 What failed or was not checked
================================

The registers run of the testbench fails at 0.833 ns on its own schedule
check. Its update-latency trials place the first slot_sync after the
APPLY write has completed, and at the grade's clock that write (about
37 ns after its access edge, set by apb_clk) ends after the last smp_clk
edge the trial can use (44 core_clk and 2 smp_clk periods, 40.7 ns). Five
of 32 trials stop there. Every design check of those trials passes. The
same run fails on both netlists in gatesim, and coverage and mutants stop
on it, so they were not measured at 0.833 ns by the sign-off. The items
stand in the open-items list, and
the testbench change that would close them (slots scheduled from the
access edge while the write is in flight) is outside the locked
testbench.

A diagnostic rerun of the 50 mutants counted in the 1.1 sign-off, on all
12 runs at 0.833 ns with that one check's message set aside, caught the
same 42 and left the same 8 survivors. It is not a sign-off figure.
