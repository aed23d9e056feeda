..
   ------------------------------------------------------------------
   g12_baseline.rst  G12 grade: the 1.1 netlist at 0.833 ns
   ------------------------------------------------------------------

==================================================
G12 grade baseline: the 1.1 netlist at 0.833 ns
==================================================

1 Run
=====

The baseline places and routes the netlist of release 1.1 (the patched
copy synthesized by the 1.0 script at 0.941 ns) with the 1.0 flow, at the
grade's core clock of 0.833333 ns, in ``build/g12/baseline``. The stage
scripts are the 1.0 ones with the grade's constraints
(``FLOW_CONSTRAINTS=thirsk_sic_g12``). The floorplan placed its own pins
here, so the outline is the slot's but the pin order is not. Figures come
from the report of ``scripts/unit_gap.tcl`` (``make g12-gap``), setup at
SS in the functional mode, and from the stages' own logs.

2 Gap by unit
=============

Before the placement's repair (stage 4_global_place, estimated wires,
ideal clocks), the gap at SS by unit of core_clk was as in the following
table. The other clocks had no failing end (smp_clk +76.6 ps, apb_clk
+4,242 ps).

===========  ======  =========  ========  =======  =====  ==============================================
Unit         Ends    Worst ps   TNS ps    Failing  Depth  Worst path's cells
===========  ======  =========  ========  =======  =====  ==============================================
lanes        6,141   -43.0      -85.8     2        15     3 FAx1_SL, 2 AND2x2_L, AO21x1_R, AO32x1_R, ...
core banks   1,551   -32.5      -32.5     1        16     6 FAx1_R, 2 AO32x1_SL, 2 OA222x2_SL, ...
cordic       2,242   -19.6      -86.6     7        20     8 FAx1_L, 2 AND3x2_SL, 2 AO221x1_SL, ...
solver       5,073   -2.5       -18.4     9        21     4 INVx1_SL, 4 FAx1_L, 2 AO21x1_SL, ...
measure      2,378   +33.5      0.0       0        19     5 FAx1_SL, OA22x2_SL, AO331x1_SL, ...
registers    1,460   +28.9      0.0       0        14     2 INVx1_R, 2 OR2x2_L, 2 OA331x1_R, ...
bridge       182     +334.9     0.0       0        5
===========  ======  =========  ========  =======  =====  ==============================================

In all, 19 core_clk ends failed, by -223.3 ps. After the placement's
repair (4_place) one end was left, a CORDIC step at -5.3 ps, with 8.6% of
the cells SLVT.

The clock trees then cost far more than the logic. Before the tree
stage's repair, on estimated wires at SS, TT and FF, 1,225 ends failed by
-23,851 ps, the worst at -114.7 ps on the write enable of ``u_cap_tx1``.
The repair closed it (+14.8 ps) with 15,995 cells resized, 12,763 of them
by threshold flavor alone, and 884 hold cells. Routed and extracted at SS,
the block had +15.6 ps on core_clk and +60.6 ps on smp_clk, with 12.1% of
its 58,599 cells SLVT.

3 Synthesized area
==================

The 1.1 netlist has 52,006 cells and 8,590.3 um2 of cells counted as scan
flip-flops, 52.38% of the core, inside the window of 51.5% to 52.5%
(design specification, section 16.2). Of its cells 7.0% are SLVT.

4 What it decided
=================

The gap lies in the lanes, the CORDIC steps and the solver's adds, as
expected, but it is small before the tree: tens of ps on a few ends. What
the baseline pays at the tree stage is the repair of the whole core_clk
domain for a netlist sized for 0.941 ns, which doubles its SLVT share. The
grade's own synthesis (``runs/g12_layout.rst``) therefore aims at 0.833 ns
from the start, and every attempt is compared with this run at placement
and at the tree stage.

The baseline does not keep the slot's pins and was not signed off.
