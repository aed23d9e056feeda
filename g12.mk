# ------------------------------------------------------------------
# g12.mk  The G12 grade: release 1.1 at a 1.2 GHz core clock
# ------------------------------------------------------------------
# The grade keeps the function of release 1.1 and its slot: the patched
# copy of the RTL and bench, the die, core, pins and pin order of 8_eco1.
# It has its own design description, synthesis, layout and sign-off.

G12_DIR     := $(BUILD)/g12
G12_DESIGN  := $(G12_DIR)/design.json
G12_PERIOD  := 0.833333
G12_FLOW_SDC := constraints/$(DESIGN)_g12_flow.sdc
G12_SDC     := $(G12_FLOW_SDC) constraints/$(DESIGN)_g12_func.sdc constraints/$(DESIGN)_g12_shift.sdc

.PHONY: g12-design
g12-design: $(G12_DESIGN)

# The grade's bench is a copy of release 1.1's patched bench with one more
# patch: the update-latency trial places its slot_sync pulses from the
# access edge of the APPLY write while the write is in flight. Releases 1.0
# and 1.1 keep their benches.
G12_TB_PATCH := eco/tb_g12.patch
G12_TB       := $(G12_DIR)/tb.f

# The design description, from the patched copy's, at the grade's period
# and with the grade's bench copy
$(G12_DESIGN): $(ECO_DESIGN) $(G12_TB_PATCH) scripts/grade_design.py
	rm -rf $(G12_DIR)/tb && mkdir -p $(G12_DIR)
	cp -r $(ECO_DIR)/tb $(G12_DIR)/
	patch -p1 --no-backup-if-mismatch -d $(G12_DIR) < $(G12_TB_PATCH)
	python3 scripts/grade_design.py $(ECO_DESIGN) --clock core_clk=$(G12_PERIOD) --flow-sdc $(G12_FLOW_SDC) \
	    --bench $(ECO_DIR)/tb=$(G12_DIR)/tb > $@.tmp
	mv $@.tmp $@

# File list of the grade's bench copy, for the project's own runs
$(G12_TB): $(G12_DESIGN) $(ECO_DIR)/tb.f
	sed -e 's|^$(ECO_DIR)/tb/|$(G12_DIR)/tb/|' $(ECO_DIR)/tb.f > $@
	grep -q '^$(G12_DIR)/tb/thirsk_sic_tb.sv$$' $@

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------
G12_SYNTH   := $(G12_DIR)/synth
G12_NETLIST ?= $(G12_SYNTH)/$(DESIGN).v

.PHONY: g12-synth
g12-synth: $(G12_NETLIST)

$(G12_SYNTH)/$(DESIGN).v: SYNTH_DIR := $(G12_SYNTH)
$(G12_SYNTH)/$(DESIGN).v: $(ECO_DESIGN) $(G12_SDC) constraints/$(DESIGN)_func.sdc constraints/$(DESIGN)_flow.sdc $(G12_SYNTH_SCRIPT)
	@mkdir -p $(SYNTH_DIR)
	$(G12_SYNTH_RUN) $(SYNTH_DIR) $(G12_FLOW_SDC) $(subst rtl/,$(ECO_DIR)/rtl/,$(RTL_FILES)) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@cat $(SYNTH_DIR)/results.rpt $(SYNTH_DIR)/vt.rpt

# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------
# The 1.0 stage scripts, run on the grade's netlist and constraints into a
# folder of the grade's own. The floorplan takes the die and every pin from
# the 1.1 layout, whose slot the grade fills.
G12_FLOW  ?= $(G12_DIR)/flow
G12_SLOT  := $(BUILD)/flow/$(ECO_FINAL).def
G12_ENV    = FLOW_OUT=$(abspath $(G12_FLOW)) FLOW_NETLIST=$(abspath $(G12_NETLIST)) \
             FLOW_CONSTRAINTS=$(DESIGN)_g12 SCAN_OUT=$(abspath $(G12_FLOW))/scan
