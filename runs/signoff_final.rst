..
   ------------------------------------------------------------------
   signoff_final.rst  Whole sign-off of the final layout
   ------------------------------------------------------------------

===================================
Whole sign-off of the final layout
===================================

1 Run
=====

The whole sign-off ran on the final layout, stage ``7_eco`` at three
lanes, with the open items of the first whole run still listed as they
stood before their fixes. It took 46 minutes. Its verdict was a fail, and
every failed item was a pending row under which nothing failed any more.
Those rows (unread inputs, unlisted crossings, the one-to-one register
check, exception reasons and exceptions without paths) were removed after
the run, so that the same layout now leaves only the open items below.
The verdict lines of the report are the following.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 58 s
   PASS  size         2 of 2 items passed, 71 s
   FAIL  structure    7 of 8 items passed, 81 s
   PASS  grid         7 of 7 items passed, 93 s
   PASS  design       14 of 14 items passed, 111 s
   PASS  bench        16 of 16 items passed, 140 s
   PASS  macros       11 of 11 items passed, 155 s
   PASS  coverage     3 of 3 items passed, 193 s
   FAIL  crossings    7 of 8 items passed, 198 s
   PASS  equiv        6 of 6 items passed, 340 s
   PASS  lvs          7 of 7 items passed, 470 s
   PASS  gatesim      22 of 22 items passed, 1384 s
   PASS  drc          3 of 3 items passed, 1431 s
   PASS  power        5 of 5 items passed, 1534 s
   PASS  routing      6 of 6 items passed, 1573 s
   OPEN  mutants      1 of 2 items passed, 1653 s
   PASS  ir           2 of 2 items passed, 1680 s
   FAIL  rtl          7 of 8 items passed, 2096 s
   PASS  parasitics   3 of 3 items passed, 2218 s
   PASS  electrical   13 of 13 items passed, 2218 s
   PASS  slack        39 of 39 items passed, 2220 s
   PASS  corners      11 of 11 items passed, 2220 s
   PASS  constrained  19 of 19 items passed, 2758 s
   PASS  clocks       22 of 22 items passed, 2758 s
   OPEN  sdc          20 of 22 items passed, 2759 s
   FAIL  exceptions   3 of 5 items passed, 2759 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL thirsk_sic (not signed off): 22 passed; failed: rtl, structure, crossings, exceptions; open: mutants, sdc, record; not applicable: frozen, antenna, rebuilt, levels, faults

2 Figures
=========

The main figures of the run are listed in the following table, beside
those of the first whole run.

=================================  ===========================  ===========================
Figure                             First whole run              Final layout
=================================  ===========================  ===========================
Setup slack, func SS               +27.5 ps                     +23.2 ps
Hold slack, SS/TT/FF, shift        -42.0 / -26.3 / -29.5 ps     +25.3 / +17.8 / +9.3 ps
Hold slack, SS/TT/FF, func         +22.7 / +11.2 / +7.4 ps      +25.3 / +17.8 / +9.3 ps
Setup slack, shift SS              +4,397 ps                    +4,377 ps
Mean clock arrival at SS           core 352.0, smp 354.7 ps     core 351.3, smp 348.9 ps
Clock skew, worst                  42.4 ps                      48.2 ps
Clock-pin slew at TT, worst        41.7 ps                      42.4 ps
Static drop VDD, VSS               2.43%, 1.48%                 1.04%, 1.48%
Router markers, DRC markers        41, 2                        0, 0
Power on the workload              114.6 mW                     114.4 mW
Cell area, utilization             8,969 um2, 53.4%             8,962 um2, 53.3%
=================================  ===========================  ===========================

The macro timing and power rest on the typical-only SRAM views, so the
slack figures that involve the macros and the drop are estimates.

3 Open items
============

Three checks stay open. The mutant check catches 25 of 30 mutants over all
modules, one fewer than the bar, and 15 of 20 in control logic, which
meets its bar. The five survivors change nothing that the specifications
define at the ports (signoff/pending gives each). The sdc check finds no
functional-mode budget for the scan ports in the specification's limits,
which budget them in the shift mode only, so scan_in and scan_out keep
their [0, 0] ns delays in the functional mode. The record check needs a
passing whole run before its figures are written.
