..
   ------------------------------------------------------------------
   signoff_release_1_1.rst  Release 1.1 sign-off from a clean checkout
   ------------------------------------------------------------------

==========================================
Release 1.1 sign-off from a clean checkout
==========================================

1 Runs
======

Commit 0b7ffa8 was cloned into a new folder with an empty build folder.
There ``make build/flow/7_eco.gds`` and ``make eco1`` rebuilt the 1.0
layout from synthesis (6 min, byte for byte the DEF of the released 1.0
layout) and the 1.1 ECO stage with its GDS (under a minute). ``make
signoff RECORD=1`` then synthesized the patched copy, ran the whole
sign-off of each release with its own configuration and ``--record``, the
project's own checks on both layouts and their bad cases, in 95 min on 8
cores. ``make signoff-run-eco1 RELEASE=1`` ran the 1.1 sign-off again
with the release bars against that record (section 4), and ``make
handoff-1.0 handoff-1.1`` built both releases' views (section 5).

2 Verdicts
==========

The verdict lines of the recorded 1.0 run (stage 7_eco,
``signoff/thirsk_sic.toml``) are the following.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 56 s
   PASS  size         2 of 2 items passed, 68 s
   PASS  structure    7 of 7 items passed, 77 s
   PASS  grid         7 of 7 items passed, 80 s
   PASS  design       14 of 14 items passed, 86 s
   PASS  crossings    7 of 7 items passed, 199 s
   PASS  macros       11 of 11 items passed, 296 s
   PASS  lvs          7 of 7 items passed, 387 s
   PASS  equiv        6 of 6 items passed, 392 s
   PASS  bench        16 of 16 items passed, 954 s
   PASS  routing      6 of 6 items passed, 1018 s
   PASS  power        5 of 5 items passed, 1217 s
   PASS  coverage     3 of 3 items passed, 1609 s
   PASS  ir           2 of 2 items passed, 1616 s
   PASS  parasitics   3 of 3 items passed, 1684 s
   PASS  electrical   13 of 13 items passed, 1684 s
   PASS  slack        39 of 39 items passed, 1686 s
   PASS  corners      11 of 11 items passed, 1686 s
   PASS  drc          3 of 3 items passed, 1891 s
   PASS  gatesim      22 of 22 items passed, 1933 s
   PASS  mutants      2 of 2 items passed, 2281 s
   PASS  constrained  19 of 19 items passed, 2313 s
   PASS  clocks       22 of 22 items passed, 2313 s
   PASS  exceptions   3 of 3 items passed, 2313 s
   PASS  sdc          22 of 22 items passed, 2314 s
   PASS  rtl          7 of 7 items passed, 2539 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS thirsk_sic: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal those of the 1.0 release run of commit c24f040 (setup
+28.116 ps, hold +9.782 ps, 50,892 cells, 8,954.6 um2, 114.39 mW), so
``runs/signoff.csv`` keeps its 1.0 rows. The verdict lines of the
recorded 1.1 run (stage 8_eco1, ``signoff/thirsk_sic_eco1.toml``) are the
following.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 48 s
   PASS  size         2 of 2 items passed, 64 s
   PASS  structure    7 of 7 items passed, 68 s
   PASS  grid         7 of 7 items passed, 69 s
   PASS  design       14 of 14 items passed, 160 s
   PASS  crossings    7 of 7 items passed, 200 s
   PASS  frozen       6 of 6 items passed, 231 s
   PASS  equiv        6 of 6 items passed, 322 s
   PASS  macros       11 of 11 items passed, 393 s
   PASS  lvs          7 of 7 items passed, 431 s
   PASS  bench        17 of 17 items passed, 475 s
   PASS  coverage     3 of 3 items passed, 560 s
   PASS  routing      6 of 6 items passed, 767 s
   PASS  power        5 of 5 items passed, 1595 s
   PASS  parasitics   3 of 3 items passed, 1800 s
   PASS  electrical   13 of 13 items passed, 1801 s
   PASS  slack        39 of 39 items passed, 1805 s
   PASS  corners      11 of 11 items passed, 1805 s
   PASS  ir           2 of 2 items passed, 1936 s
   PASS  gatesim      24 of 24 items passed, 2172 s
   PASS  drc          3 of 3 items passed, 2172 s
   PASS  clocks       22 of 22 items passed, 2458 s
   PASS  constrained  19 of 19 items passed, 2458 s
   PASS  exceptions   3 of 3 items passed, 2458 s
   PASS  sdc          22 of 22 items passed, 2459 s
   PASS  mutants      2 of 2 items passed, 2548 s
   PASS  rtl          7 of 7 items passed, 2948 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS thirsk_sic_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The 1.1 run's frozen figures are cells_added 13, cells_removed 0,
