# ------------------------------------------------------------------
# Makefile  Synthesis, layout and checks of thirsk_sic
# ------------------------------------------------------------------

DESIGN    := thirsk_sic
BUILD     := build
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR  := $(BUILD)/flow

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

RTL_FILES  = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_SDC   := constraints/$(DESIGN)_flow.sdc
MODE_SDC   := constraints/$(DESIGN)_func.sdc constraints/$(DESIGN)_shift.sdc
FLOW_SETUP := flow/setup.tcl flow/checks.tcl

.PHONY: all ci synth floorplan place cts report picture
all: place report picture

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------
synth: $(SYNTH_DIR)/$(DESIGN).v

$(SYNTH_DIR)/$(DESIGN).v: design.json $(RTL_FILES) $(FLOW_SDC) $(MODE_SDC) tools/synth.tcl
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH_RUN) $(SYNTH_DIR) $(FLOW_SDC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@cat $(SYNTH_DIR)/results.rpt $(SYNTH_DIR)/vt.rpt

# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------
# Each stage reads the one before and writes its database, DEF and netlist.
# The scan chains are stitched by location on the global placement, before
# repair and legalization.
include tools/scan.mk
SCAN_DIR := $(BUILD)/scan

floorplan: $(FLOW_DIR)/3_pdn.odb
place: $(FLOW_DIR)/4_place.odb
cts: $(FLOW_DIR)/5_cts.odb

$(FLOW_DIR)/1_floorplan.odb: $(SYNTH_DIR)/$(DESIGN).v flow/floorplan.tcl $(FLOW_SETUP) $(FLOW_SDC)
$(FLOW_DIR)/2_scan.odb: $(FLOW_DIR)/1_floorplan.odb flow/scan.tcl
$(FLOW_DIR)/3_pdn.odb: $(FLOW_DIR)/2_scan.odb flow/pdn.tcl

$(FLOW_DIR)/4_global_place.odb: $(FLOW_DIR)/3_pdn.odb flow/global_place.tcl
	$(LAYOUT_RUN) flow/global_place.tcl > $(FLOW_DIR)/4_global_place.log 2>&1 \
	    || { grep -i error $(FLOW_DIR)/4_global_place.log | tail -5; exit 1; }

$(FLOW_DIR)/4_stitch.odb: $(FLOW_DIR)/4_global_place.odb flow/scan_stitch.tcl
	$(LAYOUT_RUN) flow/scan_stitch.tcl > $(FLOW_DIR)/4_stitch.log 2>&1 \
	    || { grep -i error $(FLOW_DIR)/4_stitch.log | tail -5; exit 1; }
	@cat $(SCAN_DIR)/chains.rpt

$(FLOW_DIR)/4_place.odb: $(FLOW_DIR)/4_stitch.odb flow/place.tcl
$(FLOW_DIR)/5_cts.odb: $(FLOW_DIR)/4_place.odb flow/cts.tcl $(FLOW_SDC)

$(FLOW_DIR)/%.odb:
	@mkdir -p $(FLOW_DIR)
	$(LAYOUT_RUN) flow/$(word 2,$(subst _, ,$*)).tcl > $(FLOW_DIR)/$*.log 2>&1 \
	    || { grep -i error $(FLOW_DIR)/$*.log | tail -5; exit 1; }

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------
report: $(FLOW_DIR)/4_place_func.timing.rpt
picture: $(FLOW_DIR)/4_place.png

$(FLOW_DIR)/4_place_%.timing.rpt: $(FLOW_DIR)/4_place.odb flow/report.tcl constraints/$(DESIGN)_%.sdc
	REPORT_STAGE=4_place REPORT_MODE=$* $(LAYOUT_RUN) flow/report.tcl > $(FLOW_DIR)/4_place_$*.report.log 2>&1 \
	    || { grep -i error $(FLOW_DIR)/4_place_$*.report.log | tail -5; exit 1; }
	@cat $@

$(FLOW_DIR)/%.png: $(FLOW_DIR)/%.odb flow/picture.tcl
	PICTURE_DEF=$(FLOW_DIR)/$*.def PICTURE_PNG=$@ $(PICTURE_RUN) flow/picture.tcl > $(FLOW_DIR)/$*.picture.log 2>&1

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------
.PHONY: ci-flow ci-eq ci-early ci-floorplan
ci: ci-flow ci-eq ci-early ci-floorplan

# Synthesis and placement; each stage stops on untimed ends, constraints
# that match nothing, illegal macros and open supplies, and each of those
# checks must stop its case in tests/cases.
ci-flow: $(FLOW_DIR)/4_place.odb $(FLOW_DIR)/4_place_func.timing.rpt
	$(LAYOUT_RUN) tests/cases/flow_checks_bad.tcl > $(FLOW_DIR)/flow_checks_bad.log 2>&1 \
	    || { grep "^stopped\|^MISSED" $(FLOW_DIR)/flow_checks_bad.log; exit 1; }
	@grep "^stopped" $(FLOW_DIR)/flow_checks_bad.log | cut -c1-100

# The last netlist of that flow against the RTL. The checker refuses paths
# through a link, so it runs in the real build folder.
ci-eq: $(FLOW_DIR)/4_place.odb
	eq_dir=$$(realpath $(BUILD))/eq && rm -rf $$eq_dir && mkdir -p $$eq_dir/in \
	&& { $(EQ_REFERENCE) -o $$eq_dir/in/ref.v $(RTL_FILES) > $$eq_dir/reference.log 2>&1 \
	     || { tail -20 $$eq_dir/reference.log; exit 1; }; } \
	&& python3 scripts/drop_ports.py $(DESIGN) $(FLOW_DIR)/4_place.v $$eq_dir/in/net.v scan_out \
	&& cp -r $(SYNTH_DIR)/stages $$eq_dir/in/stages \
	&& $(EQ_JOB) > $$eq_dir/job.yaml \
	&& cd $$eq_dir && { $(EQ_RUN) > run.log 2>&1 || { tail -20 run.log; exit 1; }; } \
	&& tail -1 run.log | cut -c1-200

# Constraints and taps of the placed block, in every mode and corner
ci-early: $(FLOW_DIR)/4_place.odb
	signoff run signoff/$(DESIGN).toml --early $(FLOW_DIR)/4_place.def --out $(BUILD)/signoff/early

# Floorplan and scan rules on the placed block; the case built by
# tests/cases/floorplan_bad.tcl must fail the same check. The chains are
# judged on the stitched block, before it is legalized, and on a copy with
# a lockup latch bypassed.
BAD_DIR := $(BUILD)/tests/floorplan_bad
ci-floorplan: $(FLOW_DIR)/4_place.odb $(FLOW_DIR)/4_stitch.odb
	CHECK_DB=$(FLOW_DIR)/4_place.odb $(LAYOUT_RUN) scripts/check_floorplan.tcl > $(FLOW_DIR)/check_floorplan.log 2>&1 \
	    || { grep -A9 "^ok\|^FAIL" $(FLOW_DIR)/check_floorplan.log; exit 1; }
	@grep "^ok\|^FAIL\|rules failed" $(FLOW_DIR)/check_floorplan.log
	rm -rf $(BAD_DIR) && mkdir -p $(BAD_DIR) && cp $(FLOW_DIR)/outline.rpt $(BAD_DIR)
	CHECK_DB=$(FLOW_DIR)/4_place.odb BAD_DB=$(BAD_DIR)/bad.odb $(LAYOUT_RUN) tests/cases/floorplan_bad.tcl > $(BAD_DIR)/make.log 2>&1
	! CHECK_DB=$(BAD_DIR)/bad.odb $(LAYOUT_RUN) scripts/check_floorplan.tcl > $(BAD_DIR)/check.log 2>&1
	@for rule in macros channels pins bumps scan; do \
	    grep -q "^FAIL $$rule" $(BAD_DIR)/check.log || { echo "the bad case passed the $$rule rule"; exit 1; }; \
	done
	@echo "check_floorplan fails the bad case on every rule that it breaks"
	CHECK_DB=$(FLOW_DIR)/4_stitch.odb $(LAYOUT_RUN) scripts/check_floorplan.tcl > $(BAD_DIR)/stitched.log 2>&1 || true
	@grep "^ok   chains" $(BAD_DIR)/stitched.log || { grep chains $(BAD_DIR)/stitched.log; exit 1; }
	CHECK_DB=$(FLOW_DIR)/4_stitch.odb BAD_DB=$(BAD_DIR)/chains.odb $(LAYOUT_RUN) tests/cases/chains_bad.tcl > $(BAD_DIR)/chains_make.log 2>&1
	CHECK_DB=$(BAD_DIR)/chains.odb $(LAYOUT_RUN) scripts/check_floorplan.tcl > $(BAD_DIR)/chains.log 2>&1 || true
	@grep "^FAIL chains.*without a lockup latch" $(BAD_DIR)/chains.log | cut -c1-120 || { echo "the bypassed lockup latch passed the chains rule"; exit 1; }
	CHECK_DB=$(FLOW_DIR)/4_stitch.odb BAD_DB=$(BAD_DIR)/chain_end.odb $(LAYOUT_RUN) tests/cases/chain_end_bad.tcl > $(BAD_DIR)/chain_end_make.log 2>&1
	CHECK_DB=$(BAD_DIR)/chain_end.odb $(LAYOUT_RUN) scripts/check_floorplan.tcl > $(BAD_DIR)/chain_end.log 2>&1 || true
	@grep "^FAIL chains.*ends on the synchronizer stage" $(BAD_DIR)/chain_end.log | cut -c1-120 || { echo "a chain ending on a first synchronizer stage passed the chains rule"; exit 1; }
