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

**Release 1.0, signed off.** The figures below come from commit c24f040,
checked out afresh into an empty build folder, where `make signoff`
rebuilt the layout from synthesis to the GDS and ran the whole sign-off
(`SIGNOFF PASS`, recorded in `runs/signoff.csv`) and every own check, and
`make handoff` built the views. The release run (`--release`) on the same
layout then passed too, with its figures within the record
(`runs/signoff_release.rst`). The RTL is frozen at commit
1fd63fe. Figures that involve the SRAM macros rest on their typical-only
views and are estimates.

## Targets and results

The targets of the specification are listed against the measured results
of the runs above (record `runs/signoff_release.rst`).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Cells | about 50,000 | 50,905 at synthesis (50,892 as the sign-off counts them), LANES = 3; 56,424 placed | sign-off size, `runs/lane_count.rst` |
| Iteration length | at most 128 x ceil(28/3) x 1.06 = 1,356 cycles | 1,342 cycles | bench `+test=workload`, sign-off goals |
| RX to RX-out latency | 7 smp_clk cycles | 7, every sample | bench canceller scoreboard, all runs |
| Outline | 2:1, 51.5% to 52.5%, die 25,950 to 26,440 um2 | core 222.48 x 111.24 um, 51.97%; die 226.80 x 115.56 um, 26,209 um2 | sign-off goals, floorplan check |
| Setup, func | slack >= 0 at SS, TT, FF | +28.1 / +252.8 / +306.1 ps (core_clk at SS worst) | sign-off slack |
| Hold, func and shift | slack >= 0 at SS, TT, FF | +27.8 / +12.1 / +9.8 ps in both modes | sign-off slack |
| Insertion delay, SS | 350 ps +-10% (core_clk, smp_clk) | 361.0 ps, 357.8 ps | clock report |
| Skew per domain | <= 80 ps at every corner | <= 37.9 ps (core_clk at SS) | clock report |
| Macro clock offset | 20 to 130 ps early at every corner | FF 30.2 to 48.9, TT 43.1 to 63.0, SS 67.4 to 90.7 ps early (estimate) | clock report |
| Clock-pin slew at TT | <= 60 ps | 50.8 ps worst tree pin | clock report |
| Hold-fixing cells | <= 10% of cell area | 0.96% (scan links 0.79%, ports 0.08%, other 0.09%, macro pins and crossings 0%) | hold report by cause |
| SLVT share | <= 25% of cells | 6.4% | cell report |
| Routing | signals on M1 to M7, no marker | M2 to M7, 0 router and 0 DRC markers | sign-off routing, drc |
| Static drop | <= 2% per rail | VDD 1.05%, VSS 1.44% (estimate: macro power) | sign-off ir |
| Power on the workload | about 120 mW at TT | 114.4 mW, 96.1 mW of it in the macros (estimate) | sign-off power |
| Line and branch coverage | >= 90% | 99.1%, 99.2% | sign-off coverage |
| Mutants caught | >= 26 of 30, >= 14 of 20 in control | 26 of 30, 15 of 20 | sign-off mutants |
| Scan | 8 chains within 5%, flushed | 1,370 to 1,371 flip-flops, 2 lockup latches, all 8 flushed on the final netlist | floorplan check, scan flush |
| Four-state run | no output unknown after reset | passes | `make four-state` |
| Sign-off | SIGNOFF PASS in both modes at SS, TT and FF | SIGNOFF PASS, 28 checks passed; release run SIGNOFF PASS, 29 with the record | `runs/signoff_release.rst` |

## Signed off and open

Signed off: everything that the sign-off command judges (function,
logic, timing in both modes at every corner, layout, drop, power, the
goals), and the project's own checks above. `signoff/pending` is empty.

Open or not checked:

- The SRAM macros have typical views only, so macro timing, the macro
  clock window, the macro power and the drop that rests on it are
  estimates.
- Four mutants over all modules survive, so 26 of 30 meets the bar of 26
  exactly. `runs/signoff_release.rst` gives for each survivor why no
  port-level test reaches it.
- The 41-cycle length of APPLY's quantization pass, which the update
  latency bounds use (interface specification, section 6.4), was taken
  from the design and then specified.
- Capture mode is not a constrained mode, the drop is not split by layer
  group, and the scan chains are not re-ordered by clock leaf after the
  tree. The hand-off views have not been used in an SoC timing run.

## Release 1.0

The views that integration receives are built from a clean checkout by
`make signoff` (layout, sign-off and own checks) and `make handoff`, into
`build/handoff`, and none is committed. Integration is described in
`doc/integration.rst`.

| View | File |
|---|---|
| Layout | `thirsk_sic.gds` (macros as empty cells) |
| Abstract | `thirsk_sic.lef`, pins by side, obstructions, the M8 and M9 supply mesh and bump landings as supply pins |
| Timing | `thirsk_sic_SS.lib`, `_TT.lib`, `_FF.lib`, functional mode, one session a corner |
| Netlist | `thirsk_sic.v`, with scan |
| Parasitics | `thirsk_sic_SS.spef`, `_TT.spef`, `_FF.spef` |
| Constraints | `thirsk_sic_func.sdc`, `thirsk_sic_shift.sdc` |
| Reports | hold cells by cause and corner, clock trees, port timing of the views, abstract check, manifest |

The build needs the tools named in `tools/README.rst` (with their
versions and the step each runs), the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME`, OpenROAD, KLayout, Verilator and
Python 3, and the sign-off command `signoff`, whose `SIGNOFF PASS` alone
signs the block off. Known limits: the estimates on the typical-only SRAM
views, and the items listed above.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Design specification, interface specification, integration notes, design review |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | Bit-exact reference model, table and test-case generators |
| `tb/` | Top-level testbench, unit and core benches, SRAM simulation models, scan flush bench |
| `tests/cases/` | Generated model cases and the bad inputs of the project's own checks |
| `constraints/` | SDC for the functional and shift modes, the flow and the hand-off views |
| `flow/` | Floorplan, power grid, placement, scan stitching, clock tree, routing, ECO, GDS |
| `scripts/` | The project's own checks (floorplan, clocks, cells and hold, scan flush), hand-off checks, the layout picture and report excerpts |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `runs/` | Table of layout runs and a record of each decisive run |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools, with versions |

## Use

The build needs the ASAP7 kit with OpenROAD-flow-scripts' platform
(`$FLOW_HOME`), OpenROAD, KLayout, Verilator, Python 3, and the four team
tools named in `tools/README.rst`. The sign-off command `signoff` must be
installed: only its `SIGNOFF PASS` signs the block off.

| Command | Result |
|---|---|
| `make ci` | The test command: model tests, unit benches, sign-off of design, bench, coverage and mutants, the flow through placement, equivalence, the early sign-off and the floorplan and scan checks, ending in a count of passed and failed steps |
| `make sim`, `make sim-random` | Every testbench run in four states, and the reset runs from random start states |
| `make route gds` | The layout through the ECO stage and its GDS |
| `make signoff` | The whole sign-off of the final layout, then the project's own checks and their bad cases; `RECORD=1` writes `runs/signoff.csv`, `RELEASE=1` applies the release bars (separate runs) |
| `make handoff` | GDS, LEF, Liberty and SPEF by corner, netlist, SDC and reports in `build/handoff` |
