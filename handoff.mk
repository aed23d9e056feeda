# ------------------------------------------------------------------
# handoff.mk  Views and reports for chip integration
# ------------------------------------------------------------------
# Everything chip integration receives, from a final stage in FLOW_DIR,
# which the hand-off only reads. `make handoff` hands off the stage FINAL;
# handoff-1.0 and handoff-1.1 hand off each release's stage into a folder of
# its own, and handoff-1.1 compares its abstract and timing views with
# those of 1.0. handoff-g12 hands off the G12 grade from its own flow
# folder and sign-off run, on its own constraints, and compares it with 1.1.
# handoff-c60 does the same for the C60 derivative, in its own outline and
# with its own setup, on the 1.0 constraints.
#
# The SPEF are the sign-off run's parasitics of the same layout: the
# hand-off's own extraction leaves the slack up to 5.5 ps from sign-off's
# (setup at SS), the sign-off's gives it within 0.7 ps. So the hand-off
# needs a finished sign-off run of its stage (SIGNOFF_OUT), and stops at
# once without one. Each corner's timing view, and the clock and hold
# reports, are written on those parasitics too.
#
# The SDC are written from the final block, one file a mode and corner:
# the port budgets count from a register clock pin that the sign-off helper
# picks per corner, and no one pin serves all three (the SS pins leave hold
# at TT 4.8 ps from sign-off). scripts/check_sdc.py then times each in a
# plain OpenSTA session and fails beyond 1 ps from sign-off's slack.
# Any missing or empty view fails the target.

# Releases: the stage that each ships and its sign-off run
RELEASES          := 1.0 1.1 1.2 1.3
RELEASE_STAGE_1.0 := 7_eco
RELEASE_STAGE_1.1 := $(or $(ECO_FINAL),8_eco1)
RELEASE_STAGE_1.2 := $(or $(SP_FINAL),9_spare)
RELEASE_STAGE_1.3 := $(or $(ECO2_FINAL),10_eco2)
SIGNOFF_NAME_1.0  := $(DESIGN)
SIGNOFF_NAME_1.1  := $(DESIGN)_eco1
SIGNOFF_NAME_1.2  := $(DESIGN)_sp
SIGNOFF_NAME_1.3  := $(DESIGN)_eco2
SIGNOFF_NAME_g12  := $(DESIGN)_g12

RELEASE_STAGE  ?= $(FINAL)
RELEASE        ?= $(or $(strip $(foreach release,$(RELEASES),$(if $(filter $(RELEASE_STAGE),$(RELEASE_STAGE_$(release))),$(release)))),$(RELEASE_STAGE))
HANDOFF_ROOT   ?= $(BUILD)/handoff
HANDOFF_DIR    ?= $(HANDOFF_ROOT)/$(RELEASE)
SIGNOFF_OUT    ?= $(BUILD)/signoff/$(or $(SIGNOFF_NAME_$(RELEASE)),$(DESIGN))
SIGNOFF_REPORT ?= $(SIGNOFF_OUT)/report.json

HANDOFF_DB   = $(FLOW_DIR)/$(RELEASE_STAGE).odb
HANDOFF_LOG  = $(HANDOFF_DIR)/logs
HANDOFF_LEF  = $(HANDOFF_DIR)/$(DESIGN).lef
HANDOFF_SPEF = $(HANDOFF_DIR)/$(DESIGN)_$$corner.spef
HANDOFF_SDC  = $(HANDOFF_DIR)/$(DESIGN)_$${mode}_$$corner.sdc

# The 1.1 views against the 1.0 views. A grade laid out anew may have other
# obstructions than the release whose slot it takes, which are then listed.
# A layout in another outline keeps only each pin's edge and its order
# along it (COMPARE_PINS=order), and its pin places are listed.
COMPARE_OLD          ?= $(HANDOFF_ROOT)/1.0
COMPARE_NEW          ?= $(HANDOFF_ROOT)/1.1
COMPARE_OBSTRUCTIONS ?= same
COMPARE_PINS         ?= same

