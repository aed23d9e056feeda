..
   ------------------------------------------------------------------
   eco2.rst  Release 1.3: metal ECO on the 1.2 spares
   ------------------------------------------------------------------

===========================================
Release 1.3: metal ECO on the 1.2 spares
===========================================

1 Cause
=======

Release 1.3 refuses writes to read-only registers with apb_pslverr and
reads ID 0x53494303 (interface specification, section 4.4). The base
layers of release 1.2 are taken as committed to masks, so the change had
to be made in wires and vias on the 1.2 database (9_spare), with the
spares of its APB group for the decode.

2 Fix
=====

The RTL patch (``eco/rtl_eco2.patch``) widens the bridge's 1.1 refusal
from a non-secure write to a write that is non-secure or goes to a
read-only word, and sets the ID. The decode refuses the 36 read-only
words with the unmapped words among and above them, 713 of 1,024 word
addresses, so that it fits in few gates. A bench of its own
(``make eco2-decode``) wrote to all 1,024 words and matched the bridge
against the gate form of the decode. It fails a copy whose decode takes
the bank window too.

The ECO script (``flow/eco2.tcl``, stage 10_eco2) found the two 1.1
gates that read apb_pprot[1] by name and by their pins, built the decode
from 13 free spares of apb1 next to their inputs, and moved both gates'
B pins to the decode's output. It found read-data bit 0's D pin on the
1.1 AND gate's output, checked that gate's inputs (the 1.0 mux output on
A, the ID select on B) and moved D back to the mux output. It routed the
27 nets it had touched and nothing else, and checked that every cell kept
its master, place and orientation. The stage's log gave:

.. code-block:: text

   eco2: 138061 cells in 9_spare, fill included
   eco2: spare_apb1_01    NAND2x1_ASAP7_75t_R    drives eco2_blocked
   eco2: the refusal gates read eco2_blocked
   eco2: bus_read_data[0] takes _056683_ again, around eco1_id_bit0
   eco2: function: route pass 0 leaves 0 nets with markers
   eco2: worst hold slack through the decode 91.0 ps at u_bridge.apb_pslverr$_SDFF_PP0_/D
   eco2: 13 spares used; every cell keeps its master, place and orientation

It needed one try. No hold repair was needed, so no spare buffer was
used.

3 Bench
=======

The bench patch (``eco/tb_eco2.patch``) expects the refusals and the new
ID, and adds a read-only sequence, which the protect run goes on with so
that the sign-off keeps twelve runs (the design check allows at most
twelve). It covers a secure, a non-secure and a one-byte write to each of
the 36 read-only registers after a MEASURE, SOLVE and APPLY have filled
them, each refused and read back unchanged, writes while the SOLVE runs
and after the APPLY, a secure write to every writable register, 16
unmapped offsets read and written, and 800 random accesses against a
model of the register map. Its report line:

.. code-block:: text

   random traffic: 416 reads, 113 writes accepted, 149 refused in the APB domain, 122 refused by the core

Three broken RTL copies fail the read-only run (``make eco2-bench-bad``):

.. code-block:: text

   iter_done_accepted: 128 errors; first: ITER_DONE during a SOLVE: no apb_pslverr on a secure write of 0x000000ff to 0x028
   floor_refused: 7 errors; first: writable FLOOR: apb_pslverr on a secure write of 0xffffffff to 0x020
   id_release_1_1: 3 errors; first: ID (0x000) reads 0x53494302, expected 0x53494303

The unit and core bench copies needed their own patch
(``eco/tb_benches_eco2.patch``): 9 of 14 failed on the 1.3 RTL with the
1.1 copies, on the changed rule and the ID. With it, ``make
benches-1.3`` passes 14 of 14, and ``make benches-1.3-bad`` shows the
bridge benches and the core bench failing on the 1.1 RTL.

4 Result
========

The sign-off run of stage 10_eco2 (``make signoff-run-eco2 RECORD=1``,
development build at commit 4ee5fdf, 3,081 s) ended:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 326 s
   PASS  equiv        6 of 6 items passed, 630 s
   PASS  slack        39 of 39 items passed, 1877 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS thirsk_sic_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check found the ports, pins, pin order, outline, clock tree
