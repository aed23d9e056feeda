..
   ------------------------------------------------------------------
   runs.rst  Table of layout runs
   ------------------------------------------------------------------

======================
Thirsk-SIC layout runs
======================

1 Runs
======

Each run that decided something is listed in the following table. WNS and
TNS are setup at SS in the functional mode, on ideal clocks at placement,
on the router's estimates at the tree and at global routing (worst of SS,
TT and FF there), and on extracted wires at sign-off. Hold is the worst
hold slack the run saw. Markers are the router's at the end of detailed
routing; n/a marks a figure that the run did not reach or that was not
kept.

=================  ===============================  ========  =======  ========  ========  ============  ===========
Record             Stage                            WNS (ps)  TNS      Hold      Overflow  Markers, DRC  Cells (um2)
=================  ===============================  ========  =======  ========  ========  ============  ===========
placement_first    placement, design repair         -64.3     -77.4    n/a       n/a       n/a           not kept
placement_first    placement, setup repair          +20.4     0.0      n/a       n/a       n/a           7,914
cts_macro_leaves   tree, macros on leaf nets        +16.6     0.0      +10.0     n/a       n/a           n/a
cts_macro_leaves   tree, BUFx4 leaves two up        +17.4     0.0      +10.0     n/a       n/a           n/a
cts_macro_leaves   tree, BUFx12f leaves three up    +20.7     0.0      +10.0     n/a       n/a           n/a
cts_macro_leaves   tree, feed and leaf buffers      +24.3     0.0      +10.0     n/a       n/a           n/a
route_three_lanes  route, old outline, abutted      +12.9     0.0      +11.1     0         97, 9         n/a
route_three_lanes  route, old outline, spaced       +11.1     0.0      +10.2     0         0             n/a
route_three_lanes  route, new outline               +13.2     0.0      +10.3     0         313           n/a
route_three_lanes  route, pin edges between straps  n/a       n/a      +10.5     0         432           n/a
route_three_lanes  route, keep-out strips           n/a       n/a      n/a       0         424           n/a
route_three_lanes  route, M5 tracks off the pins    +15.0     0.0      +10.1     0         49            n/a
signoff_first      whole sign-off of 7_eco          +27.5     0.0      -42.0     0         41, 2         8,969
layout_final       spectrum column on VDD row       +24.9     0.0      +5.7      0         0             n/a
layout_final       gaps blocked along the macro     n/a       n/a      n/a       n/a       n/a           n/a
layout_final       clock inverters out of repairs   +37.9     0.0      +10.8     0         0             n/a
layout_final       feeds by their net's driver      +16.3     0.0      +10.1     0         0             8,962
layout_final       partial sign-off of 7_eco        +23.2     0.0      +9.3      0         0, 0          8,962
signoff_final      whole sign-off of 7_eco          +23.2     0.0      +9.3      0         0, 0          8,962
outline_52         placement, 52% outline           +14.0     0.0      n/a       n/a       n/a           n/a
outline_52         route, 52% outline               +14.0     0.0      +10.9     n/a       0             n/a
outline_52         ECO, hold margin 5 ps            +21.9     0.0      +7.2      n/a       0             n/a
signoff_52         whole sign-off of 7_eco          +28.1     0.0      +7.5      n/a       0, 0          8,951
signoff_52         ECO, hold margin 10 ps           +21.9     0.0      +10.4     n/a       0             n/a
signoff_52         sign-off slack, margin 10 ps     +28.1     0.0      +8.3      n/a       n/a           n/a
signoff_52         ECO, hold margin 13 ps           +21.9     0.0      +13.0     n/a       0             n/a
signoff_release    clean checkout, recorded run     +28.1     0.0      +9.8      n/a       0, 0          8,955
signoff_release    clean checkout, release run      +28.1     0.0      +9.8      n/a       0, 0          8,955
eco1               1.1 ECO, gates at logic's mean   -83.9     n/a      n/a       n/a       0             n/a
eco1               1.1 ECO, ID gates at flip-flops  +21.9     0.0      +13.0     n/a       0             n/a
eco1               1.1 ECO, mask with APB reset     +21.9     0.0      +13.0     n/a       0             n/a
release_1_1        clean checkout, 7_eco recorded   +28.1     0.0      +9.8      0         0, 0          8,955
release_1_1        clean checkout, 8_eco1 recorded  +28.1     0.0      +9.8      0         0, 0          8,956
release_1_1        clean checkout, 8_eco1 release   +28.1     0.0      +9.8      0         0, 0          8,956
g12_baseline       global placement, 1.1 netlist    -43.0     -223     n/a       n/a       n/a           n/a
g12_baseline       placement, 1.1 netlist           -5.3      -5.3     n/a       n/a       n/a           n/a
g12_baseline       tree, before repair              -114.7    -23851   n/a       n/a       n/a           n/a
g12_baseline       route, extracted at SS           +15.6     0.0      +10.3     n/a       0             n/a
g12_layout         tree, higher effort, before      -121.8    -44296   n/a       n/a       n/a           n/a
g12_layout         global placement, grade netlist  -50.8     -142     n/a       n/a       n/a           n/a
g12_layout         placement, grade netlist         +10.6     0.0      n/a       n/a       n/a           n/a
g12_layout         tree, before repair              -19.4     -263     n/a       n/a       n/a           n/a
g12_layout         tree, after repair               +15.5     0.0      +10.0     n/a       n/a           n/a
g12_layout         whole sign-off of 7_eco          +18.5     0.0      +11.3     0         0, 0          9,120
c60_floorplan_1    tree, after repair               +20.2     0.0      n/a       0         n/a           n/a
c60_floorplan_2    tree, after repair               +30.1     0.0      n/a       0         n/a           n/a
c60_floorplan_2    whole sign-off of 8_clock        +36.6     0.0      +11.4     0         0, 0          9,082
signoff_c60        clean run, 8_clock recorded      +36.6     0.0      +11.4     0         0, 0          9,082
signoff_c60        clean run, 8_clock release       +36.6     0.0      +11.4     0         0, 0          9,082
spares_trial       1.2 trial, seven islands         +21.8     0.0      +13.0     n/a       0             n/a
spares             1.2 spare stage, 45 islands      +21.8     0.0      +13.0     n/a       0             n/a
spares             whole sign-off of 9_spare        +28.1     0.0      +9.8      n/a       0, 0          9,076
eco2               1.3 metal ECO, 13 spares         +21.8     0.0      +13.0     n/a       0             n/a
eco2               whole sign-off of 10_eco2        +28.1     0.0      +9.8      n/a       0, 0          9,076
signoff_sp_eco2    clean run, 9_spare recorded      +28.1     0.0      +9.8      n/a       0, 0          9,076
signoff_sp_eco2    clean run, 10_eco2 recorded      +28.1     0.0      +9.8      n/a       0, 0          9,076
signoff_sp_eco2    release run, 9_spare             +28.1     0.0      +9.8      n/a       0, 0          9,076
signoff_sp_eco2    release run, 10_eco2             +28.1     0.0      +9.8      n/a       0, 0          9,076
cdc                1.4 route, new netlist           +35.6     n/a      +10.5     n/a       0             n/a
cdc                1.4 spares on 7_eco (8_spare)    +36.0     n/a      +2.9      n/a       0             n/a
cdc                whole sign-off of 8_spare        +47.9     0.0      +2.6      n/a       0, 0          9,147
cdc                macro clock stage, 9_spare       +36.0     n/a      +2.9      n/a       0             n/a
cdc                whole sign-off of 9_spare        +47.9     0.0      +2.6      n/a       0, 0          9,147
=================  ===============================  ========  =======  ========  ========  ============  ===========

