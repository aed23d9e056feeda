# ------------------------------------------------------------------
# sp.mk  Make targets of release 1.2, the spare-cell base
# ------------------------------------------------------------------
# Release 1.2 has the function, RTL, bench and netlist of release 1.1. Its
# layout is 8_eco1 with spare-cell islands in free sites (flow/spares.tcl),
# the base of every later metal revision. The released layouts read none
# of these files.

SP_FINAL      := 9_spare
SP_FINAL_DB   := $(FLOW_DIR)/$(SP_FINAL).odb
SP_SIGNOFF_DIR = $(BUILD)/signoff/$(DESIGN)_sp
SP_OWN_DIR    := $(BUILD)/signoff_own_sp

.PHONY: sp signoff-1.2 signoff-run-sp own-checks-sp own-checks-bad-sp spares-check spares-bad
sp: $(FLOW_DIR)/$(SP_FINAL).gds

$(SP_FINAL_DB): $(ECO_FINAL_DB) flow/spares.tcl
	$(LAYOUT_RUN) flow/spares.tcl > $(FLOW_DIR)/$(SP_FINAL).log 2>&1 \
	    || { grep -i "error\|^spares:" $(FLOW_DIR)/$(SP_FINAL).log | tail -8; exit 1; }
	@grep "^spares: \(island\|grid\|[0-9]\)\|^worst" $(FLOW_DIR)/$(SP_FINAL).log

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------
# Its own configuration, then the own checks of 1.1 on the spare layout
# and the spare check. The clock and cell bad cases start from the tree
# stage that 1.0 to 1.3 share, since their delay chains stay unrouted on
# a routed layout; the floorplan and spare bad cases start from 1.2's.
signoff-1.2: signoff-run-sp own-checks-sp own-checks-bad-sp

signoff-run-sp: $(FLOW_DIR)/$(SP_FINAL).gds $(ECO_NETLIST) $(ECO_DESIGN)
	signoff run signoff/$(DESIGN)_sp.toml -D stage=$(SP_FINAL) $(SIGNOFF_ARGS) --out $(SP_SIGNOFF_DIR)

own-checks-sp: $(SP_FINAL_DB) $(ECO_DIR)/tb.f
	$(MAKE) --no-print-directory own-checks FINAL=$(SP_FINAL) SIGNOFF_DIR=$(SP_SIGNOFF_DIR) \
	    OWN_DIR=$(SP_OWN_DIR) TB_FILES=$(ECO_DIR)/tb.f TB_DIR=$(ECO_DIR)/tb_run
	$(MAKE) --no-print-directory spares-check SPARES_DEF=$(FLOW_DIR)/$(SP_FINAL).def SPARES_MODE=--base \
	    SPARES_REPORT=$(SP_OWN_DIR)/spares.rpt

own-checks-bad-sp: $(SP_FINAL_DB) $(ECO_DIR)/tb.f
	$(MAKE) --no-print-directory own-layout-bad OWN_BAD=$(BUILD)/tests/own_bad_sp
	$(MAKE) --no-print-directory floorplan-bad BAD_START=$(SP_FINAL_DB) FLOORPLAN_BAD=$(BUILD)/tests/floorplan_bad_sp
	$(MAKE) --no-print-directory spares-bad SPARES_DEF=$(FLOW_DIR)/$(SP_FINAL).def
	@echo "each own check of release 1.2 fails its bad case"

# The floorplan check on a later layout must fail a copy broken on every
# rule, and the utilization window a netlist 40 um2 over its upper end.
FLOORPLAN_BAD ?= $(BUILD)/tests/floorplan_bad
floorplan-bad: $(BAD_START)
	rm -rf $(FLOORPLAN_BAD) && mkdir -p $(FLOORPLAN_BAD)/over $(FLOORPLAN_BAD)/broken
	cp $(FLOW_DIR)/outline.rpt $(FLOORPLAN_BAD)/broken/
	CHECK_DB=$(BAD_START) BAD_DB=$(FLOORPLAN_BAD)/broken/bad.odb $(LAYOUT_RUN) \
	    tests/cases/floorplan_bad.tcl > $(FLOORPLAN_BAD)/broken/make.log 2>&1
	! CHECK_DB=$(FLOORPLAN_BAD)/broken/bad.odb $(LAYOUT_RUN) scripts/check_floorplan.tcl \
	    > $(FLOORPLAN_BAD)/broken/check.log 2>&1
	@for rule in utilization macros channels pins bumps scan; do \
	    grep -q "^FAIL $$rule" $(FLOORPLAN_BAD)/broken/check.log || { echo "the bad case passed the $$rule rule"; exit 1; }; \
	done
	@grep "^FAIL" $(FLOORPLAN_BAD)/broken/check.log | cut -c1-120
	cp $(BAD_START) $(FLOORPLAN_BAD)/over/
	python3 tests/cases/outline_over.py --over 40 --upper 52.5 $(FLOW_DIR)/outline.rpt > $(FLOORPLAN_BAD)/over/outline.rpt
	! CHECK_DB=$(FLOORPLAN_BAD)/over/$(notdir $(BAD_START)) $(LAYOUT_RUN) scripts/check_floorplan.tcl \
	    > $(FLOORPLAN_BAD)/over/check.log 2>&1
	@grep "^FAIL utilization.*floorplan utilization" $(FLOORPLAN_BAD)/over/check.log | cut -c1-120 \
	    || { echo "the utilization window passed a netlist over it"; exit 1; }
	@echo "check_floorplan fails the bad cases on $(notdir $(BAD_START))"

