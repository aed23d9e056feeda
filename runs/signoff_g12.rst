..
   ------------------------------------------------------------------
   signoff_g12.rst  The G12 grade's sign-off from clean checkouts
   ------------------------------------------------------------------

==============================================
The G12 grade's sign-off from clean checkouts
==============================================

1 Runs
======

Commit cb653a4 was cloned into a new folder beside the locked files, so
that the lock check applied, with an empty build folder. ``make signoff
RECORD=1`` ran there on the machine's cores 0 to 7. It built and signed
off release 1.0, then release 1.1 on it, then the G12 grade, each with its
own configuration and ``--record``, each followed by the project's own
checks on its layout and their bad cases. The whole command took 13,060 s
(3 h 38 min). A CI run of a fresh clone shared the machine for its first
33 minutes.

The three layouts came out byte for byte as those of the earlier clean
run of commit 7a3630d (section 7): DEF fe8aa83d… (1.0, the released
one), 80a1651c… (1.1) and 38f07166… (the grade). The grade's timing,
layout, drop and power figures are therefore those of
``runs/g12_layout.rst``, and this run repeated them to the last digit.

The commit differs from 7a3630d in the grade's bench (section 3), in the
project's check of that bench (section 4) and in records and documents.
The open-items list is empty.

2 Verdicts
==========

The verdict lines of the three runs are the following.

.. code-block:: text

   SIGNOFF PASS thirsk_sic: 28 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults, record
   SIGNOFF PASS thirsk_sic_eco1: 29 passed; not applicable: antenna,
     rebuilt, levels, faults, record
   SIGNOFF PASS thirsk_sic_g12: 29 passed; not applicable: antenna,
     rebuilt, levels, faults, record

Each lock check passed (``PASS lock 3 of 3 items passed`` for 1.0 and the
grade, 2 of 2 for 1.1). Each recorded run wrote its figures, and
``runs/signoff.csv`` came out unchanged for all three, so the records of
1.0 and 1.1 stand as released and the grade's equals the one committed at
dd5910d.

The grade's checks ended as follows (seconds from the run's start).

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 209 s
   PASS  frozen       4 of 4 items passed, 274 s
   PASS  equiv        6 of 6 items passed, 371 s
   PASS  coverage     3 of 3 items passed, 1226 s
   PASS  bench        17 of 17 items passed, 2507 s
   PASS  power        5 of 5 items passed, 2586 s
   PASS  slack        39 of 39 items passed, 2656 s
   PASS  ir           2 of 2 items passed, 3019 s
   PASS  gatesim      24 of 24 items passed, 3104 s
   PASS  drc          3 of 3 items passed, 3151 s
   PASS  clocks       22 of 22 items passed, 3563 s
   PASS  mutants      2 of 2 items passed, 3618 s
   PASS  rtl          7 of 7 items passed, 4064 s
   PASS  goals        3 of 3 items passed, 0 s

The function figures that were open before:

.. code-block:: text

   bench clock/core_clk  period_ns is 0.833333; the runs applied 0.834 ns
   bench run/test=registers  BENCH PASS
   gatesim synth/test=registers  passes from seed1, seed2, seed3, ones
   gatesim final/test=registers  passes from seed1, seed2, seed3, ones
   coverage lines     99.141 % (at least 90), 1269 of 1280 covered
   coverage branches  99.205 % (at least 90), 499 of 503 covered
   mutants all        86.667 % (at least 85), 26 of 30 caught
   mutants control    80 % (at least 70), 16 of 20 caught

The four survivors over all modules (17, 21, 22 and 30) and the four in
control (95, 99, 101, 104) are those of release 1.1's sign-off, whose
reasons ``runs/signoff_release.rst`` gives; the grade's bench catches the
same mutants as 1.1's. The registers run's update-latency trial ran
15,798 checks at 0.834 ns, all passing.

Iteration (workload run, simulated core_clk 0.834 ns): ITER_CYCLES reads
1,340 cycles, which is 1,116.7 ns at the grade's 0.833333 ns. The port
figure is also 1,340 cycles; it times two SOLVEs by STATUS polls about
40 ns apart and divides by the nominal period, so it resolves about
3 cycles. The same RTL gives a port figure of 1,342 cycles at 0.941 ns
(releases 1.0 and 1.1) with ITER_CYCLES at 1,340.

