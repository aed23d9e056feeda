# ------------------------------------------------------------------
# tests.mk  Command lines of the unit and core benches
# ------------------------------------------------------------------
# The Makefile names the benches only through these variables.

TEST_THREADS ?= 4

# unit_sim FILELIST: a bench whose top is tb, four-state, exits 1 on $error
UNIT_SIM = poppy sim --top tb --seed 1 --threads $(TEST_THREADS) --timescale 1ns/1ps -f

# core_sim TOP FILELIST [ARGS]: the core benches take their top by name and
# LANES by -G
CORE_SIM = poppy sim --seed 1 --threads $(TEST_THREADS) --timescale 1ns/1ps
