..
   ------------------------------------------------------------------
   spares_trial.rst  Release 1.2: trial of a few spare islands
   ------------------------------------------------------------------

=========================================
Release 1.2: trial of a few spare islands
=========================================

1 Run
=====

Before the full insertion, the spare stage (``flow/spares.tcl``) ran on a
copy of 8_eco1 in ``build/sp_trial/flow`` with SPARE_TRIAL=2, which keeps
the first two islands of each kind: grid_0_0, grid_1_0, core1, core2,
smp1, smp2 and apb1, 227 cells. The mixes were two per group then, three
for the APB group. The question was how the sign-off reads spare gates
whose inputs are tied low and whose outputs are open, and what its frozen
check counts. The sign-off ran its frozen, equivalence and structure
checks only, into an output folder of its own:

.. code-block:: sh

   FLOW_OUT=$PWD/build/sp_trial/flow SPARE_TRIAL=2 <layout run> flow/spares.tcl
   signoff run signoff/thirsk_sic_sp.toml -D flow=build/sp_trial/flow -D stage=9_spare \
       --only frozen,equiv,structure -j 8 --out build/signoff/sp_trial

2 Result
========

The three checks passed with no entry added to the configuration. The
structure check does not take a tied-off gate for a constant output or
an unread input, and equivalence proves every register, output and macro
input of the 1.1 netlist, since the spares drive nothing.

.. code-block:: text

   PASS  structure    7 of 7 items passed, 69 s
           note: latches that are listed: 2
           note: unread inputs that are listed: 4
   PASS  frozen       6 of 6 items passed, 188 s
   PASS  equiv        6 of 6 items passed, 193 s
           note: compared only with scan_en = 0

The listed latches and unread inputs are those of release 1.1 (the scan
lockup latches and apb_pprot[0], apb_pprot[2], apb_paddr[0],
apb_paddr[1]). The frozen check's figures were 227 cells added, none
removed, resized or moved, and 11 nets rerouted: the seven tie nets and
four neighbours that the router moved to make room. Fill that made way
for the spares is not counted among removed cells. In the three-corner
session of the stage, the worst setup and hold slack were +21.8 and
+13.0 ps, against +21.9 and +13.0 ps in the session that wrote 8_eco1.

3 Decision
==========

The full insertion needs no structure entry and no frozen exception, and
its configuration keeps cells_moved and cells_removed at zero as goals.
The group mixes were raised to three for groups of eight control
flip-flops or more and two for the others, because the first full run
gave 98.1 um2 (1.10%), too near the lower end of the 1% to 2% window.
