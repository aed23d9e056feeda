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

.DEFAULT_GOAL := all

include tools/tools.mk
include tools/sim.mk
include tools/tests.mk

RTL_FILES  = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_SDC   := constraints/$(DESIGN)_flow.sdc
MODE_SDC   := constraints/$(DESIGN)_func.sdc constraints/$(DESIGN)_shift.sdc
FLOW_SETUP := flow/setup.tcl flow/checks.tcl

# The last stage of the layout, which sign-off and the hand-off read
FINAL    := 7_eco
FINAL_DB := $(FLOW_DIR)/$(FINAL).odb

# Release 1.1: the patched copy of the RTL and bench, and its ECO stage
ECO_DIR      := $(BUILD)/eco1
ECO_PATCHES  := eco/rtl.patch eco/tb.patch
ECO_RUNS     := +test=protect
ECO_DESIGN   := $(ECO_DIR)/design.json
ECO_NETLIST  := $(ECO_DIR)/synth/$(DESIGN).v
ECO_FINAL    := 8_eco1
ECO_FINAL_DB := $(FLOW_DIR)/$(ECO_FINAL).odb

.PHONY: all ci synth floorplan place cts route gds eco report picture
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

# Routing, and the GDS with the kit's cell layouts. The macros have no
# layout in the kit and stay empty.
route: $(FLOW_DIR)/6_final.odb
gds: $(FLOW_DIR)/6_final.gds

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/5_cts.odb flow/route.tcl
	$(LAYOUT_RUN) flow/route.tcl > $(FLOW_DIR)/6_final.log 2>&1 \
	    || { grep -i error $(FLOW_DIR)/6_final.log | tail -5; exit 1; }

# The last setup and hold repair on the routed block, which routes again
# what it touched. ECO_SPEF_DIR may name sign-off's parasitics.
eco: $(FLOW_DIR)/7_eco.odb

$(FLOW_DIR)/7_eco.odb: $(FLOW_DIR)/6_final.odb flow/eco.tcl

