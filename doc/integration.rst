..
   ------------------------------------------------------------------
   integration.rst  Notes for chip integration
   ------------------------------------------------------------------

============================
Thirsk-SIC integration notes
============================

1 Block
=======

Thirsk-SIC is delivered as one hard block, ``thirsk_sic``, in the ASAP7
kit. The radio-unit SoC places four instances, one per antenna pair, each
between the converter interface on its west side and the DFE on its east
side. The final layout holds 56,424 standard cells (56,437 in release
1.1) and 13 SRAM macros. The ports and registers are specified in the
Thirsk-SIC interface specification and the design in the Thirsk-SIC
design specification.

Release 1.1 (stage 8_eco1) is the 1.0 layout (stage 7_eco) with 13 cells
added by an ECO. It refuses non-secure APB writes, reads apb_pprot[1] for
that, and reads ID 0x53494302 (interface specification, section 4.3).
Outline, pins, supply, clock trees, scan chains and every 1.0 cell are
unchanged, so the figures below hold for both releases unless a table
says otherwise. apb_pprot[1] is timed with the other APB inputs (section
6.1), and the 1.1 timing views add its arcs (section 9.5).

The G12 grade is the function of release 1.1 with core_clk at 1.2 GHz,
laid out anew in the slot of release 1.1 (design specification, section
16). Section 10 gives what an integrator changes for it. The C60
derivative is release 1.1 laid out anew in a smaller outline (design
specification, section 17), and section 11 gives what changes for it.
Releases 1.2 and 1.3 are the 1.1 layout with spare cells, and the
first metal revision on them, and section 12 gives what changes for
each. Release 1.4 is release 1.3 with a mend of the crossings' reset
behaviour, laid out anew in the same slot, and section 13 gives what
changes for it. The measured figures of sections 3 to 9 are those of
releases 1.0 and 1.1, not of the grade, the derivative or 1.4.

The figures in these notes come from the runs in the following table.
Each table names its run.

==================  ====================================================================
Run                 What it is
==================  ====================================================================
hand-off run        ``make handoff`` in a clean checkout of commit c24f040, with the
                    final layout rebuilt there from committed files (stage 7_eco, core
                    222.48 um by 111.24 um), and the clock and hold reports it runs
sign-off run        The whole sign-off of the same layout in the same checkout
                    (``make signoff``, SIGNOFF PASS), for the static drop and the power
1.1 hand-off run    ``make handoff-1.0 handoff-1.1`` in a clean checkout of commit
                    0b7ffa8, where both layouts were rebuilt (7_eco byte for byte as in
                    the hand-off run) and signed off, with the hand-off scripts of
                    commit bfd88b9, each release on the SPEF of its own sign-off run
annotation check    ``scripts/check_sdc.py`` with its check of the drivers without
                    parasitics (section 9.4), run again on the views of both releases
                    that the 1.1 hand-off run built
==================  ====================================================================

2 Outline and pins
==================

The block is a rectangle with its origin at the lower-left corner of the
die, and it must be placed in R0 so that its supply pins meet the SoC's
bump lattice (section 3). Its outline is given in the following table
(hand-off run).

==============  ====================  ========================================
Figure          Value                 Note
==============  ====================  ========================================
Die             226.80 x 115.56 um    LEF SIZE, 26,209 um2
Core            222.48 x 111.24 um    2.16 um inside the die on every side
Signal pins     332                   on the die edge, 0.024 um wide
Routing layers  M1 to M7              M8 and M9 carry the supply mesh only
==============  ====================  ========================================

The signal pins lie on the sides that the interface specification,
section 2.1, gives. Their layers and spans, read from the abstract, are
listed in the following table (hand-off run).

=====  =====  =====  ================  ==================================================
Side   Layer  Pins   Span (um)         Ports
=====  =====  =====  ================  ==================================================
North  M5     2      x 97.6 to 117.6   core_clk, core_rst_n
West   M4     190    y 34.7 to 80.0    smp_clk, smp_rst_n, rx_*, txref_*, slot_sync,
                                       tap_code, tap_strobe
South  M5     107    x 2.0 to 224.8    apb_*, scan_en, scan_in, scan_out
East   M4     33     y 2.4 to 45.5     canc_iq, canc_valid
=====  =====  =====  ================  ==================================================

The scan inputs are spread along the whole south edge.

3 Supply
========

3.1 Pins and mesh
-----------------

The supplies are VDD (0.7 V typical) and VSS. The abstract gives each rail
as one pin that holds the M8 and M9 straps of the block's mesh and the
pieces of M9 strap under each bump landing. The mesh is listed in the
following table (hand-off run).

=====  ==========  =====  =====  ===========  ==========  ==========
Layer  Direction   Width  Pitch  VSS offset   VDD straps  VSS straps
=====  ==========  =====  =====  ===========  ==========  ==========
M9     vertical    1.5    5.0    2.5          44          43
M8     horizontal  1.5    5.0    2.5          22          21
=====  ==========  =====  =====  ===========  ==========  ==========

Widths, pitches and offsets are in microns. The abstract blocks every
layer that the block uses (M1 to M9) over the whole die, and the signal
pins are reached at the die edge. The straps are cut out of the M8 and M9
obstructions, so that the SoC's grid can join them, and the 1 um gaps
between them stay obstructed.

3.2 Bumps
---------

The grid is designed for the SoC's bumps on M9, one 50 um lattice for VDD
and another for VSS offset by 25 um in both axes (design specification,
section 11). Each bump lands on a 16 um square over three straps of its
rail, and the block's pins of that rail are the three 1.5 um by 16 um
strap pieces under the square. The other rail's straps pass between them
under the same square, so the bump's connection must contact the pin
pieces alone. The bump centres in block coordinates are listed in the
following table (hand-off run).

=====  ==================================  ==============  =====  ==========
Rail   x (um)                              y (um)          Bumps  Pin pieces
=====  ==================================  ==============  =====  ==========
VDD    25.90, 75.90, 125.90, 175.90        20.28, 70.28    8      24
VSS    50.90, 100.90, 150.90, 200.90       45.28, 95.28    8      24
=====  ==================================  ==============  =====  ==========