# ------------------------------------------------------------------
# Spare check
# ------------------------------------------------------------------
# Area, reach of every flip-flop, the groups at each domain's control
# logic and the tie nets of the 1.2 layout; with --used, the table of
# spares used and left on a metal revision. It must fail a copy without
# the island nearest the core's centre on a distance rule, and a copy with
# one spare gate turned into a flip-flop on the gate rule.
SPARES_DEF    ?= $(FLOW_DIR)/$(SP_FINAL).def
SPARES_MODE   ?= --base
SPARES_REPORT ?= $(SP_OWN_DIR)/spares.rpt
SPARES_BAD    := $(BUILD)/tests/spares_bad
SPARES_LEFS   := $(foreach vt,R L SL,$(PDK_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                 $(PDK_PLATFORM)/lef/fakeram7_128x64.lef $(PDK_PLATFORM)/lef/fakeregfile_128x64.lef
SPARES_CHECK   = python3 scripts/check_spares.py --lef $(SPARES_LEFS) --def

spares-check: $(SPARES_DEF) scripts/check_spares.py
	@mkdir -p $(dir $(SPARES_REPORT))
	$(SPARES_CHECK) $(SPARES_DEF) $(SPARES_MODE) --report $(SPARES_REPORT) > $(SPARES_REPORT).log \
	    || { cat $(SPARES_REPORT).log; exit 1; }
	@grep "^ok\|^FAIL\|^check_spares" $(SPARES_REPORT).log

spares-bad: $(SPARES_DEF) scripts/check_spares.py tests/cases/spares_island_removed.py
	rm -rf $(SPARES_BAD) && mkdir -p $(SPARES_BAD)
	python3 tests/cases/spares_island_removed.py --def $(SPARES_DEF) --out $(SPARES_BAD)/island.def --lef $(SPARES_LEFS)
	! $(SPARES_CHECK) $(SPARES_BAD)/island.def --base > $(SPARES_BAD)/island.log
	@grep -E "^FAIL (reach|core) " $(SPARES_BAD)/island.log | cut -c1-120 \
	    || { echo "the spare check passed a layout without an island"; cat $(SPARES_BAD)/island.log; exit 1; }
	sed -E '0,/^( *- spare_[a-z0-9_]+_[0-9]{2} )[^ ]+/s//\1DFFHQNx1_ASAP7_75t_R/' $(SPARES_DEF) > $(SPARES_BAD)/flip_flop.def
	! cmp -s $(SPARES_DEF) $(SPARES_BAD)/flip_flop.def
	! $(SPARES_CHECK) $(SPARES_BAD)/flip_flop.def --base > $(SPARES_BAD)/flip_flop.log
	@grep "^FAIL gates .* flip-flop" $(SPARES_BAD)/flip_flop.log | cut -c1-120 \
	    || { echo "the spare check passed a spare flip-flop"; cat $(SPARES_BAD)/flip_flop.log; exit 1; }
	@echo "the spare check fails a missing island and a spare flip-flop"

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------
# The configuration against the lock, and its design checks, which need
# no layout. Its bench is release 1.1's, which ci-function-eco1 runs.
.PHONY: ci-function-sp
ci-function-sp: $(ECO_DESIGN)
	@mkdir -p $(BUILD)/signoff
	signoff run signoff/$(DESIGN)_sp.toml --only lock,design --out $(BUILD)/signoff/function_sp \
	    > $(BUILD)/signoff/function_sp.log 2>&1; status=$$?; cat $(BUILD)/signoff/function_sp.log; test $$status -eq 0 \
	    && grep -q "^SIGNOFF " $(BUILD)/signoff/function_sp.log \
	    && ! grep -Eq "^SIGNOFF .*(failed|open): " $(BUILD)/signoff/function_sp.log \
	    || { echo "function_sp: the verdict lists items failed or open"; exit 1; }

# ------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------
doc/sp_layout.png: $(SP_FINAL_DB) scripts/eco_picture.py
	$${PYTHON_EXE:-python3} scripts/eco_picture.py $(FLOW_DIR)/$(SP_FINAL).def $@ spare_ $(PICTURE_LEFS)
