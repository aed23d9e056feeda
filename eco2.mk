# ------------------------------------------------------------------
# eco2.mk  Make targets of release 1.3's function
# ------------------------------------------------------------------
# Release 1.3 is the first metal-only revision on release 1.2. Its RTL and
# bench are release 1.1's copy with one more patch each. In the RTL the
# bridge refuses every write to a read-only register and ID reads
# 0x53494303, and the bench expects both and adds the readonly sequence.

ECO2_DIR     := $(BUILD)/eco2
ECO2_PATCHES := eco/rtl.patch eco/tb.patch eco/rtl_eco2.patch eco/tb_eco2.patch
ECO2_RUNS    := +test=protect
ECO2_DESIGN  := $(ECO2_DIR)/design.json
ECO2_NETLIST := $(ECO2_DIR)/synth/$(DESIGN).v

.PHONY: eco2-copy eco2-synth
eco2-copy: $(ECO2_DESIGN) $(ECO2_DIR)/tb.f
eco2-synth: $(ECO2_NETLIST)

$(ECO2_DESIGN): design.json $(RTL_FILES) $(TB_SOURCES) $(ECO2_PATCHES) scripts/eco_design.py
	rm -rf $(ECO2_DIR)/rtl $(ECO2_DIR)/tb && mkdir -p $(ECO2_DIR)
	cp -r rtl tb $(ECO2_DIR)/
	for patch in $(ECO2_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO2_DIR) < $$patch || exit 1; done
	python3 scripts/eco_design.py design.json --copy $(ECO2_DIR) $(addprefix --run ,$(ECO2_RUNS)) > $@.tmp
	mv $@.tmp $@

$(ECO2_DIR)/tb.f: $(ECO2_DESIGN) tb/thirsk_sic_tb.f
	sed -e 's|^rtl/|$(ECO2_DIR)/rtl/|' -e 's|^tb/|$(ECO2_DIR)/tb/|' tb/thirsk_sic_tb.f > $@
	grep -q '^$(ECO2_DIR)/tb/thirsk_sic_tb.sv$$' $@

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------
# The 1.0 script and flow constraints, as for the netlist of release 1.1
$(ECO2_NETLIST): SYNTH_DIR := $(ECO2_DIR)/synth
$(ECO2_NETLIST): $(ECO2_DESIGN) $(FLOW_SDC) $(MODE_SDC) tools/synth.tcl
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH_RUN) $(SYNTH_DIR) $(FLOW_SDC) $(subst rtl/,$(ECO2_DIR)/rtl/,$(RTL_FILES)) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@cat $(SYNTH_DIR)/results.rpt

# ------------------------------------------------------------------
# Bench
# ------------------------------------------------------------------
# The sign-off runs and release 1.1's protect run, which goes on with the
# readonly sequence, each afresh in its own folder. The readonly sequence
# also runs alone (+test=readonly) for the broken copies and CI.
ECO2_TB_DIR  := $(ECO2_DIR)/tb_run
ECO2_TB_RUNS := $(TB_RUNS) protect
ECO2_TB_ARGS := TB_ARGS_protect=+test=protect TB_ARGS_readonly=+test=readonly

.PHONY: eco2-bench eco2-bench-bad eco2-decode eco2-decode-bad ci-bench-eco2
eco2-bench: $(ECO2_DIR)/tb.f
	rm -rf $(ECO2_TB_DIR)
	$(MAKE) --no-print-directory -k $(ECO2_TB_ARGS) TB_FILES=$(ECO2_DIR)/tb.f TB_DIR=$(ECO2_TB_DIR) \
	    $(foreach run,$(ECO2_TB_RUNS),$(call run_log,$(ECO2_TB_DIR),$(run))) > $(ECO2_DIR)/bench.log 2>&1 || true
	@passed=0; \
	for run in $(ECO2_TB_RUNS); do \
	    log=$(call run_log,$(ECO2_TB_DIR),$$run); \
	    if [ -f $$log ]; then passed=$$((passed + 1)); echo "pass  $$run"; \
	    else echo "FAIL  $$run: $$(grep -m1 'ERROR\|BENCH' $$log.tmp 2>/dev/null | sed 's/^ *//' | cut -c1-110)"; fi; \
	done; \
	echo "$$passed of $(words $(ECO2_TB_RUNS)) runs pass"; \
	test $$passed -eq $(words $(ECO2_TB_RUNS))