The lattice is centred on the die. An instance must therefore be placed
with its origin 25.90 um west and 20.28 um south of a VDD bump, and the
four instances must stand a multiple of 50 um apart in each axis (250 um
side by side leaves a 23.2 um gap).

3.3 Drop and power
------------------

The block's own static drop and power are listed in the following table
(sign-off run). The power is that of the sign-off's workload in
functional mode at TT.

=======================  ======================================  ===================
Figure                   Sign-off run                            Limit or plan
=======================  ======================================  ===================
Static drop, VDD         1.05% (7.33 mV at u_core.u_resp5)       2% of 0.7 V (14 mV)
Static drop, VSS         1.44% (10.1 mV at u_core.u_resp0)       2% of 0.7 V (14 mV)
Power on the workload    114.4 mW                                about 120 mW
=======================  ======================================  ===================

The drop is measured with the sources on the strap points under each
16 um landing, so the drop of the SoC's grid above the bumps adds to it.
The sign-off puts 96.1 mW of the power in the 13 macros. That share is an
estimate, because the SRAMs have a typical view only, and the drop rests
on it.

4 Clocks
========

4.1 Clock ports
---------------

The three clocks are asynchronous to each other in functional mode. In
scan shift one 100 MHz tester clock drives all three ports. The clock
ports are listed in the following table.

=========  =====  ===================  =============  ==============
Clock      Side   Source               Period, func   Period, shift
=========  =====  ===================  =============  ==============
core_clk   north  SoC core PLL         0.941176 ns    10 ns
smp_clk    west   Converter PLL        2.034505 ns    10 ns
apb_clk    south  Peripheral clock     8.0 ns         10 ns
=========  =====  ===================  =============  ==============

4.2 Insertion delays
--------------------

Each clock has its own tree, rooted at its port. The SoC should clock the
registers that exchange data with the block at the block's mean
insertion, so that the port budgets of section 6 hold as written. The
insertion delays from each port to the block's flip-flops are listed in
the following table (hand-off run, clock report in functional mode). The
mean and the range are over every flip-flop of the domain, without
derates.

=========  ======  =========================  =========================  =========================
Clock      Flops   SS mean, range (ps)        TT mean, range (ps)        FF mean, range (ps)
=========  ======  =========================  =========================  =========================
core_clk   9,172   361.0, 342.9 to 380.8      251.7, 239.8 to 263.8      190.3, 180.6 to 198.9
smp_clk    1,711   357.8, 348.7 to 367.4      248.4, 243.9 to 255.0      186.4, 181.4 to 192.2
apb_clk    96      155.7, 154.1 to 156.7      106.5, 105.1 to 107.5      79.2, 78.0 to 80.9
=========  ======  =========================  =========================  =========================

Skew is at most 37.9 ps (core_clk at SS), against the 80 ps limit. The
timing views carry each tree as a clock tree path over every sink, the
macros' clock pins included, which are clocked early. Its range at a
20 ps transition at the port is listed in the following table (hand-off
run).

=========  ==================  ==================  ==================
Clock      SS (ps)             TT (ps)             FF (ps)
=========  ==================  ==================  ==================
core_clk   262.0 to 385.0      185.7 to 269.6      140.9 to 206.9
smp_clk    331.2 to 392.7      232.1 to 268.1      175.1 to 200.5
apb_clk    120.4 to 150.8      86.3 to 103.2       66.2 to 77.5
=========  ==================  ==================  ==================

The views also give a minimum period of 919.3 ps for core_clk,
1,949.3 ps for smp_clk and 680.2 ps for apb_clk at SS (hand-off run).
The core_clk figure lies 21.9 ps below the 941.2 ps period. These periods
cover the internal paths from and to the macros too, whose timing is an
estimate (section 9).

5 Resets
========

Each domain has its own active-low reset, which may be asserted
asynchronously and is released inside the block through a synchronizer
of the domain's clock. The reset ports are listed in the following table.

==========  =====  ========  ======================================================
Port        Side   Domain    Requirement
==========  =====  ========  ======================================================
core_rst_n  north  core_clk  Low for at least 64 ns with all three clocks running
smp_rst_n   west   smp_clk   Low for at least 64 ns with all three clocks running
apb_rst_n   south  apb_clk   Low for at least 64 ns with all three clocks running
==========  =====  ========  ======================================================

The 64 ns cover the deepest handshake that a reset must clear, an APB
access in flight (design specification, section 3.3). A domain is in
reset from at most two edges of its clock after its pin falls until four
edges after it rises.

The resets may be asserted and released in any order, because every
crossing absorbs a reset in either order and no reset changes a word
that the other domain can still take (design specification, section
5.3). Software must not access the block until four core_clk and three
apb_clk cycles (about 28 ns) after core_rst_n rises, because an earlier
access may complete with apb_pslverr (interface specification, section
7.2). In scan shift
the three resets are held high.

The constraints bound each reset's path inside the block to one period of
its own clock, with no hold check, so the SoC need not time the reset
pins against the clocks.

6 Port budgets
==============

6.1 Functional mode
-------------------

The budgets are the input and output delays outside the block, counted
from the mean arrival of the port's clock at the block's registers.
Counted from the clock edge at the block's clock port, each budget is
therefore later by the mean insertion of section 4.2 at the same corner.
The SoC's own launching or capturing registers, clocked at that mean
insertion, keep the budget for their whole path. The budgets of the
functional mode are listed in the following table, from the hand-off's
functional-mode constraints.

=====================================  =========  ====================  ====================
Ports                                  Clock      Input, min to max     Output, min to max
=====================================  =========  ====================  ====================
rx_iq, rx_valid, txref_iq,             smp_clk    0.10 to 0.80 ns
txref_valid, slot_sync
tap_code, tap_strobe                   smp_clk                          0.00 to 0.90 ns
canc_iq, canc_valid                    smp_clk                          -0.05 to 0.90 ns
apb_paddr, apb_psel, apb_penable,      apb_clk    0.0 to 3.2 ns
apb_pwrite, apb_pwdata, apb_pstrb,
apb_pprot
apb_prdata, apb_pready, apb_pslverr    apb_clk                          0.0 to 3.2 ns
scan_in[0], scan_in[1]                 smp_clk    0 to 1.017 ns
scan_in[2] to scan_in[7]               core_clk   0 to 0.471 ns
scan_out[0]                            smp_clk                          0 to 1.017 ns
scan_out[1] to scan_out[6]             core_clk                         0 to 0.471 ns
scan_out[7]                            apb_clk                          0 to 4.0 ns
scan_en                                --         held at 0
=====================================  =========  ====================  ====================

