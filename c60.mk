# ------------------------------------------------------------------
# c60.mk  Make targets of the C60 derivative
# ------------------------------------------------------------------
# The derivative keeps the function and clocks of release 1.1: the patched
# copy of the RTL and bench, synthesized at 0.941176 ns with the released
# settings into a folder of its own. It is laid out anew in a smaller
# outline, with its own setup (flow/c60_setup.tcl, named to every stage in
# FLOW_BLOCK_SETUP), floorplan (flow/c60_floorplan.tcl) and last stage
# (flow/c60_clock_eco.tcl); the other stages are the 1.0 scripts. Every
# pin keeps the edge, layer and order it has in 8_eco1. The released
# layouts read none of these files.

C60_DIR     := $(BUILD)/c60
C60_DESIGN  := $(C60_DIR)/design.json
C60_SYNTH   := $(C60_DIR)/synth
C60_NETLIST := $(C60_SYNTH)/$(DESIGN).v
C60_FLOW    ?= $(C60_DIR)/flow
C60_FINAL   := 8_clock
C60_SETUP   := flow/c60_setup.tcl
C60_PINS    := $(BUILD)/flow/$(ECO_FINAL).def
C60_ENV      = FLOW_OUT=$(abspath $(C60_FLOW)) FLOW_NETLIST=$(abspath $(C60_NETLIST)) \
               FLOW_CONSTRAINTS=$(DESIGN) SCAN_OUT=$(abspath $(C60_FLOW))/scan \
               FLOW_BLOCK_SETUP=$(abspath $(C60_SETUP))

.PHONY: c60-design c60-synth c60-place c60-cts c60-route c60
c60-design: $(C60_DESIGN)
c60-synth: $(C60_NETLIST)
c60-place: $(C60_FLOW)/4_place.odb
c60-cts: $(C60_FLOW)/5_cts.odb
c60-route: $(C60_FLOW)/6_final.odb
c60: $(C60_FLOW)/$(C60_FINAL).gds

# The design description is release 1.1's: the same RTL, bench, clocks and
# flow constraints.
$(C60_DESIGN): $(ECO_DESIGN)
	@mkdir -p $(C60_DIR)
	cp $(ECO_DESIGN) $@

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------
# The 1.0 script on the 1.1 RTL and the 1.0 flow constraints, as for the
# netlist of release 1.1, into the derivative's folder
$(C60_NETLIST): SYNTH_DIR := $(C60_SYNTH)
$(C60_NETLIST): $(ECO_DESIGN) $(FLOW_SDC) $(MODE_SDC) tools/synth.tcl
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH_RUN) $(SYNTH_DIR) $(FLOW_SDC) $(subst rtl/,$(ECO_DIR)/rtl/,$(RTL_FILES)) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@cat $(SYNTH_DIR)/results.rpt $(SYNTH_DIR)/vt.rpt

# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------
$(C60_FLOW)/1_floorplan.odb: $(C60_NETLIST) $(C60_PINS) flow/c60_floorplan.tcl $(C60_SETUP) $(FLOW_SETUP) $(FLOW_SDC)
	@mkdir -p $(C60_FLOW)
	FLOOR_PINS_DEF=$(abspath $(C60_PINS)) $(C60_ENV) $(LAYOUT_RUN) flow/c60_floorplan.tcl > $(C60_FLOW)/1_floorplan.log 2>&1 \
	    || { grep -i error $(C60_FLOW)/1_floorplan.log | tail -5; exit 1; }
	@grep "^floorplan:" $(C60_FLOW)/1_floorplan.log

$(C60_FLOW)/2_scan.odb: $(C60_FLOW)/1_floorplan.odb flow/scan.tcl
$(C60_FLOW)/3_pdn.odb: $(C60_FLOW)/2_scan.odb flow/pdn.tcl
$(C60_FLOW)/4_global_place.odb: $(C60_FLOW)/3_pdn.odb flow/global_place.tcl
$(C60_FLOW)/4_stitch.odb: $(C60_FLOW)/4_global_place.odb flow/scan_stitch.tcl
$(C60_FLOW)/4_place.odb: $(C60_FLOW)/4_stitch.odb flow/place.tcl
$(C60_FLOW)/5_cts.odb: $(C60_FLOW)/4_place.odb flow/cts.tcl
$(C60_FLOW)/6_final.odb: $(C60_FLOW)/5_cts.odb flow/route.tcl
$(C60_FLOW)/7_eco.odb: $(C60_FLOW)/6_final.odb flow/eco.tcl
$(C60_FLOW)/8_clock.odb: $(C60_FLOW)/7_eco.odb flow/c60_clock_eco.tcl

