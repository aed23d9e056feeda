# ------------------------------------------------------------------
# crossing.mk  Reset sweeps over the crossing handshakes
# ------------------------------------------------------------------
# Three unit benches sweep resets over the toggle handshakes and watch
# each crossing word from its toggle to the receiver's take. They must
# pass on the 1.4 RTL and fail on the 1.3 RTL, each by its own verdict,
# with its own first error and within CROSSING_SECONDS of wall clock.

CROSSING_DIR     := $(BUILD)/crossing
CROSSING_BENCHES := tb_ack_reset tb_update_reset tb_capture_reset
CROSSING_SECONDS := 300

# First error on the 1.3 RTL, and a summary line that it must print there
CROSSING_FIRST_tb_ack_reset     := acknowledge word changed at
CROSSING_FIRST_tb_update_reset  := update word changed at
CROSSING_FIRST_tb_capture_reset := capture request word changed at
CROSSING_SEEN_tb_ack_reset      := ^core reset over the acknowledge: .*, [1-9][0-9]* wrong$$
CROSSING_SEEN_tb_update_reset   := ^core reset over the update: .*, [1-9][0-9]* mixed$$
CROSSING_SEEN_tb_capture_reset  := ^handshake monitors: capture request [0-9]* windows, [1-9][0-9]* changed; capture done [0-9]* windows, [1-9][0-9]* changed$$

# crossing_lists RTL_DIR OUT_DIR: each bench's file list on RTL_DIR. The
# bridge bench takes a copy of the bridge whose APB side sees each bit of
# the acknowledge word through its own delay.
crossing_lists = rm -rf $(2) && mkdir -p $(2) \
	&& python3 tb/unit/ack_skew.py $(1)/sic_apb_bridge.sv $(2)/sic_apb_bridge.sv \
	&& for bench in $(CROSSING_BENCHES); do sed -e 's|^rtl/|$(1)/|' tb/unit/$$bench.f > $(2)/$$bench.f || exit 1; done \
	&& sed -i 's|^$(1)/sic_apb_bridge.sv$$|$(2)/sic_apb_bridge.sv|' $(2)/tb_ack_reset.f \
	&& grep -qx '$(2)/sic_apb_bridge.sv' $(2)/tb_ack_reset.f

.PHONY: crossing-benches crossing-benches-bad crossing-lists-1.3

# ------------------------------------------------------------------
# Release 1.4
# ------------------------------------------------------------------
crossing-benches: cdc-copy
	@$(call crossing_lists,$(CDC_DIR)/rtl,$(CROSSING_DIR)/1.4)
	@failed=0; \
	for bench in $(CROSSING_BENCHES); do \
	    log=$(CROSSING_DIR)/1.4/$$bench.log; start=$$(date +%s); \
	    timeout $(CROSSING_SECONDS) $(UNIT_SIM) $(CROSSING_DIR)/1.4/$$bench.f > $$log 2>&1; status=$$?; \
	    seconds=$$(( $$(date +%s) - start )); \
	    if [ $$status -eq 0 ] && grep -q "^$$bench: PASS" $$log; then \
	        echo "pass  $$bench in $$seconds s"; \
	    else \
	        failed=$$((failed + 1)); \
	        echo "FAIL  $$bench: exit $$status after $$seconds s, $$(grep -m1 'ERROR\|FATAL' $$log | cut -c1-150)"; \
	    fi; \
	    grep -E ' trials, | windows, ' $$log | sed 's/^/      /'; \
	done; \
	test $$failed -eq 0

# ------------------------------------------------------------------
# Release 1.3
# ------------------------------------------------------------------
crossing-benches-bad: $(addprefix crossing-bad-,$(CROSSING_BENCHES))
	@echo "the 1.3 RTL fails every crossing bench"

crossing-lists-1.3: eco2-copy
	@$(call crossing_lists,$(ECO2_DIR)/rtl,$(CROSSING_DIR)/1.3)

crossing-bad-%: crossing-lists-1.3
	@log=$(CROSSING_DIR)/1.3/$*.log; start=$$(date +%s); \
	timeout $(CROSSING_SECONDS) $(UNIT_SIM) $(CROSSING_DIR)/1.3/$*.f > $$log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 124 ]; then echo "$*: stopped by the time-out after $$seconds s"; exit 1; fi; \
	if [ $$status -eq 0 ]; then echo "$*: passed on the 1.3 RTL"; exit 1; fi; \
	grep -q "$*: [0-9]* errors$$" $$log || { echo "$*: ended without its error count"; tail -3 $$log; exit 1; }; \
	! grep -q "stopped by its watchdog" $$log || { echo "$*: ended by its watchdog"; exit 1; }; \
	first=$$(grep -m1 "^ERROR" $$log | sed 's/^ERROR: [^ ]*: //'); \
	case "$$first" in *"$(CROSSING_FIRST_$*)"*) ;; *) echo "$*: first error is not \"$(CROSSING_FIRST_$*)\": $$first"; exit 1;; esac; \
	grep -q "$(CROSSING_SEEN_$*)" $$log || { echo "$*: no summary line shows the fault"; exit 1; }; \
	echo "$*: $$(grep -o '[0-9]* errors$$' $$log) after $$seconds s; first: $$(echo "$$first" | cut -c1-120)"; \
	grep -E ' trials, | windows, ' $$log | sed 's/^/      /'