The DFE captures canc_iq with 50 ps of hold, which the minimum output
delay of -0.05 ns covers. The scan ports carry no traffic in this mode,
but the SoC may share each with a test pin, so each is budgeted at half
the period of its chain's clock, input and output. The sign-off assumed
a BUFx2_ASAP7_75t_R at every input and 8 fF on every output. The timing
views leave the driver out, because a timing model would count it into
every arc.

6.2 Shift mode
--------------

In scan shift every data port is budgeted at 0 to 4.0 ns, input and
output, against the 10 ns tester clock of its chain or group, and
scan_en and the three resets are held high (the hand-off's shift-mode
constraints).

6.3 Port timing of the views
----------------------------

The functional-mode timing views give the clock-to-output delays in the
following table, at a 20 ps clock transition and 8 fF, as the earliest
and the latest delay over each group (hand-off run). Every output is
faster at FF than at TT and at TT than at SS, both early and late, which
shows that no view took the delays of another corner.

============  =====  ==============  ==============  ==============
Outputs       Pins   SS (ps)         TT (ps)         FF (ps)
============  =====  ==============  ==============  ==============
tap_code      120    488.5 to 595.0  338.7 to 402.6  253.3 to 294.7
tap_strobe    1      650.5 to 675.9  441.8 to 457.6  322.3 to 333.2
canc_iq       32     552.9 to 815.8  385.5 to 548.4  290.0 to 395.9
canc_valid    1      791.3 to 851.1  539.5 to 568.5  393.2 to 409.4
apb_prdata    32     273.3 to 361.0  188.0 to 243.4  138.4 to 175.8
apb_pready    1      284.7 to 396.1  195.1 to 268.1  142.8 to 195.8
apb_pslverr   1      271.0 to 291.3  186.7 to 197.6  137.6 to 144.1
scan_out      8      343.7 to 635.1  234.2 to 436.2  170.0 to 325.1
============  =====  ==============  ==============  ==============

The worst setup and hold at the inputs, at 20 ps clock and data
transitions, are listed in the following table (hand-off run). A negative
setup means that data may arrive after the clock edge at the port.

=================  =====  ===============  ===============  ===============
Inputs             Pins   SS setup, hold   TT setup, hold   FF setup, hold
=================  =====  ===============  ===============  ===============
rx_iq              32     -125.2, 267.5    -97.1, 191.3     -76.4, 146.6
rx_valid           1      -101.7, 228.1    -85.7, 164.5     -72.2, 128.0
txref_iq           32     -101.6, 268.6    -81.3, 191.3     -65.7, 146.5
txref_valid        1      194.1, 259.0     123.9, 182.6     86.1, 138.9
slot_sync          1      -83.0, 211.9     -73.6, 153.3     -63.7, 120.0
apb_paddr          10     25.6, 57.6       13.0, 44.3       6.6, 34.2
apb_psel           1      218.0, 58.1      140.5, 43.8      96.5, 32.3
apb_penable        1      125.8, 43.2      79.5, 33.7       57.8, 24.7
apb_pwrite         1      16.9, 59.5       7.5, 45.5        3.0, 34.9
apb_pwdata         32     32.4, 73.0       17.1, 54.0       9.7, 40.8
apb_pstrb          4      27.8, 60.2       14.3, 46.0       7.5, 35.2
scan_in            8      -71.1, 274.0     -65.3, 188.6     -62.9, 144.6
=================  =====  ===============  ===============  ===============

Values are in ps. The two low address bits and apb_pprot are unused and
have no check.

Release 1.1 differs from the table in two inputs, whose setup and hold
are listed in the following table (1.1 hand-off run, on sign-off's
parasitics). The other groups of 1.1 lie within 0.3 ps of those of 1.0 in
the same run.

=================  =====  ===============  ===============  ===============
Inputs, 1.1        Pins   SS setup, hold   TT setup, hold   FF setup, hold
=================  =====  ===============  ===============  ===============
apb_pwrite         1      284.7, 22.3      189.8, 19.6      140.2, 16.8
apb_pprot[1]       1      360.8, -112.0    241.9, -69.4     176.2, -45.4
=================  =====  ===============  ===============  ===============

7 Scan
======

The block has eight chains from scan_in[i] to scan_out[i]. The flip-flops
are ordered by domain (smp_clk, then core_clk, then apb_clk) and cut into
equal chains, so that a chain changes domain at most once. Each change
passes through a lockup latch (DLLx1) clocked by the launching domain. The
chains are listed in the following table, from the scan report of the
final layout's stitch stage, whose netlist the hand-off run checked.

=====  ======  ===============================  =============================  ==========
Chain  Length  Domains                          Lockup latch                   Polarity
=====  ======  ===============================  =============================  ==========
0      1,371   smp_clk                          none                           inverted
1      1,371   smp_clk 336, core_clk 1,035      scan_lockup_1 on smp_clk       inverted
2      1,371   core_clk                         none                           inverted
3      1,371   core_clk                         none                           inverted
4      1,371   core_clk                         none                           inverted
5      1,371   core_clk                         none                           inverted
6      1,371   core_clk                         none                           inverted
7      1,370   core_clk 1,278, apb_clk 92       scan_lockup_7 on core_clk      true
=====  ======  ===============================  =============================  ==========

The kit's scan flip-flop (SDFHx) has only an inverting output, so a chain
of odd length returns its data inverted. The hand-off netlist holds
10,967 scan flip-flops and the two lockup latches. The reset
synchronizers are not scanned (design specification, section 10).

scan_en enters on the south edge and reaches its 11,038 loads through a
buffer tree clustered by location. It must be held low in functional
mode. For shift, scan_en and the three resets are held high and the one
tester clock drives core_clk, smp_clk and apb_clk. Capture is not a
constrained mode of the block.

8 Hold cells
============

