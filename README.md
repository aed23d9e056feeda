# Thirsk-SIC

Thirsk-SIC is the self-interference canceller controller for one antenna
pair of a subband full-duplex radio unit. It cancels the residual
self-interference of the received sample stream with a six-tap complex FIR
of the TX reference, and solves, from captured snapshots, for the eight
attenuation and phase codes of the RF canceller and the six FIR taps. It is
one flat hard block, `thirsk_sic`, in the ASAP7 kit: 50,905 cells at
synthesis with three MAC lanes, 13 SRAM macros, and three asynchronous
clocks (core_clk 1.0625 GHz, smp_clk 491.52 MHz, apb_clk 125 MHz).

![Final layout of thirsk_sic: macro columns by name, registers coloured by unit](doc/layout.png)

**Release 1.1, signed off.** Release 1.1 refuses non-secure APB writes
(apb_pprot[1] high) and reads ID 0x53494302 (interface specification,
section 4.3). It is an ECO on the signed-off 1.0 layout: the frozen RTL
and the 1.0 scripts are unchanged, the RTL and bench changes are patches
in `eco/`, and `flow/eco1.tcl` adds 13 cells to the routed 1.0 database
(stage 8_eco1) without moving any of its cells. The figures below come
from commit 0b7ffa8, checked out afresh into an empty build folder, where
`make signoff RECORD=1` rebuilt both layouts from synthesis to the GDS,
ran the whole sign-off of each release with its own configuration, both
`SIGNOFF PASS` and recorded in `runs/signoff.csv`, and every own check on
both layouts. The 1.1 release run (`--release`) on the same layout then
passed too, 30 checks with the record's 16 figures. The hand-off of both
releases was built in the same checkout and build after three hand-off
script fixes (commit bfd88b9, which changes no layout or sign-off input).
Records: `runs/eco1.rst` (the ECO) and `runs/signoff_release_1_1.rst`
(the runs). Figures that involve the SRAM macros rest on their
typical-only views and are estimates.

**Release 1.0, signed off**, at commit c24f040 (`runs/signoff_release.rst`),
and signed off again by the same clean run of 0b7ffa8, whose 1.0 layout is
identical to the released one. Its RTL (`rtl/`) is frozen at commit 1fd63fe
and locked.

## Targets and results of release 1.1

The targets of the specification and of the ECO are listed against the
measured results of the clean run above.