# Stage to script, as for the grade; the last stage, which moves macro
# clock feeds that came too late at FF, is the derivative's own.
C60_SCRIPT_8_clock := c60_clock_eco
c60_script = flow/$(or $(C60_SCRIPT_$(1)),$(G12_SCRIPT_$(1)),$(word 2,$(subst _, ,$(1)))).tcl

$(C60_FLOW)/%.odb:
	$(C60_ENV) $(LAYOUT_RUN) $(call c60_script,$*) > $(C60_FLOW)/$*.log 2>&1 \
	    || { grep -i error $(C60_FLOW)/$*.log | tail -5; exit 1; }

$(C60_FLOW)/%.gds: $(C60_FLOW)/%.odb flow/gds.py
	klayout -zz -rd def=$(C60_FLOW)/$*.def -rd out=$@ -rd top=$(DESIGN) \
	    -rd tech=$(PDK_PLATFORM)/KLayout/asap7.lyt -rd lefs="$(KIT_LEFS)" -rd cells="$(KIT_GDS)" \
	    -rd empty="^fake" -r flow/gds.py > $(C60_FLOW)/$*.gds.log 2>&1 \
	    && grep -q "^gds: .* written" $(C60_FLOW)/$*.gds.log \
	    || { rm -f $@; grep -v "DEF UNITS" $(C60_FLOW)/$*.gds.log | tail -5; exit 1; }
	@grep "^gds:" $(C60_FLOW)/$*.gds.log

# Timing of any saved stage of the derivative, in either mode
$(C60_FLOW)/%_func.timing.rpt $(C60_FLOW)/%_shift.timing.rpt: $(C60_FLOW)/%.odb flow/report.tcl
	REPORT_STAGE=$* REPORT_MODE=$(lastword $(subst _, ,$(basename $(basename $(notdir $@))))) $(C60_ENV) \
	    $(LAYOUT_RUN) flow/report.tcl > $(C60_FLOW)/$*_report.log 2>&1 \
	    || { grep -i error $(C60_FLOW)/$*_report.log | tail -5; exit 1; }
	@cat $@

# Global-route congestion of any saved stage, in a session of its own: the
# router's share of the die above what detailed routing can fill
C60_OVERFLOW ?= $(C60_DIR)/overflow
.PHONY: c60-overflow
c60-overflow:
	$(C60_ENV) $(MAKE) --no-print-directory overflow FLOW_DIR=$(C60_FLOW) OVERFLOW_DIR=$(C60_OVERFLOW) STAGE=$(STAGE)

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------
# The derivative's configuration on its final stage, then the project's
# own checks on its layout: the 1.0 targets run with the derivative's
# folders, setup, chains and netlist and the 1.1 bench, each bad case on
# the derivative's own stages.
C60_SIGNOFF_DIR := $(BUILD)/signoff/$(DESIGN)_c60
C60_OWN_DIR     := $(BUILD)/signoff_own_c60
C60_OWN_ARGS     = FLOW_DIR=$(C60_FLOW) FINAL=$(C60_FINAL) SCAN_DIR=$(C60_FLOW)/scan \
                   SIGNOFF_DIR=$(C60_SIGNOFF_DIR) OWN_DIR=$(C60_OWN_DIR) OWN_BAD=$(BUILD)/tests/own_bad_c60 \
                   TB_FILES=$(ECO_DIR)/tb.f TB_DIR=$(C60_DIR)/tb_run

.PHONY: signoff-c60 signoff-run-c60 own-checks-c60 own-checks-bad-c60 c60-floorplan-bad c60-scan-bad c60-sources
signoff-c60: signoff-run-c60 own-checks-c60 own-checks-bad-c60

signoff-run-c60: $(C60_FLOW)/$(C60_FINAL).gds $(C60_NETLIST) $(C60_DESIGN)
	signoff run signoff/$(DESIGN)_c60.toml -D stage=$(C60_FINAL) $(SIGNOFF_ARGS) --out $(C60_SIGNOFF_DIR)

own-checks-c60: $(C60_FLOW)/$(C60_FINAL).odb $(ECO_DIR)/tb.f
	$(C60_ENV) $(MAKE) --no-print-directory own-checks $(C60_OWN_ARGS)

own-checks-bad-c60: $(C60_FLOW)/5_cts.odb $(ECO_DIR)/tb.f
	$(C60_ENV) $(MAKE) --no-print-directory own-layout-bad $(C60_OWN_ARGS)
	$(MAKE) --no-print-directory c60-floorplan-bad
	$(MAKE) --no-print-directory c60-scan-bad
	@echo "each own check of the derivative fails its bad case"

