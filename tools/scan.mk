# ------------------------------------------------------------------
# scan.mk  Command lines of the scan flush simulation
# ------------------------------------------------------------------
# The Makefile names the flush only through these variables.

SCAN_THREADS ?= 4

# scan_flush CHAINS NETLIST DIR SIMULATOR..: the simulator is given up to
# the option that reads a file of further arguments. The kit's cell models
# run without their timing checks and start from X.
SCAN_FLUSH     = tclsh scripts/scan_flush.tcl
SCAN_FLUSH_SIM = poppy sim --top scan_flush_tb -nospecify --threads $(SCAN_THREADS) --seed 1 -f