# The G12 grade: release 1.1's function at a 1.2 GHz core_clk, laid out anew
# in the slot of 1.1. The layout's names are those of g12.mk.
G12_FLOW        ?= $(BUILD)/g12/flow
G12_FINAL       ?= 7_eco
G12_SIGNOFF_DIR ?= $(BUILD)/signoff/$(SIGNOFF_NAME_g12)
G12_CONSTRAINTS ?= $(DESIGN)_g12
G12_HANDOFF_DIR ?= $(HANDOFF_ROOT)/g12
G12_COMPARE_DIR ?= $(HANDOFF_ROOT)/1.1

# The C60 derivative: release 1.1 in a smaller outline. Its flow folder,
# final stage, sign-off run and environment are those of c60.mk.
C60_HANDOFF_DIR ?= $(HANDOFF_ROOT)/c60
C60_COMPARE_DIR ?= $(HANDOFF_ROOT)/1.1

# Global-route overflow of a saved stage, in a session of its own
STAGE        ?= $(FINAL)
OVERFLOW_DIR ?= $(BUILD)/overflow

# Layout runs keep cores 0 to 7.
handoff handoff-sdc-bad handoff-spef-bad overflow: THREADS := 4
handoff handoff-sdc-bad handoff-spef-bad overflow: CORES   := 8-11

# Every script of the hand-off reads the mode SDC of FLOW_CONSTRAINTS. The
# releases use the 1.0 files; only a grade's target names its own, so that
# a prefix left in the shell cannot reach a release.
handoff: export FLOW_CONSTRAINTS := $(DESIGN)

# The SDC are written in OpenROAD, whose timer picks the reference pins as
# sign-off's does (scripts/write_sdc.tcl).
OPENROAD_RUN = taskset -c $(CORES) openroad -no_splash -threads $(THREADS) -exit

.PHONY: handoff handoff-1.0 handoff-1.1 handoff-1.2 handoff-1.3 handoff-g12 handoff-c60 handoff-compare handoff-sdc-bad handoff-spef-bad \
        handoff-c60-lef-bad overflow
handoff:
	@for file in $(HANDOFF_DB) $(FLOW_DIR)/$(RELEASE_STAGE).def $(FLOW_DIR)/$(RELEASE_STAGE).gds; do \
	    test -s $$file || { echo "handoff: no $$file"; exit 1; }; done
	@test $(FLOW_DIR)/$(RELEASE_STAGE).gds -nt $(FLOW_DIR)/$(RELEASE_STAGE).def \
	    || { echo "handoff: $(FLOW_DIR)/$(RELEASE_STAGE).gds is older than its DEF"; exit 1; }
	@python3 scripts/check_signoff_run.py --run $(SIGNOFF_OUT) --report $(SIGNOFF_REPORT) \
	    --def $(FLOW_DIR)/$(RELEASE_STAGE).def --corners "$(CORNERS)"
	@echo "handoff: release $(RELEASE), stage $(RELEASE_STAGE), into $(HANDOFF_DIR)"
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_LOG)
	cp $(FLOW_DIR)/$(RELEASE_STAGE).gds $(HANDOFF_DIR)/$(DESIGN).gds

# Parasitics of the sign-off run, and on them the timing views, with the
# abstract and netlist at TT
	for corner in $(CORNERS); do \
	    cp $(SIGNOFF_OUT)/parasitics/$$corner.spef $(HANDOFF_SPEF) || exit 1; \
	    abstract=$$(test $$corner = TT && echo $(HANDOFF_LOG)/abstract.lef); \
	    FLOW_OUT=$(FLOW_DIR) STAGE=$(RELEASE_STAGE) CORNER=$$corner VIEW_DIR=$(HANDOFF_DIR) SPEF_IN=$(HANDOFF_SPEF) \
	    ABSTRACT_LEF=$$abstract $(LAYOUT_RUN) flow/views.tcl > $(HANDOFF_LOG)/views_$$corner.log 2>&1 \
	        || { grep -i error $(HANDOFF_LOG)/views_$$corner.log; exit 1; }; \
	done
	python3 scripts/check_views.py $(foreach corner,$(CORNERS),--view $(corner)=$(HANDOFF_DIR)/$(DESIGN)_$(corner).lib) \
	    > $(HANDOFF_DIR)/$(DESIGN)_views.rpt || { cat $(HANDOFF_DIR)/$(DESIGN)_views.rpt; exit 1; }