cells_resized 0, cells_moved 0 and nets_rerouted 41, and its goals pass
with 13 cells added (at most 150) and none moved. Mutants: 26 of 30 over
all modules and 16 of 20 in control (15 in the 1.0 run, since the 1.0
control survivor in the bridge's acknowledge term is no longer drawn).
Coverage 99.141% of lines and 99.205% of branches in both runs. Drop VDD
1.047%, VSS 1.440% in both.

3 Own checks
============

The own checks, run by ``make signoff`` after each sign-off, gave the
following on both layouts.

===========================  ================================  ================================
Check                        7_eco (1.0)                       8_eco1 (1.1)
===========================  ================================  ================================
Floorplan and scan rules     0 rules failed, 51.97%            0 rules failed, 51.97%
Clock report                 0 targets missed, 3 corners,      0 targets missed, 3 corners,
                             both modes                        both modes
Hold cells, SLVT             0.96% (1,457 cells), 6.4%         0.96% (1,457 cells), 6.4%
Scan flush                   PASS, 8 chains                    PASS, 8 chains (ECO netlist)
Four-state run               BENCH PASS (1.0 RTL)              BENCH PASS (patched RTL)
===========================  ================================  ================================

Each own check then failed its bad case (``own-checks-bad``), and the
protect run failed on the 1.0 RTL with its first protection error:

.. code-block:: text

   1225.900 ns  ERROR  [non-secure writes to registers] MEAS_CFG: no apb_pslverr on a non-secure write of 0xfffffff8 to 0x010

4 Release run
=============

``make signoff-run-eco1 RELEASE=1`` ran the 1.1 sign-off of the same
layout with ``--release`` into a folder of its own, in 52 min, and
compared its figures with the record of section 2. Its verdict lines are
the following.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 58 s
   PASS  size         2 of 2 items passed, 74 s
   PASS  grid         7 of 7 items passed, 75 s
   PASS  structure    7 of 7 items passed, 87 s
   PASS  design       14 of 14 items passed, 128 s
   PASS  frozen       6 of 6 items passed, 289 s
   PASS  crossings    7 of 7 items passed, 300 s
   PASS  equiv        6 of 6 items passed, 310 s
   PASS  lvs          7 of 7 items passed, 478 s
   PASS  coverage     3 of 3 items passed, 1138 s
   PASS  power        5 of 5 items passed, 1443 s
   PASS  bench        17 of 17 items passed, 1896 s
   PASS  ir           2 of 2 items passed, 1898 s
   PASS  parasitics   3 of 3 items passed, 2012 s
   PASS  electrical   13 of 13 items passed, 2012 s
   PASS  slack        39 of 39 items passed, 2016 s
   PASS  corners      11 of 11 items passed, 2016 s
   PASS  routing      6 of 6 items passed, 2020 s
   PASS  macros       11 of 11 items passed, 2064 s
   PASS  gatesim      24 of 24 items passed, 2188 s
   PASS  drc          3 of 3 items passed, 2396 s
   PASS  constrained  19 of 19 items passed, 2706 s
   PASS  clocks       22 of 22 items passed, 2706 s
   PASS  exceptions   3 of 3 items passed, 2706 s
   PASS  sdc          22 of 22 items passed, 2707 s
   PASS  mutants      2 of 2 items passed, 2775 s
   PASS  rtl          7 of 7 items passed, 3080 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS thirsk_sic_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

5 Hand-off
==========

``make handoff-1.0 handoff-1.1`` ran in the same checkout and build,
brought to commit bfd88b9 for three hand-off script changes that touch no
layout or sign-off input: the SDC are written in OpenROAD, which picks
sign-off's own reference pins where the router's branch of the helper
missed the 1 ps bar at FF (-1.331 ps on the 1.1 functional setup), the
clock gates' SE pins are held at 0 while shift's pins are picked (the
shift file at TT was 3.976 ps off in hold without it), and the abstract
blocks every used layer over the block, since the abstract that traced
the wires differed between the releases by the ECO's 41 rerouted nets (37
obstruction shapes removed, 50 added). Each release took 15 min on 4
cores, with every check passing:

.. code-block:: text

   build/handoff/1.1/thirsk_sic_clocks.rpt:0 targets missed
   build/handoff/1.1/thirsk_sic_hold.rpt:0 limits missed
   build/handoff/1.1/thirsk_sic_lef.rpt:0 faults
   build/handoff/1.1/thirsk_sic_sdc.rpt:check_sdc: every mode and corner within 1.0 ps of sign-off
   build/handoff/1.1/thirsk_sic_views.rpt:0 faults
   compare_lef: the same pins, directions, uses, shapes and obstructions

The plain-session figures of both releases are given in the integration
notes, section 9.3; the largest difference from sign-off is 0.001 ps. The
Liberty comparison of 1.1 with 1.0 lists at every corner the two added
arcs of apb_pprot[1] and three pin capacitances, for example at FF:

.. code-block:: text

   FF: 0 pins added, removed or turned, 2 arcs added or removed, 3 pin capacitances changed; 216 arcs kept with other tables
     apb_clk: capacitance 5.1047 fF, was 5.0991 (+0.0056)
     apb_pprot[1]: arc added, hold_rising from apb_clk
     apb_pprot[1]: arc added, setup_rising from apb_clk
     apb_pprot[1]: capacitance 0.5046 fF, was 0.0 (+0.5046)
     scan_en: capacitance 9.985 fF, was 9.9739 (+0.0111)

``make handoff-sdc-bad`` then gave the 1.0 functional file at TT the SS
file's apb_clk reference pin, and the check failed it:

.. code-block:: text

   func   TT     hold           12.053      16.829     +4.777  FAIL
   check_sdc fails the SDC with another corner's reference pin

``make overflow`` routed each final layout globally in a session of its
own: total overflow 0 on every layer from M1 to M7, for 7_eco and for
8_eco1.

6 Continuous integration
========================

``.ci/run`` with an empty HOME in a fresh clone of commit 975d3be (the
layout and sign-off inputs of 0b7ffa8 and the records) passed all nine
steps, the new ``ci-function-eco1`` among them, in 12 min 59 s:

.. code-block:: text

   ci: ci-model passed
   ci: ci-units passed
   ci: ci-function passed
   ci: ci-function-eco1 passed
   ci: ci-flow passed
   ci: ci-eq passed
   ci: ci-early passed
   ci: ci-floorplan passed
   ci: ci-scan passed
   9 passed, 0 failed

The same command in a fresh clone of commit c5ac496, which declares
release 1.1 in the README, passed the nine steps again in 14 min 33 s.
