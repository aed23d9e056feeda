# Thirsk-SIC

Thirsk-SIC is the self-interference canceller controller for one antenna
pair of a subband full-duplex radio unit. It cancels the residual
self-interference of the received sample stream with a six-tap complex FIR
of the TX reference, and solves, from captured snapshots, for the eight
attenuation and phase codes of the RF canceller and the six FIR taps. It is
one flat hard block, `thirsk_sic`, in the ASAP7 kit: 50,905 cells at
synthesis with three MAC lanes, 13 SRAM macros, and three asynchronous
clocks (core_clk 1.0625 GHz, smp_clk 491.52 MHz, apb_clk 125 MHz).

![Routed thirsk_sic](doc/layout.png)

**Status: not signed off.** The RTL is frozen at commit 1fd63fe. The whole
sign-off of the final layout passes slack, clocks, electrical, drop, DRC,
LVS, routing, equivalence, gate-level simulation, coverage and power in
both modes at SS, TT and FF, and stays open on three items listed in
`signoff/pending`.

## Targets and results

The targets of the specification are listed against the measured
results below. Layout figures come from the final layout (stage `7_eco`)
built from commit 24b79b0 (flow and RTL as at that commit), by the
whole sign-off run recorded in `runs/signoff_final.rst`, unless the source
says otherwise; figures that rest on
the typical-only SRAM views are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Cells | about 50,000 | 50,905 at synthesis, LANES = 3 | `runs/lane_count.rst` |
| Iteration length | 128 x ceil(28/3) x 1.06 = 1,356 cycles (1,900 at two lanes, locked) | 1,342 cycles | bench `+test=workload`, FIGURE iteration_cycles |
| RX to RX-out latency | 7 smp_clk cycles | 7, every sample | bench canceller scoreboard, all runs |
| Setup, func, SS | slack >= 0 at 0.941176 ns | +23.2 ps (worst, core_clk) | sign-off slack, whole run |
| Hold, both modes, SS/TT/FF | slack >= 0 | +25.3 / +17.8 / +9.3 ps | sign-off slack, whole run |
| Insertion delay, SS | 350 ps +-10% (core_clk, smp_clk) | 363.2 ps, 361.6 ps | `scripts/clock_report.tcl` |
| Skew per domain | <= 80 ps at every corner | <= 36.7 ps (core_clk, SS) | `scripts/clock_report.tcl` |
| Macro clock offset at FF | 20 to 30 ps early | 28 to 49 ps early (estimate) | `scripts/clock_report.tcl` |
| Clock-pin slew at TT | <= 60 ps | 56.3 ps worst tree pin | `scripts/clock_report.tcl` |
| Hold-fixing cells | <= 10% of cell area | 0.98% (scan links 0.82%, ports 0.11%, other 0.05%, macro pins 0.00%, crossings 0%) | `runs/hold_cells.rst` |
| SLVT share | <= 25% of cells | 6.4% | `scripts/cell_report.tcl` |
| Outline | 2:1, 52% at the start | 224.64 x 112.32 um core, 51.0% at the floorplan | `doc/specification.rst`, section 8.1 |
| Routing layers | signals on M1 to M7 | M2 to M7 | sign-off routing |
| Static drop | <= 2% per rail | VDD 1.04%, VSS 1.48% (estimate: macro power) | sign-off ir, whole run |
| Line and branch coverage | >= 90% | 99.1%, 99.2% | sign-off coverage |
| Mutants caught | >= 85% of 30, >= 70% of 20 in control | 83.3% (25), 75.0% (15) | sign-off mutants |
| Sign-off | SIGNOFF PASS in both modes at SS, TT and FF | not passed: open on mutants, sdc and record | `runs/signoff_final.rst` |


## Open items

These items are open, each with its figure in `signoff/pending`.

- **Mutants:** 25 of 30 mutants over all modules are caught, one fewer than
  the bar of 26. The five survivors change nothing that the specifications
  define at the ports. Control logic passes (15 of 20).
- **Scan ports in the functional mode:** the specification's limits budget
  the scan ports in the shift mode only, and the sign-off asks for a
  functional budget as well, so scan_in and scan_out stay at [0, 0] ns in
  the functional mode. The early sign-off in CI carries the same item.
- **Record:** `runs/signoff.csv` is written only once a whole run passes.
- **Not measured:** the drop split by layer group (both rails pass), and
  scan chains re-ordered by clock leaf after the tree (the scan links take
  0.82% of cell area in hold cells against their 2% share).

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
| `scripts/` | The project's own checks (floorplan, clocks, cells and hold, scan flush) |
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
| `make signoff` | The whole sign-off of the final layout, then the project's own checks |
| `make handoff` | GDS, LEF, Liberty by corner, netlist, SPEF and SDC in `build/handoff` |
