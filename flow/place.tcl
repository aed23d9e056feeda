# ------------------------------------------------------------------
# place.tcl  Global placement, design repair, detailed placement
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
load_stage 3_pdn
run_hook place_pre

set place_density 0.62

# ------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------
global_placement -timing_driven -routability_driven -density $place_density
run_hook global_place_post

estimate_parasitics -placement
check_constrained
check_macros
check_supplies unplaced
save_stage 4_global_place

# ------------------------------------------------------------------
# Repair and legalization
# ------------------------------------------------------------------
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
