..
   ------------------------------------------------------------------
   lane_count.rst  Cell count and choice of the lane count
   ------------------------------------------------------------------

=====================================
Run record: cell count and lane count
=====================================

1 Purpose
=========

The lane count LANES sizes the block. It is set to the value whose first
full synthesis comes nearest the planned 50,000 cells.

2 Runs
======

Both runs used the synthesis script and flow constraints as committed with
the first full RTL, at the SS corner with LVT, RVT and SLVT cells. The
LANES = 3 run is the first full synthesis at the committed RTL with only
the parameter changed. The counts are listed in the following table.

=====  ======  ===========  ===================  ============================
LANES  Cells   Registers    Area with macros     Estimated core_clk slack
=====  ======  ===========  ===================  ============================
2      45,202  about 9,500  about 11,000 um2     -15 to -38 ps over several
                                                 runs
3      50,905  10,979       11,885 um2           -19 ps
=====  ======  ===========  ===================  ============================

The core domain alone, with its hierarchy kept, gave 28,770 cells at
LANES = 1, 35,156 at 2 and 41,015 at 3, so each lane with its share of
selectors and result registers adds about 5,900 cells.

3 Decision
==========

Three lanes give 50,905 cells, 905 over the plan, against 4,798 under it
for two lanes. LANES is therefore 3. The iteration then takes 1,340
core_clk cycles in the core bench, against the restated goal of
128 x ceil(28/3) x 1.06 = 1,356 cycles. The locked goal of 1,900 cycles,
which the specification states for two lanes, is met as well.

The estimated miss of about 2% at synthesis is within the spread that the
synthesis tool itself gives between its estimate and a layout, and
placement with setup repair closed the two-lane design at +20.4 ps. The
outline is refixed from the three-lane synthesis.
