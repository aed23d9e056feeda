..
   ------------------------------------------------------------------
   c60_floorplan_2.rst  C60 derivative: second floorplan, signed off
   ------------------------------------------------------------------

==================================================
C60 derivative: second floorplan, signed off
==================================================

1 Run
=====

The second floorplan is the committed one (``flow/c60_floorplan.tcl``),
in the 385-row outline of the design specification, section 17.2. It
differs from the first (``runs/c60_floorplan_1.rst``) in the seventh
response bank, which stands alone, flush with the north edge, pins east,
across a 20.3 um channel from the east response column, and in the
spectrum column, which holds the two spectrum banks alone, centered on
the row of VDD bumps. The layout ran through every stage of ``make c60``
(commit 592e4e4) in ``build/c60/flow``, and was signed off by ``make
signoff-run-c60 RECORD=1`` (``SIGNOFF PASS``, 29 passed, 2,737 s) and
checked by ``make own-checks-c60 own-checks-bad-c60``.

.. image:: ../doc/c60_layout.png

2 Global and detailed routing
=============================

Global routing at the tree stage asked for more than detailed routing can
fill over 3.9% of the die, against 6.0% for the first floorplan and 4.0%
for release 1.1 at the same stage. Its tightest area, (150.5, 65.0) to
(152.8, 67.3) um, asked for 116% of that capacity
(``build/c60/overflow/5_cts.overflow.rpt``).

The tightest area now lies over ``u_resp4``, 8 um inside the east
response column's pin edge, and 1.1's over its spectrum column. Timing at the tree stage
(setup at SS on placement wires) was +30.1 ps on core_clk and +180.3 ps
on smp_clk, so detailed routing was started. Its first pass left 6,974
markers, against 7,636 for 1.0 and 1.1, and the first call ended with
none, where 1.0's ended with 31 for its second call to mend::

   [INFO DRT-0199]   Number of violations = 6974.
   ...
   [INFO DRT-0199]   Number of violations = 0.

The ECO stage added 100 delay cells for hold and left no marker.

3 Macro clock pins
==================

A sign-off of stage 7_eco limited to slack, electrical, frozen, drop and
clocks passed every item, with +37.3 ps of setup and +11.4 ps of hold.
The project's clock report, on its own extraction of the stage, failed
three pins at FF::

   u_cap_rx1.u_macro rclk offset -15.2 ps, not 20 to 130 ps early
   u_cap_tx1.u_macro rclk offset -15.7 ps, not 20 to 130 ps early
   u_core.u_resp1.u_macro clk offset -18.1 ps, not 20 to 130 ps early

The tree stage feeds each macro clock pin three buffer levels above its
nearest launching flip-flop. In the smaller block those levels are
shorter, and at FF the pins came too close to their flip-flops. The
derivative's last stage (``flow/c60_clock_eco.tcl``, stage 8_clock) moves
the feed of every pin that comes within 25 ps of its flip-flops at FF one
tree level up and routes the two nets of each move again. It moved six
feeds, and on the sign-off's parasitics every pin is then 22.0 to
44.7 ps early at FF and at most 97.1 ps early at SS. The pin nearest the
window, ``u_cap_rx0`` rclk, was 25.6 ps early on the stage's own
extraction and was kept; on the sign-off's parasitics it is 22.0 ps
early, 2 ps inside the window. The worst setup and hold did not
change.

4 Result
========

The sign-off run of 8_clock ended as follows (excerpt)::

   PASS  frozen       2 of 2 items passed, 278 s
   PASS  bench        17 of 17 items passed, 711 s
   PASS  slack        39 of 39 items passed, 1939 s
   PASS  ir           2 of 2 items passed, 2051 s
   PASS  routing      6 of 6 items passed, 2152 s
   PASS  clocks       22 of 22 items passed, 2402 s
   PASS  mutants      2 of 2 items passed, 2496 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS thirsk_sic_c60: 29 passed; not applicable: antenna,
   rebuilt, levels, faults, record

