# ------------------------------------------------------------------
# cdc.mk  Release 1.4: crossing words held across resets
# ------------------------------------------------------------------
# Release 1.4 is release 1.3 with one more RTL patch: no reset changes a
# crossing word, its valid bit or its toggle while the receiver may still
# take the word. The bench is release 1.3's. Its layout is made anew from
# its own netlist in the slot of release 1.3.

CDC_DIR     := $(BUILD)/cdc
CDC_PATCHES := $(ECO2_PATCHES) eco/rtl_cdc.patch
CDC_RUNS    := $(ECO2_RUNS)
CDC_DESIGN  := $(CDC_DIR)/design.json
CDC_NETLIST := $(CDC_DIR)/synth/$(DESIGN).v

.PHONY: cdc-copy cdc-synth
cdc-copy: $(CDC_DESIGN) $(CDC_DIR)/tb.f
cdc-synth: $(CDC_NETLIST)

$(CDC_DESIGN): design.json $(RTL_FILES) $(TB_SOURCES) $(CDC_PATCHES) scripts/eco_design.py
	rm -rf $(CDC_DIR)/rtl $(CDC_DIR)/tb && mkdir -p $(CDC_DIR)
	cp -r rtl tb $(CDC_DIR)/
	for patch in $(CDC_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(CDC_DIR) < $$patch || exit 1; done
	python3 scripts/eco_design.py design.json --copy $(CDC_DIR) $(addprefix --run ,$(CDC_RUNS)) > $@.tmp
	mv $@.tmp $@

$(CDC_DIR)/tb.f: $(CDC_DESIGN) tb/thirsk_sic_tb.f
	sed -e 's|^rtl/|$(CDC_DIR)/rtl/|' -e 's|^tb/|$(CDC_DIR)/tb/|' tb/thirsk_sic_tb.f > $@
	grep -q '^$(CDC_DIR)/tb/thirsk_sic_tb.sv$$' $@

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------
# The 1.0 script and flow constraints
# The netlist follows the RTL patches alone, not a bench change that
# renews the copy.
CDC_RTL_PATCHES := eco/rtl.patch eco/rtl_eco2.patch eco/rtl_cdc.patch

$(CDC_NETLIST): SYNTH_DIR := $(CDC_DIR)/synth
$(CDC_NETLIST): $(RTL_FILES) $(CDC_RTL_PATCHES) $(FLOW_SDC) $(MODE_SDC) tools/synth.tcl | $(CDC_DESIGN)
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH_RUN) $(SYNTH_DIR) $(FLOW_SDC) $(subst rtl/,$(CDC_DIR)/rtl/,$(RTL_FILES)) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@cat $(SYNTH_DIR)/results.rpt

# ------------------------------------------------------------------
# Bench
# ------------------------------------------------------------------
# The sign-off runs and the protect run of release 1.3, each afresh
CDC_TB_DIR  := $(CDC_DIR)/tb_run
CDC_TB_RUNS := $(ECO2_TB_RUNS)

.PHONY: cdc-bench benches-1.4
cdc-bench: $(CDC_DIR)/tb.f
	rm -rf $(CDC_TB_DIR)
	$(MAKE) --no-print-directory -k $(ECO2_TB_ARGS) TB_FILES=$(CDC_DIR)/tb.f TB_DIR=$(CDC_TB_DIR) \
	    $(foreach run,$(CDC_TB_RUNS),$(call run_log,$(CDC_TB_DIR),$(run))) > $(CDC_DIR)/bench.log 2>&1 || true
	@passed=0; \
	for run in $(CDC_TB_RUNS); do \
	    log=$(call run_log,$(CDC_TB_DIR),$$run); \
	    if [ -f $$log ]; then passed=$$((passed + 1)); echo "pass  $$run"; \
	    else echo "FAIL  $$run: $$(grep -m1 'ERROR\|BENCH' $$log.tmp 2>/dev/null | sed 's/^ *//' | cut -c1-110)"; fi; \
	done; \
	echo "$$passed of $(words $(CDC_TB_RUNS)) runs pass"; \
	test $$passed -eq $(words $(CDC_TB_RUNS))

# Unit and core benches: release 1.3's copies on the 1.4 RTL
benches-1.4: $(CDC_DESIGN) $(ECO2_BENCH_PATCHES)
	$(call bench_copy,$(CDC_DIR)/benches/copy,$(ECO2_BENCH_PATCHES))
	$(BENCH_RUN) $(CDC_DIR)/benches/run $(CDC_DIR)/rtl $(CDC_DIR)/benches/copy/tb $(CORE_HALF_1_1)

# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------
# The 1.0 stage scripts on the 1.4 netlist and the 1.0 constraints, into a
# folder of its own. The floorplan takes the die and every pin from the
# 1.0 layout, which releases 1.1 to 1.3 kept, so that no ECO script of
# theirs is needed here. Spare islands are added as for release 1.2, so
# that 1.4 is again a base for metal revisions.
CDC_FLOW  ?= $(CDC_DIR)/flow
CDC_SLOT  := $(BUILD)/flow/7_eco.def
CDC_ENV    = FLOW_OUT=$(abspath $(CDC_FLOW)) FLOW_NETLIST=$(abspath $(CDC_NETLIST)) \
             FLOW_CONSTRAINTS=$(DESIGN) SCAN_OUT=$(abspath $(CDC_FLOW))/scan
CDC_FINAL := 9_spare

.PHONY: cdc-place cdc-cts cdc-route cdc
cdc-place: $(CDC_FLOW)/4_place.odb
cdc-cts: $(CDC_FLOW)/5_cts.odb
cdc-route: $(CDC_FLOW)/6_final.odb
cdc: $(CDC_FLOW)/$(CDC_FINAL).gds

$(CDC_FLOW)/1_floorplan.odb: $(CDC_NETLIST) $(CDC_SLOT) flow/floorplan.tcl $(FLOW_SETUP) $(FLOW_SDC) $(MODE_SDC)
	@mkdir -p $(CDC_FLOW)
	FLOOR_SLOT_DEF=$(abspath $(CDC_SLOT)) $(CDC_ENV) $(LAYOUT_RUN) flow/floorplan.tcl > $(CDC_FLOW)/1_floorplan.log 2>&1 \
	    || { grep -i error $(CDC_FLOW)/1_floorplan.log | tail -5; exit 1; }
	@grep "^floorplan:" $(CDC_FLOW)/1_floorplan.log

$(CDC_FLOW)/2_scan.odb: $(CDC_FLOW)/1_floorplan.odb flow/scan.tcl
$(CDC_FLOW)/3_pdn.odb: $(CDC_FLOW)/2_scan.odb flow/pdn.tcl
$(CDC_FLOW)/4_global_place.odb: $(CDC_FLOW)/3_pdn.odb flow/global_place.tcl
$(CDC_FLOW)/4_stitch.odb: $(CDC_FLOW)/4_global_place.odb flow/scan_stitch.tcl
$(CDC_FLOW)/4_place.odb: $(CDC_FLOW)/4_stitch.odb flow/place.tcl
$(CDC_FLOW)/5_cts.odb: $(CDC_FLOW)/4_place.odb flow/cts.tcl
$(CDC_FLOW)/6_final.odb: $(CDC_FLOW)/5_cts.odb flow/route.tcl
$(CDC_FLOW)/7_eco.odb: $(CDC_FLOW)/6_final.odb flow/eco.tcl
$(CDC_FLOW)/8_clock.odb: $(CDC_FLOW)/7_eco.odb flow/c60_clock_eco.tcl

# Stage to script, as for the grade. The first 1.4 layout brought the
# write clock of u_cap_tx0 only 18.1 ps before its flip-flops at FF,
# under the 20 ps window, as the derivative's first layout did with three
# pins; 8_clock runs the derivative's stage that moves such a macro clock
# feed one tree level up.
CDC_SCRIPT_8_clock := c60_clock_eco
cdc_script = flow/$(or $(CDC_SCRIPT_$(1)),$(G12_SCRIPT_$(1)),$(word 2,$(subst _, ,$(1)))).tcl

$(CDC_FLOW)/%.odb:
	$(CDC_ENV) $(LAYOUT_RUN) $(call cdc_script,$*) > $(CDC_FLOW)/$*.log 2>&1 \
	    || { grep -i error $(CDC_FLOW)/$*.log | tail -5; exit 1; }

# Spare islands on the layout with its macro clocks in their window
$(CDC_FLOW)/$(CDC_FINAL).odb: $(CDC_FLOW)/8_clock.odb flow/spares.tcl
	SPARE_START=8_clock SPARE_STAGE=$(CDC_FINAL) $(CDC_ENV) $(LAYOUT_RUN) flow/spares.tcl > $(CDC_FLOW)/$(CDC_FINAL).log 2>&1 \
	    || { grep -i "error\|^spares:" $(CDC_FLOW)/$(CDC_FINAL).log | tail -8; exit 1; }
	@grep "^spares: \(island\|grid\|[0-9]\)\|^worst" $(CDC_FLOW)/$(CDC_FINAL).log