G12_FINAL := 7_eco

.PHONY: g12-place g12-cts g12-route g12
g12-place: $(G12_FLOW)/4_place.odb
g12-cts: $(G12_FLOW)/5_cts.odb
g12-route: $(G12_FLOW)/6_final.odb
g12: $(G12_FLOW)/$(G12_FINAL).gds

$(G12_FLOW)/1_floorplan.odb: $(G12_NETLIST) $(G12_SLOT) flow/floorplan.tcl $(FLOW_SETUP) $(G12_SDC)
	@mkdir -p $(G12_FLOW)
	FLOOR_SLOT_DEF=$(abspath $(G12_SLOT)) $(G12_ENV) $(LAYOUT_RUN) flow/floorplan.tcl > $(G12_FLOW)/1_floorplan.log 2>&1 \
	    || { grep -i error $(G12_FLOW)/1_floorplan.log | tail -5; exit 1; }
	@grep "^floorplan:" $(G12_FLOW)/1_floorplan.log

$(G12_FLOW)/2_scan.odb: $(G12_FLOW)/1_floorplan.odb flow/scan.tcl
$(G12_FLOW)/3_pdn.odb: $(G12_FLOW)/2_scan.odb flow/pdn.tcl
$(G12_FLOW)/4_global_place.odb: $(G12_FLOW)/3_pdn.odb flow/global_place.tcl
$(G12_FLOW)/4_stitch.odb: $(G12_FLOW)/4_global_place.odb flow/scan_stitch.tcl
$(G12_FLOW)/4_place.odb: $(G12_FLOW)/4_stitch.odb flow/place.tcl
$(G12_FLOW)/5_cts.odb: $(G12_FLOW)/4_place.odb flow/cts.tcl
$(G12_FLOW)/6_final.odb: $(G12_FLOW)/5_cts.odb flow/route.tcl
$(G12_FLOW)/7_eco.odb: $(G12_FLOW)/6_final.odb flow/eco.tcl

# Stage to script: 4_global_place runs global_place.tcl, 4_stitch
# scan_stitch.tcl and 6_final route.tcl; the others their second word.
g12_script = flow/$(or $(G12_SCRIPT_$(1)),$(word 2,$(subst _, ,$(1)))).tcl
G12_SCRIPT_4_global_place := global_place
G12_SCRIPT_4_stitch       := scan_stitch
G12_SCRIPT_6_final        := route

$(G12_FLOW)/%.odb:
	$(G12_ENV) $(LAYOUT_RUN) $(call g12_script,$*) > $(G12_FLOW)/$*.log 2>&1 \
	    || { grep -i error $(G12_FLOW)/$*.log | tail -5; exit 1; }

$(G12_FLOW)/%.gds: $(G12_FLOW)/%.odb flow/gds.py
	klayout -zz -rd def=$(G12_FLOW)/$*.def -rd out=$@ -rd top=$(DESIGN) \
	    -rd tech=$(PDK_PLATFORM)/KLayout/asap7.lyt -rd lefs="$(KIT_LEFS)" -rd cells="$(KIT_GDS)" \
	    -rd empty="^fake" -r flow/gds.py > $(G12_FLOW)/$*.gds.log 2>&1 \
	    && grep -q "^gds: .* written" $(G12_FLOW)/$*.gds.log \
	    || { rm -f $@; grep -v "DEF UNITS" $(G12_FLOW)/$*.gds.log | tail -5; exit 1; }
	@grep "^gds:" $(G12_FLOW)/$*.gds.log

