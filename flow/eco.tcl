# ------------------------------------------------------------------
# eco.tcl  Changes on the routed block with incremental routing
# ------------------------------------------------------------------
# ECO_SCRIPT holds the edits, which run inside an incremental global route
# and list in eco_nets every net whose pins they moved.

set flow_corners {SS TT FF}
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage 6_final
run_hook eco_pre

set block [ord::get_db_block]
remove_fillers
global_route -start_incremental
set eco_nets {}
source $::env(ECO_SCRIPT)
detailed_placement
global_route -end_incremental

# Those nets lose their old wires, which the router would keep otherwise.
foreach name $eco_nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
detailed_route -output_drc $out_dir/7_eco.drc.rpt
filler_placement {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R
                  DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_supplies placed

run_hook eco_post
save_stage 7_eco