The placement and tree rows are at two lanes, and the rest at three. The
hold figure of the first whole sign-off is the shift mode's, since the
functional mode met hold at every corner. The layout_final rows are the
ECO stage's own extraction, worst of SS, TT and FF; the second of them
stopped at the scan stitch. The router of the outline_52 and signoff_52
and signoff_release runs prints no overflow figure, so that column is
n/a there. The release_1_1 rows take it from a global route of each final
layout by ``make overflow``, 0 on every layer of both. The eco1 rows are
the 1.1 ECO stage's own extraction, worst of SS, TT and FF, and the first
of them gives the worst setup through the new cells only. Their record
is ``runs/eco1.rst``, and that of the release_1_1 rows
``runs/signoff_release_1_1.rst``.

The g12 rows are the G12 grade at a core_clk of 0.833 ns, in the grade's
own folder. Placement rows are setup at SS on the placement's estimates
(``make g12-gap``), tree rows the tree stage's own figures (worst of SS,
TT and FF), the baseline's route row its extraction at SS, and the hold of
that row the global route's estimate. The overflow of the signed-off
grade layout comes from ``make overflow`` on its final stage. Their
records are ``runs/g12_baseline.rst`` and ``runs/g12_layout.rst``.

The c60 rows are the C60 derivative in its own outline, in
``build/c60``. Their tree rows are setup at SS on the placement's
estimates after the tree's repair (``make
build/c60/flow/5_cts_func.timing.rpt``), and their overflow the global
route of ``make c60-overflow STAGE=5_cts``, which also gives the share of
the die above the detailed router's capacity: 6.0% for the first
floorplan and 3.9% for the second. Their records are
``runs/c60_floorplan_1.rst`` and ``runs/c60_floorplan_2.rst``. The
signoff_c60 rows are the clean whole run of commit 97cd580 and the
derivative's release run in the same checkout, whose overflow is the
second floorplan's at the same bytes; their record is
``runs/signoff_c60.rst``.

The spares_trial, spares and eco2 rows are releases 1.2 and 1.3 in the
development build. Their stage rows are the worst slack of each stage's
own three-corner session on its own extraction, and their sign-off rows
the sign-off runs of 9_spare and 10_eco2. No global route was run, since
only the tie nets and the ECO's nets were routed. Their records are
``runs/spares_trial.rst``, ``runs/spares.rst`` and ``runs/eco2.rst``.
The signoff_sp_eco2 rows are the clean whole run of commit 9268fd4, on
the same bytes as the development build, and the release runs of the
same commit in a fresh checkout; their record is
``runs/signoff_sp_eco2.rst``.

The cdc rows are release 1.4, laid out anew in ``build/cdc``. Its stage
rows are the worst slack of each stage's own session on its own
extraction, and its sign-off rows the sign-off runs (``--record``). No
global route overflow was read. Their record is ``runs/cdc.rst``.