| Target | Specification | Measured, 1.1 | Source |
|---|---|---|---|
| Write protection | a non-secure write completes with apb_pslverr and has no effect, at every address; reads unchanged; ID 0x53494302 | passes for a register, CMD (also while busy), a weight, ERROR's W1C bits and a bank low half, in and after each reset | bench `+test=protect`, which fails on the 1.0 RTL (`make protect-bad`) |
| ECO cells added | at most 150 | 13 | sign-off goals (frozen figures) |
| Start cells moved or removed | none | 0 moved, 0 removed, 0 resized; 41 nets routed again | sign-off frozen, goals |
| Frozen | ports, pins, pin order, outline, clock tree, placement | unchanged | sign-off frozen |
| Unread inputs | apb_pprot[0] and apb_pprot[2] only (and apb_paddr[1:0]) | as allowed | sign-off structure |
| Equivalence | the ECO equal to the patched RTL's netlist and the patched RTL | proved (register by register, scan_en = 0) | sign-off equiv, rtl |
| Cells | about 50,000 | 51,993 at synthesis of the patched copy (as the sign-off counts them); 56,437 placed | sign-off size |
| Iteration length | at most 1,356 cycles | 1,342 cycles | bench `+test=workload`, sign-off goals |
| RX to RX-out latency | 7 smp_clk cycles | 7, every sample | bench canceller scoreboard |
| Outline | 2:1, 51.5% to 52.5%, die 25,950 to 26,440 um2 | core 222.48 x 111.24 um, 51.97%; die 26,209 um2 (unchanged) | sign-off goals, floorplan check |
| Setup, func | slack >= 0 at SS, TT, FF | +28.1 / +253.9 / +306.7 ps (1.0: +28.1 / +252.8 / +306.1) | sign-off slack |
| Hold, func and shift | slack >= 0 at SS, TT, FF | +27.8 / +12.1 / +9.8 ps in both modes, as 1.0 | sign-off slack |
| Insertion delay, SS | 350 ps +-10% | 361.0 ps, 357.8 ps (unchanged tree) | clock report |
| Skew per domain | <= 80 ps at every corner | <= 38.0 ps (core_clk at SS; 37.9 in 1.0) | clock report |
| Macro clock offset | 20 to 130 ps early at every corner | FF 30.2 to 48.9 ps early, as 1.0 (estimate) | clock report |
| Hold-fixing cells | <= 10% of cell area | 0.96%, none added by the ECO | hold report by cause |
| SLVT share | <= 25% of cells | 6.4% | cell report |
| Routing | signals on M1 to M7, no marker | 0 router and 0 DRC markers; global-route overflow 0 | sign-off routing, drc; `make overflow` |
| Static drop | <= 2% per rail | VDD 1.05%, VSS 1.44% (estimate) | sign-off ir |
| Power on the workload | about 120 mW at TT | 114.4 mW (estimate) | sign-off power |
| Coverage | >= 90% lines and branches | 99.1%, 99.2% | sign-off coverage |
| Mutants caught | >= 26 of 30, >= 14 of 20 in control | 26 of 30, 16 of 20 | sign-off mutants |
| Scan | 8 chains within 5%, flushed | 1,370 to 1,371 flip-flops, all 8 flushed on the ECO netlist | floorplan check, scan flush |
| Four-state run | no output unknown after reset | passes on the patched RTL | `make own-checks-eco1` |
| Hand-off SDC | stand-alone, plain session within 1 ps of sign-off | every mode and corner within 0.001 ps, both releases | `make handoff-1.0 handoff-1.1` |
| Hand-off abstract | same pins and obstructions as 1.0 | the same (334 pins, 363 obstruction shapes) | `make handoff-1.1` (LEF comparison) |
| CI | `make ci` passes, about 20 min | 9 passed, 0 failed, 13 to 15 min, empty HOME (commits 975d3be and c5ac496) | `.ci/run`, `runs/signoff_release_1_1.rst` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS on both configurations; 1.1 release run SIGNOFF PASS | `runs/signoff_release_1_1.rst` |

## Signed off and open

Signed off: everything that the sign-off command judges for each release
(function, logic, the frozen layout, timing in both modes at every corner,
layout, drop, power, the goals), and the project's own checks above.
`signoff/pending` is empty.

Open or not checked:

- The SRAM macros have typical views only, so macro timing, the macro
  clock window, the macro power and the drop that rests on it are
  estimates.
- The protection relies on an interconnect that keeps apb_pprot and
  apb_pwrite stable through a transfer, as APB4 requires. A transfer that
  changes them is undefined and may repeat the previous request
  (interface specification, section 4.3). The three hand-made mutants of
  the new logic that show only then are not caught, and the sign-off's
  mutant draw placed none in the new logic.
- The unit and core benches are not patched for 1.1 and run on the 1.0
  RTL only.
- Four mutants over all modules survive, so 26 of 30 meets the bar of 26
  exactly (`runs/signoff_release.rst` gives why no port-level test
  reaches each).
- The 41-cycle length of APPLY's quantization pass, which the update
  latency bounds use (interface specification, section 6.4), was taken
  from the design and then specified.
- The shift-mode hand-off SDC hold the clock gates' SE pins at 0 so that
  OpenSTA with the kit's ICG Liberty passes the rising clock
  (integration notes, section 9.2).
- Capture mode is not a constrained mode, the drop is not split by layer
  group, and the scan chains are not re-ordered by clock leaf after the
  tree. The hand-off views have not been used in an SoC timing run.

## Releases

The views that integration receives are built from a clean checkout by
`make signoff` and `make handoff-1.0 handoff-1.1`, into
`build/handoff/1.0` and `build/handoff/1.1`, and none is committed.
Integration is described in `doc/integration.rst`.