# The floorplan check on the derivative's placed block must fail a copy
# broken on every rule (tests/cases/floorplan_bad.tcl: die over the window,
# a bank turned, a pin on the wrong edge, a cell in a blocked gap, a bump
# without its pin, a scan enable cut), and the utilization window must fail
# a netlist whose cells take 40 um2 more than the window's upper end.
C60_FLOORPLAN_BAD := $(BUILD)/tests/floorplan_bad_c60
c60-floorplan-bad: $(C60_FLOW)/4_place.odb
	rm -rf $(C60_FLOORPLAN_BAD) && mkdir -p $(C60_FLOORPLAN_BAD)/over $(C60_FLOORPLAN_BAD)/broken
	CHECK_DB=$(C60_FLOW)/4_place.odb $(C60_ENV) $(LAYOUT_RUN) scripts/check_floorplan.tcl \
	    > $(C60_FLOORPLAN_BAD)/placed.log 2>&1 || { grep "^FAIL\|rror" $(C60_FLOORPLAN_BAD)/placed.log; exit 1; }
	@grep "^ok\|^FAIL" $(C60_FLOORPLAN_BAD)/placed.log | cut -c1-120
	cp $(C60_FLOW)/outline.rpt $(C60_FLOORPLAN_BAD)/broken/
	CHECK_DB=$(C60_FLOW)/4_place.odb BAD_DB=$(C60_FLOORPLAN_BAD)/broken/bad.odb $(C60_ENV) $(LAYOUT_RUN) \
	    tests/cases/floorplan_bad.tcl > $(C60_FLOORPLAN_BAD)/broken/make.log 2>&1
	! CHECK_DB=$(C60_FLOORPLAN_BAD)/broken/bad.odb $(C60_ENV) $(LAYOUT_RUN) scripts/check_floorplan.tcl \
	    > $(C60_FLOORPLAN_BAD)/broken/check.log 2>&1
	@for rule in utilization macros channels pins bumps scan; do \
	    grep -q "^FAIL $$rule" $(C60_FLOORPLAN_BAD)/broken/check.log || { echo "the bad case passed the $$rule rule"; exit 1; }; \
	done
	@grep "^FAIL" $(C60_FLOORPLAN_BAD)/broken/check.log | cut -c1-120
	cp $(C60_FLOW)/4_place.odb $(C60_FLOORPLAN_BAD)/over/
	python3 tests/cases/outline_over.py --over 40 --upper 60.5 $(C60_FLOW)/outline.rpt > $(C60_FLOORPLAN_BAD)/over/outline.rpt
	! CHECK_DB=$(C60_FLOORPLAN_BAD)/over/4_place.odb $(C60_ENV) $(LAYOUT_RUN) scripts/check_floorplan.tcl \
	    > $(C60_FLOORPLAN_BAD)/over/check.log 2>&1
	@grep "^FAIL utilization.*floorplan utilization" $(C60_FLOORPLAN_BAD)/over/check.log | cut -c1-120 \
	    || { echo "the utilization window passed a netlist over it"; exit 1; }
	@echo "check_floorplan fails the derivative's bad cases"

# The scan flush on the derivative's stitched netlist must fail with two
# scan inputs of chain 3 swapped.
c60-scan-bad: $(C60_FLOW)/4_stitch.odb
	$(C60_ENV) $(MAKE) --no-print-directory scan-flush-bad FLOW_DIR=$(C60_FLOW) SCAN_DIR=$(C60_FLOW)/scan

# The power sources of the derivative's configuration, written from the
# bump sites that its grid stage laid out (flow/pdn.tcl on the derivative's
# die). C60_SOURCES=check fails where the configuration holds others.
C60_SOURCES ?= write
c60-sources: $(C60_FLOW)/3_pdn.odb scripts/power_sources.py
	python3 scripts/power_sources.py --bumps $(C60_FLOW)/bump_sources.toml --config signoff/$(DESIGN)_c60.toml \
	    --$(C60_SOURCES)

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------
# The derivative's configuration against the lock, and its design checks,
# which need no layout. Its bench is release 1.1's, which ci-function-eco1
# runs.
.PHONY: ci-function-c60
ci-function-c60: $(C60_DESIGN)
	@mkdir -p $(BUILD)/signoff
	signoff run signoff/$(DESIGN)_c60.toml --only lock,design --out $(BUILD)/signoff/function_c60 \
	    > $(BUILD)/signoff/function_c60.log 2>&1; status=$$?; cat $(BUILD)/signoff/function_c60.log; test $$status -eq 0 \
	    && grep -q "^SIGNOFF " $(BUILD)/signoff/function_c60.log \
	    && ! grep -Eq "^SIGNOFF .*(failed|open): " $(BUILD)/signoff/function_c60.log \
	    || { echo "function_c60: the verdict lists items failed or open"; exit 1; }

# ------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------
doc/c60_layout.png: $(C60_FLOW)/$(C60_FINAL).odb scripts/layout_picture.py
	$${PYTHON_EXE:-python3} scripts/layout_picture.py $(C60_FLOW)/$(C60_FINAL).def $@ $(PICTURE_LEFS)
