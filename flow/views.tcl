# ------------------------------------------------------------------
# views.tcl  Hand-off views of the final block at one corner
# ------------------------------------------------------------------
# Run once a corner (CORNER), each in a session of its own, since a session
# with several corners gives the fast view the slow clock-to-output.

set flow_corners [list $::env(CORNER)]
source [file join [file dirname [info script]] setup.tcl]
set corner   $::env(CORNER)
set stage    $::env(STAGE)
set view_dir $::env(VIEW_DIR)
set ::clock_tree_built 1
load_stage $stage $project_dir/constraints/thirsk_sic_views.sdc
file mkdir $view_dir

extract_routed $view_dir/thirsk_sic_$corner.spef
write_timing_model -library_name thirsk_sic_$corner $view_dir/thirsk_sic_$corner.lib

# The kit has one set of wire rules, so one abstract, netlist and SPEF
# serve every corner.
if {$corner eq "TT"} {
    write_abstract_lef $view_dir/thirsk_sic.lef
    file copy -force $view_dir/thirsk_sic_$corner.spef $view_dir/thirsk_sic.spef
    write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $view_dir/thirsk_sic.v
}
