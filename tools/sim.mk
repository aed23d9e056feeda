# ------------------------------------------------------------------
# sim.mk  Simulator command lines of the top-level testbench
# ------------------------------------------------------------------

TB_TOP     = thirsk_sic_tb
TB_FILES   = tb/thirsk_sic_tb.f
TB_DIR     = build/tb
TB_PERIOD  = +period_ns=0.941176

# Runs of the sign-off list, then those kept out of it for their length
TB_RUNS       = workload cases saturate registers collide reset_smp reset_core \
                reset_apb reset_all reset_all_seed2 xcheck
TB_LONG_RUNS  = fullscale
TB_RESET_RUNS = reset_all reset_smp reset_core reset_apb registers
TB_SEEDS      = 1 2 3

TB_ARGS_workload        = +test=workload
TB_ARGS_cases           = +test=cases
TB_ARGS_saturate        = +test=saturate
TB_ARGS_fullscale       = +test=fullscale
TB_ARGS_registers       = +test=registers
TB_ARGS_collide         = +test=collide
TB_ARGS_reset_smp       = +test=reset_smp
TB_ARGS_reset_core      = +test=reset_core
TB_ARGS_reset_apb       = +test=reset_apb
TB_ARGS_reset_all       = +test=reset_all
TB_ARGS_reset_all_seed2 = +test=reset_all +seed=2
TB_ARGS_xcheck          = +test=xcheck

# A run passes when its last line is BENCH PASS
TB_PASSED = tail -n 1 $@.tmp | grep -qx 'BENCH PASS' && mv $@.tmp $@

POPPY_SIM = poppy sim -f $(TB_FILES) --top $(TB_TOP) --timescale 1ns/1ps

.PHONY: sim sim-random sim-xcheck sim-verilator

# ------------------------------------------------------------------
# Four states, every run
# ------------------------------------------------------------------
sim: $(foreach run,$(TB_RUNS) $(TB_LONG_RUNS),$(TB_DIR)/poppy/$(run).log)

$(TB_DIR)/poppy/%.log: $(TB_FILES) tb/*.sv rtl/*.sv
	mkdir -p $(dir $@)
	$(POPPY_SIM) --seed 1 $(TB_ARGS_$*) $(TB_PERIOD) > $@.tmp 2>&1; $(TB_PASSED)

# No control output unknown after reset; four_state_log names its log
# under a bench folder
four_state_log = $(1)/poppy/xcheck.log
# run_log names any run's log under a bench folder
run_log = $(1)/poppy/$(2).log
sim-xcheck: $(call four_state_log,$(TB_DIR))

# ------------------------------------------------------------------
# Reset runs from random start states of the design
# ------------------------------------------------------------------
sim-random: $(foreach run,$(TB_RESET_RUNS),$(foreach seed,$(TB_SEEDS),$(TB_DIR)/random/$(run)_$(seed).log))

$(TB_DIR)/random/%.log: $(TB_FILES) tb/*.sv rtl/*.sv
	mkdir -p $(dir $@)
	$(POPPY_SIM) --seed $(lastword $(subst _, ,$*)) \
	    --two-state=random:$(lastword $(subst _, ,$*)) --two-state-module thirsk_sic \
	    $(TB_ARGS_$(patsubst %_$(lastword $(subst _, ,$*)),%,$*)) $(TB_PERIOD) > $@.tmp 2>&1; $(TB_PASSED)

# ------------------------------------------------------------------
# Verilator, as the sign-off builds and runs the bench
# ------------------------------------------------------------------
# Its own report follows $finish on lines that start with "- ".
sim-verilator: $(foreach run,$(TB_RUNS) $(TB_LONG_RUNS),$(TB_DIR)/verilator/$(run).log)
	cat $(foreach run,$(TB_RUNS) $(TB_LONG_RUNS),$(TB_DIR)/verilator/$(run).time)

$(TB_DIR)/verilator/%.log: $(TB_DIR)/verilator/V$(TB_TOP)
	/usr/bin/time -f "$* %e s" -o $(TB_DIR)/verilator/$*.time \
	    $< $(TB_ARGS_$*) $(TB_PERIOD) > $@.tmp 2>&1 || true
	grep -v '^- ' $@.tmp | tail -n 1 | grep -qx 'BENCH PASS' && mv $@.tmp $@

$(TB_DIR)/verilator/V$(TB_TOP): $(TB_FILES) tb/*.sv rtl/*.sv
	verilator --binary --timing -Wno-fatal -j 8 --top-module $(TB_TOP) \
	    -Mdir $(TB_DIR)/verilator -f $(TB_FILES)
