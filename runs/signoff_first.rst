..
   ------------------------------------------------------------------
   signoff_first.rst  First whole sign-off of the routed block
   ------------------------------------------------------------------

========================================
First whole sign-off of the routed block
========================================

1 Run
=====

The whole sign-off ran once on the routed block at three lanes, in the
224.64 x 112.32 um outline, from the stage ``7_eco``: the routed block with
its markers routed again, before the scripted hold repair existed and
before the spectrum column moved. It took 54 minutes. Its verdict was a
fail, with 16 checks passed. The lines of its report that failed are the
following.

.. code-block:: text

   FAIL  structure    unread_input: apb_paddr[0], apb_paddr[1]
   FAIL  crossings    unlisted/func: u_bridge.apb_prdata[10] (apb_clk) to scan_out[7] (core_clk),
                      u_tap_out.shadow_codes[24] (smp_clk) to scan_out[0] (core_clk)
   FAIL  lvs          shorts: 6 shorts: VDD to _024275_, VSS to _011647_ to _017869_ to _020550_, ...
   FAIL  drc          rule/V4.S.1-2-3: 1 at (131.22, 56.70); rule/V6.S.1-2-3: 1 at (69.26, 71.79)
   FAIL  routing      41 router markers, M4 at the east capture pin edge, M6 by the east
                      response column, M3 and V4 at (131, 57)
   FAIL  ir           drop/VDD: 2.4291 % (at most 2), 17 mV at u_core.u_spec_cross.u_macro (218.048, 103.68)
   FAIL  rtl          registers: 175 of 11026 registers' next states differ from the RTL:
                      u_core.u_regs.solution_code[0][10], ...
   FAIL  electrical   port_buffers: 1 ports meet logic with no buffer or pad between: txref_valid
   FAIL  slack        hold/shift/SS: -0.041975 ns, scan_in[0] to u_tap_out.shadow_codes[99]$_SDFF_PP1_/SI;
                      14 of 22940 endpoints miss; output_hold/shift/SS: -0.015029 ns to scan_out[7]
   FAIL  exceptions   reasons: 10 of 25 exceptions have no reason; paths: 22 of 47 match no path
   FAIL  sdc          input_delay/func, output_delay/func: scan_in[*], scan_out[*]: no
                      [[timing.port]] gives input_ns (the SDC has [0, 0] ns)
   ERROR record       runs/signoff.csv has no row for thirsk_sic
   SIGNOFF FAIL thirsk_sic (not signed off): 16 passed

2 Figures
=========

The main figures of the run are listed in the following table.

===============================  ==========================================
Figure                           Value
===============================  ==========================================
Setup slack, func SS/TT/FF       +27.5 / +276.7 / +395.0 ps
Hold slack, func SS/TT/FF        +22.7 / +11.2 / +7.4 ps
Hold slack, shift SS/TT/FF       -42.0 / -26.3 / -29.5 ps
Setup slack, shift SS            +4,397 ps
Mean clock arrival at SS         core_clk 352.0 ps, smp_clk 354.7 ps,
                                 apb_clk 155.3 ps
Clock skew, worst                42.4 ps
Clock-pin slew at TT, worst      41.7 ps
Port register skew, worst        11.0 ps
Static drop                      VDD 2.43% (17.0 mV), VSS 1.48% (10.4 mV)
Power on the workload            114.6 mW, of which macros 96.1 mW
Cell area                        8,969 um2, utilization 53.4%
Router markers, DRC markers      41, 2
===============================  ==========================================

3 Causes and fixes
==================

The scan ports were all timed against core_clk. Chain 0 ends and chains 0
and 1 start on smp_clk, and chain 7 ends on apb_clk, so sign-off found two
crossings into core_clk and, in shift mode, hold misses at scan_in[0] and
scan_out[7] between trees of 350 ps and 155 ps. Each scan port now takes
its chain's clock in both modes. The converter inputs miss hold in shift
mode alone, where their input delay may be no more than 0 ns; the flow's
constraints now take that minimum for both modes, and the ECO stage pads
what repair left (64 delay cells on the next layout).

The router's markers, and the shorts and two via spacing faults that
follow from them, lay at the capture column's pin edge and beside the
east response column. The ECO stage now routes those nets again on a new
seed each pass until none is left.

The drop on VDD peaked at the spectrum column in the north-east corner, 41
um from the nearest VDD bump, where each macro draws 4 mW. The column now
stands back to back with the east response column and centered on the row
of VDD bumps, with its pins towards the solver. The grid's own estimate at
placement fell from 1.60% to 1.23% on VDD and from 1.68% to 1.55% on VSS;
sign-off read 1.52 times the estimate at the old place, so the new figure
is an estimate until sign-off runs again.

The register check pairs registers one to one with the RTL. Equivalence
with registers free proved the placed netlist equal to the RTL, and the
registers concerned are listed under ``[[retimed]]``. The two low APB
address bits are listed as unread, the reset and crossing exceptions each
have their own comment, and the ECO stage puts a buffer on any port whose
buffer repair removed.

4 Not checked
=============

The fixes above are not yet confirmed by a whole run. The scan ports have
no functional-mode budget in the locked limits, and the exceptions that
match no path are not yet explained, so both stay open. The drop was not
split by layer group.
