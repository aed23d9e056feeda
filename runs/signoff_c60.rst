..
   ------------------------------------------------------------------
   signoff_c60.rst  The C60 derivative's sign-off from a clean checkout
   ------------------------------------------------------------------

======================================================
The C60 derivative's sign-off from a clean checkout
======================================================

1 Run
=====

Commit 97cd580 was cloned into a new folder beside the locked files, the
locked files were copied over it (the lock check then passed, with no
file missing or changed), and the build folder was a new, empty folder.
Nothing else ran on the machine. ``make signoff RECORD=1`` ran there on
the machine's cores 0 to 7: it synthesized and laid out release 1.0 and
signed it off, then release 1.1 on it, then the G12 grade, then the C60
derivative, each with its own configuration and ``--record``, each
followed by the project's own checks on its layout and their bad cases.

The whole command took 12,896 s (3 h 34 min 56 s) and ended with exit
status 0. Most of it is the four sign-off runs:

=====================  =================  ============  ============
Configuration          Layout             Sign-off run  Verdict
=====================  =================  ============  ============
thirsk_sic (1.0)       7_eco              2,712 s       SIGNOFF PASS
thirsk_sic_eco1 (1.1)  8_eco1             2,735 s       SIGNOFF PASS
thirsk_sic_g12         the grade's 7_eco  3,146 s       SIGNOFF PASS
thirsk_sic_c60         8_clock            2,853 s       SIGNOFF PASS
=====================  =================  ============  ============

The rest (1,450 s) is the four syntheses, the four layouts from the
floorplan to GDS, and the own checks with their bad cases. By the
files' times, the derivative's layout took 3 min from its netlist to its
final DEF, and its own checks and bad cases 2 min after its sign-off
run.

2 Layouts and records
=====================

The four final layouts came out byte for byte as those of the working
build in which the derivative was laid out, and the three released ones
as they were signed off (SHA-256 of each DEF):

=======================  ==============================  ==============
Layout                   DEF                             SHA-256
=======================  ==============================  ==============
Release 1.0              ``build/flow/7_eco.def``        fe8aa83d...
Release 1.1              ``build/flow/8_eco1.def``       80a1651c...
G12 grade                ``build/g12/flow/7_eco.def``    38f07166...
C60 derivative           ``build/c60/flow/8_clock.def``  96a44cc0...
=======================  ==============================  ==============

Each recorded run wrote its figures, and ``runs/signoff.csv`` came out
unchanged (``git diff`` empty in the checkout), so the records of 1.0,
1.1 and the grade stand as released and the derivative's equals the one
committed with its development run. The derivative's timing, clock,
drop and power figures are therefore those of
``runs/c60_floorplan_2.rst``, and this run repeated them to the last
digit (section 4).

3 Verdicts
==========

The verdict lines of the four runs are the following.

.. code-block:: text

   SIGNOFF PASS thirsk_sic: 28 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults, record
   SIGNOFF PASS thirsk_sic_eco1: 29 passed; not applicable: antenna,
     rebuilt, levels, faults, record
   SIGNOFF PASS thirsk_sic_g12: 29 passed; not applicable: antenna,
     rebuilt, levels, faults, record
   SIGNOFF PASS thirsk_sic_c60: 29 passed; not applicable: antenna,
     rebuilt, levels, faults, record