The hold-fixing cells of the final layout, by cause and by the corner
whose hold slack binds them, over both modes, are listed in the following
table (hand-off run, 8,954.6 um2 of standard cells).

==========  =========  =======  ======  ==========
Cause       FF (um2)   Total    Share   Plan
==========  =========  =======  ======  ==========
macro_pin   0.0        0.0      0.00%   3.0%
scan_link   70.4       70.4     0.79%   2.0%
crossing    0.0        0.0      0.00%   1.0%
port        7.2        7.2      0.08%   1.0%
other       8.2        8.2      0.09%   3.0%
total       85.9       85.9     0.96%   10.0%
==========  =========  =======  ======  ==========

No hold cell is bound at SS or TT. Of the 1,457 cells, 1,398 are the
kit's HB1 delay cell. SLVT cells are 3,588 of 56,424 (6.4%, against 25%).

9 Hand-off views
================

9.1 Building them
-----------------

Every view is built by ``make handoff`` from a final stage into a folder
of its release, and none is kept under version control.
``make handoff-1.0`` builds release 1.0 from 7_eco into
``build/handoff/1.0``, ``make handoff-1.1`` release 1.1 from 8_eco1 into
``build/handoff/1.1``, ``make handoff-g12`` the G12 grade (section 10),
and ``make handoff`` the release of the stage FINAL. The SPEF of each
corner is the sign-off run's own parasitics of the same layout
(``build/signoff/thirsk_sic`` for 1.0,
``build/signoff/thirsk_sic_eco1`` for 1.1), so the hand-off needs a
finished sign-off run of its stage. It stops at once, naming what is
missing, when the run's ``report.json`` or a corner's SPEF is missing or
when the run read another DEF than the stage's. The timing views, the
clock report and the hold report are written on the same parasitics.
The hand-off's own extraction is not used: it left the worst slack up to
5.5 ps from sign-off's (setup at SS), because it counts no via
resistance.

The target fails when any view is missing or empty, when the abstract's
pins differ from the database, when the clock-to-output of the views is
not ordered FF, TT, SS, or when the constraints fail the check of
section 9.3. ``make handoff-1.1`` then compares the 1.1 abstract and
timing views with those of 1.0 (section 9.5).

The views of release 1.0 are listed in the following table, with the
target that makes each. The sizes are those of ``make handoff-1.0`` in
the 1.1 hand-off run.

============================  ============  ========  =======  ==============  ==================================================
File                          Size (B)      Target    Stage    Corner          Contents
============================  ============  ========  =======  ==============  ==================================================
thirsk_sic.gds                85,195,222    gds       7_eco    all             Layout with fill; the SRAM macros are empty cells
thirsk_sic.lef                71,312        handoff   7_eco    all             Abstract: pins by side, used layers blocked, M8, M9 supply
thirsk_sic_SS.lib             843,866       handoff   7_eco    SS              Timing view, functional mode
thirsk_sic_TT.lib             921,926       handoff   7_eco    TT              Timing view, functional mode
thirsk_sic_FF.lib             892,656       handoff   7_eco    FF              Timing view, functional mode
thirsk_sic.v                  7,705,598     handoff   7_eco    all             Netlist with scan, without fill, decap and tap cells
thirsk_sic_SS.spef            98,803,115    handoff   7_eco    SS              Parasitics, the sign-off run's
thirsk_sic_TT.spef            98,803,115    handoff   7_eco    TT              Parasitics, the sign-off run's
thirsk_sic_FF.spef            98,803,115    handoff   7_eco    FF              Parasitics, the sign-off run's
thirsk_sic_func_SS.sdc        8,892         handoff   7_eco    SS              Func mode, stand-alone
thirsk_sic_func_TT.sdc        8,903         handoff   7_eco    TT              Func mode, stand-alone
thirsk_sic_func_FF.sdc        8,821         handoff   7_eco    FF              Func mode, stand-alone
thirsk_sic_shift_SS.sdc       1,669,439     handoff   7_eco    SS              Shift mode, stand-alone
thirsk_sic_shift_TT.sdc       1,669,450     handoff   7_eco    TT              Shift mode, stand-alone
thirsk_sic_shift_FF.sdc       1,669,368     handoff   7_eco    FF              Shift mode, stand-alone
thirsk_sic_sdc.rpt            957           handoff   7_eco    SS TT FF        The SDC in a plain session against sign-off
thirsk_sic_hold.rpt           763           handoff   7_eco    SS TT FF        Hold-cell area by cause and corner, both modes
thirsk_sic_clocks.rpt         7,098         handoff   7_eco    SS TT FF        Clock insertion, skew and macro offsets, functional mode
thirsk_sic_views.rpt          2,694         handoff   7_eco    SS TT FF        Port timing of the timing views
thirsk_sic_lef.rpt            489           handoff   7_eco    all             Abstract against the database
thirsk_sic_manifest.txt       --            handoff   7_eco    all             Sizes, stages and corners of the above
============================  ============  ========  =======  ==============  ==================================================

The GDS is merged by the layout's own ``gds`` target and copied as it is.
The timing views are written by the router, one corner per session, from
the functional constraints without driving cells. The views carry timing
only, with no power. The figures of sections 4.2, 6.3 and 8 were measured
by the hand-off run of commit c24f040, on the hand-off's own extraction.
On the sign-off run's parasitics the views' clock-to-output is up to
32 ps faster at SS (canc_valid) and the tree ranges up to 1.7 ps shorter;
``thirsk_sic_views.rpt`` and ``thirsk_sic_clocks.rpt`` give the figures of
each release.

9.2 Constraints
---------------

The constraints are delivered as one SDC file for each mode and corner,
``thirsk_sic_MODE_CORNER.sdc``. Each file stands alone: plain SDC
commands only, with no ``source``, no procedures and no variables, in the
kit's units (ps and fF). It is written in OpenROAD from the final DEF
with the corner's Liberty and SPEF loaded and the mode's SDC read
(``scripts/write_sdc.tcl``), and then arranged by
``scripts/sdc_tidy.py``: a banner, the clocks, the mode, drivers and
loads, derates, the port budgets by clock and interface, the resets and
the crossings.

