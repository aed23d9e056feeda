# ------------------------------------------------------------------
# place.tcl  Design repair and detailed placement of the chains
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
load_stage 4_stitch
run_hook place_pre

# The latches and buffers of the stitch are new cells.
global_connect

# ------------------------------------------------------------------
# Repair and legalization
# ------------------------------------------------------------------
# Every port that switches gets a buffer of its own.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose
check_supplies placed

# ------------------------------------------------------------------
# Static drop estimate
# ------------------------------------------------------------------
# Cell power from the timer's default activity at SS, each macro at the
# specification's 4 mW, on the typical 0.7 V supply, fed at the bumps.
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set_pdnsim_inst_power -inst [$inst getName] -power 0.004
    }
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
utl::teeFileBegin $out_dir/4_place.ir.rpt
report_power
foreach rail {VDD VSS} {
    analyze_power_grid -net $rail -vsrc $out_dir/bumps_$rail.csv
}
utl::teeFileEnd

run_hook place_post
save_stage 4_place