and the release run of the same stage (``make signoff-run-c60 RELEASE=1
C60_SIGNOFF_DIR=build/signoff/thirsk_sic_c60_release``) with::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS thirsk_sic_c60: 30 passed; not applicable: antenna,
   rebuilt, levels, faults

The worst path of each clock at SS in the functional mode is listed in
the following table (sign-off run of 8_clock).

=========  ========  ==============================================================
Clock      Slack     Path
=========  ========  ==============================================================
core_clk   +36.6 ps  u_core.g_lane[0].u_lane.operand_b_i[8] to
                     partial_middle[0][20], a lane's partial product
smp_clk    +191.3    u_tap_out.coefficients[31] to u_canceller.product_i_s2[1][25],
           ps        the FIR's first multiply stage
apb_clk    +3,470.8  u_bridge.state[0] to scan_out[7]
           ps
=========  ========  ==============================================================

The worst hold is +11.4 ps at FF, between two solver weight registers
(``u_core.u_solver.g_weight[15].value[2]`` to ``g_weight[13].value[2]``).
The hold cells by cause and corner, from the own checks on the sign-off
run's parasitics, are these::

   cause        SS_um2   TT_um2   FF_um2 none_um2 total_um2    share   plan
   macro_pin       0.0      0.0      6.0      0.0      6.0    0.07%   3.0%
   scan_link       0.0      0.0     80.4      0.0     80.4    0.89%   2.0%
   crossing        0.0      0.0      0.0      0.0      0.0    0.00%   1.0%
   port            0.0      0.0     10.9      0.0     10.9    0.12%   1.0%
   other           0.0      0.0     11.5      0.0     11.5    0.13%   3.0%
   total                                                      108.8    1.20%  10.0%

The figures against release 1.1 and the first floorplan are listed in
the following table. Release 1.1 is an ECO on the 1.0 layout, so its
stages up to 6_final are those of 1.0.

=========================================  =============  =============  =============
Figure                                     Release 1.1    First          Second
=========================================  =============  =============  =============
Die above detailed routing's capacity      4.0%           6.0%           3.9%
Tightest area                              117%           119%           116%
Markers after the first detailed pass      7,636          n/a            6,974
Worst slack core_clk, 5_cts (ps)           +10.4          +20.2          +30.1
Worst slack smp_clk, 5_cts (ps)            +36.2          +49.7          +180.3
Hold cells added at 5_cts                  518            612            836
Drop at placement, VDD / VSS               1.32% / 1.64%  1.20% / 1.44%  1.34% / 1.42%
Placed utilization, final                  53.9%          n/a            62.3%
Setup, func, SS (ps)                       +28.1          n/a            +36.6
Hold, FF (ps)                              +9.8           n/a            +11.4
Insertion at SS, core_clk / smp_clk (ps)   358.8 / 356.8  n/a            344.3 / 364.0
Hold cells, final                          0.96%          n/a            1.20%
SLVT share                                 6.4%           n/a            5.0%
Static drop, VDD / VSS (sign-off)          1.05% / 1.44%  n/a            1.53% / 1.28%
Power on the workload at TT                114.4 mW       n/a            114.6 mW
=========================================  =============  =============  =============

The final layout's DEF, ``build/c60/flow/8_clock.def``, has the SHA-256
96a44cc0... in this build, and the layout rebuilt from the floorplan on
into a second folder (``make C60_FLOW=build/def_check/c60
build/def_check/c60/8_clock.odb``, 142 s) gave the same DEF byte for
byte, and so did the clean whole run of commit 97cd580
(``runs/signoff_c60.rst``). The floorplan check passed every rule on the
final block (core 207.90 um by 103.95 um, die 22,977 um2, 59.99%, placed
62.3%), and every bad case of the derivative's own checks failed as it
must.

5 Not checked
=============

The first detailed pass of release 1.1 was read from the 1.0 layout's
routing log, since 1.1 was not routed anew. The macro clock window rests
on the macros' typical views, and so do the drop and the power. The
stage-7_eco sign-off above was limited to five checks; the whole
sign-off ran on 8_clock only.
