..
   ------------------------------------------------------------------
   cts_macro_leaves.rst  Clock trees and the macro clock leaves
   ------------------------------------------------------------------

============================
Clock trees and macro leaves
============================

1 Runs
======

Four tree runs were made on the stitched, placed block at two lanes
(45,174 cells), each judged with ``scripts/clock_report.tcl`` on the
placement's wire estimates. All four build the register trees with
buffers alone under a 60 ps skew bound, and buffer the root towards 350 ps
of mean insertion at SS. They differ only in how the 17 macro clock pins
are hung on the register trees after the build.

2 Cause and fix
===============

In the first run each macro pin joined the input net of the leaf buffer
that clocks its nearest launching flip-flop. Those nets then drove long
branches across the capture and response columns, and one leaf net carried
all four capture ``rclk`` pins. The leaves behind them turned late, and the
skew and slew broke their targets:

.. code-block:: text

   core_clk    9172     341.6     327.9     496.1     168.2  FAIL skew over 80 ps
   smp_clk     1711     358.2     345.4     482.6     137.2  FAIL skew over 80 ps
   core_clk   10058      534.3  u_cap_rx1.u_macro/rclk      FAIL 43 over 75 ps

The second run gave each pin a BUFx4 leaf of its own beside the macro, fed
two levels above the flip-flops. Skew fell to 24 ps, but the leaf and its
long input wire used up the level that it gained, so the macros were
clocked with their flip-flops (-6 to +7 ps at FF) instead of ahead of them.
The third run fed a BUFx12f leaf three levels up. The macros then came 28
to 57 ps early at FF, but the long wire from the tree to the leaf reached
102 ps of slew at SS. The fourth run adds a second buffer, placed on the
tree net itself, that drives that wire. Every target was then met.

3 Results
=========

The figures of the four runs are compared in the following table, at SS
for insertion, skew and slew, and at FF for the macro offsets (negative is
early).

==========================  ===========  ===========  ===========  ===========
Figure                      Leaf net     BUFx4, 2 up  BUFx12f, 3   Feed + leaf
==========================  ===========  ===========  ===========  ===========
core_clk insertion (ps)     341.6        367.9        343.5        338.6
smp_clk insertion (ps)      358.2        350.9        360.4        355.3
core_clk skew (ps)          168.2        23.6         51.8         36.1
smp_clk skew (ps)           137.2        25.9         18.7         13.9
Macro offsets at FF (ps)    -49 to +95   -7 to +7     -28 to -57   -16 to -46
Worst clock slew (ps)       534.3        106.8        101.8        65.9
Hold cells at the tree      1,446        900          650          623
==========================  ===========  ===========  ===========  ===========

The hold cells fell with the offsets, since an early macro needs fewer
delay cells on its address, data and enable pins. The figures rest on the
macros' typical-only view, so the offsets and slews at the macro pins are
estimates.

4 Not checked
=============

These runs were timed on placement estimates, not on routed wires, and
before the lane count went to three.