# The readonly run must fail each copy of the 1.3 RTL in tests/cases/eco2
# with the first error that its patch names, and end by its own verdict
# within ECO2_BAD_SECONDS of wall clock.
ECO2_BAD         := $(ECO2_DIR)/bad
ECO2_BAD_CASES   := iter_done_accepted floor_refused id_release_1_1
ECO2_BAD_SECONDS := 300

eco2-bench-bad: $(ECO2_DIR)/tb.f
	rm -rf $(ECO2_BAD)
	@for case in $(ECO2_BAD_CASES); do \
	    dir=$(ECO2_BAD)/$$case; mkdir -p $$dir; cp -r $(ECO2_DIR)/rtl $$dir/; \
	    expected=$$(sed -n 's/^Expected failure: //p' tests/cases/eco2/$$case.patch); \
	    [ -n "$$expected" ] || { echo "$$case: the patch names no expected failure"; exit 1; }; \
	    patch -s -p1 --no-backup-if-mismatch -d $$dir < tests/cases/eco2/$$case.patch || exit 1; \
	    if diff -rq $(ECO2_DIR)/rtl $$dir/rtl > /dev/null; then echo "$$case: the copy is unchanged"; exit 1; fi; \
	    sed -e "s|^$(ECO2_DIR)/rtl/|$$dir/rtl/|" $(ECO2_DIR)/tb.f > $$dir/tb.f; \
	    [ $$(grep -c "^$$dir/rtl/" $$dir/tb.f) -eq $$(grep -c "^$(ECO2_DIR)/rtl/" $(ECO2_DIR)/tb.f) ] \
	        || { echo "$$case: the copy is not in its file list"; exit 1; }; \
	    timeout $(ECO2_BAD_SECONDS) $(MAKE) --no-print-directory $(ECO2_TB_ARGS) TB_FILES=$$dir/tb.f TB_DIR=$$dir \
	        $(call run_log,$$dir,readonly) > $$dir/make.log 2>&1; \
	    status=$$?; \
	    log=$(call run_log,$$dir,readonly).tmp; \
	    if [ $$status -eq 124 ]; then echo "$$case: the readonly run was stopped by the time-out"; exit 1; fi; \
	    if [ $$status -eq 0 ]; then echo "$$case: the readonly run passed"; exit 1; fi; \
	    tail -n 1 $$log | grep -qx "BENCH FAIL" || { echo "$$case: the run did not end with its verdict"; tail -3 $$log; exit 1; }; \
	    grep -q "watchdog expired" $$log && { echo "$$case: the run ended by its watchdog"; exit 1; }; \
	    first=$$(grep -m1 "ERROR  " $$log | sed 's/^ *//'); \
	    case "$$first" in *"$$expected"*) ;; *) echo "$$case: first error is not \"$$expected\": $$first"; exit 1;; esac; \
	    echo "$$case: $$(grep -c 'ERROR  ' $$log) errors; first: $$(echo "$$first" | cut -c1-150)"; \
	done
	@echo "the readonly run fails each broken copy"

# The bridge's refusal against the layout's form of the decode, a secure
# write to every one of the 1,024 word addresses; a copy whose result
# words lose their upper bound must fail it.
ECO2_DECODE := $(ECO2_DIR)/decode