The project's mode SDC count each port budget from the mean clock
arrival at the block's registers, through the sign-off helper
``at_mean_arrival``, which names the register clock pin nearest that
mean as ``-reference_pin``. The helper picks a different pin at each
corner for every clock, and the pins are not alike in latency: the SS
file's pins at TT leave the worst hold 4.8 ps from sign-off's, and the TT
file's pins at FF 2.1 ps. Hence one file per corner, each to be used
with that corner's Liberty and SPEF only. The banner of each file names
its three reference pins. OpenROAD's timer picks the same pins as
sign-off's. The helper's branch for the router leaves the macros among
the tree's sinks, and its pins left the worst setup of 1.1 at FF 1.3 ps
from sign-off's, so the router does not write these files.

In shift mode scan_en holds every clock gate's SE pin at 1. The kit's
ICG Liberty then passes only the falling edge of the clock, because the
condition of its falling arc turns off its default arc, and the
registers behind the 54 gates would lose their rising clock. Sign-off
mends the Liberty; the shift files hold the gates' SE pins at 0 instead,
which leaves each gate passing the clock as an open gate does. The pins
are held so while the reference pins are picked too, as in sign-off.
OpenSTA notes the clash with scan_en with one warning (1521) a gate.

9.3 Check in a plain timing session
-----------------------------------

``scripts/check_sdc.py``, run by the hand-off, times each mode at each
corner in an OpenSTA session of its own that reads only the kit's
Liberty of the corner (macros included), the views' netlist, the views'
SPEF of the corner and the hand-off SDC. Like sign-off, the session
checks recovery, removal and gated clocks. The worst setup and hold
slack must lie within 1 ps of the sign-off run's figures in its
``report.json`` (``setup_slack_MODE_CORNER_ns`` and
``hold_slack_MODE_CORNER_ns``). The check fails on any error, on any
warning but the kit's Liberty warning 1212 and the clock gates' 1521, on
a missing file or figure, on a larger difference, and on a loaded net
without parasitics (section 9.4). Its report, ``thirsk_sic_sdc.rpt``,
gives one line per mode, corner and check, and then the drivers without
parasitics by kind. The figures of both releases (1.1 hand-off run) are
listed in the following table, in ps, with the plain session's
difference from sign-off.

======  ======  ======  =========  =========  =========  =========
Mode    Corner  Check   1.0        1.0 diff   1.1        1.1 diff
======  ======  ======  =========  =========  =========  =========
func    SS      setup   28.116     +0.000     28.107     +0.000
func    SS      hold    27.776     +0.000     27.776     +0.000
func    TT      setup   252.791    +0.000     253.894    +0.000
func    TT      hold    12.053     +0.000     12.062     -0.000
func    FF      setup   306.127    +0.000     306.718    -0.001
func    FF      hold    9.782      +0.000     9.773      +0.000
shift   SS      setup   4430.836   -0.000     4430.725   -0.000
shift   SS      hold    27.776     +0.000     27.776     +0.000
shift   TT      setup   4536.157   +0.000     4536.068   -0.000
shift   TT      hold    12.053     +0.000     12.062     -0.000
shift   FF      setup   4592.891   +0.001     4592.825   +0.000
shift   FF      hold    9.782      +0.000     9.773      +0.000
======  ======  ======  =========  =========  =========  =========

``make handoff-sdc-bad`` gives the functional file at TT the apb_clk
reference pin of the SS file, and the check must fail it.

9.4 Drivers without parasitics
------------------------------

The plain session of section 9.3 read every SPEF without a partly
annotated driver, but found 341 drivers without parasitics in 1.1 and
342 in 1.0, in every mode and corner (1.1 hand-off run). None of them
drives a pin. They are listed by kind in the following table (annotation
check).

==================================  ====  ====  ==============================================
Driver                              1.0   1.1   Examples
==================================  ====  ====  ==============================================
Full adder carry (FAx1 CON) on a    336   336   _057347_/CON, _057351_/CON
net of its own
Full adder sum (FAx1 SN), not       1     1     _096585_/SN
connected
Input port without a load           5     4     apb_paddr[0], apb_paddr[1], apb_pprot[0],
                                                apb_pprot[2], and apb_pprot[1] in 1.0
Total                               342   341
==================================  ====  ====  ==============================================

These need no parasitics. Synthesis left the full adders' other output
unused, and the router draws no wire for a net of one pin, so extraction
writes no net for it. The unused inputs are address bits 1:0 and the
protection bits that the block ignores (interface specification, section
4.1), so 1.1, which reads apb_pprot[1], has one fewer. The kit's Liberty
times each output of a cell on its own load, so an unused output changes
no delay, and an input port without a load has no pin capacitance in the
timing views. The SPEF of 1.1 names all of the DEF's nets of two or more
pins and no other (62,362 of 62,702, the other 340 being those of the
table), so no net was renamed or left out. The nets of its 272 tie cells
are annotated, no fill, decap or tap cell is in the netlist, and the
11,316 instances with escaped names (such as the reset synchronizers'
flip-flops) connect through the SPEF's name map. The views were
therefore left as they are.

The check keeps this so for every hand-off, the G12 grade's included.
The session lists each driver without parasitics and counts its loads.
The check fails on any such driver with a load, on a driver annotated for
only some of its loads, and when the listing is missing. The slack alone
would not show a net left out that lies off the worst paths.
``make handoff-spef-bad`` leaves the net of apb_pwrite out of the TT
SPEF, and the check must fail it. On the 1.1 views both worst slacks at
TT then stay at sign-off's (annotation check).

9.5 Release 1.1 against 1.0
---------------------------

``make handoff-1.1`` compares the two releases' views and writes both
reports into the 1.1 folder. ``scripts/compare_lef.py`` fails unless the
abstracts have the same outline, the same pins with the same direction,
use and shapes (layer and rectangle), supply pins included, and the same
obstructions (``thirsk_sic_lef_compare.rpt``). ``scripts/compare_lib.py``
lists, per corner, the pins and timing arcs added or removed, such as
the setup and hold arcs of apb_pprot[1], and the pin capacitances that
changed (``thirsk_sic_lib_compare.rpt``). In the 1.1 hand-off run the
abstracts are alike (334 pins, 510 pin shapes, 363 obstruction shapes),
and the timing views differ at every corner in the following only: the
setup and hold arcs of apb_pprot[1] from apb_clk are added, apb_pprot[1]
gains a pin capacitance (0.47, 0.48 and 0.50 fF at SS, TT and FF), and
those of apb_clk and scan_en grow by 0.006 fF and 0.011 fF. The other
215 arcs (216 at FF) keep their type and change only in their tables.

