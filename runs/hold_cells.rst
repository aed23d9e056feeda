..
   ------------------------------------------------------------------
   hold_cells.rst  Hold-fixing cells of the final block
   ------------------------------------------------------------------

====================================
Hold-fixing cells of the final block
====================================

1 Report
========

``make cell-checks`` writes the hold report that integration receives to
``build/signoff_own/hold.rpt``. Each cell that a hold repair added is
traced to the ends that it pads and counted under one cause: a macro pin,
a scan link (an SI pin or a lockup latch), a crossing (a start in another
domain), a port (an input port at the start or an output port at the
end), or other. It is counted once, under the corner where those ends
have least hold slack over both modes. The table of the final block,
``7_eco``, on its own extraction, is the following.

.. code-block:: text

   Hold-fixing cells of 7_eco.odb against 8961.7 um2 of standard cells

   cause        SS_um2   TT_um2   FF_um2 none_um2 total_um2    share   plan
   macro_pin       0.0      0.0      0.1      0.0      0.1    0.00%   3.0%
   scan_link       0.0      0.0     73.4      0.0     73.4    0.82%   2.0%
   crossing        0.0      0.0      0.0      0.0      0.0    0.00%   1.0%
   port            0.0      0.0     10.1      0.0     10.1    0.11%   1.0%
   other           0.0      0.0      4.1      0.0      4.1    0.05%   3.0%
   total                                                       87.7    0.98%  10.0%

   1479 hold cells; a cell counts under the corner where its ends have least hold slack
   SLVT cells: 3642 of 56561, 6.4% against 25%

2 Reading
=========

Every cell binds at FF, the fastest corner. The scan links take most of
the area, as the stitch's links between neighbouring flip-flops of one
leaf have almost no wire. The macro pins need almost nothing, since each
macro is clocked 28 to 49 ps ahead of its launching flip-flops at FF. No
crossing is padded, because every crossing is bounded by a maximum delay
without a hold check. The macro timing rests on the typical-only views of
the macros, so the macro-pin share is an estimate.