KIT_LEFS := $(PDK_PLATFORM)/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,R L SL,$(PDK_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(PDK_PLATFORM)/lef/fakeram7_128x64.lef $(PDK_PLATFORM)/lef/fakeregfile_128x64.lef
KIT_GDS  := $(foreach vt,R L SL,$(PDK_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FLOW_DIR)/%.gds: $(FLOW_DIR)/%.odb flow/gds.py
	klayout -zz -rd def=$(FLOW_DIR)/$*.def -rd out=$@ -rd top=$(DESIGN) \
	    -rd tech=$(PDK_PLATFORM)/KLayout/asap7.lyt -rd lefs="$(KIT_LEFS)" -rd cells="$(KIT_GDS)" \
	    -rd empty="^fake" -r flow/gds.py > $(FLOW_DIR)/$*.gds.log 2>&1 \
	    && grep -q "^gds: .* written" $(FLOW_DIR)/$*.gds.log \
	    || { rm -f $@; grep -v "DEF UNITS" $(FLOW_DIR)/$*.gds.log | tail -5; exit 1; }
	@grep "^gds:" $(FLOW_DIR)/$*.gds.log

$(FLOW_DIR)/%.odb:
	@mkdir -p $(FLOW_DIR)
	$(LAYOUT_RUN) flow/$(word 2,$(subst _, ,$*)).tcl > $(FLOW_DIR)/$*.log 2>&1 \
	    || { grep -i error $(FLOW_DIR)/$*.log | tail -5; exit 1; }

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------
report: $(FLOW_DIR)/4_place_func.timing.rpt
picture: $(FLOW_DIR)/4_place.png

$(FLOW_DIR)/%.png: $(FLOW_DIR)/%.odb flow/picture.tcl
	PICTURE_DEF=$(FLOW_DIR)/$*.def PICTURE_PNG=$@ $(PICTURE_RUN) flow/picture.tcl > $(FLOW_DIR)/$*.picture.log 2>&1

# The small picture of the final layout that the documents show: macros by
# name, and the registers coloured by the unit that owns them
PICTURE_LEFS := $(foreach vt,R L SL,$(PDK_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(PDK_PLATFORM)/lef/fakeram7_128x64.lef $(PDK_PLATFORM)/lef/fakeregfile_128x64.lef
doc/layout.png: $(FINAL_DB) scripts/layout_picture.py
	$${PYTHON_EXE:-python3} scripts/layout_picture.py $(FLOW_DIR)/$(FINAL).def $@ $(PICTURE_LEFS)

# The 1.1 ECO's cells marked on its layout
doc/eco1_layout.png: $(ECO_FINAL_DB) scripts/eco_picture.py
	$${PYTHON_EXE:-python3} scripts/eco_picture.py $(FLOW_DIR)/$(ECO_FINAL).def $@ eco1_ $(PICTURE_LEFS)

# Timing of any saved stage, in either mode
$(FLOW_DIR)/%_func.timing.rpt: $(FLOW_DIR)/%.odb flow/report.tcl constraints/$(DESIGN)_func.sdc
	REPORT_STAGE=$* REPORT_MODE=func $(LAYOUT_RUN) flow/report.tcl > $(FLOW_DIR)/$*_func.report.log 2>&1 \
	    || { grep -i error $(FLOW_DIR)/$*_func.report.log | tail -5; exit 1; }
	@cat $@

$(FLOW_DIR)/%_shift.timing.rpt: $(FLOW_DIR)/%.odb flow/report.tcl constraints/$(DESIGN)_shift.sdc
	REPORT_STAGE=$* REPORT_MODE=shift $(LAYOUT_RUN) flow/report.tcl > $(FLOW_DIR)/$*_shift.report.log 2>&1 \
	    || { grep -i error $(FLOW_DIR)/$*_shift.report.log | tail -5; exit 1; }
	@cat $@

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------
.PHONY: scan-flush scan-flush-bad scan-timing scan-flush-final
scan-flush: $(FLOW_DIR)/4_stitch.odb scripts/scan_flush.tcl tb/scan/scan_flush_tb.sv
	$(SCAN_FLUSH) $(SCAN_DIR)/chains.tsv $(FLOW_DIR)/4_stitch.v $(SCAN_DIR)/flush $(SCAN_FLUSH_SIM)

# The final netlist, with its tree and repair cells, flushed the same way.
# Fill, decap and tap cells have no pins and, but for RVT, no model.
scan-flush-final: $(FINAL_DB) scripts/scan_flush.tcl tb/scan/scan_flush_tb.sv
	mkdir -p $(SCAN_DIR)/flush_$(FINAL)
	grep -v -E '^ *(FILLER|DECAP|TAPCELL)[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ [^ ]+ \(\);$$' $(FLOW_DIR)/$(FINAL).v \
	    > $(SCAN_DIR)/flush_$(FINAL)/$(FINAL).v
	$(SCAN_FLUSH) $(SCAN_DIR)/chains.tsv $(SCAN_DIR)/flush_$(FINAL)/$(FINAL).v $(SCAN_DIR)/flush_$(FINAL) $(SCAN_FLUSH_SIM)

SCAN_BAD := $(SCAN_DIR)/flush_bad
scan-flush-bad: $(FLOW_DIR)/4_stitch.odb scripts/scan_flush.tcl tests/cases/scan/swap_si.tcl
	rm -rf $(SCAN_BAD) && mkdir -p $(SCAN_BAD)
	tclsh tests/cases/scan/swap_si.tcl $(SCAN_DIR)/chains.tsv $(FLOW_DIR)/4_stitch.v $(SCAN_BAD)/4_stitch.v
	! $(SCAN_FLUSH) $(SCAN_DIR)/chains.tsv $(SCAN_BAD)/4_stitch.v $(SCAN_BAD) $(SCAN_FLUSH_SIM) > $(SCAN_BAD)/verdict.log
	grep -q "^chain 3 .*FAIL$$" $(SCAN_BAD)/verdict.log || { cat $(SCAN_BAD)/verdict.log; exit 1; }
	test $$(grep -c " ok$$" $(SCAN_BAD)/verdict.log) -eq 7 || { cat $(SCAN_BAD)/verdict.log; exit 1; }
	@grep "^chain 3" $(SCAN_BAD)/verdict.log

scan-timing: $(FLOW_DIR)/4_stitch.odb scripts/scan_flush_timing.tcl constraints/$(DESIGN)_shift.sdc
	$(LAYOUT_RUN) scripts/scan_flush_timing.tcl > $(SCAN_DIR)/shift_links.log 2>&1 \
	    || { grep -i error $(SCAN_DIR)/shift_links.log | tail -5; exit 1; }
	@cat $(SCAN_DIR)/shift_links.rpt

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------
# The sign-off command, then the project's own checks of what it does not
# measure. Each own check fails where a target is missed or it cannot run,
# and each fails its case in tests/cases (own-checks-bad).
SIGNOFF_DIR := $(BUILD)/signoff/$(DESIGN)
OWN_DIR     := $(BUILD)/signoff_own
CORNERS     := SS TT FF
MODES       := func shift
# The sign-off run's SPEF of a corner where it was written, else nothing,
# and the check extracts the routed block itself. The corner is the
# shell's, so the test runs in the recipe.
OWN_SPEF     = $$(test -s $(SIGNOFF_DIR)/parasitics/$(1).spef && echo $(SIGNOFF_DIR)/parasitics/$(1).spef)

.PHONY: signoff signoff-1.0 signoff-1.1 signoff-run signoff-run-eco1 signoff-quick own-checks own-checks-eco1 \
        own-checks-bad floorplan-final clock-checks cell-checks \
        four-state four-state-bad
# The four layouts one after another, each whole run alone on the
# machine: 1.0, then 1.1 on it, then the G12 grade, whose frozen slot is
# the 1.1 layout (g12.mk), and the C60 derivative, which keeps the pins of
# 1.1 in its own outline (c60.mk).
signoff: signoff-1.0 signoff-1.1 signoff-g12 signoff-c60 signoff-1.2 signoff-1.3 signoff-1.4 released-check
signoff-1.0: signoff-run own-checks own-checks-bad
signoff-1.1: signoff-run-eco1 own-checks-eco1

# The cores are pinned, so that a run repeats exactly. RECORD=1 writes the
# figures of a passing run to runs/signoff.csv, and RELEASE=1 applies the
# release bars, under which an open item fails. The two need runs of their
# own, since a release run compares its figures with the record. The
# hand-off gives RELEASE a release number, which does not count here.
SIGNOFF_JOBS ?= 8
SIGNOFF_ARGS  = -j $(SIGNOFF_JOBS) $(if $(RECORD),--record) $(if $(filter 1,$(RELEASE)),--release)

signoff-run: $(FLOW_DIR)/$(FINAL).gds
	signoff run signoff/$(DESIGN).toml -D stage=$(FINAL) $(SIGNOFF_ARGS) --out $(SIGNOFF_DIR)

signoff-quick: $(FINAL_DB)
	signoff run signoff/$(DESIGN).toml -D stage=$(FINAL) --only slack,electrical --out $(BUILD)/signoff_quick

own-checks: floorplan-final clock-checks cell-checks scan-flush-final four-state

# Release 1.1: its own configuration on the ECO layout, and the same own
# checks on that layout, with the four-state run on the patched RTL
ECO_SIGNOFF_DIR := $(BUILD)/signoff/$(DESIGN)_eco1

signoff-run-eco1: $(FLOW_DIR)/$(ECO_FINAL).gds $(ECO_NETLIST)
	signoff run signoff/$(DESIGN)_eco1.toml -D stage=$(ECO_FINAL) $(SIGNOFF_ARGS) --out $(ECO_SIGNOFF_DIR)

own-checks-eco1: $(ECO_DESIGN) $(ECO_DIR)/tb.f
	$(MAKE) --no-print-directory own-checks FINAL=$(ECO_FINAL) SIGNOFF_DIR=$(ECO_SIGNOFF_DIR) \
	    OWN_DIR=$(BUILD)/signoff_own_eco1 TB_FILES=$(ECO_DIR)/tb.f TB_DIR=$(ECO_DIR)/tb_run

# Every released layout byte for byte as released. runs/released_defs.sha256
# lists the final DEF of each release as its release record gives it, and
# the check must fail a list with one hash changed.
RELEASED_DEFS := runs/released_defs.sha256
RELEASED_BAD  := $(BUILD)/tests/released_bad
.PHONY: released-check
released-check: $(RELEASED_DEFS)
	sha256sum --strict -c $(RELEASED_DEFS)
	rm -rf $(RELEASED_BAD) && mkdir -p $(RELEASED_BAD)
	sed '1s/^./0/; 1s/^00/11/' $(RELEASED_DEFS) > $(RELEASED_BAD)/list.sha256
	! cmp -s $(RELEASED_DEFS) $(RELEASED_BAD)/list.sha256
	! sha256sum --strict -c $(RELEASED_BAD)/list.sha256 > $(RELEASED_BAD)/check.log 2>&1
	@grep ": FAILED$$" $(RELEASED_BAD)/check.log
	@echo "the released layouts are byte for byte as released, and a changed hash fails"

# Outline, utilization, macros, pins, layers and chains of the final block
floorplan-final: $(FINAL_DB)
	@mkdir -p $(OWN_DIR)
	CHECK_DB=$(FINAL_DB) $(LAYOUT_RUN) scripts/check_floorplan.tcl > $(OWN_DIR)/floorplan.log 2>&1 \
	    || { grep "^FAIL\|rror" $(OWN_DIR)/floorplan.log; exit 1; }
	@grep "^ok\|^FAIL\|rules failed" $(OWN_DIR)/floorplan.log

# Insertion, skew, macro offsets and clock slew at each corner and mode
clock-checks: $(FINAL_DB) scripts/clock_report.tcl
	@mkdir -p $(OWN_DIR)
	@failed=0; for corner in $(CORNERS); do for mode in $(MODES); do \
	    CHECK_DB=$(FINAL_DB) CORNER=$$corner MODE=$$mode SPEF=$(call OWN_SPEF,$$corner) \
	    REPORT=$(OWN_DIR)/clock_$${corner}_$$mode.rpt $(LAYOUT_RUN) scripts/clock_report.tcl \
	        > $(OWN_DIR)/clock_$${corner}_$$mode.log 2>&1 || failed=1; \
	    test -s $(OWN_DIR)/clock_$${corner}_$$mode.rpt || { grep -i error $(OWN_DIR)/clock_$${corner}_$$mode.log; failed=1; }; \
	    echo "$$corner $$mode: $$(tail -n +1 $(OWN_DIR)/clock_$${corner}_$$mode.rpt | grep 'targets missed')"; \
	done; done; exit $$failed

# Hold cells by cause and corner, and the SLVT share
cell-checks: $(FINAL_DB) scripts/cell_report.tcl
	@mkdir -p $(OWN_DIR)
	@for corner in $(CORNERS); do for mode in $(MODES); do \
	    CHECK_DB=$(FINAL_DB) CORNER=$$corner MODE=$$mode SPEF=$(call OWN_SPEF,$$corner) OUT_DIR=$(OWN_DIR) \
	    $(LAYOUT_RUN) scripts/cell_report.tcl > $(OWN_DIR)/cells_$${corner}_$$mode.log 2>&1 \
	        || { grep -i error $(OWN_DIR)/cells_$${corner}_$$mode.log; exit 1; }; \
	done; done
	SUMMARY=1 CHECK_DB=$(FINAL_DB) OUT_DIR=$(OWN_DIR) tclsh scripts/cell_report.tcl

# The short four-state run of the top-level testbench, in which no output
# may be unknown after reset; it runs afresh at each sign-off.
four-state:
	rm -f $(call four_state_log,$(TB_DIR))
	$(MAKE) --no-print-directory sim-xcheck
	@grep "^BENCH" $(call four_state_log,$(TB_DIR)) | tail -1

# The same run must fail on a copy of the RTL whose canceller output valid
# comes out of reset unknown and keeps it.
XCHECK_BAD := $(BUILD)/tests/xcheck_bad
four-state-bad:
	rm -rf $(XCHECK_BAD) && mkdir -p $(XCHECK_BAD)/rtl
	sed -e "s/canc_valid <= 1'b0;/canc_valid <= 1'bx;/" -e 's/canc_valid <= valid_s6;/canc_valid <= canc_valid | valid_s6;/' \
	    rtl/sic_canceller.sv > $(XCHECK_BAD)/rtl/sic_canceller.sv
	! cmp -s rtl/sic_canceller.sv $(XCHECK_BAD)/rtl/sic_canceller.sv
	sed -e 's|^\(.*/\)\?rtl/sic_canceller.sv$$|$(XCHECK_BAD)/rtl/sic_canceller.sv|' $(TB_FILES) > $(XCHECK_BAD)/tb.f
	grep -q '^$(XCHECK_BAD)/rtl/sic_canceller.sv$$' $(XCHECK_BAD)/tb.f
	$(MAKE) --no-print-directory TB_FILES=$(XCHECK_BAD)/tb.f TB_DIR=$(XCHECK_BAD) sim-xcheck > $(XCHECK_BAD)/make.log 2>&1 \
	    && { echo "the four-state run passed an output without reset"; exit 1; } || true
	@grep -q "canc_valid unknown" $(call four_state_log,$(XCHECK_BAD)).tmp \
	    || { echo "the four-state run did not fail on canc_valid"; tail -5 $(call four_state_log,$(XCHECK_BAD)).tmp; exit 1; }
	@echo "the four-state run fails an output without reset"

# Each own check against a block broken for it
OWN_BAD := $(BUILD)/tests/own_bad
.PHONY: own-layout-bad
own-checks-bad: own-layout-bad
	$(MAKE) --no-print-directory four-state-bad
	$(MAKE) --no-print-directory protect-bad
	@echo "each own check fails its bad case"

# The bad cases start from the clock-tree stage, or from a later layout
# named in BAD_START.
BAD_START ?= $(FLOW_DIR)/5_cts.odb

own-layout-bad: $(BAD_START)
	rm -rf $(OWN_BAD) && mkdir -p $(OWN_BAD)
	CHECK_DB=$(BAD_START) BAD_DB=$(OWN_BAD)/clock.odb $(LAYOUT_RUN) tests/cases/clock_bad.tcl > $(OWN_BAD)/clock_make.log 2>&1
	! CHECK_DB=$(OWN_BAD)/clock.odb CORNER=FF MODE=func REPORT=$(OWN_BAD)/clock.rpt \
	    $(LAYOUT_RUN) scripts/clock_report.tcl > $(OWN_BAD)/clock.log 2>&1
	@for fault in "skew over" "u_spec_cross.u_macro clk offset" "clock pins over"; do \
	    grep -q "$$fault" $(OWN_BAD)/clock.rpt || { echo "the clock report passed: $$fault"; exit 1; }; done
	CHECK_DB=$(BAD_START) BAD_DB=$(OWN_BAD)/insertion.odb $(LAYOUT_RUN) tests/cases/insertion_bad.tcl > $(OWN_BAD)/insertion_make.log 2>&1
	! CHECK_DB=$(OWN_BAD)/insertion.odb CORNER=SS MODE=func REPORT=$(OWN_BAD)/insertion.rpt \
	    $(LAYOUT_RUN) scripts/clock_report.tcl > $(OWN_BAD)/insertion.log 2>&1
	@grep "core_clk insertion off 350 ps" $(OWN_BAD)/insertion.rpt | cut -c1-120 \
	    || { echo "the clock report passed a late core_clk root"; exit 1; }
	CHECK_DB=$(BAD_START) BAD_DB=$(OWN_BAD)/cells.odb $(LAYOUT_RUN) tests/cases/cells_bad.tcl > $(OWN_BAD)/cells_make.log 2>&1
	CHECK_DB=$(OWN_BAD)/cells.odb CORNER=FF MODE=func OUT_DIR=$(OWN_BAD) \
	    $(LAYOUT_RUN) scripts/cell_report.tcl > $(OWN_BAD)/cells.log 2>&1
	@for corner in $(CORNERS); do for mode in $(MODES); do \
	    cp $(OWN_BAD)/hold_FF_func.tsv $(OWN_BAD)/hold_$${corner}_$$mode.tsv 2>/dev/null || true; done; done
	! SUMMARY=1 CHECK_DB=$(OWN_BAD)/cells.odb OUT_DIR=$(OWN_BAD) tclsh scripts/cell_report.tcl > $(OWN_BAD)/cells.rpt
	@for fault in "hold cells are" "SLVT cells are"; do \
	    grep -q "$$fault" $(OWN_BAD)/cells.rpt || { echo "the cell report passed: $$fault"; exit 1; }; done

# The 1.1 bench's protect run must fail on the 1.0 RTL.
PROTECT_BAD := $(BUILD)/tests/protect_bad
.PHONY: protect-bad
protect-bad:
	rm -rf $(PROTECT_BAD) && mkdir -p $(PROTECT_BAD)
	cp -r rtl tb $(PROTECT_BAD)/
	patch -p1 --no-backup-if-mismatch -d $(PROTECT_BAD) < eco/tb.patch
	sed -e 's|^rtl/|$(PROTECT_BAD)/rtl/|' -e 's|^tb/|$(PROTECT_BAD)/tb/|' tb/thirsk_sic_tb.f > $(PROTECT_BAD)/tb.f
	! $(MAKE) --no-print-directory TB_FILES=$(PROTECT_BAD)/tb.f TB_DIR=$(PROTECT_BAD) TB_ARGS_protect=+test=protect \
	    $(call run_log,$(PROTECT_BAD),protect) > $(PROTECT_BAD)/make.log 2>&1
	@grep -q "no apb_pslverr on a non-secure write" $(call run_log,$(PROTECT_BAD),protect).tmp \
	    || { echo "the protect run did not fail on a non-secure write"; tail -5 $(call run_log,$(PROTECT_BAD),protect).tmp; exit 1; }
	@grep -m1 "no apb_pslverr on a non-secure write" $(call run_log,$(PROTECT_BAD),protect).tmp | cut -c1-120

# ------------------------------------------------------------------
# Release 1.1 ECO
# ------------------------------------------------------------------
# The frozen RTL and the 1.0 scripts stay as they are. The RTL and bench
# changes are patches, applied to a copy that the 1.0 synthesis script
# turns into the reference netlist of the ECO. The ECO itself is a hand
# patch on the routed 1.0 database.
TB_SOURCES   := $(shell find tb -type f)

.PHONY: eco1-copy eco1-synth eco1
eco1-copy: $(ECO_DESIGN)
eco1-synth: $(ECO_NETLIST)
eco1: $(FLOW_DIR)/$(ECO_FINAL).gds

$(ECO_DESIGN): design.json $(RTL_FILES) $(TB_SOURCES) $(ECO_PATCHES) scripts/eco_design.py
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb && mkdir -p $(ECO_DIR)
	cp -r rtl tb $(ECO_DIR)/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_DIR) < $$patch || exit 1; done
	python3 scripts/eco_design.py design.json --copy $(ECO_DIR) $(addprefix --run ,$(ECO_RUNS)) > $@.tmp
	mv $@.tmp $@

# The bench's file list, on the copy
$(ECO_DIR)/tb.f: $(ECO_DESIGN) tb/thirsk_sic_tb.f
	sed -e 's|^rtl/|$(ECO_DIR)/rtl/|' -e 's|^tb/|$(ECO_DIR)/tb/|' tb/thirsk_sic_tb.f > $@

$(ECO_NETLIST): SYNTH_DIR := $(ECO_DIR)/synth
$(ECO_NETLIST): $(ECO_DESIGN) $(FLOW_SDC) $(MODE_SDC) tools/synth.tcl
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH_RUN) $(SYNTH_DIR) $(FLOW_SDC) $(subst rtl/,$(ECO_DIR)/rtl/,$(RTL_FILES)) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@cat $(SYNTH_DIR)/results.rpt

$(ECO_FINAL_DB): $(FLOW_DIR)/7_eco.odb flow/eco1.tcl
	$(LAYOUT_RUN) flow/eco1.tcl > $(FLOW_DIR)/$(ECO_FINAL).log 2>&1 \
	    || { grep -i "error\|^eco1:" $(FLOW_DIR)/$(ECO_FINAL).log | tail -8; exit 1; }
	@grep "^eco1:" $(FLOW_DIR)/$(ECO_FINAL).log

include handoff.mk
include g12.mk
include c60.mk
include sp.mk
include eco2.mk
include cdc.mk
include crossing.mk

# ------------------------------------------------------------------
# Unit and core benches
# ------------------------------------------------------------------
# Release 1.0 runs the benches as they stand. Release 1.1 and the grade run
# copies on the patched RTL: eco/tb_benches.patch ties the bridge's
# protection input low in its 1.0 bench and expects the 1.1 ID, and
# eco/tb_benches_g12.patch then sets the grade's core_clk. The bridge
# protection bench runs on both, at each one's core_clk.
.PHONY: benches benches-1.1 benches-g12 benches-bad
BENCH_RUN     := UNIT_SIM="$(UNIT_SIM)" CORE_SIM="$(CORE_SIM)" bash scripts/run_benches.sh
BENCH_PATCHES := eco/tb_benches.patch
BENCH_COPIES  := $(BUILD)/benches
CORE_HALF_1_1 := 0.470588
CORE_HALF_G12 := 0.416667

# bench_copy DIR PATCHES: tb/unit, tb/core and tb/macros copied into DIR/tb and patched
bench_copy = rm -rf $(1) && mkdir -p $(1)/tb && cp -r tb/unit tb/core tb/macros $(1)/tb/ \
	&& for patch in $(2); do patch -s -p1 --no-backup-if-mismatch -d $(1) < $$patch || exit 1; done

benches:
	$(BENCH_RUN) $(BENCH_COPIES)/1.0 rtl tb

benches-1.1: $(ECO_DESIGN) $(BENCH_PATCHES)
	$(call bench_copy,$(BENCH_COPIES)/copy_1.1,$(BENCH_PATCHES))
	$(BENCH_RUN) $(BENCH_COPIES)/1.1 $(ECO_DIR)/rtl $(BENCH_COPIES)/copy_1.1/tb $(CORE_HALF_1_1)

benches-g12: $(ECO_DESIGN) $(BENCH_PATCHES) eco/tb_benches_g12.patch
	$(call bench_copy,$(BENCH_COPIES)/copy_g12,$(BENCH_PATCHES) eco/tb_benches_g12.patch)
	$(BENCH_RUN) $(BENCH_COPIES)/g12 $(ECO_DIR)/rtl $(BENCH_COPIES)/copy_g12/tb $(CORE_HALF_G12)

# The protection bench against copies of the 1.1 bridge that launch a
# non-secure write, never refuse it, or refuse non-secure reads too; and
# the 1.0 benches, unpatched, against the 1.1 RTL. Each must fail.
PROTECTION_BAD    := launch_unprotected refusal_missing reads_refused
BENCH_BAD         := $(BUILD)/tests/benches_bad
BENCH_BAD_SECONDS := 300

benches-bad: $(ECO_DESIGN)
	rm -rf $(BENCH_BAD) && mkdir -p $(BENCH_BAD)
	@for case in $(PROTECTION_BAD); do \
	    dir=$(BENCH_BAD)/$$case; mkdir -p $$dir; cp -r $(ECO_DIR)/rtl $$dir/; \
	    patch -s -p1 --no-backup-if-mismatch -d $$dir < tests/cases/protection/$$case.patch || exit 1; \
	    if diff -rq $(ECO_DIR)/rtl $$dir/rtl > /dev/null; then echo "$$case: the copy is unchanged"; exit 1; fi; \
	    sed -e "s|^rtl/sic_apb_bridge.sv$$|$$dir/rtl/sic_apb_bridge.sv|" -e "s|^rtl/|$(ECO_DIR)/rtl/|" \
	        tb/unit/tb_bridge_protection.f > $$dir/bench.f; \
	    grep -q "^$$dir/rtl/sic_apb_bridge.sv$$" $$dir/bench.f || { echo "$$case: the copy is not in its file list"; exit 1; }; \
	    timeout $(BENCH_BAD_SECONDS) $(UNIT_SIM) $$dir/bench.f +core_half_ns=$(CORE_HALF_G12) > $$dir/run.log 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 124 ]; then echo "$$case: the bench was stopped by the time-out"; exit 1; fi; \
	    if [ $$status -eq 0 ]; then echo "$$case: the protection bench passed"; exit 1; fi; \
	    grep -q "tb_bridge_protection: [0-9]* errors" $$dir/run.log || { echo "$$case: no error count"; tail -3 $$dir/run.log; exit 1; }; \
	    echo "$$case: $$(grep -m1 "ERROR" $$dir/run.log | sed 's/^.*tb_bridge_protection.sv:[0-9]*: //' | cut -c1-100)"; \
	done
	! $(BENCH_RUN) $(BENCH_BAD)/unpatched $(ECO_DIR)/rtl tb > $(BENCH_BAD)/unpatched.log 2>&1
	@grep -q "^FAIL  tb_core_workload" $(BENCH_BAD)/unpatched.log || { echo "the 1.0 core bench passed on 1.1"; exit 1; }
	@grep -q "^FAIL  tb_bridge:" $(BENCH_BAD)/unpatched.log || { echo "the 1.0 bridge bench passed on 1.1"; exit 1; }
	@grep "^FAIL" $(BENCH_BAD)/unpatched.log | cut -c1-120
	@echo "the benches fail each broken copy"

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------
.PHONY: ci-flow ci-eq ci-early ci-floorplan
# Every step runs, so that one failure does not hide the others; the last
# line counts them.
CI_STEPS := ci-model ci-units ci-function ci-function-eco1 ci-function-g12 ci-function-c60 ci-function-sp ci-function-eco2 ci-function-cdc ci-flow ci-eq ci-early ci-floorplan ci-scan
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); echo "ci: $$step passed in $$(( $$(date +%s) - start )) s"; \
	    else \
	        failed=$$((failed + 1)); echo "ci: $$step FAILED after $$(( $$(date +%s) - start )) s"; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Reference model self-test, then the generated cases against their files
