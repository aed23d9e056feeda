..
   ------------------------------------------------------------------
   outline_52.rst  Layout at the 52% outline
   ------------------------------------------------------------------

==========================
Layout at the 52% outline
==========================

1 Run
=====

The limits set at the RTL freeze put the die area between 25,950 and
26,440 um2 and the utilization between 51.5% and 52.5%. The layout of the
first whole sign-off, on a 224.64 um by 112.32 um core, had 50.98% at the
floorplan and a die of 26,706 um2, and the floorplan check now fails it:

.. code-block:: text

   FAIL utilization      core is 224.64 x 112.32 um, not the fixed outline; floorplan
                         utilization 50.98%, outside 51.5% to 52.5%; die area 26706 um2,
                         outside 25950 to 26440 um2

The core was cut to 412 rows, 222.48 um by 111.24 um, and the layout was
built again from synthesis through the ECO stage and the GDS at commit
72abb9e, which also gave the scan ports their functional-mode budget of
half their chain's clock period. The macro columns keep their y places on
the 2.16 um grid, the east response and spectrum columns moved 1.34 um
west with the scaled plan, and the bump sources moved with the die. The
run took 52 s through placement and 4 min 21 s from the tree to the GDS
on 8 threads.

2 Results
=========

The figures of the run are listed in the following table beside those of
the previous layout. Setup and hold are the flow's own, worst of SS, TT
and FF on its extraction at routing and ECO, and on ideal clocks at
placement.

===============================  ===================  ===================
Figure                           Previous (51.0%)     New (51.97%)
===============================  ===================  ===================
Floorplan check, utilization     fails                26,209 um2, 51.97%
Placed utilization               52.9%                53.0%
WNS at placement, core_clk       +17.4 ps             +14.0 ps
WNS at placement, smp_clk        +147.6 ps            +53.0 ps
WNS at placement, apb_clk        +4,214.8 ps          +3,479.9 ps
Setup and hold after routing     +11.7 / +10.1 ps     +14.0 / +10.9 ps
Setup and hold after the ECO     +16.3 / +10.1 ps     +21.9 / +7.2 ps
ECO delay cells                  0                    1
Router markers after the ECO     0                    0
Insertion at CTS, core / smp     n/a                  357.8 / 355.5 ps
===============================  ===================  ===================

The apb_clk slack at placement fell because scan_out[7] now has half the
APB period outside the block in the functional mode, and it is that
clock's worst end. The smp_clk slack fell on the canceller's multiplier
(u_canceller.product_i_s2[2][25], 53.0 ps), whose cells the placer spread
further on the narrower core. Both are on ideal clocks, and both clocks
met timing after the tree with more margin than core_clk.
The floorplan check passes all eight rules on the final block. The region
report of the final layout (``scripts/region_report.py``) shows the solver
between the response columns and the MAC lanes east of the spectrum
column, as on the previous layout, and the design specification now gives
the regions as placed.