and base layers unchanged against 9_spare, with no cell added, moved,
removed or resized, and 27 nets rerouted. The project's own checks on
the run's parasitics passed, and each bad case failed. The figures
against release 1.1 are listed in the following table.

=======================================  =====================  =====================
Figure                                   Release 1.1            Release 1.3
=======================================  =====================  =====================
Setup, func, SS / TT / FF                +28.1 / +253.9 /       +28.1 / +253.5 /
                                         +306.7 ps              +305.6 ps
Hold, both modes, SS / TT / FF           +27.8 / +12.1 /        +27.8 / +12.1 /
                                         +9.8 ps                +9.8 ps
Hold through the decode, FF              (apb_pprot[1] path)    +88.4 ps
Setup at read-data bit 0, SS             +46.6 ps (through the  +111.2 ps
                                         1.1 gate, ECO stage)
Insertion at SS, core_clk / smp_clk      358.8 / 356.8 ps       358.8 / 356.8 ps
Skew, worst domain and corner            36.8 ps                36.8 ps
Macro clock pins early at FF             28.7 to 48.7 ps        28.7 to 48.7 ps
Hold cells                               0.96%                  0.95%
SLVT share                               6.4%                   6.3%
Static drop, VDD / VSS                   1.05% / 1.44%          1.05% / 1.44%
Power on the workload at TT              114.39 mW              114.39 mW
Coverage, lines / branches               99.1% / 99.2%          99.1% / 99.2%
Mutants, all / control                   26 of 30 / 16 of 20    26 of 30 / 16 of 20
Iteration, port figure                   1,342 cycles           1,342 cycles
=======================================  =====================  =====================

Every worst path of every mode, corner and check is the same path as in
1.1, with its slack within 1.2 ps. The mask list against 9_spare lists
V1 and M2 to M6 (design specification, section 19.4).

The worst path of each clock, setup at SS and hold at FF in the
functional mode, from the run's reports (``scripts/path_excerpt.py``),
is given below. The group named path holds the sample-side reset status
into the core's synchronizer, which set_max_delay bounds. Each is the
same path as in 1.1's sign-off run of the clean run of commit 97cd580,
with the same slack to 0.1 ps but apb_clk's setup (3,508.0 ps there).

.. code-block:: text

   setup, SS
   group core_clk: slack 28.1 ps
     start u_core.u_solver.u_cordic.vector_stage[0][17]$_DFF_P_
     end   u_core.u_solver.u_cordic.vector_stage[1][56]$_DFF_P_
   group smp_clk: slack 109.2 ps
     start u_tap_out.coefficients[23]$_SDFF_PP0_
     end   u_canceller.product_i_s2[1][25]$_DFF_P_
   group path: slack 205.6 ps
     start u_smp_reset.reset_stage[1]$_DFF_P_
     end   u_core.u_smp_sync.stage[0][0]$_DFF_P_
   group apb_clk: slack 3507.4 ps
     start u_bridge.request_word[49]$_DFF_P_
     end   scan_out[7] (output port clocked by apb_clk)
   hold, FF
   group apb_clk: slack 9.8 ps
     start apb_pwdata[19] (input port clocked by apb_clk)
     end   u_bridge.request_word[23]$_SDFF_PP0_
   group core_clk: slack 12.2 ps
     start u_core.u_solver.g_weight[27].value[15]$_SDFF_PP0_
     end   u_core.u_solver.g_weight[25].value[15]$_SDFF_PP0_
   group smp_clk: slack 12.7 ps
     start u_canceller.valid_s2$_SDFF_PP0_
     end   u_capture.tx_high[28]$_DFF_P_

5 Not checked
=============

The sign-off above ran on the development build. The clean whole run of
commit 9268fd4 signed 10_eco2 off again on the same bytes with the
record unchanged (``runs/signoff_sp_eco2.rst``); the release runs of 1.2
and 1.3 are still to come, and with them the comparison with the
released 1.2 GDS. The decode's timing at the SoC's APB inputs was timed
only in the block. The bench does not time the refusal of the unmapped
offsets, because the interface specification leaves open whether the
bridge or the core refuses them. The macro views are typical only, so
drop, power and the macro clock window remain estimates.
