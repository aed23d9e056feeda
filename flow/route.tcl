# ------------------------------------------------------------------
# route.tcl  Global and detailed routing, fill and final views
# ------------------------------------------------------------------

set flow_corners {SS TT FF}
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage 5_cts
run_hook route_pre

# ------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------
# Signals stay on M2 to M7; M8 and M9 carry only the supply mesh.
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -congestion_iterations 50 {*}[extra_options global_route]
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
global_route -start_incremental
global_route -end_incremental

# ------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------
detailed_route -output_drc $out_dir/6_route.drc.rpt {*}[extra_options detailed_route]
filler_placement {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R
                  DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement -verbose
check_supplies placed

run_hook route_post
save_stage 6_final
