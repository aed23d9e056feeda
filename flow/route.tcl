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
# Signals stay on M2 to M7 and clocks on M4 to M7; M8 and M9 carry only the
# supply mesh, and M1 only the cells' own pins.
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -congestion_iterations 50 -congestion_report_file $out_dir/6_route.congestion.rpt \
    {*}[extra_options global_route]
estimate_parasitics -global_routing

# ------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------
global_route -start_incremental
repair_design
repair_timing -setup
repair_hold 6_route -hold_margin 10
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ASAP7's LEF has no antenna rules, so this finds nothing unless they come.
repair_antennas
check_antennas

# ------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------
# Every row is filled ahead of detailed routing, so that the router sees
# the decap cells' metal.
filler_placement $fill_cells
global_connect
check_placement -verbose

# ------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------
detailed_route -output_drc $out_dir/6_route.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    {*}[extra_options detailed_route]

# The first call left shorts on M6 over the east response column, where
# the straps leave few tracks. A second call starts from those wires and
# mends them.
detailed_route -output_drc $out_dir/6_route.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    {*}[extra_options detailed_route]
check_antennas
check_supplies placed

run_hook route_post
save_stage 6_final