9.6 Typical macro views
-----------------------

The SRAM macros have a typical view only, which the constraints derate by
10% at every corner. Every output is driven by a flip-flop, apb_pready
through one NOR2, so the clock-to-output figures of section 6.3 do not
pass through a macro. The figures that rest on the macros' typical views
are listed in the following table.

=======================  ==========================================================
View                     Figures that rest on the macros' typical views
=======================  ==========================================================
Timing views             Minimum periods, and any input check that ends at a macro
Constraints              The 10% macro derates, which stand for the missing corners
Hold report              The macro_pin row
Clock report             The macro clock offsets, through the macros' pin loads
Sign-off run             Power and static drop (section 3.3)
=======================  ==========================================================

The GDS, abstract, netlist and SPEF do not depend on them.

10 G12 grade
============

10.1 What changes
-----------------

The G12 grade takes the slot of release 1.1 with the same function, die,
core, pins and pin order, and runs core_clk at 1.2 GHz (0.833333 ns).
Its cells, macro places, clock trees and scan chains are new (design
specification, section 16). An instance of the grade is placed as an
instance of 1.1 is, and the SoC's routing to its pins stays. The views
that an integrator replaces with the grade's are listed in the following
table.

==============  ==================================================================
View            G12 grade
==============  ==================================================================
GDS             The grade's own layout
Abstract        The pins of 1.1 with the supply pins, over the obstructions of
                the grade's own layout (section 10.3)
Timing views    New at SS, TT and FF, written on the grade's layout and
                constraints
Netlist         New, from the grade's own synthesis, with its own scan chains
SPEF            The parasitics of the grade's own sign-off run
SDC             New for each mode and corner, the functional mode at
                core_clk 0.833333 ns
==============  ==================================================================

The outline and pins of section 2, the supply pins, mesh and bumps of
section 3, smp_clk and apb_clk, the resets of section 5 and the shift
mode of section 6.2 are those of the releases. So is every port budget of
section 6.1 but those that the constraints derive from core_clk's period,
which are listed in the following table with the other functional
constraints that follow it.

======================================  ===============  ===============
Constraint                              1.0 and 1.1      G12
======================================  ===============  ===============
core_clk period                         0.941176 ns      0.833333 ns
scan_in[2] to scan_in[7], input         0 to 0.471 ns    0 to 0.417 ns
scan_out[1] to scan_out[6], output      0 to 0.471 ns    0 to 0.417 ns
core_rst_n release, maximum delay       0.941 ns         0.833 ns
Crossings to and from core_clk,         0.941 ns         0.833 ns
maximum delay
======================================  ===============  ===============

The clock uncertainties are unchanged. The reference pins of the port
budgets are picked on the grade's own clock trees, so each SDC names its
own, and each still holds for its corner only (section 9.2).

10.2 Building the views
-----------------------

``make handoff-g12`` builds the grade's views into ``build/handoff/g12``
as a release's are built (section 9.1), from stage 7_eco of the
grade's own layout folder, ``build/g12/flow``, and on the SPEF of its own
sign-off run, ``build/signoff/thirsk_sic_g12``. It stops at once when
either is missing. Every step reads the grade's constraints
(``thirsk_sic_g12_func.sdc``, ``thirsk_sic_g12_shift.sdc`` and
``thirsk_sic_g12_views.sdc``), which read the 1.0 files with core_clk's
period set to 833.333 ps, and the manifest names them. The SDC are
checked against the grade's sign-off run as those of the releases are
(sections 9.3 and 9.4): within 1 ps of its slack, and with every loaded
net annotated.

10.3 Against release 1.1
------------------------

The target then compares the grade's abstract and timing views with
those of release 1.1 in ``build/handoff/1.1``, which must be built
first, and writes both reports into the grade's folder.
``scripts/compare_lef.py`` fails unless the outline and every pin, the
supply pins included, have the direction, use and shapes of 1.1
(``thirsk_sic_lef_compare.rpt``). The grade is routed anew, so its
obstructions may differ from those of 1.1. They are listed by layer with
the area that each blocks and do not fail, and the report's last line
says whether they are equal. ``scripts/compare_lib.py`` lists the pins,
arcs and pin capacitances that differ, and counts the arcs whose tables
changed by type, each with its largest change at a 20 ps transition and
8 fF (``thirsk_sic_lib_compare.rpt``).

10.4 Figures
------------

Each figure of the grade is taken from the report in the following
table. The section of the releases' figure says what it means, and the
reports of ``make handoff-g12`` are in ``build/handoff/g12``. In the
grade's hand-off run (clean checkout of commit cb653a4, on the grade's
passing sign-off run) every mode and corner was within 0.001 ps of
sign-off, every loaded net was annotated (283 drivers without a load:
279 fast-adder carry outputs and 4 unread inputs), the abstract had the
pins and obstructions of 1.1, and the timing views had the pins and arcs
of 1.1 with 310 pin capacitances and 461 arc tables changed.

===================================  ========  ========================  ==================================================
Figure                               Section   Target                    Report
===================================  ========  ========================  ==================================================
Standard cells, SLVT share           1, 8      ``make handoff-g12``      ``thirsk_sic_hold.rpt``
Static drop and power                3.3       ``make signoff-run-g12``  ``build/signoff/thirsk_sic_g12/report.json``
Clock insertion, skew, macro         4.2       ``make handoff-g12``      ``thirsk_sic_clocks.rpt``
offsets
Tree ranges in the views,            4.2, 6.3  ``make handoff-g12``      ``thirsk_sic_views.rpt``
clock-to-output, input setup and
hold
Minimum periods of the views         4.2       ``make handoff-g12``      minimum_period of each clock in
                                                                         ``thirsk_sic_SS.lib``
