..
   ------------------------------------------------------------------
   cdc.rst  Release 1.4: crossing words held across resets
   ------------------------------------------------------------------

=================================================
Release 1.4: crossing words held across resets
=================================================

1 Cause
=======

Releases 1.0 to 1.3 cleared a crossing word with the sender's own reset,
whatever the receiver was doing. A crossing path is bounded only by a
set_max_delay of one core_clk period (941 ps) with no lower bound, so
the bits of one word may reach the receiver up to about 0.9 ns apart, and
a receiver that samples the word while a reset changes it can take a
mixture. Two cases were traced through the 1.3 RTL.

- Acknowledge word. A core reset acting in the last nanosecond before
  the apb_clk edge at which the bridge takes a read's acknowledge cleared
  the data bits before the valid bit. The read completed with apb_pready,
  apb_pslverr low and apb_prdata 0 instead of the register's value.
- Update word. A core reset acting in the last nanosecond before the
  sample side's take returned the codes to 0x7F00 and the coefficients
  to zero before the valid bit cleared. The shadow registers took a
  mixture, slot_sync applied it with a tap_strobe, and it stayed on the
  RF canceller and in the FIR, while SOL_CODE read its reset value.

The capture request word (core to sample side) and the capture-done word
(sample side to core) had the same structure. The APB request word is
cleared by an APB reset too, but the core takes it within about 5 ns of
its toggle, before the next apb_clk edge at which an APB reset can act,
so it was left as it was.

2 Fix
=====

``eco/rtl_cdc.patch``, on the 1.3 RTL, clears each word, its valid bit
and its toggle only when the receiver can no longer take the word. The
receiver sees the sender's reset status through its own two-stage
synchronizer, up to 0.941 ns plus two of its cycles late: 5.1 ns in the
sample domain and 25 ns in the APB domain.

=================  ==========================================  ==========================================
Word               Release 1.3                                 Release 1.4
=================  ==========================================  ==========================================
Acknowledge        core reset                                  APB-domain reset status (core_clk)
Capture request    core reset                                  core reset from its eighth cycle
Update             core reset                                  core reset from its eighth cycle
Capture done       sample-domain reset                         core reset status (smp_clk)
APB request        APB reset                                   unchanged
=================  ==========================================  ==========================================

The update word is SOL_CODE and SOL_COEF themselves, which must read
their reset values after a core reset, so it cannot wait for the sample
domain's reset. A separate copy of the 241-bit word would add 241 scan
flip-flops, 87.8 um2, more than the 82 um2 left in the utilization window
(8,537 um2 of at most 8,619 um2). So sic_core delays the core reset for
the two words to the sample side instead: ``word_reset`` is asserted once
the core reset has been asserted for seven cycles, and the words change
at the eighth edge, 7.5 ns after the reset at the earliest, against the
5.1 ns in which the sample side can still take them. A core reset lasts
at least 64 ns, so every legal reset reaches them. Seven cycles is also
the most that the locked core bench allows, because it holds the core
reset for eight cycles and then checks that no output is unknown.

The toggle and the valid bit are still cleared on one edge, so a toggle
flipped by a reset still arrives with an invalid word. The design
specification (sections 5.2 and 5.3), the interface specification
(sections 7.1 and 8) and the integration notes (section 5) give the new
rule. SOL_CODE and SOL_COEF take their reset values at the tenth core_clk
edge after core_rst_n falls instead of the third, which no access can see
because every access in a core reset is refused.

3 Benches
=========

Three unit benches sweep resets over the handshakes (``make
crossing-benches``). A shared monitor opens a window when a toggle flips
and closes it when the receiver's copy has caught up or the receiver is
in reset, and fails any change of the word or the toggle inside it.

- ``tb_ack_reset``: the bridge, with a copy made by
  ``tb/unit/ack_skew.py`` in which the APB side sees each acknowledge bit
  through its own delay (valid 0.80 ns, the others 0.05 to 0.75 ns).
  A core reset over the acknowledge, an APB reset over the request, and
  both in either order, across the apb_clk phase.
- ``tb_update_reset``: sic_core sending to sic_tap_out with per-bit delays
  of the same kind, the solver's result nets driven by a model. A core
  reset over the take, slot_sync over the edges after it, across the
  smp_clk phase. It also reads SOL_CODE and SOL_COEF after each reset.
