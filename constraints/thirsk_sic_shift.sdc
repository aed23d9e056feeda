# ------------------------------------------------------------------
# thirsk_sic_shift.sdc  Scan shift from one 100 MHz tester clock
# ------------------------------------------------------------------
# Units are the kit's: ps and fF.

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------
# The tester drives all three clock ports from one clock. They stay three
# clocks of one waveform, timed against each other, so that chain links
# between domains are timed with the gap between their trees.
set tester_period 10000.0

create_clock -name core_clk -period $tester_period -waveform {0 5000} [get_ports core_clk]
create_clock -name smp_clk  -period $tester_period -waveform {0 5000} [get_ports smp_clk]
create_clock -name apb_clk  -period $tester_period -waveform {0 5000} [get_ports apb_clk]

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
# Scan enable is high for the whole shift.
set_case_analysis 1 [get_ports scan_en]

# The tester holds every reset released while it shifts.
set_case_analysis 1 [get_ports {core_rst_n smp_rst_n apb_rst_n}]

# ------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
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

# Converter interface and front-end control, west; DFE, east
set smp_edge [at_mean_arrival smp_clk]
set smp_inputs  [get_ports {rx_iq[*] rx_valid txref_iq[*] txref_valid slot_sync}]
set smp_outputs [get_ports {tap_code[*] tap_strobe canc_iq[*] canc_valid}]
set_input_delay  {*}$smp_edge -max 4000 $smp_inputs
set_input_delay  {*}$smp_edge -min 0    $smp_inputs
set_output_delay {*}$smp_edge -max 4000 $smp_outputs
set_output_delay {*}$smp_edge -min 0    $smp_outputs

# APB4, south
set apb_edge [at_mean_arrival apb_clk]
set apb_inputs  [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$apb_edge -max 4000 $apb_inputs
set_input_delay  {*}$apb_edge -min 0    $apb_inputs
set_output_delay {*}$apb_edge -max 4000 $apb_outputs
set_output_delay {*}$apb_edge -min 0    $apb_outputs

# Scan, south
# Each scan port takes its chain's clock. The stitch orders the domains
# smp, core, apb: chains 0 and 1 start on smp_clk, chain 0 ends on it and
# chain 7 ends on apb_clk.
set core_edge [at_mean_arrival core_clk]
set core_scan_inputs  [get_ports {scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_edge -max 4000 $core_scan_inputs
set_input_delay  {*}$core_edge -min 0    $core_scan_inputs
set_input_delay  {*}$smp_edge  -max 4000 [get_ports {scan_in[0] scan_in[1]}]
set_input_delay  {*}$smp_edge  -min 0    [get_ports {scan_in[0] scan_in[1]}]
set_output_delay {*}$core_edge -max 4000 $core_scan_outputs
set_output_delay {*}$core_edge -min 0    $core_scan_outputs
set_output_delay {*}$smp_edge  -max 4000 [get_ports {scan_out[0]}]
set_output_delay {*}$smp_edge  -min 0    [get_ports {scan_out[0]}]
set_output_delay {*}$apb_edge  -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_edge  -min 0    [get_ports {scan_out[7]}]

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------
# The functional crossings end on D pins, which capture nothing while scan_en
# is high. They keep a bound of the tester period but no hold check, which
# would only pad them. Chain links between domains end on SI pins and stay
# fully timed.
proc data_pins_of {clock} {
    get_pins -of_objects [all_registers -cells -clock $clock] -filter "lib_pin_name == D"
}

# APB request, address, data and reset status into the core
set_max_delay $tester_period -ignore_clock_latency -from [get_clocks apb_clk] -to [data_pins_of core_clk]
# No hold check: the receiver resamples, so only the bound above counts.
set_false_path -hold -from [get_clocks apb_clk] -to [data_pins_of core_clk]

# Acknowledge, read data, error and core reset status back to APB
set_max_delay $tester_period -ignore_clock_latency -from [get_clocks core_clk] -to [data_pins_of apb_clk]
# No hold check: the receiver resamples, so only the bound above counts.
set_false_path -hold -from [get_clocks core_clk] -to [data_pins_of apb_clk]

# Capture request, updates, coefficients, tap codes and core reset status
# to the sample side
set_max_delay $tester_period -ignore_clock_latency -from [get_clocks core_clk] -to [data_pins_of smp_clk]
# No hold check: the receiver resamples, so only the bound above counts.
set_false_path -hold -from [get_clocks core_clk] -to [data_pins_of smp_clk]

# Capture-done, smp reset status, capture status and record to the core
set_max_delay $tester_period -ignore_clock_latency -from [get_clocks smp_clk] -to [data_pins_of core_clk]
# No hold check: the receiver resamples, so only the bound above counts.
set_false_path -hold -from [get_clocks smp_clk] -to [data_pins_of core_clk]