$(CDC_FLOW)/%.gds: $(CDC_FLOW)/%.odb flow/gds.py
	klayout -zz -rd def=$(CDC_FLOW)/$*.def -rd out=$@ -rd top=$(DESIGN) \
	    -rd tech=$(PDK_PLATFORM)/KLayout/asap7.lyt -rd lefs="$(KIT_LEFS)" -rd cells="$(KIT_GDS)" \
	    -rd empty="^fake" -r flow/gds.py > $(CDC_FLOW)/$*.gds.log 2>&1 \
	    && grep -q "^gds: .* written" $(CDC_FLOW)/$*.gds.log \
	    || { rm -f $@; grep -v "DEF UNITS" $(CDC_FLOW)/$*.gds.log | tail -5; exit 1; }
	@grep "^gds:" $(CDC_FLOW)/$*.gds.log

# Timing of any saved stage, in either mode
$(CDC_FLOW)/%_func.timing.rpt $(CDC_FLOW)/%_shift.timing.rpt: $(CDC_FLOW)/%.odb flow/report.tcl
	REPORT_STAGE=$* REPORT_MODE=$(lastword $(subst _, ,$(basename $(basename $(notdir $@))))) $(CDC_ENV) \
	    $(LAYOUT_RUN) flow/report.tcl > $(CDC_FLOW)/$*_report.log 2>&1 \
	    || { grep -i error $(CDC_FLOW)/$*_report.log | tail -5; exit 1; }
	@cat $@

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------
# Its own configuration on the final stage, then the project's own checks
# on its layout with the 1.4 bench copy, and the spare check as for 1.2.
# The bad cases start from 1.4's own tree and final stages. The
# environment of the sub-make names 1.4's folders, so that no stage of
# 1.0 to 1.3 can be written in their place.
CDC_SIGNOFF_DIR  = $(BUILD)/signoff/$(DESIGN)_cdc
CDC_OWN_DIR     := $(BUILD)/signoff_own_cdc
CDC_FINAL_DB    := $(CDC_FLOW)/$(CDC_FINAL).odb
CDC_OWN_ARGS     = FLOW_DIR=$(CDC_FLOW) FINAL=$(CDC_FINAL) SCAN_DIR=$(CDC_FLOW)/scan \
                   SIGNOFF_DIR=$(CDC_SIGNOFF_DIR) OWN_DIR=$(CDC_OWN_DIR) OWN_BAD=$(BUILD)/tests/own_bad_cdc \
                   TB_FILES=$(CDC_DIR)/tb.f TB_DIR=$(CDC_DIR)/tb_run $(CDC_STAGE_NAMES)

# Release 1.2's rules build $(FLOW_DIR)/9_spare from 8_eco1. In a sub-make
# on the 1.4 folder their stages are renamed, so that they cannot claim
# 1.4's own 9_spare.
CDC_STAGE_NAMES := SP_FINAL=release_1.2_final ECO2_FINAL=release_1.3_final

.PHONY: signoff-1.4 signoff-run-cdc own-checks-cdc own-checks-bad-cdc
signoff-1.4: signoff-run-cdc own-checks-cdc own-checks-bad-cdc

signoff-run-cdc: $(CDC_FLOW)/$(CDC_FINAL).gds $(CDC_NETLIST) $(CDC_DESIGN)
	signoff run signoff/$(DESIGN)_cdc.toml -D stage=$(CDC_FINAL) $(SIGNOFF_ARGS) --out $(CDC_SIGNOFF_DIR)

own-checks-cdc: $(CDC_FINAL_DB) $(CDC_DIR)/tb.f
	FLOOR_SLOT_DEF=$(abspath $(CDC_SLOT)) $(CDC_ENV) $(MAKE) --no-print-directory own-checks $(CDC_OWN_ARGS)
	$(MAKE) --no-print-directory spares-check SPARES_DEF=$(CDC_FLOW)/$(CDC_FINAL).def SPARES_MODE=--base \
	    SPARES_REPORT=$(CDC_OWN_DIR)/spares.rpt
	$(MAKE) --no-print-directory crossing-benches