Scan chains                          7         ``make g12-place``        ``build/g12/flow/scan/chains.rpt``
Hold cells by cause and corner       8         ``make handoff-g12``      ``thirsk_sic_hold.rpt``
View sizes                           9.1       ``make handoff-g12``      ``thirsk_sic_manifest.txt``
Slack against sign-off               9.3       ``make handoff-g12``      ``thirsk_sic_sdc.rpt``
Drivers without parasitics           9.4       ``make handoff-g12``      ``thirsk_sic_sdc.rpt``
Abstract against 1.1                 10.3      ``make handoff-g12``      ``thirsk_sic_lef_compare.rpt``
Timing views against 1.1             10.3      ``make handoff-g12``      ``thirsk_sic_lib_compare.rpt``
===================================  ========  ========================  ==================================================

11 C60 derivative
=================

11.1 What changes
-----------------

The C60 derivative is the function of release 1.1 at the release's
clocks, laid out anew in a smaller 2:1 outline for the SoC's smaller
slots (design specification, section 17). Every port keeps its name,
direction, edge, layer and order along the edge. The die, the pin places,
the bump places and every cell, macro place, tree and chain are new. The
views that an integrator replaces are listed in the following table.

==============  ==================================================================
View            C60 derivative
==============  ==================================================================
GDS             The derivative's own layout
Abstract        New size and pin places, the same pins in the same order on each
                edge; supply pins at the new bump sites
Timing views    New at SS, TT and FF, on the derivative's layout, under the same
                names and with the 1.0 constraints
Netlist         The 1.1 netlist laid out anew, with its own scan chains
SPEF            The parasitics of the derivative's own sign-off run
SDC             New for each mode and corner, from the 1.0 constraints
==============  ==================================================================

The clocks, resets, port budgets and shift mode of sections 4 to 6 are
those of the releases. The outline and the pin spans are listed in the
following table, with release 1.1's for comparison (floorplan report of
the derivative, ``build/c60/flow/pins.rpt``).

==============  ====================  ====================
Figure          C60 derivative        Release 1.1
==============  ====================  ====================
Die             212.22 x 108.27 um    226.80 x 115.56 um
Die area        22,977 um2            26,209 um2
Core            207.90 x 103.95 um    222.48 x 111.24 um
North, M5, 2    x 91.4 to 111.3       x 97.6 to 117.6
West, M4, 190   y 32.5 to 74.9        y 34.7 to 80.0
South, M5, 107  x 1.9 to 210.3        x 2.0 to 224.8
East, M4, 33    y 2.3 to 42.7         y 2.4 to 45.5
==============  ====================  ====================

Each pin's place along its edge is that of 1.1 scaled by the ratio of the
edges' lengths and put on its layer's track, at least two tracks from
its neighbour, so the order along every edge is that of 1.1. The SoC's
routing to the pins must follow the new places.

11.2 Bumps
----------

The bump lattices are centred on the die as in section 3.2, so on the
smaller die they stand elsewhere in block coordinates, as listed in the
following table. An instance must be placed with its origin 18.61 um west
and 16.64 um south of a VDD bump, and the four instances must still stand
a multiple of 50 um apart in each axis.

=====  ==================================  ==============  =====  ==========
Rail   x (um)                              y (um)          Bumps  Pin pieces
=====  ==================================  ==============  =====  ==========
VDD    18.61, 68.61, 118.61, 168.61        16.64, 66.64    8      24
VSS    43.61, 93.61, 143.61, 193.61        41.64, 91.64    8      24
=====  ==================================  ==============  =====  ==========

11.3 Building the views
-----------------------

``make handoff-c60`` builds the derivative's views into
``build/handoff/c60`` as a release's are built (section 9.1), from the
final stage 8_clock of ``build/c60/flow`` and on the SPEF of its own
sign-off run, ``build/signoff/thirsk_sic_c60``, and stops at once when
either is missing. Every step reads the derivative's outline
(``flow/c60_setup.tcl``) and the 1.0 constraints. The target then
compares the abstract and the timing views with those of release 1.1 in
``build/handoff/1.1``, which must be built first.
``scripts/compare_lef.py --pins order`` fails unless every pin keeps its
name, direction, use, layer and edge and the order along its edge; the
size, the pin places and the obstructions are listed and do not fail
(``thirsk_sic_lef_compare.rpt``). ``make handoff-c60-lef-bad`` shows the
comparison failing on a copy of the abstract with two south pins
swapped. ``scripts/compare_lib.py`` lists the differences of the timing
views (``thirsk_sic_lib_compare.rpt``).

11.4 Figures
------------

The derivative's hand-off run was ``make handoff-c60`` in the development
build of commit 194c53d, on its passing sign-off run of stage 8_clock,
and again in the clean checkout of commit 97cd580 after its whole
sign-off run, where the abstract, netlist, timing views, SDC files and
reports came out byte for byte the same (the SPEF and GDS differ only in
their dates).
Every mode and corner of the stand-alone SDC was within 0.001 ps of
sign-off in a plain timing session, and every loaded net was annotated
(375 drivers without a load and without parasitics). The same check
fails the derivative's functional SDC at TT with the SS file's apb_clk
reference pin, by +1.9 ps of hold (``make handoff-sdc-bad
HANDOFF_DIR=build/handoff/c60
SIGNOFF_REPORT=build/signoff/thirsk_sic_c60/report.json``). The abstract kept
every pin of 1.1 on its edge and in its order, and the timing views kept
the pins and arcs of 1.1, with 328 pin capacitances and 461 arc tables
changed at each corner. The largest changes at a 20 ps transition and
8 fF are listed in the following table (``thirsk_sic_lib_compare.rpt``).

=====================  ====  ==========================================
Arc type               Arcs  Largest change
=====================  ====  ==========================================
rising_edge            196   +76.9 ps, canc_iq[30] from smp_clk
setup_rising           128   -46.5 ps, apb_pprot[1]
hold_rising            125   +46.3 ps, apb_pprot[1]
minimum_period         3     -29.9 ps, smp_clk
max_clock_tree_path    3     +7.1 ps, smp_clk
=====================  ====  ==========================================