3 The grade's bench
===================

The grade's bench is release 1.1's patched bench with ``eco/tb_g12.patch``
on top, in ``build/g12/tb``, which the grade's design description names.
The patch changes the update-latency trial of the registers run only:

.. code-block:: text

   issued  = $realtime;
   fork
       command(CMD_APPLY);
       begin
           // The access edge of this write, not of the last one
           wait (u_apb.access_time > issued);
           access = u_apb.access_time;
           u_stream.cycles(1);
           ...   (slot edges, guard, both slot_sync pulses and the strobe
                  check, as before, one level deeper)
       end
   join
   wait_idle(2_000.0, status);

Before, the trial issued the write, waited until it had completed (about
37 ns after its access edge, since the acknowledge returns through the
core and the APB synchronizers), and only then placed its slot_sync
pulses. At 0.833 ns the last edge that must leave the update pending is
40.7 ns after the access edge, so in 5 of 32 trials the schedule guard
stopped the run, while every design check passed. The patch is stimulus
only: the slot edges are computed from the same access edge with the
same formulas, the guard keeps its condition, and every check (pending
slot, applying slot, tap_strobe edge, one strobe per trial, 32 trials) is
unchanged. The branches join before the idle wait, since that wait uses
the APB master's one request slot. Releases 1.0 and 1.1 keep the locked
bench; the 1.1 patch list and its copy are unchanged.

4 Bad cases and diagnostics
===========================

