# Thirsk-SIC

Thirsk-SIC is the self-interference canceller controller for one antenna
pair of a subband full-duplex radio unit. It cancels the residual
self-interference of the received sample stream with a six-tap complex FIR
of the TX reference, and solves, from captured snapshots, for the eight
attenuation and phase codes of the RF canceller and the six FIR taps. It is
one flat hard block, `thirsk_sic`, in the ASAP7 kit: 50,905 cells at
synthesis with three MAC lanes, 13 SRAM macros, and three asynchronous
clocks (core_clk 1.0625 GHz, or 1.2 GHz in the G12 grade, smp_clk
491.52 MHz, apb_clk 125 MHz).

![Final layout of thirsk_sic: macro columns by name, registers coloured by unit](doc/layout.png)

**Release 1.4 (`thirsk_sic_cdc`, stage 9_spare), signed off in the
development build; its clean whole run, release run and hand-off from a
clean checkout are still to come** (`runs/cdc.rst`). Release 1.4 mends a
fault of every earlier layout in the clock-domain crossings: a reset
cleared a crossing word while the other domain could still take it, and
the bits of a word reach the other domain up to 0.9 ns apart, so a core
reset in the last nanosecond before the take could complete an APB read
with apb_pslverr low and wrong data, or apply a mixture of solved and
reset codes to tap_code and the FIR. In 1.4 no reset changes a word, its
valid bit or its toggle while the receiver can still take it (design
specification, sections 5.3 and 20). The function is otherwise release
1.3's, ID 0x53494303 included: the RTL is the 1.3 RTL with a third patch
(`eco/rtl_cdc.patch`) and the bench is 1.3's. It is laid out anew by the
1.0 stage scripts in the slot of 1.0 to 1.3, with the derivative's macro
clock stage and spare islands as in 1.2 (`cdc.mk`), and needs none of
the ECO scripts of 1.1 to 1.3. Its recorded sign-off run of stage
9_spare at commit b02bc5e gave `SIGNOFF PASS`, 29 passed (2,182 s):
setup +47.9 ps at SS and hold +2.6 ps at FF, both modes at every corner,
and the project's own checks on its parasitics met every target. Three
unit benches sweep resets over every crossing with each word watched
from its toggle to the receiver's take; they pass on 1.4 and fail on the
1.3 RTL (144 wrong reads, 66 mixed updates; `make crossing-benches
crossing-benches-bad`).

![Release 1.4: macro columns by name, registers coloured by unit](doc/cdc_layout.png)

**Releases 1.0, 1.1, 1.2 and 1.3, the G12 grade and the C60 derivative
carry the crossing fault.** All six have been handed off, and none is
changed; integration notes section 13 says what software on them should
do after a reset of the core domain alone. Their ECO scripts
(`flow/eco1.tcl`, `flow/eco2.tcl`, and `flow/spares.tcl` on 8_eco1) stay
in the tree for them; they run in `make signoff` and in each release's
own targets, outside `make` and CI, and were last run from a clean
checkout at commit 9268fd4.

**Releases 1.2 and 1.3, released at commit 9268fd4**
(`runs/signoff_sp_eco2.rst`). Release 1.2 (`thirsk_sic_sp`, stage
9_spare) is release 1.1 with 45 islands of spare gates in the free sites
of its layout: 1,116 gates and 45 tie cells, 120.47 um2, 1.35% of the
standard-cell area, every flip-flop within 20.69 um of a spare and every
core_clk control flip-flop within 6.05 um of a group with SLVT gates
(design specification, section 18; `runs/spares.rst`). Release 1.3
(`thirsk_sic_eco2`, stage 10_eco2) is the first metal revision on it: a
write to a read-only register completes with apb_pslverr and no effect,
and ID reads 0x53494303 (interface specification, section 4.4). It uses
13 spares of the APB group and moves read-data bit 0 around the 1.1 ID
gate, in wires and vias only, with no cell added, moved, resized or
removed; only V1 and M2 to M6 differ from 1.2 (design specification,
section 19; `runs/eco2.rst`). Commit 9268fd4 was checked out afresh
beside the locked files into an empty build folder, where `make signoff
RECORD=1` built and signed off 1.0, 1.1, the grade, the derivative, 1.2
and 1.3 one after another in 6 h 28 min 5 s: `SIGNOFF PASS` for all six,
with the lock check applied, every own check passing and every bad case
failing, and the record unchanged. On a new machine the same commit was
checked out afresh again, into an empty build folder (`LOCK PASS`); its
layouts came out byte for byte the same, and there the release runs
(`--release`) gave `SIGNOFF PASS`, 30 passed, record 16 of 16, for 1.2
(2,333 s) and for 1.3 (2,303 s). `make handoff-1.0 handoff-1.1
handoff-1.2 handoff-1.3` then built the views from the passing runs (1.0
and 1.1 from runs of their own in the same checkout, `SIGNOFF PASS`):
every mode and corner of each stand-alone SDC within 1 ps of sign-off,
1.2's abstract equal to 1.1's and 1.3's to 1.2's, and the 1.3 mask list
V1 and M2 to M6 against the 1.2 hand-off's GDS. The final DEFs of 1.2
(f03e270e...) and 1.3 (e6cae122...) have joined the byte-for-byte list
(`runs/released_defs.sha256`).

![Release 1.2: the spare islands (yellow rings) on the 1.1 layout](doc/sp_layout.png)