Each lock check passed (3 of 3 items for 1.0, the grade and the
derivative, 2 of 2 for 1.1). The derivative's checks ended as follows
(seconds from its run's start).

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  placement    4 of 4 items passed, 66 s
   PASS  grid         7 of 7 items passed, 88 s
   PASS  size         2 of 2 items passed, 88 s
   PASS  structure    7 of 7 items passed, 99 s
   PASS  design       14 of 14 items passed, 193 s
   PASS  frozen       2 of 2 items passed, 218 s
   PASS  equiv        6 of 6 items passed, 254 s
   PASS  crossings    7 of 7 items passed, 286 s
   PASS  bench        17 of 17 items passed, 317 s
   PASS  macros       11 of 11 items passed, 341 s
   PASS  coverage     3 of 3 items passed, 391 s
   PASS  lvs          7 of 7 items passed, 448 s
   PASS  power        5 of 5 items passed, 1370 s
   PASS  routing      6 of 6 items passed, 1441 s
   PASS  ir           2 of 2 items passed, 1743 s
   PASS  parasitics   3 of 3 items passed, 1918 s
   PASS  electrical   13 of 13 items passed, 1918 s
   PASS  slack        39 of 39 items passed, 1920 s
   PASS  corners      11 of 11 items passed, 1920 s
   PASS  drc          3 of 3 items passed, 2020 s
   PASS  gatesim      24 of 24 items passed, 2242 s
   PASS  constrained  19 of 19 items passed, 2542 s
   PASS  clocks       22 of 22 items passed, 2542 s
   PASS  exceptions   3 of 3 items passed, 2542 s
   PASS  sdc          22 of 22 items passed, 2544 s
   PASS  mutants      2 of 2 items passed, 2567 s
   PASS  rtl          7 of 7 items passed, 2853 s
   PASS  goals        3 of 3 items passed, 0 s

The goals and the frozen table read:

.. code-block:: text

   die_area_um2/min   22977 (at least 22780)
   die_area_um2/max   22977 (at most 23170)
   bench_iteration_cycles  1342 (at most 1356)
   ports      0 changes
   pin_order  0 changes

4 The derivative's figures
==========================

From the sign-off run's report and the own checks on its parasitics, in
this checkout:

=======================================  ==================================
Figure                                   C60 derivative, stage 8_clock
=======================================  ==================================
Die                                      212.22 x 108.27 um, 22,977 um2
Core                                     207.90 x 103.95 um, 385 rows
Starting utilization (floorplan check)   59.99% (window 59.5% to 60.5%)
Placed utilization                       62.3% (floorplan check), 62.74%
                                         (sign-off's figure)
Cells                                    57,956 placed; 9,082.0 um2
Setup, func, SS / TT / FF                +36.6 / +236.8 / +294.6 ps
Setup, shift, SS / TT / FF               +4,439.5 / +4,541.4 / +4,596.8 ps
Hold, func and shift, SS / TT / FF       +29.2 / +16.0 / +11.4 ps
Insertion at SS                          core_clk 344.3 ps, smp_clk
                                         364.0 ps
Skew per domain, worst corner            34.2 ps (core_clk, SS); FF 25.6,
                                         TT 28.2 ps
Macro clock pins, early by               FF 22.0 to 44.7 ps, TT 32.2 to
                                         63.1 ps, SS 50.7 to 97.1 ps
Hold-fixing cells                        108.8 um2, 1.20% (scan links
                                         0.89%, all counted at FF)
SLVT share                               2,872 of 57,956 cells, 5.0%
Static drop                              VDD 1.53% at u_resp5, VSS 1.28%
                                         at u_resp0 (estimate)
Power on the workload at TT              114.6 mW, macros 96.1 mW
                                         (estimate)
Routing                                  0 router markers, 3 of 3 drc
                                         items passed
=======================================  ==================================

The project's own checks on the derivative passed, and each of their bad
cases failed as it must:

.. code-block:: text

   ok   utilization      core 207.90 x 103.95 um, die 22977 um2, floorplan 59.99%, placed 62.3%
   ok   channels         26 narrow gaps, all empty; halos empty
   ok   bumps            144 sources, each on a bump of its rail
   ok   chains           8 chains of 1371, 1371, 1371, 1371, 1371, 1371, 1371, 1370 flip-flops
   check_floorplan: 0 rules failed
   SS func: 0 targets missed   (and shift, TT and FF alike)
   0 limits missed
   scan flush: PASS, 8 chains, 2 lockup latches
   BENCH PASS                  (four-state run)
   FAIL utilization      die area 23211 um2, outside 22780 to 23170 um2
   FAIL macros           u_core.u_resp5.u_macro is turned MX
   FAIL pins             canc_valid is on the west side, not east
   FAIL bumps            VDD source at 14.860 10.635 is on no VDD pin; ...
   FAIL scan             u_bridge.ack_flip$_SDFF_PP0_ has SE off scan_en
   FAIL utilization      floorplan utilization 60.69%, outside 59.5% to 60.5%
   core_clk    9172  577.8  566.9  608.1  41.2  FAIL insertion off 350 ps by over 10%
   2 limits missed   (hold cells 24.76% of the area, SLVT 52.7%)
   chain 3  length 771 inverted, 1371 inverted expected  FAIL
   each own check of the derivative fails its bad case

5 Release run and hand-off
==========================

In the same checkout, after the whole run, the derivative's release run
(``make signoff-run-c60 RELEASE=1
C60_SIGNOFF_DIR=build/signoff/thirsk_sic_c60_release``) ran on cores 0 to
7, and ``make handoff-1.0 handoff-1.1 handoff-c60`` beside it on cores 8
to 11, where the hand-off is pinned. The release run took 2,764 s, the
three hand-offs 3,137 s.

.. code-block:: text

   PASS  frozen       2 of 2 items passed, 344 s
   PASS  ir           2 of 2 items passed, 1950 s
   PASS  slack        39 of 39 items passed, 1951 s
   PASS  rtl          7 of 7 items passed, 2748 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS thirsk_sic_c60: 30 passed; not applicable: antenna,
     rebuilt, levels, faults

The derivative's hand-off was built from the recorded run of section 3,
and compared with the views of release 1.1 of the same checkout. Its
reports end as follows.

.. code-block:: text

   check_sdc: every mode and corner within 1.0 ps of sign-off, every loaded net annotated
   parasitics  func SS, func TT, func FF, shift SS, shift TT, shift FF:
     375 drivers without a load and without parasitics
   compare_lef: the same pins, directions, uses and layers, and every
     signal pin on its edge in the same order; the rest differs as listed
   DIFF SIZE 212.22 BY 108.27, was 226.8 BY 115.56
   SS: 0 pins added, removed or turned, 0 arcs added or removed, 328 pin
     capacitances changed; 461 arcs kept with other tables   (TT, FF alike)

The largest difference between the stand-alone SDC's timing and
sign-off's is 0.001 ps (shift mode, setup at SS). The abstract, the
netlist, the three timing views, the SDC files, the hold report and the
comparison reports are byte for byte those of the working build's
hand-off; the SPEF files differ only in their date line, and the GDS
only in the dates of its library and cell headers (each record compared,
9,466,111 of them). The releases' hand-offs passed their own checks
(1.0: SDC within 1.0 ps; 1.1: SDC within 1.0 ps, abstract equal to
1.0's).

6 Not checked
=============

The macro timing, the macro clock window, the power and the drop rest on
the macros' typical views and are estimates. The hand-off views were not
used in an SoC timing run. The clean run repeats the working build's
layouts; it does not judge other floorplans.
