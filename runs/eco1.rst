..
   ------------------------------------------------------------------
   eco1.rst  Release 1.1 ECO on the signed-off 1.0 layout
   ------------------------------------------------------------------

=====================================
Release 1.1 ECO on the 1.0 layout
=====================================

1 Change
========

Release 1.1 refuses non-secure APB writes and reads ID 0x53494302
(interface specification, section 4.3, and design specification, section
15). The RTL change is ``eco/rtl.patch`` (bridge refusal term, request-word
staging mask, ID constant, apb_pprot[1] to the bridge), the bench change
``eco/tb.patch`` (apb_pprot[1] held low but for requested non-secure
transfers, ID 0x53494302 and the run ``protect``). ``make eco1-copy``
applies both to a copy in ``build/eco1``, whose synthesis with the 1.0
script gives 51,993 cells as the sign-off counts them (50,892 for 1.0).

``flow/eco1.tcl`` patches the routed 7_eco database by hand into stage
8_eco1. It locks the 60,077 cells of 7_eco other than fill, adds the 13
cells of the following table, legalizes them, puts the fill back and routes
only the 41 nets they touch.

=========================  ======================  ===========================================  ===============
Cell                       Type                    Function                                     Place (um)
=========================  ======================  ===========================================  ===============
eco1_pprot1_port           HB1xp67_ASAP7_75t_R     apb_pprot[1] port buffer, as apb_pwrite's    180.0, 2.2
eco1_secure_write          NAND2x1_ASAP7_75t_R     NOT (apb_pwrite AND apb_pprot[1])            120.7, 3.0
eco1_allowed_and           AND2x2_ASAP7_75t_R      NOT refusal, for the 3 functional loads of   108.9, 5.1
                                                   the core reset status (its scan link stays)
eco1_stage_allowed         NAND3x1_ASAP7_75t_R     non-secure write outside an APB reset        109.9, 3.2
eco1_request_enable_and    AND2x2_ASAP7_75t_R      request-word clock gate enable mask          113.0, 4.9
eco1_id_word_low, _high    AND5x1_ASAP7_75t_R      read word 0                                  105.6, 68.6 and
                                                                                                107.0, 65.9
eco1_id_idle               AND3x1_ASAP7_75t_R      a read, no bank or weight read pending       108.6, 57.0
eco1_id_valid              INVx1_ASAP7_75t_R       request valid                                106.7, 67.0
eco1_id_not_selected       NAND4xp75_ASAP7_75t_R   NOT ID read                                  106.8, 61.6
eco1_id_selected           INVx1_ASAP7_75t_R       ID read                                      100.2, 48.3
eco1_id_bit0               AND2x2_ASAP7_75t_SL     read data bit 0 without ID                   104.8, 46.2
eco1_id_bit1               AO21x2_ASAP7_75t_SL     read data bit 1 with ID, outside core reset  65.2, 50.2
=========================  ======================  ===========================================  ===============

The ECO's cells are marked in the picture below (``make
doc/eco1_layout.png``).

.. image:: ../doc/eco1_layout.png
   :width: 600

2 How it got there
==================

Three tries were needed, each judged on the ECO's own routed extraction
and then by the sign-off's equivalence and frozen checks.

The first placed every new cell at the mean of the cells it connects to.
The AO21 of bit 1 then sat between the two read-data flip-flops, which lie
40 um apart, and drove a long wire: setup at SS through it was -83.9 ps.
Both bits' old next states arrive late from the mux, so in the second try
each bit's gate stands at its own flip-flop, in SLVT, and bit 1 takes the
core reset from the nearest copy of the reset net instead of bit 0's late
next state. Setup through the new cells became +46.6 ps.

The sign-off's equivalence then found 48 request-word registers whose
next states differed: the clock gate's enable also holds the APB reset,
which opens the clock for the word's synchronous reset, and the mask had
cut that term too. The third try masks the enable with a NAND3 that
includes the APB reset status, and equivalence and the frozen checks pass.
A netlist cannot hold a cell and a net of the same name, which the
structure check found once; the script now refuses a taken name.

3 Frozen figures
================

The sign-off's frozen check compares 8_eco1 with 7_eco. Its figures are
listed in the following table.

=================  =====  ======
Figure             Value  Goal
=================  =====  ======
cells_added        13     <= 150
cells_removed      0
cells_resized      0
cells_moved        0      0
nets_rerouted      41
=================  =====  ======

Ports, pins, pin order, outline, clock tree and placement are unchanged.
No cell was added for hold: the new paths' worst hold in the ECO's own
three-corner session is +36.5 ps (bus_read_data[1] at FF) and +65.7 ps
on the APB side (request_toggle, from apb_pprot[1]), above the 15 ps
margin of the script. In the 1.1 hand-off views, timed in a plain OpenSTA
session with the stand-alone functional SDC (``scripts/port_slack.tcl``),
the apb_pprot[1] input has the following slack, against the block's worst
hold of +9.773 ps on apb_pwdata[19].

======  ===========  =========  ===========================
Corner  Setup (ps)   Hold (ps)  Hold end
======  ===========  =========  ===========================
SS      +4,057.6     +216.8     u_bridge.apb_pslverr
TT      +4,219.9     +137.5     u_bridge.apb_pslverr
FF      +4,310.3     +98.2      u_bridge.state[2]
======  ===========  =========  ===========================

4 Timing
========

The slack of each mode and corner, before (7_eco) and after (8_eco1),
from the sign-off runs' slack items, is listed in the following table in
ps. Setup here includes the output ports.

=======  ======  ===================  ===================
Mode     Corner  Setup before, after  Hold before, after
=======  ======  ===================  ===================
func     SS      +28.1, +28.1         +27.8, +27.8
func     TT      +252.8, +253.9       +12.1, +12.1
func     FF      +306.1, +306.7       +9.8, +9.8
shift    SS      +4,430.8, +4,430.7   +27.8, +27.8
shift    TT      +4,536.2, +4,536.1   +12.1, +12.1
shift    FF      +4,592.9, +4,592.8   +9.8, +9.8
=======  ======  ===================  ===================

The worst paths keep their ends: setup at SS in the CORDIC, hold at FF on
the apb_pwdata[19] input (+9.773 ps against +9.782 in 1.0).

5 Hold cells and other own checks
=================================

The own checks on 8_eco1 give the same hold cells as 7_eco, since the ECO
added none: 1,457 cells, 85.9 um2, 0.96% of 8,955.9 um2 (scan links
0.79%, ports 0.08%, other 0.09%). The SLVT share is 6.4% (3,590 of
56,437 cells). The floorplan and scan rules pass, every chain flushes on
the ECO's netlist, the clock report misses no target in either mode at any
corner, and the four-state run passes on the patched RTL.

6 Not checked
=============

The bench's unit and core benches (``tb/unit``, ``tb/core``) are not
patched and still expect 1.0 (the core bench expects ID 0x53494301, and the
bridge unit bench leaves the new input open). They run only on the 1.0
RTL. The sign-off's mutant draw placed no mutant in the new bridge logic;
hand-made mutants of it were run against the protect run only, and the
three that change behaviour only when apb_pprot or apb_pwrite change
within a transfer (undefined in the interface specification) survive.