# Timing of any saved stage of the grade, in either mode
$(G12_FLOW)/%_func.timing.rpt $(G12_FLOW)/%_shift.timing.rpt: $(G12_FLOW)/%.odb flow/report.tcl
	REPORT_STAGE=$* REPORT_MODE=$(lastword $(subst _, ,$(basename $(basename $(notdir $@))))) $(G12_ENV) \
	    $(LAYOUT_RUN) flow/report.tcl > $(G12_FLOW)/$*_report.log 2>&1 \
	    || { grep -i error $(G12_FLOW)/$*_report.log | tail -5; exit 1; }
	@cat $@

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------
# The grade's configuration on its final stage, then the project's own
# checks on its layout: the 1.0 targets run with the grade's folders,
# constraints, chains, netlist and bench period, and each bad case on the
# grade's tree stage. The environment of the sub-make names the grade's
# folders, so that no stage of 1.0 can be written in their place.
G12_SIGNOFF_DIR := $(BUILD)/signoff/$(DESIGN)_g12
G12_OWN_DIR     := $(BUILD)/signoff_own_g12
G12_OWN_ARGS     = FLOW_DIR=$(G12_FLOW) FINAL=$(G12_FINAL) SCAN_DIR=$(G12_FLOW)/scan \
                   SIGNOFF_DIR=$(G12_SIGNOFF_DIR) OWN_DIR=$(G12_OWN_DIR) OWN_BAD=$(BUILD)/tests/own_bad_g12 \
                   TB_FILES=$(G12_TB) TB_DIR=$(G12_DIR)/tb_run TB_PERIOD=+period_ns=$(G12_PERIOD)

.PHONY: signoff-g12 signoff-run-g12 own-checks-g12 own-checks-bad-g12 g12-floorplan-bad g12-latency-bad g12-bench-diag
signoff-g12: signoff-run-g12 own-checks-g12 own-checks-bad-g12 g12-bench-diag

signoff-run-g12: $(G12_FLOW)/$(G12_FINAL).gds $(G12_NETLIST) $(G12_DESIGN)
	signoff run signoff/$(DESIGN)_g12.toml -D stage=$(G12_FINAL) $(SIGNOFF_ARGS) --out $(G12_SIGNOFF_DIR)

own-checks-g12: $(G12_FLOW)/$(G12_FINAL).odb $(G12_TB)
	FLOOR_SLOT_DEF=$(abspath $(G12_SLOT)) $(G12_ENV) $(MAKE) --no-print-directory own-checks $(G12_OWN_ARGS)

own-checks-bad-g12: $(G12_FLOW)/5_cts.odb $(G12_TB)
	FLOOR_SLOT_DEF=$(abspath $(G12_SLOT)) $(G12_ENV) $(MAKE) --no-print-directory own-layout-bad four-state-bad $(G12_OWN_ARGS) \
	    XCHECK_BAD=$(BUILD)/tests/xcheck_bad_g12
	$(MAKE) --no-print-directory g12-floorplan-bad
	$(MAKE) --no-print-directory g12-latency-bad
	@echo "each own check of the grade fails its bad case"

# The utilization window must fail a netlist whose cells, as scan
# flip-flops, take 40 um2 more than the window's upper end.
G12_FLOORPLAN_BAD := $(BUILD)/tests/floorplan_bad_g12
g12-floorplan-bad: $(G12_FLOW)/4_place.odb
	rm -rf $(G12_FLOORPLAN_BAD) && mkdir -p $(G12_FLOORPLAN_BAD)
	cp $(G12_FLOW)/4_place.odb $(G12_FLOORPLAN_BAD)/
	python3 tests/cases/outline_over.py --over 40 $(G12_FLOW)/outline.rpt > $(G12_FLOORPLAN_BAD)/outline.rpt
	! CHECK_DB=$(G12_FLOORPLAN_BAD)/4_place.odb $(G12_ENV) $(LAYOUT_RUN) scripts/check_floorplan.tcl \
	    > $(G12_FLOORPLAN_BAD)/check.log 2>&1
	@grep "^FAIL utilization.*floorplan utilization" $(G12_FLOORPLAN_BAD)/check.log | cut -c1-120 \
	    || { echo "the utilization window passed a netlist over it"; exit 1; }

