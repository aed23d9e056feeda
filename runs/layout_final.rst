..
   ------------------------------------------------------------------
   layout_final.rst  Layout runs after the first whole sign-off
   ------------------------------------------------------------------

==========================================
Layout runs after the first whole sign-off
==========================================

1 Runs
======

Four layouts followed the first whole sign-off, each from the floorplan
or the tree through the ECO stage and the GDS. They carry the fixes that
its failing items asked for, and the last one is the final block,
``build/flow/7_eco``.

2 Cause and fix
===============

The first moved the spectrum column onto the row of VDD bumps, back to
back with the east response column (section 3 of the first sign-off's
record), and gave the ECO stage its delay cells and new route seeds. It
closed with no router marker, but the floorplan check found cells in the
3.26 um gap between the capture and response columns, in the steps between
stacked macros: the gap beside a macro had been blocked only where one
facing macro overlapped it.

The second blocked each such gap along the whole macro. Its scan stitch
then stopped on a flip-flop that took scan_en inverted:

.. code-block:: text

   Error: scan_stitch.tcl, 498 stitch: u_core.g_lane\[0\].u_lane.partial_high\[1\]\[18\]$_DFF_P_
          takes scan_en inverted
   CKINVDCx16_ASAP7_75t_R rebuffer2538 (.A(net2534), .Y(net2538));

Global placement had buffered scan_en with a CKINV pair, and the stitch
counts only INV cells as inverting. Clock inverters now stay out of the
repairs. The third layout then stitched, routed and closed, but the
clock report found 7 tree pins over the 75 ps clock-path limit at SS, the
worst 95.5 ps at the input of a macro's feed buffer at the far end of a
level-2 trunk. The feed buffers now stand by the driver of the net they
take their clock from, and the fourth layout met every clock target.

3 Results
=========

The project's own checks on the final block, on its own extraction, are
given in the following table.

=================================  =========================================
Check                              Result
=================================  =========================================
Floorplan and scan rules           all 8 rules pass; 52.9% placed, 50.98% at
                                   the floorplan, 224.64 x 112.32 um
Insertion at SS (mean)             core_clk 363.2 ps, smp_clk 361.6 ps
Skew, SS / TT / FF                 core_clk 36.7 / 28.1 / 23.5 ps,
                                   smp_clk 10.6 / 11.2 / 13.4 ps,
                                   apb_clk 6.4 / 5.2 / 4.9 ps
Macro clock offsets                -60 to -91 ps at SS, -39 to -64 ps at
                                   TT, -28 to -49 ps at FF
Worst clock-tree slew              72.4 ps at SS, 56.3 ps at TT, 49.6 ps
                                   at FF, against 75 ps
Hold cells                         87.7 um2, 0.98% of 8,962 um2, all at FF
SLVT share                         6.4% of cells
Scan flush of the final netlist    8 chains pass
Router markers                     0 after routing, 0 after the ECO stage
Setup, hold on own extraction      +16.3 ps, +10.1 ps (worst of SS, TT, FF)
Grid estimate at placement         VDD 1.40%, VSS 1.59%
=================================  =========================================

The macro offsets and the macro-pin timing rest on the macros'
typical-only views and are estimates.

4 Not checked
=============

No whole sign-off ran on the final block. The partial sign-off runs that
did are recorded in section 5 where they ended in time.

5 Partial sign-off
==================

Two partial runs of the sign-off command read the final block: one of
routing, DRC, LVS and the drop (with the power it rests on), one of slack,
electrical limits and clocks. Their results are listed in the following
table, beside the first whole run's.

=======================  =========================  ==========================
Check                    First whole run            Final block
=======================  =========================  ==========================
Router markers           41                         0
DRC markers              2 (V4, V6 spacing)         0 beyond the stock ones
LVS                      6 shorts                   clean
Static drop, VDD         2.43% (17.0 mV)            1.04% (7.3 mV)
Static drop, VSS         1.48% (10.4 mV)            1.48% (10.4 mV)
Setup, func SS           +27.5 ps                   +23.2 ps
Hold, func SS/TT/FF      +22.7 / +11.2 / +7.4 ps    +25.3 / +17.8 / +9.3 ps
Hold, shift SS/TT/FF     -42.0 / -26.3 / -29.5 ps   +25.3 / +17.8 / +9.3 ps
Slew and load limits     met but one port buffer    met at SS, TT and FF (func)
=======================  =========================  ==========================

The second run passed slack in both modes at every corner and the
electrical limits, with only the cleared rows of the open items left to
remove; its verdict on clocks had not ended when this record was written.