eco2-decode: $(ECO2_DESIGN) tests/cases/eco2/read_only_decode.sv tests/cases/eco2/read_only_decode.f
	rm -rf $(ECO2_DECODE)/pass && mkdir -p $(ECO2_DECODE)/pass
	sed -e 's|^rtl/|$(ECO2_DIR)/rtl/|' tests/cases/eco2/read_only_decode.f > $(ECO2_DECODE)/pass/bench.f
	$(UNIT_SIM) $(ECO2_DECODE)/pass/bench.f > $(ECO2_DECODE)/pass/run.log 2>&1 \
	    && grep -q "^read_only_decode: PASS" $(ECO2_DECODE)/pass/run.log \
	    || { grep -m3 "Error\|ERROR\|error" $(ECO2_DECODE)/pass/run.log; exit 1; }
	@grep "^read_only_decode: PASS" $(ECO2_DECODE)/pass/run.log

eco2-decode-bad: $(ECO2_DESIGN) tests/cases/eco2/read_only_decode.sv tests/cases/eco2/decode_bank_window.patch
	rm -rf $(ECO2_DECODE)/bad && mkdir -p $(ECO2_DECODE)/bad
	cp -r $(ECO2_DIR)/rtl $(ECO2_DECODE)/bad/
	patch -s -p1 --no-backup-if-mismatch -d $(ECO2_DECODE)/bad < tests/cases/eco2/decode_bank_window.patch
	! diff -q $(ECO2_DIR)/rtl/sic_apb_bridge.sv $(ECO2_DECODE)/bad/rtl/sic_apb_bridge.sv > /dev/null
	sed -e 's|^rtl/|$(ECO2_DECODE)/bad/rtl/|' tests/cases/eco2/read_only_decode.f > $(ECO2_DECODE)/bad/bench.f
	! $(UNIT_SIM) $(ECO2_DECODE)/bad/bench.f > $(ECO2_DECODE)/bad/run.log 2>&1
	@grep -q "read_only_decode: [0-9]* errors" $(ECO2_DECODE)/bad/run.log \
	    || { echo "the decode check ended without its error count"; tail -3 $(ECO2_DECODE)/bad/run.log; exit 1; }
	@grep -q "word 0x140 (address 0x500): write refused, expected accepted" $(ECO2_DECODE)/bad/run.log \
	    || { echo "the decode check passed the bank window's word 0x140"; exit 1; }
	@grep -m1 "word 0x" $(ECO2_DECODE)/bad/run.log | sed 's/^.*read_only_decode.sv:[0-9]*: //' | cut -c1-110

# ------------------------------------------------------------------
# Unit and core benches
# ------------------------------------------------------------------
# Copies patched for 1.1 and then for 1.3: the bridge benches expect the
# refused writes, and the core bench the 1.3 ID.
ECO2_BENCH_PATCHES := eco/tb_benches.patch eco/tb_benches_eco2.patch

.PHONY: benches-1.3 benches-1.3-bad
benches-1.3: $(ECO2_DESIGN) $(ECO2_BENCH_PATCHES)
	$(call bench_copy,$(ECO2_DIR)/benches/copy,$(ECO2_BENCH_PATCHES))
	$(BENCH_RUN) $(ECO2_DIR)/benches/run $(ECO2_DIR)/rtl $(ECO2_DIR)/benches/copy/tb $(CORE_HALF_1_1)

# The same copies on the 1.1 RTL, which accepts writes to read-only
# registers and reads the 1.1 ID: both bridge benches and the core bench
# must fail, each on its changed rule.
ECO2_BENCH_BAD := $(ECO2_DIR)/benches/bad

