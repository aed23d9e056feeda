..
   ------------------------------------------------------------------
   integration.rst  Notes for chip integration
   ------------------------------------------------------------------

============================
Thirsk-SIC integration notes
============================

1 Block
=======

Thirsk-SIC is delivered as one hard block, ``thirsk_sic``, for the ASAP7
kit. The radio-unit SoC places four instances, one per antenna pair, each
in a slot between the converter interface (west) and the DFE (east). The
ports and registers are specified in the Thirsk-SIC interface
specification, and the design in the Thirsk-SIC design specification.

2 Hand-off views
================

The views are built by ``make handoff`` from the committed sources and
are listed in the following table.

==================  ============================================================
View                Contents
==================  ============================================================
GDS                 Routed block with fill, macros as the kit's abstracts
LEF                 Abstract with pins on their sides and obstructions on M1 to M7
Liberty             One timing view per corner (SS, TT, FF), written one corner
                    per session from constraints without port driving cells
Netlist             Final Verilog netlist with scan chains and lockup latches
SPEF                Extracted parasitics per corner
SDC                 constraints/thirsk_sic_func.sdc and thirsk_sic_shift.sdc
==================  ============================================================

The SRAM macros' Liberty has a typical view only. Every timing or power
figure that rests on the macros is therefore an estimate, and the block's
own constraints derate the macros by 10%.

3 Clocks and resets
===================

The block has three clock inputs, core_clk (north), smp_clk (west) and
apb_clk (south), which are asynchronous to each other in functional mode.
The trees of core_clk and smp_clk are built to a mean insertion delay of
350 ps at SS, so that the SoC can balance the four instances with their
neighbours. apb_clk has no insertion target. In scan shift, one 100 MHz
tester clock must drive all three clock ports.

Each domain has its own active-low reset, which may be asserted
asynchronously and is released inside the block through a synchronizer.
Every reset must be held low for at least 64 ns with all three clocks
running. The effect of each reset alone is given in the interface
specification, section 7.

4 Timing at the ports
=====================

The port budgets that the block is signed off against are listed in the
following table. Delays count from the mean arrival of the port's clock
at the block's registers, so the SoC's timing must use the insertion
delay of the delivered block.

==========================  ======  ===============  ================
Ports                       Mode    Input (ns)       Output (ns)
==========================  ======  ===============  ================
rx_*, txref_*, slot_sync    func    0.10 to 0.80
tap_*                       func                     0.00 to 0.90
canc_*                      func                     -0.05 to 0.90
apb_*                       func    0.0 to 3.2       0.0 to 3.2
every port                  shift   0.0 to 4.0       0.0 to 4.0
==========================  ======  ===============  ================

The DFE captures canc_iq with 50 ps of hold, which the negative minimum
output delay covers. The latency from rx_iq to canc_iq is exactly seven
smp_clk cycles, which the DFE's delay compensation assumes.

5 Power
=======

The supplies are VDD and VSS, on an M8 and M9 mesh. The block expects the
SoC's bumps on a 50 um grid for each rail, with the VSS grid offset by
25 um in both axes, so that eight bumps of each rail fall over the block,
each landing on a 16 um square of M9. The block's own static drop is
budgeted at 2% of the typical supply on each rail. In the SoC, that share
adds to the drop above the block.

6 Scan
======

The block has eight scan chains from scan_in[i] to scan_out[i] on the
south edge, ordered by clock domain with a lockup latch at each change of
domain. The kit's scan flip-flop has an inverting output, so a chain
inverts data an even or odd number of times as its length and latches
give. The chain lengths and polarities are in the scan report that
``make scan-flush`` writes. scan_en must be held low in functional mode.

7 Software
==========

A calibration first loads the 14 tap responses into the seven response
banks through the bank window. A measurement (MEASURE) then captures one
or more snapshots at slot boundaries, and a solve (SOLVE) normalizes the
spectrum and fits the RF and digital taps. The result reaches the RF
canceller and the digital FIR at the next slot_sync after APPLY, or at
once when SOLVE_CFG.AUTO_APPLY is set. A second SOLVE on the same
measurement continues the fit from the current weights.
