# ------------------------------------------------------------------
# thirsk_sic_func.sdc  Functional mode at the signed-off periods
# ------------------------------------------------------------------
# Units are the kit's: ps and fF.

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------
# A grade's file sets core_period before it reads this one.
if {![info exists core_period]} {
    set core_period 941.176
}
set smp_period  2034.505
set apb_period  8000.0

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name smp_clk  -period $smp_period  [get_ports smp_clk]
create_clock -name apb_clk  -period $apb_period  [get_ports apb_clk]

set_clock_uncertainty -setup 28  [get_clocks core_clk]
set_clock_uncertainty -setup 60  [get_clocks smp_clk]
set_clock_uncertainty -setup 240 [get_clocks apb_clk]
set_clock_uncertainty -hold  8   [get_clocks {core_clk smp_clk apb_clk}]

# Clock pins may see 60 ps at TT, about 75 ps at SS, where the tree is built.
set_max_transition -clock_path 75 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------
# The flow's own SDC sets scan_en_free and sources this file: its timer
# then keeps the clock gates open and sees the shift paths too.
if {![info exists scan_en_free]} {
    # Scan enable is held low in functional operation, so the SI inputs and the
    # clock gates' test enables are idle.
    set_case_analysis 0 [get_ports scan_en]
}

# ------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------
# The hand-off views are written without driving cells, which a timing
# model would count into every arc (thirsk_sic_views.sdc).
if {![info exists views_without_drivers]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 8.0 [all_outputs]

# ------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The macros have a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeregfile_128x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeregfile_128x64}]

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------
source /opt/signoff/sdc.tcl

# Converter interface, west
set smp_edge [at_mean_arrival smp_clk]
set converter_inputs [get_ports {rx_iq[*] rx_valid txref_iq[*] txref_valid slot_sync}]
set_input_delay {*}$smp_edge -max 800 $converter_inputs
set_input_delay {*}$smp_edge -min 100 $converter_inputs

# Front-end control, west
set tap_outputs [get_ports {tap_code[*] tap_strobe}]
set_output_delay {*}$smp_edge -max 900 $tap_outputs
set_output_delay {*}$smp_edge -min 0   $tap_outputs

# DFE, east; its capture needs 50 ps of hold
set dfe_outputs [get_ports {canc_iq[*] canc_valid}]
set_output_delay {*}$smp_edge -max 900 $dfe_outputs
set_output_delay {*}$smp_edge -min -50 $dfe_outputs

# APB4, south
set apb_edge [at_mean_arrival apb_clk]
set apb_inputs  [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$apb_edge -max 3200 $apb_inputs
set_input_delay  {*}$apb_edge -min 0    $apb_inputs
set_output_delay {*}$apb_edge -max 3200 $apb_outputs
set_output_delay {*}$apb_edge -min 0    $apb_outputs

# Scan, south
# The scan ports carry no traffic in this mode, but the SoC may share each
# with a test pin, so each keeps its chain's clock and half that clock's
# period outside the block, input and output. The stitch orders the domains
# smp, core, apb: chains 0 and 1 start on smp_clk, chain 0 ends on it and
# chain 7 ends on apb_clk.
set core_edge [at_mean_arrival core_clk]
set core_scan_inputs  [get_ports {scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_edge -max [expr {$core_period / 2}] $core_scan_inputs
set_input_delay  {*}$core_edge -min 0 $core_scan_inputs
set_input_delay  {*}$smp_edge  -max [expr {$smp_period / 2}] [get_ports {scan_in[0] scan_in[1]}]
set_input_delay  {*}$smp_edge  -min 0 [get_ports {scan_in[0] scan_in[1]}]
set_output_delay {*}$core_edge -max [expr {$core_period / 2}] $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs
set_output_delay {*}$smp_edge  -max [expr {$smp_period / 2}] [get_ports {scan_out[0]}]
set_output_delay {*}$smp_edge  -min 0 [get_ports {scan_out[0]}]
set_output_delay {*}$apb_edge  -max [expr {$apb_period / 2}] [get_ports {scan_out[7]}]
set_output_delay {*}$apb_edge  -min 0 [get_ports {scan_out[7]}]
if {[info exists scan_en_free]} {
    set_input_delay {*}$core_edge -max 0 [get_ports scan_en]
    set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
}

# ------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------
# core_rst_n is asserted asynchronously into the core reset synchronizer.
# Its release is bounded by one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# No hold check: the receiver resamples, so only the bound above counts.
set_false_path -hold -from [get_ports core_rst_n]

# smp_rst_n likewise into the sample side, bounded by one smp period.
set_max_delay $smp_period -ignore_clock_latency -from [get_ports smp_rst_n]
# No hold check: the receiver resamples, so only the bound above counts.
set_false_path -hold -from [get_ports smp_rst_n]

# apb_rst_n likewise into the APB side, bounded by one APB period.
set_max_delay $apb_period -ignore_clock_latency -from [get_ports apb_rst_n]
# No hold check: the receiver resamples, so only the bound above counts.
set_false_path -hold -from [get_ports apb_rst_n]

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------
# APB request toggle, address, write data and direction, and the APB reset
# status, into the core. Synchronized or qualified by the synchronized toggle,
# so only the skew between bits matters: bounded by the core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# No hold check: the receiver resamples, so only the bound above counts.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# Acknowledge toggle, read data, error and the core reset status, back to
# APB. Synchronized or qualified: bounded by the core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# No hold check: the receiver resamples, so only the bound above counts.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# Capture request and update toggles, coefficients, tap codes, capture
# parameters and the core reset status, to the sample side. Synchronized or
# qualified: bounded by the core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks smp_clk]
# No hold check: the receiver resamples, so only the bound above counts.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks smp_clk]

# Capture-done toggle, smp reset status, capture status and the capture
# record, to the core. Synchronized or qualified by capture-done: bounded by
# the core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks core_clk]
# No hold check: the receiver resamples, so only the bound above counts.
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks core_clk]