benches-1.3-bad: $(ECO_DESIGN) $(ECO2_BENCH_PATCHES)
	$(call bench_copy,$(ECO2_BENCH_BAD)/copy,$(ECO2_BENCH_PATCHES))
	! $(BENCH_RUN) $(ECO2_BENCH_BAD)/run $(ECO_DIR)/rtl $(ECO2_BENCH_BAD)/copy/tb $(CORE_HALF_1_1) > $(ECO2_BENCH_BAD)/run.log 2>&1
	@for bench in tb_bridge tb_bridge_protection tb_core_workload; do \
	    grep -q "^FAIL  $$bench:" $(ECO2_BENCH_BAD)/run.log || { echo "$$bench passed on the 1.1 RTL"; exit 1; }; done
	@grep -q "write to read-only 0x[0-9a-f]* returned no error" $(ECO2_BENCH_BAD)/run/tb_bridge.log \
	    || { echo "the bridge bench did not fail on a write to a read-only word"; exit 1; }
	@grep -q "no apb_pslverr on a secure write" $(ECO2_BENCH_BAD)/run/tb_bridge_protection.log \
	    || { echo "the bridge protection bench did not fail on a secure write to a read-only word"; exit 1; }
	@grep -q "ID at 000: 53494302, expected 53494303" $(ECO2_BENCH_BAD)/run/tb_core_workload.log \
	    || { echo "the core bench did not fail on the 1.1 ID"; exit 1; }
	@grep "^FAIL  tb_bridge\|^FAIL  tb_core_workload" $(ECO2_BENCH_BAD)/run.log | cut -c1-140

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------
# The readonly run, the decode check and every bad case, in about a
# minute
ci-bench-eco2: $(ECO2_DIR)/tb.f
	rm -f $(call run_log,$(ECO2_TB_DIR),readonly)
	$(MAKE) --no-print-directory $(ECO2_TB_ARGS) TB_FILES=$(ECO2_DIR)/tb.f TB_DIR=$(ECO2_TB_DIR) \
	    $(call run_log,$(ECO2_TB_DIR),readonly) \
	    > $(ECO2_DIR)/ci_bench.log 2>&1 \
	    || { grep -m3 "ERROR\|BENCH" $(call run_log,$(ECO2_TB_DIR),readonly).tmp; exit 1; }
	@grep "random traffic: [0-9]* reads" $(call run_log,$(ECO2_TB_DIR),readonly)
	@tail -n 1 $(call run_log,$(ECO2_TB_DIR),readonly)
	$(MAKE) --no-print-directory eco2-decode
	$(MAKE) --no-print-directory eco2-decode-bad
	$(MAKE) --no-print-directory eco2-bench-bad

# The configuration against the lock and its design checks, then the
# readonly run, the decode check and the broken copies
.PHONY: ci-function-eco2
ci-function-eco2: $(ECO2_DESIGN)
	@mkdir -p $(BUILD)/signoff
	signoff run signoff/$(DESIGN)_eco2.toml --only lock,design --out $(BUILD)/signoff/function_eco2 \
	    > $(BUILD)/signoff/function_eco2.log 2>&1; status=$$?; cat $(BUILD)/signoff/function_eco2.log; test $$status -eq 0 \
	    && grep -q "^SIGNOFF " $(BUILD)/signoff/function_eco2.log \
	    && ! grep -Eq "^SIGNOFF .*(failed|open): " $(BUILD)/signoff/function_eco2.log \
	    || { echo "function_eco2: the verdict lists items failed or open"; exit 1; }
	$(MAKE) --no-print-directory ci-bench-eco2

# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------
# The metal ECO on the 1.2 layout: spare pins connected, tie connections
# cut and the touched nets routed again, in wires and vias only.
ECO2_FINAL      := 10_eco2
ECO2_FINAL_DB   := $(FLOW_DIR)/$(ECO2_FINAL).odb
ECO2_SIGNOFF_DIR = $(BUILD)/signoff/$(DESIGN)_eco2
ECO2_OWN_DIR    := $(BUILD)/signoff_own_eco2

.PHONY: eco2 signoff-1.3 signoff-run-eco2 own-checks-eco2 own-checks-bad-eco2 mask-list mask-list-bad
eco2: $(FLOW_DIR)/$(ECO2_FINAL).gds