# Stand-alone constraints of each mode at each corner, from the final block
	for mode in $(MODES); do for corner in $(CORNERS); do \
	    DEF=$(FLOW_DIR)/$(RELEASE_STAGE).def CORNER=$$corner MODE=$$mode SPEF=$(HANDOFF_SPEF) \
	    RAW_SDC=$(HANDOFF_LOG)/raw_$${mode}_$$corner.sdc CLOCK_GATES=$(HANDOFF_LOG)/gates_$${mode}_$$corner.txt \
	    $(OPENROAD_RUN) scripts/write_sdc.tcl > $(HANDOFF_LOG)/sdc_$${mode}_$$corner.log 2>&1 \
	        || { grep -i error $(HANDOFF_LOG)/sdc_$${mode}_$$corner.log; exit 1; }; \
	    python3 scripts/sdc_tidy.py --raw $(HANDOFF_LOG)/raw_$${mode}_$$corner.sdc \
	        --gates $(HANDOFF_LOG)/gates_$${mode}_$$corner.txt --mode $$mode --corner $$corner \
	        --stage $(RELEASE_STAGE) --source $(HANDOFF_DB) --spef "the sign-off run's $$corner.spef" \
	        --out $(HANDOFF_SDC) || exit 1; \
	done; done

# Abstract with the supply mesh, checked against the database
	CHECK_DB=$(HANDOFF_DB) LEF_IN=$(HANDOFF_LOG)/abstract.lef LEF_OUT=$(HANDOFF_LEF) \
	    $(LAYOUT_RUN) scripts/lef_supply.tcl > $(HANDOFF_LOG)/lef_supply.log 2>&1 \
	    || { grep -i "error\|lef_supply" $(HANDOFF_LOG)/lef_supply.log; exit 1; }
	CHECK_DB=$(HANDOFF_DB) LEF=$(HANDOFF_LEF) REPORT=$(HANDOFF_DIR)/$(DESIGN)_lef.rpt \
	    $(LAYOUT_RUN) scripts/check_lef.tcl > $(HANDOFF_LOG)/check_lef.log 2>&1 \
	    || { grep -i error $(HANDOFF_LOG)/check_lef.log; cat $(HANDOFF_DIR)/$(DESIGN)_lef.rpt; exit 1; }

# Clock trees and hold cells by cause. A missed target is reported, not
# fatal; a report that is not written fails.
	for corner in $(CORNERS); do \
	    CHECK_DB=$(HANDOFF_DB) CORNER=$$corner MODE=func SPEF=$(HANDOFF_SPEF) REPORT=$(HANDOFF_LOG)/clock_$$corner.rpt \
	    $(LAYOUT_RUN) scripts/clock_report.tcl > $(HANDOFF_LOG)/clock_$$corner.log 2>&1; \
	    test -s $(HANDOFF_LOG)/clock_$$corner.rpt || { grep -i error $(HANDOFF_LOG)/clock_$$corner.log; exit 1; }; \
	done
	cat $(foreach corner,$(CORNERS),$(HANDOFF_LOG)/clock_$(corner).rpt) > $(HANDOFF_DIR)/$(DESIGN)_clocks.rpt
	for corner in $(CORNERS); do for mode in $(MODES); do \
	    CHECK_DB=$(HANDOFF_DB) CORNER=$$corner MODE=$$mode SPEF=$(HANDOFF_SPEF) OUT_DIR=$(HANDOFF_LOG) \
	    $(LAYOUT_RUN) scripts/cell_report.tcl > $(HANDOFF_LOG)/cells_$${corner}_$$mode.log 2>&1 \
	        || { grep -i error $(HANDOFF_LOG)/cells_$${corner}_$$mode.log; exit 1; }; \
	done; done
	SUMMARY=1 CHECK_DB=$(HANDOFF_DB) OUT_DIR=$(HANDOFF_LOG) tclsh scripts/cell_report.tcl > /dev/null \
	    || grep -q "limits missed" $(HANDOFF_LOG)/hold.rpt
	cp $(HANDOFF_LOG)/hold.rpt $(HANDOFF_DIR)/$(DESIGN)_hold.rpt