The insertion delays of the derivative, on the sign-off run's
parasitics in functional mode at SS, are 344.3 ps for core_clk
(334.5 ps to 368.7 ps), 364.0 ps for smp_clk and 152.7 ps for apb_clk,
with skew at most 34.2 ps (``thirsk_sic_clocks.rpt``). The hold cells
take 1.20% of the cell area and 5.0% of the cells are SLVT
(``thirsk_sic_hold.rpt``). The reports of the hand-off are in
``build/handoff/c60``.

12 Releases 1.2 and 1.3
=======================

12.1 What changes
-----------------

Release 1.2 (stage 9_spare) is release 1.1 with 1,161 spare cells in the
free sites of its layout (design specification, section 18). Its
function, ID, ports, outline, pins, supply, clock trees, scan chains and
every 1.1 cell are those of 1.1. Software sees no change. The spares'
inputs are tied low and their outputs are open, so the netlist has 1,161
more instances and 45 more nets, and the timing views are those of 1.1
within about 1 ps.

Release 1.3 (stage 10_eco2) is the first metal revision on 1.2 (design
specification, section 19). It is made on the masks of 1.2 with new
metal and via masks only, from V1 and M2 to M6 (the mask list of the 1.3
hand-off, ``thirsk_sic_masks.rpt``). Software sees two changes:

- A write to a read-only register now completes with apb_pslverr high
  and no effect, whether secure or not (interface specification, section
  4.4). Drivers that write read-only registers, for example to clear
  them, must stop doing so, and an error handler must not take such an
  error for a failed access to a writable register.
- ID reads 0x53494303.

Writes to the unmapped offsets 0x02C, 0x138, 0x13C, 0x178 to 0x3FC and
0x800 up complete two APB cycles after the access phase begins, as a
non-secure write does, where release 1.2 took the core's decode time.
The response is apb_pslverr in both.

For an integrator, the 1.3 views replace the 1.2 views one for one. The
abstract has the same pins, and the netlist has 13 spares connected and
the ID gate of bit 0 bypassed. The timing views keep 1.2's pins and
arcs. The apb_paddr[11:2] inputs now also reach the bridge's refusal
logic, and apb_pprot[1] reaches it through the decode's last two gates,
so its hold requirement falls by up to 69.7 ps at SS. The SoC's timing of
the APB inputs is otherwise unchanged.

12.2 Building the views
-----------------------

``make handoff-1.2`` writes the 1.2 views into ``build/handoff/1.2`` from
the sign-off run of stage 9_spare, and compares the abstract and the
timing views with those of 1.1. ``make handoff-1.3`` writes the 1.3
views into ``build/handoff/1.3``, compares them with those of 1.2, and
adds the mask list against the 1.2 GDS of ``build/handoff/1.2`` and the
table of spares used and left (``thirsk_sic_spares.rpt``). The 1.2
hand-off must therefore be built first, from the released 1.2 layout.

Both hand-offs were built at commit 9268fd4 from the release runs of
1.2 and 1.3, in a fresh checkout, and their figures, the same as those of
the earlier trial in the development build, are listed in the following
table.

=====================================  ===========================  ===========================
Figure                                 Release 1.2                  Release 1.3
=====================================  ===========================  ===========================
Stand-alone SDC against sign-off       0.000 ps, every mode and     0.000 ps, every mode and
                                       corner                       corner
Drivers without a load                 1,457, of them 1,116 spares  1,445, of them 1,103 spares
Abstract                               the same pins, shapes and    the same pins, shapes and
                                       obstructions as 1.1's        obstructions as 1.2's
Timing views, pin capacitances         1 of 1.1's changed           5 of 1.2's changed
Timing views, arc tables changed       407 to 439, at most 1.84 ps  166 to 174
Mask list                              n/a                          V1, M2 to M6
Spares used and left                   none used, 1,116 left        13 used, 1,103 left
=====================================  ===========================  ===========================

13 Release 1.4
==============

Release 1.4 (stage 9_spare in ``build/cdc/flow``) has the function, ID
and register map of release 1.3. It changes only what a reset does to a
transfer between domains that is under way (design specification,
section 5.3):

- A read whose acknowledge is crossing when core_rst_n falls completes
  with the register's value or with apb_pslverr, never with other data.
- An update sent before a core reset is applied whole or not at all.
- SOL_CODE and SOL_COEF take their reset values at the tenth core_clk
  edge after core_rst_n falls, which no access can see (interface
  specification, section 7.1).

Releases 1.0 to 1.3, the G12 grade and the C60 derivative keep the
earlier behaviour, in which such a read could return wrong data with
apb_pslverr low and such an update could reach tap_code and the FIR as a
mixture of new and reset values. Software that runs on them and resets
the core domain alone should read a register again after the reset, and
send the solution again with APPLY.

Release 1.4 is laid out anew in the slot of 1.0 to 1.3: the same die,
pins, pin order and supply, and new cells, trees and spare islands. Its
views replace the 1.3 views one for one, with new timing views and every
mask new. ``make handoff-1.4`` writes them into ``build/handoff/1.4`` from
the sign-off run of stage 9_spare and compares the abstract and timing
views with the 1.3 hand-off (``CDC_COMPARE_DIR``). Tried in the
development build against the 1.3 release hand-off, it gave every mode
and corner of the stand-alone SDC within 0.001 ps of sign-off, an
abstract with the same pins, shapes and obstructions as 1.3's, and
timing views with 1.3's pins and arcs, 290 to 291 pin capacitances and
461 arc tables changed.

14 Not checked
==============

The following points were not checked for this hand-off.

- The views have not been used in a timing run of the SoC, nor compared
  with flat timing of the block inside it.
- The abstract was checked against the final database (pins by side,
  shapes of every pin, supply layers and rectangles), not against the
  GDS.
- The hand-off SDC name their reference pins, so they load without the
  sign-off's helper, but each holds for its own corner only. The SoC's
  own registers at the ports must still be clocked at the block's mean
  insertion of section 4.2 for the budgets to hold.
- A flush of the chains through the final netlist, which sign-off's own
  checks run and the hand-off does not. The polarities of section 7
  follow from the chain lengths.
- The skew between the three clock ports that the SoC's tester clock
  may have in shift. Only the links through the lockup latches cross
  domains.
- Capture and any test mode other than shift.
