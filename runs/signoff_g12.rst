..
   ------------------------------------------------------------------
   signoff_g12.rst  Three sign-offs from one clean checkout
   ------------------------------------------------------------------

==========================================
Three sign-offs from one clean checkout
==========================================

1 Runs
======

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

2 Verdicts
==========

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

3 After the recorded run
========================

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

4 Hand-off
==========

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