# The SDC in a plain timing session, against the sign-off run's slack
	taskset -c $(CORES) python3 scripts/check_sdc.py --dir $(HANDOFF_DIR) --report $(SIGNOFF_REPORT) \
	    --modes "$(MODES)" --corners "$(CORNERS)" --jobs $(THREADS) --log-dir $(HANDOFF_LOG)/check_sdc \
	    --out $(HANDOFF_DIR)/$(DESIGN)_sdc.rpt

	python3 scripts/handoff_manifest.py --dir $(HANDOFF_DIR) --design $(DESIGN) --db $(HANDOFF_DB) --stage $(RELEASE_STAGE) \
	    --corners "$(CORNERS)" --modes "$(MODES)" --constraints $(FLOW_CONSTRAINTS) --out $(HANDOFF_DIR)/$(DESIGN)_manifest.txt
	@grep "faults\|targets missed\|limits missed\|check_sdc:" $(HANDOFF_DIR)/*.rpt

# Each release from its own stage and sign-off run, into a folder of its own
handoff-1.0:
	$(MAKE) --no-print-directory handoff RELEASE=1.0 RELEASE_STAGE=$(RELEASE_STAGE_1.0)

handoff-1.1:
	$(MAKE) --no-print-directory handoff RELEASE=1.1 RELEASE_STAGE=$(RELEASE_STAGE_1.1)
	$(MAKE) --no-print-directory handoff-compare

# Release 1.2 against 1.1, and 1.3 against 1.2; the spares and the new
# wires may change the abstract's obstructions, which are listed. The 1.3
# hand-off adds the mask list against the 1.2 GDS and the spares used and
# left.
handoff-1.2:
	$(MAKE) --no-print-directory handoff RELEASE=1.2 RELEASE_STAGE=$(RELEASE_STAGE_1.2)
	$(MAKE) --no-print-directory handoff-compare COMPARE_OLD=$(HANDOFF_ROOT)/1.1 COMPARE_NEW=$(HANDOFF_ROOT)/1.2 \
	    COMPARE_OBSTRUCTIONS=listed

handoff-1.3:
	$(MAKE) --no-print-directory handoff RELEASE=1.3 RELEASE_STAGE=$(RELEASE_STAGE_1.3)
	$(MAKE) --no-print-directory handoff-compare COMPARE_OLD=$(HANDOFF_ROOT)/1.2 COMPARE_NEW=$(HANDOFF_ROOT)/1.3 \
	    COMPARE_OBSTRUCTIONS=listed
	$(MAKE) --no-print-directory mask-list MASK_OLD=$(HANDOFF_ROOT)/1.2/$(DESIGN).gds \
	    MASK_NEW=$(HANDOFF_ROOT)/1.3/$(DESIGN).gds MASK_REPORT=$(HANDOFF_ROOT)/1.3/$(DESIGN)_masks.rpt
	$(MAKE) --no-print-directory spares-check SPARES_DEF=$(FLOW_DIR)/$(RELEASE_STAGE_1.3).def SPARES_MODE=--used \
	    SPARES_REPORT=$(HANDOFF_ROOT)/1.3/$(DESIGN)_spares.rpt

# The grade's abstract must keep the pins of 1.1; its obstructions and the
# differences of its timing views are listed.
handoff-g12:
	$(MAKE) --no-print-directory handoff RELEASE=g12 RELEASE_STAGE=$(G12_FINAL) FLOW_DIR=$(G12_FLOW) \
	    SIGNOFF_OUT=$(G12_SIGNOFF_DIR) HANDOFF_DIR=$(G12_HANDOFF_DIR) FLOW_CONSTRAINTS=$(G12_CONSTRAINTS)
	$(MAKE) --no-print-directory handoff-compare COMPARE_OLD=$(G12_COMPARE_DIR) COMPARE_NEW=$(G12_HANDOFF_DIR) \
	    COMPARE_OBSTRUCTIONS=listed

# Every script of the derivative's hand-off runs in its environment, so
# that each session reads the derivative's outline over the 1.0 setup. Its
# abstract must keep the pins of 1.1, each on its edge in the same order.
handoff-c60:
	$(C60_ENV) $(MAKE) --no-print-directory handoff RELEASE=c60 RELEASE_STAGE=$(C60_FINAL) FLOW_DIR=$(C60_FLOW) \
	    SIGNOFF_OUT=$(C60_SIGNOFF_DIR) HANDOFF_DIR=$(C60_HANDOFF_DIR) FLOW_CONSTRAINTS=$(DESIGN)
	$(MAKE) --no-print-directory handoff-compare COMPARE_OLD=$(C60_COMPARE_DIR) COMPARE_NEW=$(C60_HANDOFF_DIR) \
	    COMPARE_PINS=order COMPARE_OBSTRUCTIONS=listed

# The 1.1 abstract must equal the 1.0 abstract; what differs in the timing
# views is listed. Both reports go into the newer folder.
handoff-compare:
	python3 scripts/compare_lef.py --old $(COMPARE_OLD)/$(DESIGN).lef --new $(COMPARE_NEW)/$(DESIGN).lef \
	    --obstructions $(COMPARE_OBSTRUCTIONS) --pins $(COMPARE_PINS) --out $(COMPARE_NEW)/$(DESIGN)_lef_compare.rpt
	python3 scripts/compare_lib.py --old-dir $(COMPARE_OLD) --new-dir $(COMPARE_NEW) --design $(DESIGN) \
	    --corners "$(CORNERS)" --out $(COMPARE_NEW)/$(DESIGN)_lib_compare.rpt

# The check must fail an SDC whose apb_clk reference pin is another
# corner's: the functional SDC at TT with the SS file's pin.
SDC_BAD = $(HANDOFF_LOG)/sdc_bad
handoff-sdc-bad:
	@test -s $(HANDOFF_DIR)/$(DESIGN)_func_TT.sdc || { echo "handoff-sdc-bad: no hand-off in $(HANDOFF_DIR)"; exit 1; }
	rm -rf $(SDC_BAD) && mkdir -p $(SDC_BAD)
	python3 tests/cases/sdc_other_reference.py --clock apb_clk --from $(HANDOFF_DIR)/$(DESIGN)_func_SS.sdc \
	    $(HANDOFF_DIR)/$(DESIGN)_func_TT.sdc $(SDC_BAD)/$(DESIGN)_func_TT.sdc
	! taskset -c $(CORES) python3 scripts/check_sdc.py --dir $(HANDOFF_DIR) --sdc-dir $(SDC_BAD) \
	    --report $(SIGNOFF_REPORT) --modes func --corners TT --jobs 1 --log-dir $(SDC_BAD) --out $(SDC_BAD)/check.rpt
	@grep -E "^func +TT +hold .* FAIL" $(SDC_BAD)/check.rpt \
	    || { echo "handoff-sdc-bad: the check did not fail the hold of the wrong reference pin"; exit 1; }
	@echo "check_sdc fails the SDC with another corner's reference pin"

# The check must also fail a SPEF that leaves out a loaded net: the TT SPEF
# without the net of the input apb_pwrite. The SPEF names its nets through
# the name map, so the net's index is looked up first.
SPEF_BAD     = $(HANDOFF_LOG)/spef_bad
SPEF_BAD_NET = apb_pwrite
handoff-spef-bad:
	@test -s $(HANDOFF_DIR)/$(DESIGN)_TT.spef || { echo "handoff-spef-bad: no hand-off in $(HANDOFF_DIR)"; exit 1; }
	rm -rf $(SPEF_BAD) && mkdir -p $(SPEF_BAD)
	awk -v net=$(SPEF_BAD_NET) '!id && $$1 ~ /^\*[0-9]+$$/ && $$2 == net { id = $$1 } \
	    $$1 == "*D_NET" && $$2 == id { skip = 1 } !skip { print } skip && $$1 == "*END" { skip = 0 }' \
	    $(HANDOFF_DIR)/$(DESIGN)_TT.spef > $(SPEF_BAD)/$(DESIGN)_TT.spef
	! cmp -s $(HANDOFF_DIR)/$(DESIGN)_TT.spef $(SPEF_BAD)/$(DESIGN)_TT.spef
	! taskset -c $(CORES) python3 scripts/check_sdc.py --dir $(HANDOFF_DIR) --spef-dir $(SPEF_BAD) \
	    --report $(SIGNOFF_REPORT) --modes func --corners TT --jobs 1 --log-dir $(SPEF_BAD) --out $(SPEF_BAD)/check.rpt
	@grep -E "^FAIL func TT: $(SPEF_BAD_NET) drives [0-9]+ pins? without parasitics" $(SPEF_BAD)/check.rpt \
	    || { echo "handoff-spef-bad: the check did not fail the net left out of the SPEF"; exit 1; }
	@echo "check_sdc fails a SPEF without one loaded net"

# The comparison must fail a derivative abstract with two pins of the south
# edge swapped in place. Both are inputs on M5, so only their order differs.
LEF_BAD_FROM ?= $(C60_HANDOFF_DIR)/$(DESIGN).lef
LEF_BAD      ?= $(C60_HANDOFF_DIR)/logs/lef_bad
LEF_BAD_PINS := apb_psel apb_penable
handoff-c60-lef-bad:
	@test -s $(LEF_BAD_FROM) || { echo "handoff-c60-lef-bad: no $(LEF_BAD_FROM)"; exit 1; }
	rm -rf $(LEF_BAD) && mkdir -p $(LEF_BAD)
	awk -v first=$(word 1,$(LEF_BAD_PINS)) -v second=$(word 2,$(LEF_BAD_PINS)) \
	    '($$1 == "PIN" || $$1 == "END") && NF == 2 && ($$2 == first || $$2 == second) \
	    { sub(/[^ \t]+[ \t]*$$/, $$2 == first ? second : first) } { print }' \
	    $(LEF_BAD_FROM) > $(LEF_BAD)/$(DESIGN).lef
	! cmp -s $(LEF_BAD_FROM) $(LEF_BAD)/$(DESIGN).lef
	! python3 scripts/compare_lef.py --old $(C60_COMPARE_DIR)/$(DESIGN).lef --new $(LEF_BAD)/$(DESIGN).lef \
	    --pins order --obstructions listed --out $(LEF_BAD)/compare.rpt > $(LEF_BAD)/compare.log
	@grep -E "^FAIL order on the south edge: 2 of [0-9]+ places .*: $(word 2,$(LEF_BAD_PINS)), was $(word 1,$(LEF_BAD_PINS))" \
	    $(LEF_BAD)/compare.rpt && grep -q "^compare_lef: 1 differences" $(LEF_BAD)/compare.rpt \
	    || { echo "handoff-c60-lef-bad: the comparison did not fail the swapped pins alone"; exit 1; }
	@echo "compare_lef fails an abstract with two pins of one edge swapped"

overflow:
	@test -s $(FLOW_DIR)/$(STAGE).odb || { echo "overflow: no $(FLOW_DIR)/$(STAGE).odb"; exit 1; }
	@mkdir -p $(OVERFLOW_DIR)
	FLOW_OUT=$(FLOW_DIR) STAGE=$(STAGE) CONGESTION=$(OVERFLOW_DIR)/$(STAGE).congestion.rpt \
	    REPORT=$(OVERFLOW_DIR)/$(STAGE).overflow.rpt $(LAYOUT_RUN) scripts/overflow.tcl \
	    > $(OVERFLOW_DIR)/$(STAGE).overflow.log 2>&1 \
	    || { grep -i "error" $(OVERFLOW_DIR)/$(STAGE).overflow.log; exit 1; }
	@grep "^overflow: $(STAGE)" $(OVERFLOW_DIR)/$(STAGE).overflow.rpt