- ``tb_capture_reset``: the whole block, with capture requests and
  records under core and sample resets, judged by the monitor.

The results on the 1.4 RTL and on the 1.3 RTL (``make
crossing-benches-bad``) are listed in the following table.

=================  ==========================================  ==========================================
Bench              1.4 RTL                                     1.3 RTL
=================  ==========================================  ==========================================
tb_ack_reset       PASS: 5,952 reads under a core reset,       4,550 errors: 144 wrong reads (for
                   4,900 of the value, 1,052 refused, 0        example 0x8015002a with apb_pslverr low
                   wrong; 2,352 and 1,920 trials of the APB    for 0xffffffff), 4,406 changed words
                   reset and of both resets, 0 writes
                   repeated; 13,422 and 13,986 windows, 0
                   changed
tb_update_reset    PASS: 3,198 trials, 1,229 whole updates,    1,506 errors: 66 mixed updates on the
                   1,969 held, 0 mixed; 5,906 windows, 0       ports, 1,440 changed words
                   changed
tb_capture_reset   PASS: 1,662 trials; 2,484 request and       274 errors: 201 request and 73 record
                   1,036 record windows, 0 changed             words changed
=================  ==========================================  ==========================================

Each bench was also run on 1.4 copies broken by hand, outside the make
file: the update words cleared after six cycles instead of seven fail
``tb_update_reset`` (48 changed words), the update valid bit without a
reset fails it on an unknown word, a SOL_CODE reset value of 0x7F01
fails it on the read, and a bridge that takes a request during the APB
reset status fails ``tb_ack_reset`` with writes executed twice.

The 1.3 bench runs 12 of 12 on the 1.4 copy (``make cdc-bench``), and the
unit and core benches 14 of 14 (``make benches-1.4``).

4 Layout
========

The 1.4 netlist, from the 1.0 synthesis script, has 10,986 registers, 7
more than 1.3 (the delay of ``word_reset``), and 8,537.09 um2 of cells as
scan flip-flops, 52.17% utilization. The layout runs the 1.0 stage
scripts into ``build/cdc/flow``, with die and pins from the 1.0 layout,
and adds spare islands with ``flow/spares.tcl`` as release 1.2 did. It
needs none of the ECO scripts of releases 1.1 to 1.3.

The first layout put the spares on 7_eco (stage 8_spare). Its sign-off
run met every limit, but the project's clock check on that run's
parasitics found one macro clock pin outside its window at FF, in both
modes:

.. code-block:: text

   u_cap_tx0                      wclk  smp_clk       72      170.1      188.2      -18.1  FAIL not 20 to 130 ps early
   1 targets missed

The derivative had met the same miss on three pins, so stage 8_clock
now runs its macro clock stage (``flow/c60_clock_eco.tcl``, design
specification, section 17.6) on 1.4's 7_eco. It moved that one feed a
tree level up and routed the two nets again with no marker, and the
spares follow as 9_spare, the final stage. The router's figures at each
stage are listed in the following table.

============  ==============  ==============
Stage         Setup WNS (ps)  Hold (ps)
============  ==============  ==============
6_final       +35.6           +10.5
7_eco         +36.0           +13.0
8_spare       +36.0           +2.9
9_spare       +36.0           +2.9
============  ==============  ==============

The clock report on 9_spare's own extraction gave u_cap_tx0's write
clock 37.8 ps early at FF, with 0 targets missed at FF and SS. The spare
stage placed 43 islands of 1,089 cells, 113.0 um2: 31 on the grid, as in
1.2, and groups at nine core_clk, two smp_clk and one APB cluster of
control flip-flops, where the 1.2 placement gave ten, three and one.

5 Sign-off
==========

Both layouts were signed off in the development build with
``make signoff-run-cdc RECORD=1``, one run at a time on the machine:
8_spare at commit d16c6e8 and 9_spare, the final stage, at commit
b02bc5e. Both gave ``SIGNOFF PASS``, 29 passed, with the same figures
but the clock stage's, and the 9_spare run's figures are the record of
``thirsk_sic_cdc`` in ``runs/signoff.csv``.

