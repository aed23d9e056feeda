..
   ------------------------------------------------------------------
   placement_first.rst  First placements of the full design
   ------------------------------------------------------------------

=================================
First placements of the full RTL
=================================

1 Run
=====

The full RTL was synthesized at SS with LVT, RVT and SLVT cells and placed
through detailed placement with ``make ci-flow``. Timing is the functional
mode at SS with ideal clocks, scan flip-flops, clock gates, 5% derates and
the specification's uncertainty in. The outline was fixed from the first of
these syntheses and did not move afterwards.

2 Outline
=========

The first full synthesis gave the outline in the following table.

===============================  ==================
Figure                           Value
===============================  ==================
Cells                            44,354
Registers                        9,488
Cell area with scan twins (um2)  7,323
Macro area (um2)                 4,374
Core (um)                        211.68 x 105.84
Utilization at the floorplan     52.2%
SLVT share of cells              6.2%
===============================  ==================

The plan gives the spectrum column MY with its pins west, but the kit's
macros have their pins on the west edge in R0, so MY turns them east, into
the core edge. The column is placed R0, and the floorplan check holds every
macro's pin edge to a channel of at least 14 um.

3 Setup at placement
====================

With design repair alone, the register read window missed the core clock.
The worst path ran from the bank window select through the read
multiplexers:

.. code-block:: text

   u_core.window_bank[3]/QN        fanout 37   slew 167.7   136.8   136.8
   ...                             12 levels of OA/AO/NAND
   u_core.u_regs.bus_read_data[2]/D                                 915.8
   library setup time                                   -61.7       851.5
   slack (VIOLATED)                                                 -64.3

A setup repair after design repair, before legalization, took six seconds
and closed it. The slacks before and after are compared in the following
table.

========  ======================  ======================
Clock     Design repair (ps)      Setup repair too (ps)
========  ======================  ======================
core_clk  -64.3 (3 ends, -77.4)   +20.4
smp_clk   +129.1                  +157.9
apb_clk   +4226.7                 +4222.7
========  ======================  ======================

The CORDIC's vector stages came next at -8 ps before the repair. An earlier
RTL had them at -53 ps, on a chain of rippling full adders between
``vector_stage[10]`` and ``vector_stage[11]``.

4 Supply drop
=============

The grid's own analysis at placement, with the timer's default activity at
SS, 4 mW for each macro and the bumps as sources, read the drops in the
following table against the specification's 2%.

=====  ============  =========
Rail   Worst (mV)    Share
=====  ============  =========
VDD    15.6          2.22%
VSS    20.0          2.86%
=====  ============  =========

Both rails are over the limit in this estimate, which rests on the SS view
and a default activity rather than the typical corner and the workload that
sign-off uses. Cells beside a bump drop 2 to 5 mV, and the worst VDD drop
lies in the north-east corner by the spectrum column, some 40 um from the
nearest VDD bump, so most of it builds up across the M7 to M9 mesh.

5 Not checked
=============

Hold, clock latencies, routing congestion and the shift mode's slack were
not looked at in these runs. The early sign-off run passed its constraint,
exception and tap checks, and equivalence proved the placed netlist equal
to the RTL with the scan outputs removed and ``scan_en`` held at 0.