$(ECO2_FINAL_DB): $(SP_FINAL_DB) flow/eco2.tcl
	$(LAYOUT_RUN) flow/eco2.tcl > $(FLOW_DIR)/$(ECO2_FINAL).log 2>&1 \
	    || { grep -i "error\|^eco2:" $(FLOW_DIR)/$(ECO2_FINAL).log | tail -8; exit 1; }
	@grep "^eco2:" $(FLOW_DIR)/$(ECO2_FINAL).log

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------
# Its own configuration on the metal revision, the own checks of 1.1 with
# the 1.3 bench, and the spare check with the table of spares used and
# left. The clock and cell bad cases start from the shared tree stage, the
# floorplan and mask bad cases from the 1.3 and 1.2 layouts.
signoff-1.3: signoff-run-eco2 own-checks-eco2 own-checks-bad-eco2

signoff-run-eco2: $(FLOW_DIR)/$(ECO2_FINAL).gds $(ECO2_NETLIST) $(ECO2_DESIGN)
	signoff run signoff/$(DESIGN)_eco2.toml -D stage=$(ECO2_FINAL) $(SIGNOFF_ARGS) --out $(ECO2_SIGNOFF_DIR)

own-checks-eco2: $(ECO2_FINAL_DB) $(ECO2_DIR)/tb.f
	$(MAKE) --no-print-directory own-checks FINAL=$(ECO2_FINAL) SIGNOFF_DIR=$(ECO2_SIGNOFF_DIR) \
	    OWN_DIR=$(ECO2_OWN_DIR) TB_FILES=$(ECO2_DIR)/tb.f TB_DIR=$(ECO2_DIR)/tb_run
	$(MAKE) --no-print-directory spares-check SPARES_DEF=$(FLOW_DIR)/$(ECO2_FINAL).def SPARES_MODE=--used \
	    SPARES_REPORT=$(ECO2_OWN_DIR)/spares.rpt
	$(MAKE) --no-print-directory mask-list MASK_OLD=$(FLOW_DIR)/$(SP_FINAL).gds MASK_NEW=$(FLOW_DIR)/$(ECO2_FINAL).gds \
	    MASK_REPORT=$(ECO2_OWN_DIR)/masks.rpt
	$(MAKE) --no-print-directory eco2-paths

# Setup and hold through the ECO's spares and at read-data bit 0, at each
# corner on the sign-off run's parasitics. It must fail when it finds no
# ECO cell.
ECO2_ENDS := u_core.u_regs.bus_read_data[0]
.PHONY: eco2-paths eco2-paths-bad
eco2-paths: $(ECO2_FINAL_DB) scripts/eco_paths.tcl
	@mkdir -p $(ECO2_OWN_DIR)
	@for corner in $(CORNERS); do \
	    CHECK_DB=$(ECO2_FINAL_DB) CORNER=$$corner MODE=func SPEF=$(ECO2_SIGNOFF_DIR)/parasitics/$$corner.spef \
	    ECO_STAGE=$(ECO2_FINAL) ECO_ENDS='$(ECO2_ENDS)' REPORT=$(ECO2_OWN_DIR)/eco_paths_$$corner.rpt \
	    $(LAYOUT_RUN) scripts/eco_paths.tcl > $(ECO2_OWN_DIR)/eco_paths_$$corner.log 2>&1 \
	        || { grep "eco_paths\|rror" $(ECO2_OWN_DIR)/eco_paths_$$corner.log; cat $(ECO2_OWN_DIR)/eco_paths_$$corner.rpt; exit 1; }; \
	    cat $(ECO2_OWN_DIR)/eco_paths_$$corner.rpt; \
	done

eco2-paths-bad: $(ECO2_FINAL_DB) scripts/eco_paths.tcl
	@mkdir -p $(BUILD)/tests/eco_paths_bad
	! CHECK_DB=$(ECO2_FINAL_DB) CORNER=FF MODE=func SPEF=$(ECO2_SIGNOFF_DIR)/parasitics/FF.spef ECO_STAGE=$(SP_FINAL) \
	    REPORT=$(BUILD)/tests/eco_paths_bad/eco_paths.rpt $(LAYOUT_RUN) scripts/eco_paths.tcl \
	    > $(BUILD)/tests/eco_paths_bad/eco_paths.log 2>&1
	@grep "^eco_paths: no cell of $(SP_FINAL)" $(BUILD)/tests/eco_paths_bad/eco_paths.log

