# ------------------------------------------------------------------
# handoff.mk  Views and reports for chip integration
# ------------------------------------------------------------------
# Everything chip integration receives, from the final stage in FLOW_DIR,
# which the hand-off only reads. Each corner's timing view is written in a
# session of its own, from constraints without driving cells. The SPEF and
# the hold and clock reports use the hand-off's own extraction, so they do
# not wait for a sign-off run. Any missing or empty view fails the target.
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_LOG  = $(HANDOFF_DIR)/logs
HANDOFF_LEF  = $(HANDOFF_DIR)/$(DESIGN).lef
HANDOFF_SPEF = $(HANDOFF_DIR)/$(DESIGN)_$$corner.spef

# Layout runs keep cores 0 to 7.
handoff: THREADS := 4
handoff: CORES   := 8-11

.PHONY: handoff
handoff:
	@for file in $(FINAL_DB) $(FLOW_DIR)/$(FINAL).def $(FLOW_DIR)/$(FINAL).gds; do \
	    test -s $$file || { echo "handoff: no $$file"; exit 1; }; done
	@test $(FLOW_DIR)/$(FINAL).gds -nt $(FLOW_DIR)/$(FINAL).def \
	    || { echo "handoff: $(FLOW_DIR)/$(FINAL).gds is older than its DEF"; exit 1; }
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_LOG)
	cp $(FLOW_DIR)/$(FINAL).gds $(HANDOFF_DIR)/$(DESIGN).gds
	cp $(MODE_SDC) $(HANDOFF_DIR)/

# Timing views and parasitics, with the abstract and netlist at TT
	for corner in $(CORNERS); do \
	    abstract=$$(test $$corner = TT && echo $(HANDOFF_LOG)/abstract.lef); \
	    FLOW_OUT=$(FLOW_DIR) STAGE=$(FINAL) CORNER=$$corner VIEW_DIR=$(HANDOFF_DIR) ABSTRACT_LEF=$$abstract \
	    $(LAYOUT_RUN) flow/views.tcl > $(HANDOFF_LOG)/views_$$corner.log 2>&1 \
	        || { grep -i error $(HANDOFF_LOG)/views_$$corner.log; exit 1; }; \
	done
	python3 scripts/check_views.py $(foreach corner,$(CORNERS),--view $(corner)=$(HANDOFF_DIR)/$(DESIGN)_$(corner).lib) \
	    > $(HANDOFF_DIR)/$(DESIGN)_views.rpt || { cat $(HANDOFF_DIR)/$(DESIGN)_views.rpt; exit 1; }

# Abstract with the supply mesh, checked against the database
	CHECK_DB=$(FINAL_DB) LEF_IN=$(HANDOFF_LOG)/abstract.lef LEF_OUT=$(HANDOFF_LEF) \
	    $(LAYOUT_RUN) scripts/lef_supply.tcl > $(HANDOFF_LOG)/lef_supply.log 2>&1 \
	    || { grep -i "error\|lef_supply" $(HANDOFF_LOG)/lef_supply.log; exit 1; }
	CHECK_DB=$(FINAL_DB) LEF=$(HANDOFF_LEF) REPORT=$(HANDOFF_DIR)/$(DESIGN)_lef.rpt \
	    $(LAYOUT_RUN) scripts/check_lef.tcl > $(HANDOFF_LOG)/check_lef.log 2>&1 \
	    || { grep -i error $(HANDOFF_LOG)/check_lef.log; cat $(HANDOFF_DIR)/$(DESIGN)_lef.rpt; exit 1; }

# Clock trees and hold cells by cause. A missed target is reported, not
# fatal; a report that is not written fails.
	for corner in $(CORNERS); do \
	    CHECK_DB=$(FINAL_DB) CORNER=$$corner MODE=func SPEF=$(HANDOFF_SPEF) REPORT=$(HANDOFF_LOG)/clock_$$corner.rpt \
	    $(LAYOUT_RUN) scripts/clock_report.tcl > $(HANDOFF_LOG)/clock_$$corner.log 2>&1; \
	    test -s $(HANDOFF_LOG)/clock_$$corner.rpt || { grep -i error $(HANDOFF_LOG)/clock_$$corner.log; exit 1; }; \
	done
	cat $(foreach corner,$(CORNERS),$(HANDOFF_LOG)/clock_$(corner).rpt) > $(HANDOFF_DIR)/$(DESIGN)_clocks.rpt
	for corner in $(CORNERS); do for mode in $(MODES); do \
	    CHECK_DB=$(FINAL_DB) CORNER=$$corner MODE=$$mode SPEF=$(HANDOFF_SPEF) OUT_DIR=$(HANDOFF_LOG) \
	    $(LAYOUT_RUN) scripts/cell_report.tcl > $(HANDOFF_LOG)/cells_$${corner}_$$mode.log 2>&1 \
	        || { grep -i error $(HANDOFF_LOG)/cells_$${corner}_$$mode.log; exit 1; }; \
	done; done
	SUMMARY=1 CHECK_DB=$(FINAL_DB) OUT_DIR=$(HANDOFF_LOG) tclsh scripts/cell_report.tcl > /dev/null \
	    || grep -q "limits missed" $(HANDOFF_LOG)/hold.rpt
	cp $(HANDOFF_LOG)/hold.rpt $(HANDOFF_DIR)/$(DESIGN)_hold.rpt

	python3 scripts/handoff_manifest.py --dir $(HANDOFF_DIR) --design $(DESIGN) --db $(FINAL_DB) --stage $(FINAL) \
	    --corners "$(CORNERS)" --out $(HANDOFF_DIR)/$(DESIGN)_manifest.txt
	@grep "faults\|targets missed\|limits missed" $(HANDOFF_DIR)/*.rpt