| View | File |
|---|---|
| Layout | `thirsk_sic.gds` (macros as empty cells) |
| Abstract | `thirsk_sic.lef`, pins by side, every used layer blocked over the block, the M8 and M9 supply mesh and bump landings as supply pins |
| Timing | `thirsk_sic_SS.lib`, `_TT.lib`, `_FF.lib`, functional mode, one session a corner |
| Netlist | `thirsk_sic.v`, with scan |
| Parasitics | `thirsk_sic_SS.spef`, `_TT.spef`, `_FF.spef`, the sign-off run's |
| Constraints | `thirsk_sic_MODE_CORNER.sdc` for func and shift at SS, TT and FF, stand-alone, checked in a plain timing session |
| Reports | hold cells by cause and corner, clock trees, port timing of the views, abstract check, SDC check, manifest; for 1.1 also the LEF and Liberty comparison with 1.0 |

Release 1.1 (stage 8_eco1) differs from 1.0 (stage 7_eco) in the function
of section 4.3 of the interface specification and the ID. Its abstract has
the same pins and obstructions as 1.0's; its timing views add the
apb_pprot[1] input arcs. The 1.0 views still build from 7_eco; built now,
they differ from those of the c24f040 hand-off in the abstract's
obstructions (every used layer blocked over the block, in place of the
wires' outlines), the stand-alone SDC by mode and corner, and the SPEF,
which is now the sign-off run's.

The build needs the tools named in `tools/README.rst` (with their
versions and the step each runs), the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME`, OpenROAD, OpenSTA, KLayout,
Verilator, GNU patch and Python 3, and the sign-off command `signoff`,
whose `SIGNOFF PASS` alone signs the block off.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Design specification, interface specification, integration notes, design review |
| `rtl/` | SystemVerilog RTL of release 1.0, one module per file, frozen |
| `eco/` | Release 1.1 patches of the RTL and the testbench |
| `model/` | Bit-exact reference model, table and test-case generators |
| `tb/` | Top-level testbench, unit and core benches, SRAM simulation models, scan flush bench |
| `tests/cases/` | Generated model cases and the bad inputs of the project's own checks |
| `constraints/` | SDC for the functional and shift modes, the flow and the hand-off views |
| `flow/` | Floorplan, power grid, placement, scan stitching, clock tree, routing, ECO, GDS, the 1.1 ECO |
| `scripts/` | The project's own checks (floorplan, clocks, cells and hold, scan flush), hand-off checks, the layout picture and report excerpts |
| `signoff/` | Sign-off configurations of 1.0 and 1.1, locked limits and open items |
| `runs/` | Table of layout runs and a record of each decisive run |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools, with versions |

## Use

The build needs the ASAP7 kit with OpenROAD-flow-scripts' platform
(`$FLOW_HOME`), OpenROAD, KLayout, Verilator, Python 3, and the four team
tools named in `tools/README.rst`. The sign-off command `signoff` must be
installed: only its `SIGNOFF PASS` signs the block off.

| Command | Result |
|---|---|
| `make ci` | The test command: model tests, unit benches, sign-off of design, bench, coverage and mutants of both releases (1.1 on the patched copy), the flow through placement, equivalence, the early sign-off and the floorplan and scan checks, ending in a count of passed and failed steps |
| `make sim`, `make sim-random` | Every testbench run in four states, and the reset runs from random start states |
| `make route gds` | The 1.0 layout through the ECO stage and its GDS |
| `make eco1` | The 1.1 layout, stage 8_eco1, and its GDS; `make eco1-copy eco1-synth` the patched copy and its netlist |
| `make signoff` | The whole sign-off of both releases, each with its configuration, then the project's own checks on both layouts and their bad cases; `RECORD=1` writes `runs/signoff.csv`, `RELEASE=1` applies the release bars (separate runs); `make signoff-run-eco1` the 1.1 sign-off alone |
| `make handoff-1.0 handoff-1.1` | GDS, LEF, Liberty and SPEF by corner, netlist, stand-alone SDC and reports of each release in `build/handoff/1.0` and `1.1`, after its sign-off run |
| `make overflow STAGE=8_eco1` | Global-route overflow of a saved stage |
