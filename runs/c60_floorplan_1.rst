..
   ------------------------------------------------------------------
   c60_floorplan_1.rst  C60 derivative: first floorplan
   ------------------------------------------------------------------

==========================================
C60 derivative: first floorplan
==========================================

1 Run
=====

The first floorplan of the derivative placed the netlist of release 1.1,
synthesized into ``build/c60/synth`` (52,006 cells, 8,590.3 um2 as scan
flip-flops, byte for byte the 1.1 netlist), in the 385-row outline of the
design specification, section 17.2. It was taken through the tree stage
(5_cts) and judged there by global routing, against release 1.1 at the
same stage. It was not routed in detail.

The columns were those of the committed floorplan but for the seventh
response bank, which stood at the foot of the spectrum column, facing
east, with both east columns flush with the north edge. The lines of
``flow/c60_floorplan.tcl`` that differed were these:

.. code-block:: tcl

   set spectrum        {*u_resp6* *u_spec_power* *u_spec_cross*}
   set spectrum_y      [north_flush_y $spectrum]

and the seventh bank's own column was absent. Its stages are kept in
``build/c60/attempt1``, and the congestion figure below was read there
with ``make c60-overflow STAGE=5_cts C60_FLOW=build/c60/attempt1
C60_OVERFLOW=build/c60/attempt1/overflow``.

2 Result
========

Every floorplan rule passed at placement (core 207.90 um by 103.95 um,
59.99%, die 22,977 um2, placed 61.2%), and timing was met at the tree
stage. Global routing left no overflow, but it asked for more than
detailed routing can fill over 6.0% of the die, against 4.0% in release
1.1 at the same stage. Its tightest area, (173.3, 57.0) to (175.6,
59.3) um, asked for 119% of that capacity, against 117% in 1.1
(``build/c60/attempt1/overflow/5_cts.overflow.rpt``).

The tightest area lies in the gap between the seventh bank and
``u_spec_power``, 3 um inside the column's east pin edge. The far ends of
the seventh bank's 418 net pins lie at the pin edges of the other banks,
with a median x of 142.2 um, the east response column's pin edge, because
every bank shares its address and write data with the other six and
sends its words to the bank feed register between the response columns.
Facing east, the bank drew those buses across both east columns, whose
macros block M1 to M4, and through the 2.16 um gaps between their macros.

The figures against release 1.1 at the same stages are listed in the
following table. Release 1.1 is an ECO on the 1.0 layout, so its stages
up to 6_final are those of 1.0. Slack is setup at SS in the functional mode on
placement wires after the tree's repair (``make
build/c60/flow/5_cts_func.timing.rpt``), and the drop is the flow's own
grid analysis at placement.

=========================================  ==============  =============
Figure                                     Release 1.1     First
=========================================  ==============  =============
Die (um2)                                  26,209          22,977
Placed utilization at 4_place              53.0%           61.2%
Die above detailed routing's capacity      4.0%            6.0%
Tightest area                              117%            119%
Worst slack core_clk, 5_cts (ps)           +10.4           +20.2
Worst slack smp_clk, 5_cts (ps)            +36.2           +49.7
Insertion core_clk at SS, 5_cts (ps)       357.8           365.3
Insertion smp_clk at SS, 5_cts (ps)        355.5           353.3
Hold cells added at 5_cts                  518             612
Drop at placement, VDD / VSS               1.32% / 1.64%   1.20% / 1.44%
=========================================  ==============  =============

3 Fix
=====

The seventh bank was taken out of the spectrum column and placed alone,
flush with the north edge, pins east, across a 20.3 um channel from the
east response column's pin edge, so that it takes its buses from the
solver's side. The spectrum column, now two banks, went back to the row
of VDD bumps as in 1.0. The second floorplan (``runs/c60_floorplan_2.rst``)
brought the congestion figure to 3.9%.

4 Not checked
=============

The first floorplan was not routed in detail, so its markers and its
extracted timing were not read, and it was not signed off.