own-checks-bad-eco2: $(ECO2_FINAL_DB) $(ECO2_DIR)/tb.f
	$(MAKE) --no-print-directory own-layout-bad OWN_BAD=$(BUILD)/tests/own_bad_eco2
	$(MAKE) --no-print-directory floorplan-bad BAD_START=$(ECO2_FINAL_DB) FLOORPLAN_BAD=$(BUILD)/tests/floorplan_bad_eco2
	$(MAKE) --no-print-directory mask-list-bad
	$(MAKE) --no-print-directory eco2-paths-bad
	$(MAKE) --no-print-directory eco2-bench-bad
	@echo "each own check of release 1.3 fails its bad case"

# The mask list: every layer of the 1.3 GDS against the 1.2 GDS. Only
# metal and via layers from V1 up may differ. A copy of the 1.2 GDS with
# one cell moved by a site must fail it on a base layer, and a copy with
# one M3 shape removed must pass with M3 alone listed.
MASK_OLD    ?= $(FLOW_DIR)/$(SP_FINAL).gds
MASK_NEW    ?= $(FLOW_DIR)/$(ECO2_FINAL).gds
MASK_REPORT ?= $(ECO2_OWN_DIR)/masks.rpt
MASK_BAD    := $(BUILD)/tests/masks_bad
MASK_THREADS ?= 3
MASK_LIST     = $${PYTHON_EXE:-python3} scripts/mask_list.py --top $(DESIGN) \
                    --layers $(PDK_PLATFORM)/KLayout/asap7.lyp --threads $(MASK_THREADS)
MASK_CASE     = $${PYTHON_EXE:-python3} tests/cases/mask_moved_cell.py --top $(DESIGN)

mask-list:
	@test -s "$(MASK_OLD)" -a -s "$(MASK_NEW)" || { echo "mask-list: no $(MASK_OLD) or $(MASK_NEW)"; exit 1; }
	@mkdir -p $(dir $(MASK_REPORT))
	$(MASK_LIST) $(MASK_OLD) $(MASK_NEW) --report $(MASK_REPORT)
	@grep "^MASK LIST" $(MASK_REPORT)

mask-list-bad: $(MASK_OLD)
	rm -rf $(MASK_BAD) && mkdir -p $(MASK_BAD)
	$(MASK_CASE) $(MASK_OLD) $(MASK_BAD)/moved.gds
	! $(MASK_LIST) $(MASK_OLD) $(MASK_BAD)/moved.gds --report $(MASK_BAD)/moved.rst
	@grep "^MASK LIST FAIL: base layers differ" $(MASK_BAD)/moved.rst \
	    || { echo "the mask list passed a moved cell"; exit 1; }
	$(MASK_CASE) $(MASK_OLD) $(MASK_BAD)/metal.gds --metal-only
	$(MASK_LIST) $(MASK_OLD) $(MASK_BAD)/metal.gds --report $(MASK_BAD)/metal.rst
	@grep -x "MASK LIST PASS: metal and via layers differ (30/0)" $(MASK_BAD)/metal.rst \
	    || { echo "the mask list did not list M3 alone"; exit 1; }
	head -c 1000000 $(MASK_OLD) > $(MASK_BAD)/cut.gds
	$(MASK_LIST) $(MASK_OLD) $(MASK_BAD)/cut.gds > $(MASK_BAD)/cut.log 2>&1; test $$? -eq 2 \
	    || { echo "the mask list read a GDS cut short"; exit 1; }
	@echo "the mask list fails a moved cell and a cut GDS, and lists M3 alone"
