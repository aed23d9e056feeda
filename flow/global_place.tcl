# ------------------------------------------------------------------
# global_place.tcl  Global placement ahead of scan stitching
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
load_stage 3_pdn
run_hook global_place_pre

set place_density 0.62
global_placement -timing_driven -routability_driven -density $place_density
run_hook global_place_post

estimate_parasitics -placement
check_constrained
check_macros
check_supplies unplaced
save_stage 4_global_place