# The patched update-latency trial against copies of the RTL broken for it,
# in the registers run at the grade's period. An update one core_clk edge
# early, a sample side one synchronizer stage short and one two stages late
# must each fail that run in the trial alone. A hung APPLY write must end
# the run by the bench's wait limit, within G12_LATENCY_SECONDS of wall
# clock, with the trial reporting its failures.
G12_LATENCY_BAD     := $(BUILD)/tests/latency_bad_g12
G12_LATENCY_CASES   := update_early update_sync_short update_sync_late2
G12_LATENCY_SECONDS := 600
G12_LATENCY_TRIAL   := update latency after APPLY

g12-latency-bad: $(G12_TB)
	rm -rf $(G12_LATENCY_BAD)
	@for case in $(G12_LATENCY_CASES) apply_hang; do \
	    dir=$(G12_LATENCY_BAD)/$$case; mkdir -p $$dir; cp -r $(ECO_DIR)/rtl $$dir/; \
	    patch -s -p1 --no-backup-if-mismatch -d $$dir < tests/cases/latency/$$case.patch || exit 1; \
	    if diff -rq $(ECO_DIR)/rtl $$dir/rtl > /dev/null; then echo "$$case: the copy is unchanged"; exit 1; fi; \
	    sed -e "s|^$(ECO_DIR)/rtl/|$$dir/rtl/|" $(G12_TB) > $$dir/tb.f; \
	    grep -q "^$$dir/rtl/sic_regs.sv$$" $$dir/tb.f || { echo "$$case: the copy is not in its file list"; exit 1; }; \
	    timeout $(G12_LATENCY_SECONDS) $(MAKE) --no-print-directory TB_FILES=$$dir/tb.f TB_DIR=$$dir \
	        TB_PERIOD=+period_ns=$(G12_PERIOD) $(call run_log,$$dir,registers) > $$dir/make.log 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 124 ]; then echo "$$case: the registers run was stopped by the time-out"; exit 1; fi; \
	    if [ $$status -eq 0 ]; then echo "$$case: the registers run passed"; exit 1; fi; \
	done
	@for case in $(G12_LATENCY_CASES) apply_hang; do \
	    log=$(call run_log,$(G12_LATENCY_BAD)/$$case,registers).tmp; \
	    tail -n 1 $$log | grep -qx "BENCH FAIL" || { echo "$$case: the run did not end with its verdict"; tail -3 $$log; exit 1; }; \
	    grep -q "  $(G12_LATENCY_TRIAL): [0-9]* checks, [0-9]* FAILED$$" $$log \
	        || { echo "$$case: the update-latency trial did not fail"; exit 1; }; \
	done
	@for case in $(G12_LATENCY_CASES); do \
	    log=$(call run_log,$(G12_LATENCY_BAD)/$$case,registers).tmp; \
	    if grep "ERROR" $$log | grep -v "ERROR  \[$(G12_LATENCY_TRIAL)\] " > /dev/null; then \
	        echo "$$case: failures outside the update-latency trial"; exit 1; fi; \
	    trials=$$(grep -c "ERROR  \[$(G12_LATENCY_TRIAL)\] trial " $$log); \
	    [ $$trials -gt 0 ] || { echo "$$case: no trial's strobe check failed"; exit 1; }; \
	    echo "$$case: $$trials of 32 trials fail, $$(grep -c ERROR $$log) errors; first: $$(grep -m1 "ERROR  \[$(G12_LATENCY_TRIAL)\] trial " $$log | sed 's/^ *//')"; \
	done
	@log=$(call run_log,$(G12_LATENCY_BAD)/apply_hang,registers).tmp; \
	    grep -q "ERROR  .* no apb_pready within [0-9]* cycles at 0x00c$$" $$log \
	        || { echo "apply_hang: no wait-limit failure on the CMD write"; exit 1; }; \
	    echo "apply_hang: $$(grep -m1 'no apb_pready' $$log | sed 's/^ *//'); $$(grep '  $(G12_LATENCY_TRIAL): ' $$log | sed 's/^ *//'); $$(tail -n 2 $$log | head -1)"
	@echo "the update-latency trial fails each broken copy"