own-checks-bad-cdc: $(CDC_FLOW)/5_cts.odb $(CDC_FINAL_DB) $(CDC_DIR)/tb.f
	FLOOR_SLOT_DEF=$(abspath $(CDC_SLOT)) $(CDC_ENV) $(MAKE) --no-print-directory own-layout-bad four-state-bad \
	    $(CDC_OWN_ARGS) BAD_START=$(CDC_FLOW)/5_cts.odb XCHECK_BAD=$(BUILD)/tests/xcheck_bad_cdc
	FLOOR_SLOT_DEF=$(abspath $(CDC_SLOT)) $(CDC_ENV) $(MAKE) --no-print-directory floorplan-bad \
	    FLOW_DIR=$(CDC_FLOW) BAD_START=$(CDC_FINAL_DB) FLOORPLAN_BAD=$(BUILD)/tests/floorplan_bad_cdc $(CDC_STAGE_NAMES)
	$(MAKE) --no-print-directory spares-bad SPARES_DEF=$(CDC_FLOW)/$(CDC_FINAL).def
	$(MAKE) --no-print-directory crossing-benches-bad
	@echo "each own check of release 1.4 fails its bad case"

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------
# The configuration against the lock and its design checks, the unit and
# core benches on the 1.4 copy, the crossing benches and their failure on
# the 1.3 RTL, and the top-level core reset runs
CDC_CI_RUNS := reset_core reset_all

.PHONY: ci-function-cdc
ci-function-cdc: $(CDC_DESIGN) $(CDC_DIR)/tb.f
	@mkdir -p $(BUILD)/signoff
	signoff run signoff/$(DESIGN)_cdc.toml --only lock,design --out $(BUILD)/signoff/function_cdc \
	    > $(BUILD)/signoff/function_cdc.log 2>&1; status=$$?; cat $(BUILD)/signoff/function_cdc.log; test $$status -eq 0 \
	    && grep -q "^SIGNOFF " $(BUILD)/signoff/function_cdc.log \
	    && ! grep -Eq "^SIGNOFF .*(failed|open): " $(BUILD)/signoff/function_cdc.log \
	    || { echo "function_cdc: the verdict lists items failed or open"; exit 1; }
	$(MAKE) --no-print-directory benches-1.4
	$(MAKE) --no-print-directory crossing-benches
	$(MAKE) --no-print-directory crossing-benches-bad
	rm -f $(foreach run,$(CDC_CI_RUNS),$(call run_log,$(CDC_TB_DIR),$(run)))
	$(MAKE) --no-print-directory TB_FILES=$(CDC_DIR)/tb.f TB_DIR=$(CDC_TB_DIR) \
	    $(foreach run,$(CDC_CI_RUNS),$(call run_log,$(CDC_TB_DIR),$(run))) > $(CDC_DIR)/ci_bench.log 2>&1 \
	    || { for run in $(CDC_CI_RUNS); do grep -m3 "ERROR\|BENCH" $(call run_log,$(CDC_TB_DIR),$$run).tmp; done; exit 1; }
	@for run in $(CDC_CI_RUNS); do echo "pass  $$run: $$(tail -n 1 $(call run_log,$(CDC_TB_DIR),$$run))"; done

# The 1.4 layout, drawn as the 1.0 picture is
doc/cdc_layout.png: $(CDC_FINAL_DB) scripts/layout_picture.py
	$${PYTHON_EXE:-python3} scripts/layout_picture.py $(CDC_FLOW)/$(CDC_FINAL).def $@ $(PICTURE_LEFS)

# ------------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------------
# The 1.4 views from its own flow folder and sign-off run, compared with
# those of 1.3 (COMPARE_OLD, by default the 1.3 hand-off of this build).
# The abstract must keep 1.3's pins; its obstructions are listed.
CDC_HANDOFF_DIR  ?= $(HANDOFF_ROOT)/1.4
CDC_COMPARE_DIR  ?= $(HANDOFF_ROOT)/1.3

.PHONY: handoff-1.4
handoff-1.4:
	$(MAKE) --no-print-directory handoff RELEASE=1.4 RELEASE_STAGE=$(CDC_FINAL) FLOW_DIR=$(CDC_FLOW) \
	    SIGNOFF_OUT=$(CDC_SIGNOFF_DIR) HANDOFF_DIR=$(CDC_HANDOFF_DIR)
	$(MAKE) --no-print-directory handoff-compare COMPARE_OLD=$(CDC_COMPARE_DIR) COMPARE_NEW=$(CDC_HANDOFF_DIR) \
	    COMPARE_OBSTRUCTIONS=listed
