..
   ------------------------------------------------------------------
   signoff_sp_eco2.rst  Six configurations from a clean checkout
   ------------------------------------------------------------------

==============================================================
Releases 1.2 and 1.3: six configurations from a clean checkout
==============================================================

1 Run
=====

Commit 9268fd4 was cloned into a new folder beside the locked files, the
locked files were copied over it (the lock check then gave ``LOCK
PASS``: no locked file missing or changed, no pending row off the locked
list), and the build folder was a new, empty folder. The session began
with this run and nothing else ran on the machine while it lasted.
``make signoff RECORD=1`` ran there on the machine's cores 0 to 7: it
synthesized and laid out release 1.0 and signed it off, then release 1.1
on it, the G12 grade, the C60 derivative, release 1.2 on 1.1 and release
1.3 on 1.2, each with its own configuration and ``--record``, each
followed by the project's own checks on its layout and their bad cases,
and it ended with the check of the released DEFs.

The whole command took 23,285 s (6 h 28 min 5 s) and ended with exit status 0.
Most of it is the six sign-off runs:

=======================  ==================  ============  ============
Configuration            Layout              Sign-off run  Verdict
=======================  ==================  ============  ============
thirsk_sic (1.0)         7_eco               3,507 s       SIGNOFF PASS
thirsk_sic_eco1 (1.1)    8_eco1              3,209 s       SIGNOFF PASS
thirsk_sic_g12           the grade's 7_eco   3,180 s       SIGNOFF PASS
thirsk_sic_c60           8_clock             3,536 s       SIGNOFF PASS
thirsk_sic_sp (1.2)      9_spare             3,423 s       SIGNOFF PASS
thirsk_sic_eco2 (1.3)    10_eco2             3,701 s       SIGNOFF PASS
=======================  ==================  ============  ============

The rest (2,729 s) is the syntheses, the layouts from the floorplan to
GDS (by the files' times, 1.0's took 4 min from its netlist to its final
DEF), the own checks with their bad cases, and the check of the released
DEFs.

Each sign-off run but the grade's took longer than in the earlier clean
run of commit 97cd580 on the same layouts (1.0 3,507 s against 2,712 s,
1.1 3,209 s against 2,735 s, the derivative 3,536 s against 2,853 s), and
1.2 longer than its recorded run in the development build (3,079 s). The
order in which checks finish moved; their results did not. The cause of
the slower runs was not looked into; the machine's load average stayed
near 8.7, the eight pinned jobs.

2 Layouts and records
=====================

The six final layouts came out byte for byte as those of the development
build in which 1.2 and 1.3 were laid out, and the four released ones as
they were signed off (SHA-256 of each DEF):

=======================  ===============================  ==============
Layout                   DEF                              SHA-256
=======================  ===============================  ==============
Release 1.0              ``build/flow/7_eco.def``         fe8aa83d...
Release 1.1              ``build/flow/8_eco1.def``        80a1651c...
G12 grade                ``build/g12/flow/7_eco.def``     38f07166...
C60 derivative           ``build/c60/flow/8_clock.def``   96a44cc0...
Release 1.2              ``build/flow/9_spare.def``       f03e270e...
Release 1.3              ``build/flow/10_eco2.def``       e6cae122...
=======================  ===============================  ==============

``make released-check``, the last step, read the four released DEFs
as listed in ``runs/released_defs.sha256`` and failed a copy of the list
with the first hash changed:

.. code-block:: text

   build/flow/7_eco.def: OK
   build/flow/8_eco1.def: OK
   build/g12/flow/7_eco.def: OK
   build/c60/flow/8_clock.def: OK
   build/flow/7_eco.def: FAILED   (the changed list)
   the released layouts are byte for byte as released, and a changed hash fails

Each recorded run wrote its figures, and ``runs/signoff.csv`` came out
unchanged (``git diff`` empty in the checkout), so the records of 1.0,
1.1, the grade and the derivative stand as released, and those of 1.2
and 1.3 equal the ones committed with their development runs.

3 Verdicts
==========

The verdict lines of the six runs are the following.

.. code-block:: text

   SIGNOFF PASS thirsk_sic: 28 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults, record
   SIGNOFF PASS thirsk_sic_eco1: 29 passed; not applicable: antenna,
     rebuilt, levels, faults, record
   SIGNOFF PASS thirsk_sic_g12: 29 passed; not applicable: antenna,
     rebuilt, levels, faults, record
   SIGNOFF PASS thirsk_sic_c60: 29 passed; not applicable: antenna,
     rebuilt, levels, faults, record
   SIGNOFF PASS thirsk_sic_sp: 29 passed; not applicable: antenna,
     rebuilt, levels, faults, record
   SIGNOFF PASS thirsk_sic_eco2: 29 passed; not applicable: antenna,
     rebuilt, levels, faults, record

Each lock check passed (3 of 3 items for 1.0, the grade and the
derivative, 2 of 2 for 1.1, 1.2 and 1.3). For 1.2, frozen passed 6 of 6
items with 1,161 cells added, 0
moved, removed or resized and 58 nets rerouted, and goals 5 of 5
(cells_moved 0, cells_removed 0). For 1.3, frozen passed 6 of 6 with 0
cells added, moved, removed or resized and 27 nets rerouted, and goals 7
of 7.

4 Releases 1.2 and 1.3
======================