# Diagnostics, not checks of the grade: the patched registers run at release
# 1.1's period, and the two copies that the trial's late side cannot
# resolve (one core_clk edge late, one synchronizer stage late), which pass
# as a property of the specified bound.
G12_DIAG := $(BUILD)/tests/bench_diag_g12
g12-bench-diag: $(G12_TB)
	rm -rf $(G12_DIAG) && mkdir -p $(G12_DIAG)
	$(MAKE) --no-print-directory TB_FILES=$(G12_TB) TB_DIR=$(G12_DIAG)/period_0941 TB_PERIOD=+period_ns=0.941176 \
	    $(call run_log,$(G12_DIAG)/period_0941,registers) > $(G12_DIAG)/period_0941.log 2>&1 \
	    || { echo "diagnostic: the patched registers run fails at 0.941176 ns"; exit 1; }
	@echo "diagnostic: registers run at 0.941176 ns: $$(grep '  $(G12_LATENCY_TRIAL): ' $(call run_log,$(G12_DIAG)/period_0941,registers) | sed 's/^ *//'); BENCH PASS"
	@for case in update_late update_sync_late1; do \
	    dir=$(G12_DIAG)/$$case; mkdir -p $$dir; cp -r $(ECO_DIR)/rtl $$dir/; \
	    patch -s -p1 --no-backup-if-mismatch -d $$dir < tests/cases/latency/$$case.patch || exit 1; \
	    sed -e "s|^$(ECO_DIR)/rtl/|$$dir/rtl/|" $(G12_TB) > $$dir/tb.f; \
	    $(MAKE) --no-print-directory TB_FILES=$$dir/tb.f TB_DIR=$$dir TB_PERIOD=+period_ns=$(G12_PERIOD) \
	        $(call run_log,$$dir,registers) > $$dir/make.log 2>&1; \
	    log=$$(ls $(call run_log,$$dir,registers) $(call run_log,$$dir,registers).tmp 2>/dev/null | head -1); \
	    verdict=$$(tail -n 1 $$log); \
	    case "$$verdict" in "BENCH PASS"|"BENCH FAIL") ;; *) echo "diagnostic: $$case ended without a verdict"; exit 1;; esac; \
	    echo "diagnostic (stated limit): $$case at $(G12_PERIOD) ns: $$verdict"; \
	done

# ------------------------------------------------------------------
# Pictures and reports
# ------------------------------------------------------------------
# The grade's final layout, drawn as the 1.0 picture is
doc/g12_layout.png: $(G12_FLOW)/$(G12_FINAL).odb scripts/layout_picture.py
	$${PYTHON_EXE:-python3} scripts/layout_picture.py $(G12_FLOW)/$(G12_FINAL).def $@ $(PICTURE_LEFS)

# Setup gap by unit at SS of any saved stage of a grade flow folder
# (make g12-gap GAP_STAGE=4_place G12_FLOW=build/g12/baseline)
GAP_STAGE ?= 4_place
.PHONY: g12-gap
g12-gap: $(G12_FLOW)/$(GAP_STAGE).odb scripts/unit_gap.tcl
	STAGE=$(GAP_STAGE) REPORT=$(G12_FLOW)/$(GAP_STAGE)_gap.rpt $(G12_ENV) $(LAYOUT_RUN) scripts/unit_gap.tcl \
	    > $(G12_FLOW)/$(GAP_STAGE)_gap.log 2>&1 || { grep -i error $(G12_FLOW)/$(GAP_STAGE)_gap.log | tail -5; exit 1; }
	@cat $(G12_FLOW)/$(GAP_STAGE)_gap.rpt
