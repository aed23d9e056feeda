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
# and the spare check; each bad case runs on the 1.2 layout.
signoff-1.2: signoff-run-sp own-checks-sp own-checks-bad-sp

signoff-run-sp: $(FLOW_DIR)/$(SP_FINAL).gds $(ECO_NETLIST) $(ECO_DESIGN)
	signoff run signoff/$(DESIGN)_sp.toml -D stage=$(SP_FINAL) $(SIGNOFF_ARGS) --out $(SP_SIGNOFF_DIR)

own-checks-sp: $(SP_FINAL_DB) $(ECO_DIR)/tb.f
	$(MAKE) --no-print-directory own-checks FINAL=$(SP_FINAL) SIGNOFF_DIR=$(SP_SIGNOFF_DIR) \
	    OWN_DIR=$(SP_OWN_DIR) TB_FILES=$(ECO_DIR)/tb.f TB_DIR=$(ECO_DIR)/tb_run
	$(MAKE) --no-print-directory spares-check SPARES_DEF=$(FLOW_DIR)/$(SP_FINAL).def SPARES_MODE=--base \
	    SPARES_REPORT=$(SP_OWN_DIR)/spares.rpt

own-checks-bad-sp: $(SP_FINAL_DB) $(ECO_DIR)/tb.f
	$(MAKE) --no-print-directory own-layout-bad BAD_START=$(SP_FINAL_DB) OWN_BAD=$(BUILD)/tests/own_bad_sp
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