.. code-block:: text

   PASS  frozen       4 of 4 items passed          (ports, pins, pin order, outline against 7_eco)
   PASS  crossings    7 of 7 items passed
   PASS  equiv        6 of 6 items passed          (10986 of 10986 registers)
   PASS  bench        17 of 17 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed          (27 of 30 caught, 16 of 20 in control)
   PASS  slack        39 of 39 items passed
   figures: ... setup_slack_ns=0.04789 hold_slack_ns=0.002634 ... power_mw=114.44 ...
   SIGNOFF PASS thirsk_sic_cdc: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The 9_spare run took 2,182 s. Its slack in each mode and corner is
listed in the following table, against release 1.3's release run.

=====  ======  ===================  ===================
Mode   Corner  1.4 setup / hold     1.3 setup / hold
=====  ======  ===================  ===================
func   SS      +47.9 / +17.2 ps     +28.1 / +27.8 ps
func   TT      +240.3 / +12.0 ps    +253.5 / +12.1 ps
func   FF      +298.6 / +2.6 ps     +305.6 / +9.8 ps
shift  SS      +4,413.0 / +17.2 ps  +4,430.9 / +27.8 ps
shift  TT      +4,527.4 / +12.0 ps  +4,536.2 / +12.1 ps
shift  FF      +4,587.3 / +2.6 ps   +4,592.9 / +9.8 ps
=====  ======  ===================  ===================

The worst hold path at FF runs from u_core.u_measure.cross_i[62] to
u_core.g_lane[1].u_lane.acc_i[39], outside the mended logic. The
project's own checks on the 9_spare run's parasitics (``make
own-checks-cdc``) met every target:

.. code-block:: text

   check_floorplan: 0 rules failed                    (floorplan 52.17%, 8 chains of 1,371 to 1,372)
   FF func: 0 targets missed                          (every corner and mode alike)
   core_clk 351.0 ps, smp_clk 359.0 ps at SS; skew at most 27.3 ps; macro clock pins 24.9 to 46.6 ps early at FF
   total  105.7 um2  1.16%  (hold-fixing cells, scan links 0.96%)
   SLVT cells: 3799 of 58590, 6.5% against 25%
   scan flush: PASS, 8 chains, 2 lockup latches
   BENCH PASS                                         (four-state run)
   ok area   spares 113.01 um2 of 9034.42 um2 standard cells, 1.25%
   ok reach  worst u_core.u_measure.cross_q[85]$_DFFE_PP_ 18.21 um from grid_6_0 (limit 30 um)
   ok core   worst u_core.u_solver.phase$_DFFE_PP_ 5.94 um from core2 (limit 10 um)

Every bad case failed (``make own-checks-bad-cdc``): the clock and
insertion checks on broken copies of 1.4's tree stage, the cell check,
the four-state run without a reset, the floorplan check on every rule
and over its utilization window, the spare check without an island and
with a spare flip-flop, and the crossing benches on the 1.3 RTL.

.. code-block:: text

   FAIL utilization      floorplan utilization 52.66%, outside 51.5% to 52.5%
   FAIL core   26 of 96 control flip-flops over 10 um; ... 14.85 um from core4
   FAIL gates  spare_apb1_00 is DFFHQNx1_ASAP7_75t_R, flip-flop
   the 1.3 RTL fails every crossing bench
   each own check of release 1.4 fails its bad case

``make handoff-1.4 CDC_COMPARE_DIR=...`` then built the 1.4 views in
the development build from this run, compared with the 1.3 views of the
release hand-off (section 5 of ``runs/signoff_sp_eco2.rst``), in 14 min:

.. code-block:: text

   check_sdc: every mode and corner within 1.0 ps of sign-off, every loaded net annotated   (at most 0.001 ps)
   compare_lef: the same pins, directions, uses, shapes and obstructions
   SS: 0 pins added, removed or turned, 0 arcs added or removed, 291 pin capacitances changed;
     461 arcs kept with other tables

6 Not checked
=============

Release 1.4 has been through no clean whole run, release run or
hand-off from a clean checkout; its hand-off was built only in the
development build, against a 1.3 hand-off outside that build. The crossing benches judge the capture
request and record words by the monitor alone, without per-bit delays:
a copy that clears the capture request word after five cycles instead of
seven passes them, while the update bench fails six. The APB request
path is not skewed, no sample-domain reset is swept over the update, and
the benches reach into the modules by hierarchical names. The
sign-off's mutant draw placed no mutant in the new logic, and the
hand-made mutants above were run outside the make files. The first
layout's floorplan log was overwritten by a failed attempt of the own
checks' sub-make (section 4); its database is the one signed off.