ci-model:
	python3 model/test_model.py

# Unit and core benches of 1.0, 1.1 and the grade, and their bad cases,
# side by side
ci-units:
	$(MAKE) --no-print-directory -j 4 --output-sync=target benches benches-1.1 benches-g12 benches-bad

# Design, testbench, coverage and mutants by the sign-off command. A run
# limited to some checks ends PARTIAL; the step fails when its verdict
# line lists any item as failed or open.
ci_function = signoff run signoff/$(1).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/$(2) \
	    > $(BUILD)/signoff/$(2).log 2>&1; status=$$?; cat $(BUILD)/signoff/$(2).log; test $$status -eq 0 \
	    && grep -q "^SIGNOFF " $(BUILD)/signoff/$(2).log \
	    && ! grep -Eq "^SIGNOFF .*(failed|open): " $(BUILD)/signoff/$(2).log \
	    || { echo "$(2): the verdict lists items failed or open"; exit 1; }

ci-function:
	@mkdir -p $(BUILD)/signoff
	$(call ci_function,$(DESIGN),function)

# The same on the patched copy of release 1.1
ci-function-eco1: $(ECO_DESIGN)
	@mkdir -p $(BUILD)/signoff
	$(call ci_function,$(DESIGN)_eco1,function_eco1)

# The same on the grade's bench copy at the G12 grade's core clock
ci-function-g12: $(G12_DESIGN)
	@mkdir -p $(BUILD)/signoff
	$(call ci_function,$(DESIGN)_g12,function_g12)

# Scan flush through every chain of the stitched block, and the broken case
ci-scan: scan-flush scan-flush-bad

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
	@for rule in utilization macros channels pins bumps scan; do \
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