**C60 derivative, signed off** at commit 97cd580
(`runs/signoff_c60.rst`). The derivative is release 1.1, the same
function at the same clocks, laid out anew in a 2:1 outline at 59.99%
starting utilization for the SoC's smaller slots (design specification,
section 17): die 212.22 um by 108.27 um, 22,977 um2, 12.3% less than
1.1's 26,209 um2. Every port keeps its edge, layer and order along the
edge, at new places. It has its own setup, floorplan, last stage, make
include (`c60.mk`) and sign-off configuration, and the released layouts
read none of them. Commit 97cd580 was checked out afresh beside the
locked files into an empty build folder, with nothing else on the
machine, where `make signoff RECORD=1` built and signed off 1.0, 1.1, the
grade and the derivative one after another in 3 h 34 min 56 s: `SIGNOFF
PASS` for all four, with the lock check applied, every own check passing
and every bad case failing, the record unchanged, and the four layouts
byte for byte as before (DEF fe8aa83d..., 80a1651c..., 38f07166...,
96a44cc0...). In the same checkout, the derivative's release run
(`--release`, its own output folder) gave `SIGNOFF PASS`, 30 passed, with
the record's 16 figures equal, and `make handoff-1.0 handoff-1.1
handoff-c60` built the views from the passing runs: every mode and
corner of the derivative's stand-alone SDC within 0.001 ps of sign-off,
and the abstract with every pin of 1.1 on its edge and in its order.
The first floorplan asked more than detailed routing can fill over 6.0%
of the die at global routing, against 4.0% for 1.1, and was not routed
(`runs/c60_floorplan_1.rst`). The second stands the seventh response
bank on its own, asked too much over 3.9%, and routed clean
(`runs/c60_floorplan_2.rst`).

![Final layout of the C60 derivative: macro columns by name, registers coloured by unit](doc/c60_layout.png)

**G12 grade, signed off** at commit cb653a4 (`runs/signoff_g12.rst`).
The G12 grade is release 1.1's function at a 1.2 GHz core clock
(0.833 ns), laid out anew in the slot of release 1.1: the same die, core,
pins and pin order (design specification, section 16). Its netlist is
synthesized on the grade's constraints, and its layout runs the 1.0 stage
scripts with the slot's pins copied from 8_eco1 (`g12.mk`). Its bench is a
copy of the 1.1 bench with one more patch, `eco/tb_g12.patch`: the
registers run's update-latency trial places its slot_sync pulses from the
APPLY write's access edge while the write is in flight, with every check
as before (design specification, section 16.7). Commit cb653a4 was
checked out afresh beside the locked files into an empty build folder,
where `make signoff RECORD=1` built and signed off 1.0, 1.1 and the grade
one after another in 3 h 38 min: `SIGNOFF PASS` for all three, with the
lock check applied, every own check passing and every bad case failing,
and the record unchanged. The grade's release run (`--release`) in
the same checkout then gave `SIGNOFF PASS`, 30 passed, with the record's
16 figures equal. The three layouts
are byte for byte those of the earlier clean run of commit 7a3630d (1.0
byte for byte as released), and the derivative's clean run of commit
97cd580 signed all three off again on the same bytes. Records:
`runs/g12_baseline.rst`, `runs/g12_layout.rst` and `runs/signoff_g12.rst`.

**Release 1.1, signed off**, at commit 0b7ffa8
(`runs/signoff_release_1_1.rst`), and again by the clean run above on its
locked bench.
Release 1.1 refuses non-secure APB writes (apb_pprot[1] high) and reads ID
0x53494302 (interface specification, section 4.3). It is an ECO on the
1.0 layout: the RTL and bench changes are patches in `eco/`, and
`flow/eco1.tcl` adds 13 cells to the routed 1.0 database (stage 8_eco1)
without moving any of its cells.

**Release 1.0, signed off**, at commit c24f040 (`runs/signoff_release.rst`),
and again by the clean run above, whose 1.0 layout is byte for byte the
released one. Its RTL (`rtl/`) is frozen at commit 1fd63fe and locked.

Figures that involve the SRAM macros rest on their typical-only views and
are estimates.

## Targets and results

The targets of release 1.4 are listed against its measured results in
the development build, from its recorded sign-off run of stage 9_spare
at commit b02bc5e and the own checks on that run's parasitics, and
against release 1.3's from its release run at commit 9268fd4.

| Target | Specification | Release 1.4 | Release 1.3 | Source |
|---|---|---|---|---|
| Function | 1.3's, and no reset changes a crossing word while its receiver can still take it | equivalence with the 1.4 RTL proved (10,986 registers); the 1.3 bench 17 of 17, gatesim 24 of 24 | 1.3's function | sign-off equiv, bench, gatesim |
| Crossings under resets | every read returns the register's value or apb_pslverr; an update applied whole or not at all | 0 wrong reads in 5,952 trials, 0 mixed updates in 3,198, 0 changed words in 36,834 windows | 144 wrong reads, 66 mixed updates, 6,120 changed words | `make crossing-benches crossing-benches-bad` |
| Slot | die, pins and pin order of 1.0 to 1.3 | 4 of 4 frozen items against 7_eco | the same | sign-off frozen |
| Starting utilization | 51.5% to 52.5% | 52.17% (8,537.09 um2 of cells as scan flip-flops) | 51.97% | floorplan check |
| Setup, func | slack >= 0 at SS, TT, FF | +47.9 / +240.3 / +298.6 ps | +28.1 / +253.5 / +305.6 ps | sign-off slack |
| Setup, shift | slack >= 0 | +4,413.0 / +4,527.4 / +4,587.3 ps | +4,430.9 / +4,536.2 / +4,592.9 ps | sign-off slack |
| Hold, func and shift | slack >= 0 at SS, TT, FF | +17.2 / +12.0 / +2.6 ps | +27.8 / +12.1 / +9.8 ps | sign-off slack |
| Insertion delay, SS | 350 ps +-10% | core_clk 351.0 ps, smp_clk 359.0 ps | 358.8 ps, 356.8 ps | clock report on the sign-off run's SPEF |
| Skew per domain | <= 80 ps at every corner | <= 27.3 ps | <= 36.8 ps | clock report |
| Macro clock offset | 20 to 130 ps early at every corner | FF 24.9 to 46.6 ps, SS up to 91.1 ps (estimate) | FF 28.7 to 48.7 ps | clock report |
| Hold-fixing cells | <= 10% of cell area, by cause and corner | 1.16% (scan links 0.96%) | 0.95% | hold report by cause |
| SLVT share | <= 25% of cells | 6.5% | 6.3% | cell report |
| Static drop | <= 2% per rail, 4 mW per macro | VDD 1.05%, VSS 1.44% (estimate) | VDD 1.05%, VSS 1.44% | sign-off ir |
| Power on the workload, TT | about 120 mW | 114.44 mW (estimate) | 114.39 mW | sign-off power |
| Routing | signals on M1 to M7, no marker | 0 router and 0 DRC markers | the same | sign-off routing, drc |
| Spares | 1% to 2% of cell area; every flip-flop within 30 um; core_clk control flip-flops within 10 um | 113.01 um2, 1.25%, 43 islands; 18.21 um; 5.94 um | 120.47 um2, 1.35%; 20.69 um; 6.05 um | spare check |
| Scan | 8 chains within 5%, flushed | 1,371 to 1,372 flip-flops, all 8 flushed on the final netlist | 1,370 to 1,371, flushed | floorplan check, scan flush |
| Bench, coverage, mutants | 1.3's bench; >= 90%; >= 26 of 30, >= 14 of 20 in control | 17 of 17, gatesim 24 of 24; 99.2%, 99.2%; 27 of 30, 16 of 20 | 17 of 17; 99.1%, 99.2%; 26 of 30, 16 of 20 | sign-off bench, gatesim, coverage, mutants |
| Four-state run, unit and core benches | pass | pass; 14 of 14 | pass; 14 of 14 | own checks, `make benches-1.4` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed, recorded at b02bc5e (2,182 s); clean whole run and release run open | release run SIGNOFF PASS, 30 passed, at 9268fd4 | `runs/cdc.rst` |
| Hand-off | as 1.3, compared with 1.3 | trial in the development build against the 1.3 release hand-off (14 min): SDC within 0.001 ps in every mode and corner, every loaded net annotated (1,393 unloaded drivers); LEF with the same pins, shapes and obstructions as 1.3's; Liberty with 1.3's pins and arcs, 290 to 291 pin capacitances and 461 arc tables changed; from a clean checkout open | built at 9268fd4 | `make handoff-1.4` |

The targets of releases 1.2 and 1.3 are listed against their measured
results in the development build: the sign-off runs of 9_spare (commit
958d15e, and with `--record` at 03a1e34) and of 10_eco2 (commit 4ee5fdf,
recorded), and the own checks on those runs' parasitics. The clean whole
run of commit 9268fd4 repeated both layouts byte for byte and both
records unchanged (`runs/signoff_sp_eco2.rst`). Release 1.1's figures
come from the clean run of commit 97cd580.

| Target | Specification | Release 1.2 | Release 1.3 | Release 1.1 | Source |
|---|---|---|---|---|---|
| Function | 1.2: 1.1 exactly; 1.3: read-only writes refused, ID 0x53494303 | 1.1's RTL; equivalence with 1.1's netlist proved (10,979 registers, scan_en = 0) | equivalence with the 1.3 RTL synthesized by the 1.0 script proved (10,979 registers, 188 outputs, 1,250 macro inputs) | itself | sign-off equiv, rtl |
| Layout change | 1.2: spares and tie nets only; 1.3: wires and vias only | 1,161 cells added, 0 moved or removed, 58 nets rerouted | 0 cells added, moved, removed or resized, fill included; 27 nets rerouted | | sign-off frozen, goals |
| Frozen | ports, pins, pin order, outline, clock tree, and placement (1.2) or base layers (1.3) | 6 of 6 unchanged against 8_eco1 | 6 of 6 unchanged against 9_spare | | sign-off frozen |
| Spare area | 1% to 2% of standard-cell area | 120.47 um2, 1.35% | the same cells | | spare check |
| Spare reach | every flip-flop within 30 um; core_clk control flip-flops within about 10 um, with SLVT gates | 20.69 um worst; 6.05 um worst, 6 SLVT gates in each of 10 core_clk groups | the same | | spare check |
| APB group | at least twice the read-only decode | 48 gates | 13 used, 35 left; 1,103 of 1,116 spares left | | spare check, `flow/eco2.tcl` |
| Setup, func | slack >= 0 at SS, TT, FF | +28.1 / +253.5 / +305.6 ps | +28.1 / +253.5 / +305.6 ps | +28.1 / +253.9 / +306.7 ps | sign-off slack |
| Setup, shift | slack >= 0 | +4,430.9 / +4,536.1 / +4,592.9 ps | +4,430.9 / +4,536.2 / +4,592.9 ps | +4,430.7 / +4,536.1 / +4,592.8 ps | sign-off slack |
| Hold, func and shift | slack >= 0 at SS, TT, FF | +27.8 / +12.1 / +9.8 ps | +27.8 / +12.1 / +9.8 ps | +27.8 / +12.1 / +9.8 ps | sign-off slack |
| New paths of 1.3 | hold on the apb_paddr paths met with spare buffers only | | hold +88.4 ps at FF through the decode, no buffer needed; read-data bit 0 setup +111.2 ps at SS | | `make eco2-paths` on the sign-off SPEF |
| Insertion delay, SS | 350 ps +-10% | 358.8 ps, 356.8 ps | the same | 358.8 ps, 356.8 ps | clock report on each sign-off run's SPEF |
| Skew per domain | <= 80 ps at every corner | <= 36.8 ps | the same | <= 36.8 ps | clock report |
| Macro clock offset | 20 to 130 ps early at every corner | FF 28.7 to 48.7 ps (estimate) | the same | FF 28.7 to 48.7 ps | clock report |
| Hold-fixing cells | <= 10% of cell area, by cause and corner | 0.95% | 0.95% | 0.96% | hold report by cause |
| SLVT share | <= 25% of cells | 6.3% | 6.3% | 6.4% | cell report |
| Static drop | <= 2% per rail, 4 mW per macro | VDD 1.05%, VSS 1.44% (estimate) | the same | the same | sign-off ir |
| Routing | signals on M1 to M7, no marker | 0 router and 0 DRC markers | 0 router and 0 DRC markers | the same | sign-off routing, drc |
| Mask list | only metal and via layers from V1 up | | V1 and M2 to M6 against 9_spare; a moved cell fails it | | `make mask-list`, `mask-list-bad` |
| Bench | 1.1's bench (1.2); with 1.3's patch (1.3) | 17 of 17; gatesim 24 of 24 on both netlists | 17 of 17, the protect run with the read-only sequence; gatesim 24 of 24; three broken RTL copies fail | 17 of 17 | sign-off bench, gatesim; `make eco2-bench-bad` |
| Coverage, mutants | >= 90%; >= 26 of 30, >= 14 of 20 in control | 99.1%, 99.2%; 26 of 30, 16 of 20 | 99.1%, 99.2%; 26 of 30, 16 of 20 | the same | sign-off coverage, mutants |
| Iteration, RX latency | <= 1,356 cycles; 7 smp_clk cycles | port figure 1,342 cycles; 7 | 1,342; 7 | 1,342; 7 | bench |
| Scan | 8 chains within 5%, flushed | 1,370 to 1,371 flip-flops, flushed on the final netlist | the same | the same | floorplan check, scan flush |
| Sign-off | SIGNOFF PASS, clean whole run, release run | SIGNOFF PASS, 29 passed, in the clean whole run of 9268fd4 with the lock applied (3,423 s); release run of 9268fd4 in a fresh checkout SIGNOFF PASS, 30 passed, record 16 of 16 (2,333 s) | SIGNOFF PASS, 29 passed, in the same whole run (3,701 s); release run SIGNOFF PASS, 30 passed, record 16 of 16 (2,303 s) | SIGNOFF PASS | `runs/signoff_sp_eco2.rst`, `runs/spares.rst`, `runs/eco2.rst` |
| Hand-off | as 1.1; 1.3 adds the mask list and the spares used and left | built at 9268fd4 from the release run (883 s): SDC within 0.001 ps in every mode and corner, every loaded net annotated (1,457 unloaded drivers, 1,116 of them spares); LEF equal to 1.1's; Liberty with 1.1's pins and arcs, 1 pin capacitance and 407 to 439 arc tables changed by at most 1.84 ps | built at 9268fd4 from the release run (888 s): SDC within 0.001 ps; LEF equal to 1.2's; Liberty with 1.2's pins and arcs, 5 pin capacitances changed; mask list V1 and M2 to M6 against the 1.2 hand-off's GDS; 13 spares used, 1,103 left | | `make handoff-1.2 handoff-1.3` |

The targets of the C60 derivative are listed against its measured
results, from the clean run of commit 97cd580 (its sign-off run on stage
8_clock and the own checks on that run's parasitics, which repeated the
development run of commit 592e4e4 to the last digit), and against
release 1.1's from the clean run of commit cb653a4.

| Target | Specification | C60 derivative | Release 1.1 | Source |
|---|---|---|---|---|
| Function | release 1.1 exactly | the 1.1 RTL and bench; equivalence proved register by register (scan_en = 0) | itself | sign-off equiv, rtl |
| Netlist | 1.1 RTL at 0.941176 ns, released settings | 8,590.3 um2 as scan flip-flops, byte for byte 1.1's netlist, in `build/c60/synth` | 8,590.3 um2 | `make c60-synth` |
| Outline | 2:1, 0.27 um rows, 2.16 um margin | 385 rows: core 207.90 x 103.95 um, die 212.22 x 108.27 um | 222.48 x 111.24 um | floorplan check |
| Starting utilization | 59.5% to 60.5% | 59.99% | 51.97% (its own window) | floorplan check |
| Die area | 22,780 to 23,170 um2 | 22,977 um2, 12.3% below 1.1 | 26,209 um2 | sign-off goals |
| Pins | edge, layer and order of 8_eco1 | 332 pins, each on its 8_eco1 edge, layer and order | itself | sign-off frozen |
| Setup, func | slack >= 0 at SS, TT, FF | +36.6 / +236.8 / +294.6 ps | +28.1 / +253.9 / +306.7 ps | sign-off slack |
| Setup, shift | slack >= 0 | +4,439.5 / +4,541.4 / +4,596.8 ps | +4,430.7 / +4,536.1 / +4,592.8 ps | sign-off slack |
| Hold, func and shift | slack >= 0 at SS, TT, FF | +29.2 / +16.0 / +11.4 ps | +27.8 / +12.1 / +9.8 ps | sign-off slack |
| Insertion delay, SS | 350 ps +-10% | core_clk 344.3 ps, smp_clk 364.0 ps | 358.8 ps, 356.8 ps | clock report on each sign-off run's SPEF |
| Skew per domain | <= 80 ps at every corner | <= 34.2 ps | <= 36.8 ps | clock report on each sign-off run's SPEF |
| Macro clock offset | 20 to 130 ps early at every corner | 22.0 to 44.7 ps at FF, up to 97.1 ps at SS (estimate) | FF 28.7 to 48.7 ps | clock report on each sign-off run's SPEF |
| Hold-fixing cells | <= 10% of cell area, by cause and corner | 1.20% (scan links 0.89%) | 0.96% | hold report by cause |
| SLVT share | <= 25% of cells | 5.0% | 6.4% | cell report |
| Static drop | <= 2% per rail, 4 mW per macro, own sources | VDD 1.53%, VSS 1.28% (estimate) | VDD 1.05%, VSS 1.44% | sign-off ir |
| Power on the workload, TT | as 1.1 | 114.6 mW (estimate) | 114.4 mW | sign-off power |
| Routing | signals on M1 to M7, no marker | 0 router and 0 DRC markers; overflow 0; 3.9% of the die above the detailed router's capacity at the tree stage | the same; 4.0% | sign-off routing, drc; `make c60-overflow` |
| Bench | the 1.1 bench at 0.941176 ns | 17 of 17; gatesim 24 of 24 on both netlists | the same | sign-off bench, gatesim |
| Coverage, mutants | >= 90%; >= 26 of 30, >= 14 of 20 in control | 99.1%, 99.2%; 26 of 30, 16 of 20 | the same | sign-off coverage, mutants |
| Iteration, RX latency | <= 1,356 cycles; 7 smp_clk cycles | port figure 1,342 cycles (ITER_CYCLES 1,340); 7 cycles | the same | bench |
| Scan | 8 chains within 5%, flushed | 1,370 to 1,371 flip-flops, all 8 flushed on the final netlist | the same | floorplan check, scan flush |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed, in the clean whole run of 97cd580 with the lock applied (3 h 34 min 56 s for the four configurations); release run in the same checkout SIGNOFF PASS, 30 passed, record 16 of 16 | SIGNOFF PASS | `runs/signoff_c60.rst` |
| Hand-off | stand-alone SDC within 1 ps; same pins in the same order on each edge | every mode and corner within 0.001 ps, every loaded net annotated; LEF with 1.1's pins in their order, new size and places listed; Liberty with 1.1's pins and arcs, 328 pin capacitances and 461 arc tables changed | within 0.001 ps | `make handoff-c60` in the clean checkout of 97cd580 |

The targets of the specification are listed against the measured results
of the G12 grade, from the clean run above, and of release 1.1.

| Target | Specification | G12 grade | Release 1.1 | Source |
|---|---|---|---|---|
| core_clk | 1.2 GHz (grade), 1.0625 GHz (1.1) | 0.833333 ns | 0.941176 ns | sign-off sdc |
| Function | release 1.1, ID 0x53494302 | the 1.1 RTL; equivalence proved (register by register, scan_en = 0) | as specified | sign-off equiv, rtl |
| Drop-in | die, core, pins and pin order of 8_eco1 | equal (332 signal pins copied) | itself | sign-off frozen |
| Starting utilization | 51.5% to 52.5% of the core | 52.49% (8,616.1 um2 of cells as scan flip-flops) | 51.97% | floorplan check |
| Cells | about 50,000 | 52,225 at synthesis (as the sign-off counts them); 58,298 placed | 51,993; 56,437 | sign-off size |
| Setup, func | slack >= 0 at SS, TT, FF | +18.5 / +200.5 / +245.3 ps | +28.1 / +253.9 / +306.7 ps | sign-off slack |
| Hold, func and shift | slack >= 0 at SS, TT, FF | +22.1 / +20.4 / +11.3 ps in both modes | +27.8 / +12.1 / +9.8 ps | sign-off slack |
| Insertion delay, SS | 350 ps +-10% | 356.9 ps, 347.6 ps | 361.0 ps, 357.8 ps | clock report |
| Skew per domain | <= 80 ps at every corner | <= 33.9 ps | <= 38.0 ps | clock report |
| Macro clock offset | 20 to 130 ps early at every corner | FF 28.4 to 54.5 ps early (estimate) | FF 30.2 to 48.9 ps | clock report |
| Hold-fixing cells | <= 10% of cell area, by cause and corner | 1.16% (scan links 0.94%) | 0.96% | hold report by cause |
| SLVT share | <= 25% of cells | 6.0% | 6.4% | cell report |
| Routing | signals on M1 to M7, no marker | 0 router and 0 DRC markers; overflow 0 | the same | sign-off routing, drc; `make overflow` |
| Static drop | <= 2% per rail, 4 mW per macro | VDD 1.11%, VSS 1.53% (estimate) | VDD 1.05%, VSS 1.44% | sign-off ir |
| Power on the workload, TT | about 120 mW | 121.2 mW (estimate) | 114.4 mW | sign-off power |
| Iteration length | at most 1,356 cycles | ITER_CYCLES 1,340 cycles, 1,116.7 ns; port figure 1,340 cycles (resolution about 3 cycles) at the simulated 0.834 ns | ITER_CYCLES 1,340 cycles, 1,261.2 ns; port figure 1,342 | bench `+test=workload` |
| Bench at the grade's period | every run passes | 17 of 17 at 0.833333 ns (simulated at 0.834 ns), on the grade's patched bench; gatesim 24 of 24 on both netlists | 17 of 17 | sign-off bench, gatesim |
| Unit and core benches | every run passes | 14 of 14 at 0.834 ns on the grade's copies | 14 of 14 on 1.1's copies; 13 of 13 on 1.0 | `make benches-g12`, `benches-1.1`, `benches` at commit b680c71 |
| Update-latency bad cases | each fails the registers run | update one core_clk edge early: 8 of 32 trials fail; one synchronizer stage short: 28; two stages late: 32; hung APPLY write ends by the wait limit | | `make g12-latency-bad` |
| Coverage | >= 90% lines and branches | 99.1%, 99.2% at 0.834 ns | 99.1%, 99.2% | sign-off coverage |
| Mutants caught | >= 26 of 30, >= 14 of 20 in control | 26 of 30, 16 of 20 at 0.834 ns | 26 of 30, 16 of 20 | sign-off mutants |
| Scan | 8 chains within 5%, flushed | 1,370 to 1,371 flip-flops, all 8 flushed | the same | floorplan check, scan flush |
| Four-state run | no output unknown after reset | passes at 0.833 ns | passes | own checks |
| Hand-off | stand-alone SDC within 1 ps of sign-off; pins of 1.1 | built at cb653a4 from the passing run: every mode and corner within 0.001 ps, every loaded net annotated; LEF with the same pins and obstructions as 1.1; Liberty with the same pins and arcs, 310 pin capacitances and 461 arc tables changed | within 0.001 ps | `make handoff-g12` |
| CI | `make ci` passes, about 20 min | 14 passed, 0 failed, 18.3 min with an empty HOME (fresh clone of commit 9ae4e66, alone on the machine, with 1.4's step); 13 passed, 22.7 min at e2a6bda beside the 1.2 hand-off; 11 passed, 17.7 min alone on the machine at 0417ff1; the grade's step runs its bench, coverage and mutants at 0.833 ns with nothing failed or open, and the derivative's step its lock and design checks in 9 s | | `.ci/run` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS at cb653a4 (29 passed), lock applied; release run SIGNOFF PASS (30 passed, record 16 of 16) | SIGNOFF PASS | `runs/signoff_g12.rst` |

## Signed off and open

Signed off: releases 1.0 to 1.3, the G12 grade and the C60 derivative,
everything that the sign-off command judges for each (function, logic,
the frozen layout, timing in both modes at every corner, layout, drop,
power, the goals), and the project's own checks on every layout, in the
clean whole run of commit 9268fd4, with the release runs and hand-offs
of 1.2 and 1.3 from the same commit. Release 1.4 is signed off in the
development build (its recorded sign-off run of stage 9_spare at commit b02bc5e, `SIGNOFF
PASS`, and the project's own checks on that run). The open-items list (`tb/pending`) is
empty.

Open, not checked, or properties to know:

- Release 1.4 has not yet been through a clean whole run, a release run
  (`--release`) or a hand-off from a clean checkout. `make signoff` now
  signs off seven configurations one after another: at this session's
  run times (32 to 39 min each) about 5 h, at the previous session's
  (53 to 62 min) about 7 h, longer than a session, so the next whole run
  may have to be split by release targets.
- Releases 1.0 to 1.3, the grade and the derivative keep the crossing
  fault that 1.4 mends (integration notes, section 13). The grade and
  the derivative have no mended layout.
- Hold at FF in 1.4 is +2.6 ps, against +9.8 ps in 1.3, on a lane
  accumulator path from the measurement unit (u_core.u_measure.cross_i
  to u_core.g_lane[1].u_lane.acc_i), not in the mended logic. It meets
  the limit of 0 and was not pushed further.
- The crossing benches judge the capture request and record by the
  monitor alone, without per-bit delays: a capture request word cleared
  after five cycles instead of seven still passes them, while the update
  bench fails six. The APB request path is not skewed, no sample-domain
  reset is swept over the update, and the benches reach into the
  modules by hierarchical names (`runs/cdc.rst`).
- The sign-off's mutant draw placed no mutant in 1.4's new logic; the
  hand-made ones in `runs/cdc.rst` were run outside the make files.
- The spares have been used only for 1.3's decode. Whether each island
  can be reached in metal is judged by the distance rules, not by a
  routed trial fix at each island.
- The bench does not time the refusal of the unmapped offsets that 1.3
  refuses in the bridge, since the interface specification does not say
  which side refuses them; it checks only their apb_pslverr.

- The project's clock and cell checks (insertion, skew, macro offsets,
  hold cells, SLVT) were meant to time each layout on its sign-off run's
  SPEF, but the make function took the shell's corner name literally, so
  every run before commit faa7404 timed the checks' own
  extraction instead. The check now reads the sign-off SPEF. The 1.0, 1.1
  and grade figures in the grade's table below come from the earlier
  runs. In the clean run of commit 97cd580 the checks read each sign-off
  run's SPEF, and every target was met: 1.1 insertion 358.8 ps and
  356.8 ps at SS, skew at most 36.8 ps, macro clock pins 28.7 to 48.7 ps
  early at FF (1.0 the same within 0.1 ps); the grade 354.3 ps and
  346.8 ps, skew at most 33.0 ps, macro clock pins 27.8 to 54.1 ps early
  at FF; hold cells and SLVT as in the table.
- The derivative's macro clock feeds were moved one tree level up by a
  stage of its own (8_clock) after its first sign-off of 7_eco showed
  three macro clock pins 15 to 18 ps early at FF, under the 20 ps window
  (`runs/c60_floorplan_2.rst`). The window itself rests on the macros'
  typical views.

- The patches of the unit and core bench copies (`eco/tb_benches*.patch`)
  and the bridge protection bench are the project's own and not locked.
  The grade's bench patch (`eco/tb_g12.patch`) is now among the locked
  files, as landed.
- The update-latency trial checks the interface's bounds. Its late side
  resolves only to the bound: an update one core_clk edge or one
  synchronizer stage later than the design's still passes (interface
  specification, section 6.4). This is a property of the bench, shown by
  `make g12-bench-diag`, not a miss.
- The SRAM macros have typical views only, so macro timing, the macro
  clock window, the macro power and the drop that rests on it are
  estimates.
- The protection relies on an interconnect that keeps apb_pprot and
  apb_pwrite stable through a transfer, as APB4 requires. A transfer that
  changes them is undefined and may repeat the previous request
  (interface specification, section 4.3). Three hand-made mutants of the
  bridge that show only then (the request clock gate, the acknowledge and
  the refusal in the waiting state) pass both the protect run and the
  bridge protection unit bench, and the sign-off's mutant draw placed none
  in the new logic (`runs/unit_benches.rst`).
- The unit and core benches run on 1.0, and on copies patched for 1.1 and
  for the grade's core clock (`make benches benches-1.1 benches-g12`,
  `runs/unit_benches.rst`), in the simulator only. They are not part of
  the sign-off command's bench check, which runs the top-level bench.
- Four mutants over all modules survive in 1.0, 1.1 and the grade, so 26
  of 30 meets the bar of 26 exactly (`runs/signoff_release.rst` gives why no
  port-level test reaches each).
- The 41-cycle length of APPLY's quantization pass, which the update
  latency bounds use (interface specification, section 6.4), was taken
  from the design and then specified.
- The shift-mode hand-off SDCs hold the clock gates' SE pins at 0 so that
  OpenSTA with the kit's ICG Liberty passes the rising clock
  (integration notes, section 9.2).
- `make ci` passed 13 steps, none failed, in 22.7 min (1,360 s) in a
  fresh clone of commit e2a6bda with an empty HOME, beside the 1.2
  hand-off on cores 8 to 11. Its three function steps with the full
  mutant draw took 15.5 min, 1.2's lock and design step 13 s and 1.3's
  lock and design checks with its read-only run, decode check and broken
  copies 32 s. Alone on the machine, commit 0417ff1 took 17.7 min
  (1,062 s) with eleven steps. A fresh clone of commit 9ae4e66, alone on
  the machine with an empty HOME, passed 14 steps, none failed, in
  18.3 min (1,095 s), release 1.4's step (`ci-function-cdc`) in 120 s.
  A function step limited to some checks ends `SIGNOFF PARTIAL` by
  the command's rule; the step fails when that verdict lists anything
  failed or open.
- Capture mode is not a constrained mode, the drop is not split by layer
  group, and the scan chains are not re-ordered by clock leaf after the
  tree. The hand-off views have not been used in an SoC timing run.

## Releases

The views that integration receives are built from a clean checkout by
`make signoff` and `make handoff-1.0 handoff-1.1 handoff-g12 handoff-c60
handoff-1.2 handoff-1.3`, into `build/handoff/1.0`, `1.1`, `g12`, `c60`,
`1.2` and `1.3`, and none is committed. `make handoff-1.4` writes the 1.4
views into `build/handoff/1.4` and compares them with a 1.3 hand-off
(integration notes, section 13).
Integration is described in `doc/integration.rst`, the grade in its
section 10 and the derivative in its section 11.

| View | File |
|---|---|
| Layout | `thirsk_sic.gds` (macros as empty cells) |
| Abstract | `thirsk_sic.lef`, pins by side, every used layer blocked over the block, the M8 and M9 supply mesh and bump landings as supply pins |
| Timing | `thirsk_sic_SS.lib`, `_TT.lib`, `_FF.lib`, functional mode, one session a corner |
| Netlist | `thirsk_sic.v`, with scan |
| Parasitics | `thirsk_sic_SS.spef`, `_TT.spef`, `_FF.spef`, the sign-off run's |
| Constraints | `thirsk_sic_MODE_CORNER.sdc` for func and shift at SS, TT and FF, stand-alone, checked in a plain timing session |
| Reports | hold cells by cause and corner, clock trees, port timing of the views, abstract check, SDC check, manifest; for 1.1 the LEF and Liberty comparison with 1.0, for the grade with 1.1 |

Release 1.1 (stage 8_eco1) differs from 1.0 (stage 7_eco) in the function
of section 4.3 of the interface specification and the ID. Its abstract has
the same pins and obstructions as 1.0's; its timing views add the
apb_pprot[1] input arcs. The 1.0 views still build from 7_eco; built now,
they differ from those of the c24f040 hand-off in the abstract's
obstructions (every used layer blocked over the block, in place of the
wires' outlines), the stand-alone SDC by mode and corner, and the SPEF,
which is now the sign-off run's. The G12 grade (stage 7_eco in
`build/g12/flow`) has the pins of 1.1 and its own timing views,
constraints at 0.833 ns, netlist and parasitics. The C60 derivative
(stage 8_clock in `build/c60/flow`) has a new size and new pin places,
with every pin on its 1.1 edge, layer and order, its own timing views,
SDC on the 1.0 constraints, netlist and parasitics, and its supply pins
at the bump sites of its own die. Release 1.2 (stage 9_spare) has the
pins of 1.1 and views that differ from 1.1's only by the spares and
their tie nets, and release 1.3 (stage 10_eco2) adds the mask list
against the 1.2 GDS and the table of spares used and left (integration
notes, section 12).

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
| `eco/` | Release 1.1 and 1.3 patches of the RTL and the testbench, the release 1.4 RTL patch, the G12 grade's testbench patch, and the patches of the unit and core bench copies |
| `g12.mk`, `c60.mk`, `sp.mk`, `eco2.mk`, `cdc.mk`, `crossing.mk`, `handoff.mk` | Make targets of the G12 grade, of the C60 derivative, of releases 1.2, 1.3 and 1.4, of the crossing benches and of the hand-off |
| `model/` | Bit-exact reference model, table and test-case generators |
| `tb/` | Top-level testbench, unit and core benches, the crossing benches, SRAM simulation models, scan flush bench, open items (`tb/pending`) |
| `tests/cases/` | Generated model cases and the bad inputs of the project's own checks, among them the RTL patches of the update-latency bad cases (`latency/`) and of the protection bench's (`protection/`) |
| `constraints/` | SDC for the functional and shift modes, the flow and the hand-off views, and the grade's at 0.833 ns |
| `flow/` | Floorplan, power grid, placement, scan stitching, clock tree, routing, ECO, GDS, the 1.1 ECO, the C60 derivative's setup, floorplan and macro clock stage, the 1.2 spare islands and the 1.3 metal ECO |
| `scripts/` | The project's own checks (floorplan, clocks, cells and hold, scan flush, spares), the mask list, hand-off checks, the layout picture and report excerpts |
| `signoff/` | Sign-off configurations of 1.0, 1.1, 1.2, 1.3, 1.4, the G12 grade and the C60 derivative, and their locked limits |
| `runs/` | Table of layout runs, a record of each decisive run, and the hashes of the released layouts |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools, with versions |

## Use

The build needs the ASAP7 kit with OpenROAD-flow-scripts' platform
(`$FLOW_HOME`), OpenROAD, KLayout, Verilator, Python 3, and the four team
tools named in `tools/README.rst`. The sign-off command `signoff` must be
installed: only its `SIGNOFF PASS` signs the block off.

| Command | Result |
|---|---|
| `make ci` | The test command: model tests, unit and core benches of 1.0, 1.1 and the grade with their bad cases, sign-off of design, bench, coverage and mutants of both releases (1.1 on the patched copy) and of the G12 grade at 0.833 ns, the C60 derivative's and 1.2's lock and design checks, 1.3's lock and design checks with its read-only run, decode check and broken copies, 1.4's lock and design checks with its unit and core benches, the crossing benches on 1.4 and on the 1.3 RTL and its reset runs, the flow through placement, equivalence, the early sign-off and the floorplan and scan checks, ending in a count of passed and failed steps |
| `make sim`, `make sim-random` | Every testbench run in four states, and the reset runs from random start states |
| `make benches benches-1.1 benches-g12` | The unit and core benches on the 1.0 RTL, and on the 1.1 RTL with copies patched for 1.1 and for the grade's core clock, with the bridge protection bench; `make benches-bad` runs them on broken copies |
| `make route gds` | The 1.0 layout through the ECO stage and its GDS |
| `make eco1` | The 1.1 layout, stage 8_eco1, and its GDS; `make eco1-copy eco1-synth` the patched copy and its netlist |
| `make g12` | The G12 grade: its synthesis (`make g12-synth`), its layout in `build/g12/flow` through stage 7_eco, and the GDS; `make g12-gap GAP_STAGE=4_place` its setup gap by unit |
| `make sp`, `make eco2` | Release 1.2's spare stage 9_spare and release 1.3's metal ECO 10_eco2 with their GDS; `make eco2-copy eco2-synth eco2-bench` the 1.3 copy, its netlist and its bench, `make benches-1.3` its unit and core benches, `make spares-check`, `mask-list` and `eco2-paths` the spare check, the mask list and the ECO's paths |
| `make signoff` | The whole sign-off of 1.0, 1.1, the G12 grade, the C60 derivative, 1.2, 1.3 and 1.4 one after another (`make signoff-1.0`, `signoff-1.1`, `signoff-g12`, `signoff-c60`, `signoff-1.2`, `signoff-1.3`, `signoff-1.4`), then the check that every released layout is byte for byte as released (`make released-check`), each with its configuration and followed by the project's own checks on its layout and their bad cases; `RECORD=1` writes `runs/signoff.csv`, `RELEASE=1` applies the release bars (separate runs); `make signoff-run-eco1` or `signoff-run-g12` a sign-off alone; `make g12-latency-bad` the update-latency bad cases and `make g12-bench-diag` the grade's bench diagnostics |
| `make handoff-1.0 handoff-1.1 handoff-g12 handoff-c60` | GDS, LEF, Liberty and SPEF by corner, netlist, stand-alone SDC and reports of each release, the grade and the derivative in `build/handoff/1.0`, `1.1`, `g12` and `c60`, after its sign-off run; the derivative's LEF is compared with 1.1's by each pin's edge and order |
| `make handoff-1.2 handoff-1.3` | The views of 1.2 and 1.3 in `build/handoff/1.2` and `1.3`, each compared with the release before; 1.3 adds the mask list against the 1.2 GDS and the table of spares used and left |
| `make cdc` | Release 1.4: its patched copy and netlist (`make cdc-copy cdc-synth`), its layout in `build/cdc/flow` through stage 9_spare, and the GDS; `make cdc-bench` and `benches-1.4` its top-level, unit and core benches, `make crossing-benches crossing-benches-bad` the crossing benches on 1.4 and on the 1.3 RTL, `make signoff-1.4` its sign-off, own checks and bad cases, `make handoff-1.4` its views |
| `make c60` | The C60 derivative: its synthesis (`make c60-synth`), its layout in `build/c60/flow` through stage 8_clock, and the GDS; `make c60-overflow STAGE=5_cts` its global-route congestion; `make signoff-c60` its sign-off, own checks and bad cases; `make c60-sources C60_SOURCES=check` the sign-off's power sources against its grid stage |
| `make overflow STAGE=8_eco1` | Global-route overflow of a saved stage (`FLOW_DIR=build/g12/flow STAGE=7_eco` for the grade) |
