..
   ------------------------------------------------------------------
   route_three_lanes.rst  Routing at three lanes and the macro pin edges
   ------------------------------------------------------------------

==============================================
Routing at three lanes and the macro pin edges
==============================================

1 Runs
======

The lane count went to three during these runs, which took synthesis from
45,174 to 50,905 cells (8,488 um2 with the scan twins). The outline was
refixed from that synthesis: 12,862 um2 of cells and macros at 52% want
24,736 um2, and the two cores on the 2.16 um grid that are twice as wide
as high give 53.0% (220.32 x 110.16 um) and 51.0% (224.64 x 112.32 um).
The roomier one was taken. Each run went from the floorplan through
detailed routing with two calls of the router.

2 Cause and fix
===============

At the old outline (57.4% at three lanes) the first call of the router
left 97 markers, and a second call 9. Six were M4 spacing at the same pin
of every response macro, at each join of a column, where the macros were
abutted and the router could not reach the pin next to the join:

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:_011044_ inst:u_core.u_resp0.u_macro
       bbox = (93.9160, 23.7600) - (93.9400, 23.8080) on Layer M4

Macros in a column now stand 2.16 um apart, and the route closed with no
marker. At the new outline the markers came back, over 300 of them, all at
the pin edge of one capture column and never at both. Two causes were
found in turn. First, with the east capture column at x = 69.012 um, a
VSS strap of the core grid on M5 ran 0.3 um in front of its pins. Pin
edges were then put midway between two straps, and the markers moved to
the west capture column, 0.67 um from the nearest strap, where the router
had dropped a V4 via onto each pin from an M5 track and met the end of
the macro's own M4 supply rails 48 nm further in:

.. code-block:: text

   Lef58EolKeepOut   srcs: net:VDD net:net1588   (50.3340, 33.3600) on M4
   Corner Spacing    srcs: net:_020546_ net:VDD  (50.3340, 34.1040) on M4

Every pin edge now also stands where no M5 track crosses its pins (12 nm
past a track for R0, 36 nm for MY), and a 2.5 um strip in front of each
pin edge holds no cells or rows. The two calls then left 49 markers.

3 Results
=========

The runs are compared in the following table. Slack is the worst over SS,
TT and FF on the router's global-route estimate, before detailed routing;
n/a marks a figure that was not kept.

========================  ========  ========  =========  =========  =======
Run                       Setup     Hold      Overflow   Markers    Core
========================  ========  ========  =========  =========  =======
Old outline, abutted      +12.9     +11.1     0          97, 9      211.68
Old outline, spaced       +11.1     +10.2     0          0          211.68
New outline               +13.2     +10.3     0          313        224.64
Pin edges between straps  n/a       +10.5     0          432        224.64
Keep-out strips           n/a       n/a       0          424        224.64
M5 tracks off the pins    +15.0     +10.1     0          49         224.64
========================  ========  ========  =========  =========  =======

The last layout, extracted, has +56.9 ps of setup slack on core_clk,
+260.8 ps on smp_clk and +4,224.1 ps on apb_clk at SS in the functional
mode. Global routing found no overflow in any run, though 6% of the die
asked for more than detailed routing can fill near the east response
column.

4 Not checked
=============

The markers of the last layout are left to the ECO stage, which routes
their nets again. Hold on extracted wires was not read until sign-off.