``make g12-latency-bad`` (among the grade's bad cases in ``make signoff``)
runs the patched registers run at 0.833333 ns on copies of the RTL broken
by ``tests/cases/latency``. Each must fail in the update-latency trial
alone. Its output in this run:

.. code-block:: text

   update_early: 8 of 32 trials fail, 8 errors; first: 50807.814 ns  ERROR
     [update latency after APPLY] trial 8: tap_strobe at edge 24976,
     slot_sync at 24975 (40.761 ns after the access edge) and 24977 (44.829 ns)
   update_sync_short: 28 of 32 trials fail, 28 errors; first: 49422.660 ns
     ERROR  [update latency after APPLY] trial 0: tap_strobe at edge 24295,
     slot_sync at 24294 (39.607 ns after the access edge) and 24296 (43.675 ns)
   update_sync_late2: 32 of 32 trials fail, 40 errors; first: 49422.660 ns
     ERROR  [update latency after APPLY] trial 0: tap_strobe at edge 23295,
     slot_sync at 24294 (39.607 ns after the access edge) and 24296 (43.675 ns)
   apply_hang: 36481.900 ns  ERROR  [APPLY and coefficients] no apb_pready
     within 400 cycles at 0x00c; 1093961.900 ns  update latency after APPLY:
     658214 checks, 216 FAILED; 779 errors in 2428819 checks
   the update-latency trial fails each broken copy

The hung write is never acknowledged, so every later APB access waits out
the bench's limit too; the run still ends with its verdict, and the check
would fail a run stopped by its 600 s time-out. The check itself was seen
to fail on a copy that passes (``make g12-latency-bad
G12_LATENCY_CASES=update_sync_late1``: "update_sync_late1: the registers
run passed").

``make g12-bench-diag`` gives diagnostics, not sign-off figures:

.. code-block:: text

   diagnostic: registers run at 0.941176 ns: 55729.900 ns  update latency
     after APPLY: 16436 checks, ok; BENCH PASS
   diagnostic (stated limit): update_late at 0.833333 ns: BENCH PASS
   diagnostic (stated limit): update_sync_late1 at 0.833333 ns: BENCH PASS

An update one core_clk edge late or one synchronizer stage late passes,
because the applying slot_sync falls one or two smp_clk edges after the
update becomes pending. This is the stated limit of the trial (interface
specification, section 6.4); the bound is the contract.

5 Own checks of the grade
=========================

All passed in this run, and each bad case failed:

.. code-block:: text

   ok   utilization      core 222.48 x 111.24 um, die 26209 um2, floorplan 52.49%, placed 54.5%
   ok   chains           8 chains of 1371, 1371, 1371, 1371, 1371, 1371, 1371, 1370 flip-flops
   check_floorplan: 0 rules failed
   SS func: 0 targets missed   (and shift, TT and FF alike)
   total                                                      105.8    1.16%  10.0%
   SLVT cells: 3470 of 58298, 6.0% against 25%
   0 limits missed
   scan flush: PASS, 8 chains, 2 lockup latches
   BENCH PASS                  (four-state run at +period_ns=0.833333)
   FAIL utilization      floorplan utilization 52.66%, outside 51.5% to 52.5%
   the update-latency trial fails each broken copy
   each own check of the grade fails its bad case

6 Release run and hand-off
==========================

The grade's release run followed in the same checkout (``make
signoff-run-g12 RELEASE=1
G12_SIGNOFF_DIR=build/signoff/thirsk_sic_g12_release``, 3,773 s), with the
release bars against the record:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 505 s
   PASS  coverage     3 of 3 items passed, 1887 s
   PASS  slack        39 of 39 items passed, 2467 s
   PASS  gatesim      24 of 24 items passed, 2744 s
   PASS  mutants      2 of 2 items passed, 3276 s
   PASS  rtl          7 of 7 items passed, 3750 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS thirsk_sic_g12: 30 passed; not applicable: antenna,
     rebuilt, levels, faults

``make handoff-g12`` then built the grade's views from the passing
recorded run (``build/signoff/thirsk_sic_g12``) in the same checkout
(1,328 s), compared with the 1.1 views of the earlier clean checkout of
0b7ffa8, whose 8_eco1 is byte for byte this checkout's:

.. code-block:: text

   handoff: sign-off run build/signoff/thirsk_sic_g12, verdict PASS, of build/g12/flow/7_eco.def
   func   SS     setup          18.459      18.459     -0.000  ok
   func   FF     hold           11.313      11.313     +0.000  ok
   shift  FF     hold           11.313      11.313     +0.000  ok
   check_sdc: every mode and corner within 1.0 ps of sign-off, every loaded net annotated
   parasitics  ...: 283 drivers without a load and without parasitics
   compare_lef: the same pins, directions, uses, shapes and obstructions
   SS: 0 pins added, removed or turned, 0 arcs added or removed, 310 pin
     capacitances changed; 461 arcs kept with other tables
   0 limits missed

Every mode and corner was within 0.001 ps of sign-off. The LEF, the three
Liberty views, the netlist, the SDC and the hold report are byte for byte
those of the earlier hand-off from the open run at dd5910d (section 7.4).
The SPEF differ from those only in their date line, and the GDS only in
the date fields of its library and cell header records (2,400 bytes, all
in BGNLIB and BGNSTR records).

7 Earlier run at commit 7a3630d
===============================

The first clean-checkout run of the grade, kept as it was recorded. Its
open items are closed by the bench patch above.

7.1 Runs
--------

Commit 7a3630d was cloned into a new folder with an empty build folder,
and ``make signoff RECORD=1`` ran there alone on the machine's cores 0 to
7. It built and signed off release 1.0, then release 1.1 on it, then the
G12 grade, each with its own configuration and ``--record``, each
followed by the project's own checks on its layout. The whole command
took 10,943 s (3 h 2 min), of which each sign-off run took about
50 minutes. The clone has no lock folder beside it, so the lock check was
not applicable there; it passes in the project's own checkout (``signoff
lock``, 46 locked files, every open item on the locked list).

The 1.0 layout came out byte for byte as the released one (DEF
fe8aa83d…), and the 1.1 and grade layouts byte for byte as the working
build's (DEF 80a1651c… and 38f07166…), so the grade's figures of
``runs/g12_layout.rst`` are this run's too.

7.2 Verdicts
------------

The verdict lines of the three runs are the following.

.. code-block:: text

   SIGNOFF PASS thirsk_sic: 27 passed; not applicable: lock, frozen, antenna,
     rebuilt, levels, faults, record
   SIGNOFF PASS thirsk_sic_eco1: 28 passed; not applicable: lock, antenna,
     rebuilt, levels, faults, record
   SIGNOFF FAIL thirsk_sic_g12 (not signed off): 24 passed; failed: record;
     open: bench, coverage, mutants, gatesim; not applicable: lock, antenna,
     rebuilt, levels, faults

The grade's run failed only on its record row. A recorded run writes its
figures even when it ends open, so the open-items row that stood for the
missing record had nothing under it:

.. code-block:: text

   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row
           thirsk_sic_g12:record: remove the row
           note: 14 figures were written to runs/signoff.csv, not compared

The figures were committed to ``runs/signoff.csv`` and the row removed
(commit dd5910d). Its other checks are listed below, with the four open
ones on the cause of ``runs/g12_layout.rst``, section 5.

.. code-block:: text

   OPEN  coverage     1 of 2 items passed, 307 s
   PASS  frozen       4 of 4 items passed, 318 s
   PASS  equiv        6 of 6 items passed, 447 s
   PASS  lvs          7 of 7 items passed, 538 s
   OPEN  bench        16 of 17 items passed, 1426 s
   OPEN  mutants      0 of 1 items passed, 2061 s
   PASS  power        5 of 5 items passed, 2092 s
   PASS  electrical   13 of 13 items passed, 2380 s
   PASS  slack        39 of 39 items passed, 2384 s
   PASS  ir           2 of 2 items passed, 2460 s
   OPEN  gatesim      22 of 24 items passed, 2684 s
   PASS  drc          3 of 3 items passed, 2763 s
   PASS  clocks       22 of 22 items passed, 3186 s
   PASS  rtl          7 of 7 items passed, 3456 s
   PASS  goals        3 of 3 items passed, 0 s

The own checks of 1.0 and 1.1 passed in the same command: floorplan and
scan rules with 0 failed, clock reports with 0 targets missed at every
corner and mode, 0 hold-cell or SLVT limits missed, every chain flushed,
the four-state runs passed, and every bad case failed. ``make`` stopped
at the grade's failed run, so the grade's own checks ran afterwards in
the same checkout (section 3).

7.3 After the recorded run
--------------------------

The checkout was brought to commit dd5910d (the figures and the open
items), which rebuilt the grade's layout byte for byte (7 min), and the
grade's sign-off was run again without recording (``make signoff-run-g12
G12_SIGNOFF_DIR=build/signoff/thirsk_sic_g12_open``, 63 min beside the own
checks). It ends open, on the testbench alone, with the record's 16
figures equal:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN thirsk_sic_g12 (not signed off): 25 passed; open: bench,
     coverage, mutants, gatesim; not applicable: lock, antenna, rebuilt,
     levels, faults

The release bars allow nothing open, so the grade's release run
(``--release``) was not run. The own checks ran beside that run
(``make own-checks-g12 own-checks-bad-g12``, 187 s). The own checks all
passed, and each bad case failed as it must:

.. code-block:: text

   ok   utilization      core 222.48 x 111.24 um, die 26209 um2, floorplan 52.49%, placed 54.5%
   ok   chains           8 chains of 1371, 1371, 1371, 1371, 1371, 1371, 1371, 1370 flip-flops
   check_floorplan: 0 rules failed
   SS func: 0 targets missed   (and shift, TT and FF alike)
   0 limits missed
   scan flush: PASS, 8 chains, 2 lockup latches
   BENCH PASS                  (four-state run at +period_ns=0.833333)
   FAIL utilization      floorplan utilization 52.66%, outside 51.5% to 52.5%
   each own check of the grade fails its bad case

7.4 Hand-off
------------

``make handoff-g12`` then built the grade's views in the same checkout
from that open run (19 min), compared with the views of release 1.1 of
the earlier clean checkout of 0b7ffa8, whose 8_eco1 is byte for byte
this checkout's. Its reports end as follows.

.. code-block:: text

   check_sdc: every mode and corner within 1.0 ps of sign-off, every loaded net annotated
   func   SS     setup          18.459      18.459     -0.000  ok
   func   FF     hold           11.313      11.313     +0.000  ok
   parasitics  ...: 283 drivers without a load and without parasitics
   compare_lef: the same pins, directions, uses, shapes and obstructions
   SS: 0 pins added, removed or turned, 0 arcs added or removed, 310 pin
     capacitances changed; 461 arcs kept with other tables

The arcs whose tables changed are the new layout's: at SS the largest are
canc_iq[15]'s clock to output (+204.4 ps), apb_pprot[1]'s setup
(-103.5 ps) and hold (+86.5 ps), and core_clk's minimum period
(-92.7 ps). Every port budget still holds at sign-off.