The sign-off figures of 1.2 and 1.3 equal those of their development
runs (``runs/spares.rst``, ``runs/eco2.rst``): setup in the functional
mode +28.1 / +253.5 / +305.6 ps at SS / TT / FF, in shift mode
+4,430.9 / +4,536.1 (1.3: +4,536.2) / +4,592.9 ps, hold in both modes
+27.8 / +12.1 / +9.8 ps, drop 1.44% (VSS), power 114.39 mW, cell area
9,076.4 um2. The own checks on both gave, among others:

.. code-block:: text

   SLVT cells: 3650 of 57598, 6.3% against 25%
   total  85.9 um2  0.95%  (hold-fixing cells, all counted at FF)
   scan flush: PASS, 8 chains, 2 lockup latches   (each final netlist)
   ok area   spares 120.47 um2 of 8955.90 um2 standard cells, 1.35%
   ok reach  worst u_bridge.apb_prdata[22]$_SDFF_PP0_ 20.69 um from grid_2_0
   ok core   worst u_core.u_solver.pass_cycle[1]$_DFFE_PP_ 6.05 um from core1
   ok ties   13 spare gates used, 1103 left, notes 0          (1.3)
   MASK LIST PASS: metal and via layers differ (20/0 21/0 25/0 30/0 35/0
     40/0 45/0 50/0 55/0 60/0)                                 (1.3 on 1.2)
   FF  func  hold   88.4 ps  through 13 ECO cells  u_bridge.apb_pslverr
   SS  func  setup 111.2 ps  at u_core.u_regs.bus_read_data[0]

The clock targets passed at every corner in both modes on both releases.
Each bad case failed: the floorplan's, the clock's, the cells', the scan
flush's, the spare check's (an island removed: a control flip-flop
10.32 um from core3; a spare flip-flop), the mask list's (a moved cell,
a cut GDS), the ECO path report's, and the 1.3 bench's three broken
copies (ITER_DONE accepted, FLOOR refused, the 1.1 ID).

5 Release runs and hand-offs
============================

The release runs followed in a later session, on a new machine. Commit
9268fd4 was cloned afresh beside the locked files (``LOCK PASS``, 0 of
48 locked files missing or changed), into a new, empty build folder.
``make eco2`` there laid out 1.0 to 1.3 from synthesis in about 3.5 min, and the
DEFs of 7_eco, 8_eco1, 9_spare and 10_eco2 came out byte for byte as
listed in section 2. The sign-off runs then went one after another on the
same checkout, each hand-off beside the next run on cores 8 to 11. The
1.0 and 1.1 runs are there because the 1.2 hand-off compares its views
with 1.1's and the 1.1 hand-off with 1.0's, and a hand-off needs a
passing run of its own stage.

=======================================  =========  ============  ====================================
Step                                     Time       Verdict       Notes
=======================================  =========  ============  ====================================
``make signoff-run`` (1.0)               1,901 s    SIGNOFF PASS  29 passed, record 16 of 16
``make signoff-run-eco1`` (1.1)          1,946 s    SIGNOFF PASS  30 passed, record 16 of 16
``make signoff-run-sp RELEASE=1``        2,333 s    SIGNOFF PASS  30 passed, record 16 of 16, goals 5
                                                                  of 5, frozen 6 of 6
``make signoff-run-eco2 RELEASE=1``      2,303 s    SIGNOFF PASS  30 passed, record 16 of 16, goals 7
                                                                  of 7, frozen 6 of 6
``make handoff-1.0``                     800 s      exit 0        0 faults, 0 targets missed
``make handoff-1.1``                     821 s      exit 0        compared with 1.0
``make handoff-1.2``                     883 s      exit 0        compared with 1.1
``make handoff-1.3``                     888 s      exit 0        compared with 1.2, mask list, spares
=======================================  =========  ============  ====================================

The release runs apply the release bars, under which an open item
fails, and compare every figure with the record; each of the 16 figures
of 1.2 and 1.3 equalled the recorded one. Their verdict lines are the
following.

.. code-block:: text

   SIGNOFF PASS thirsk_sic_sp: 30 passed; not applicable: antenna,
     rebuilt, levels, faults
   SIGNOFF PASS thirsk_sic_eco2: 30 passed; not applicable: antenna,
     rebuilt, levels, faults

The runs took about two thirds of the time of the whole run's in the
earlier session (1.0 1,901 s against 3,507 s). The machine was another
one; the cause was not looked into.

The hand-offs gave the following, among others:

.. code-block:: text

   check_sdc: every mode and corner within 1.0 ps of sign-off, every loaded net annotated   (each)
   compare_lef: the same pins, directions, uses, shapes and obstructions                    (1.2 on 1.1)
   SS: 0 pins added, removed or turned, 0 arcs added or removed, 1 pin capacitances changed;
     439 arcs kept with other tables                                                       (1.2 on 1.1)
   compare_lef: the same pins, directions, uses, shapes and obstructions                    (1.3 on 1.2)
   SS: 0 pins added, removed or turned, 0 arcs added or removed, 5 pin capacitances changed;
     174 arcs kept with other tables                                                       (1.3 on 1.2)
   MASK LIST PASS: metal and via layers differ (20/0 21/0 25/0 30/0 35/0 40/0 45/0 50/0 55/0 60/0)
   ok ties   13 spare gates used, 1103 left, notes 0                                       (1.3)

The final DEFs of 1.2 and 1.3 joined the list of released layouts
(``runs/released_defs.sha256``) with their full hashes, so that
``make released-check`` now reads six DEFs.

6 Not checked
=============

The macro timing, the macro clock window, the power and the drop rest on
the macros' typical views and are estimates. The clean run repeats the
working build's layouts; it judges no other floorplan or spare plan. The
hand-off views have not been used in a timing run of an SoC.
