# ------------------------------------------------------------------
# views.tcl  Hand-off views of the final block at one corner
# ------------------------------------------------------------------
# Each corner runs in a session of its own. With several corners loaded
# the fast view gets the slow clock-to-output, which hides hold at the top.
#
# The parasitics are the sign-off run's where SPEF_IN names them (the
# hand-off copies them as its SPEF), else the hand-off's own extraction.
# They are read ahead of the constraints, whose port budgets take the
# built tree's arrivals as the SDC is read. The constraints are the views'
# file of the prefix in FLOW_CONSTRAINTS, so that a grade writes its views
# at its own periods.

set flow_corners [list $::env(CORNER)]
source [file join [file dirname [info script]] setup.tcl]
set corner   $::env(CORNER)
set view_dir $::env(VIEW_DIR)
set ::clock_tree_built 1
file mkdir $view_dir

load_libraries
read_db $out_dir/$::env(STAGE).odb
if {[info exists ::env(SPEF_IN)] && $::env(SPEF_IN) ne ""} {
    read_spef $::env(SPEF_IN)
} else {
    extract_routed $view_dir/thirsk_sic_$corner.spef
}
read_constraints [mode_sdc views]
load_wire_values
bar_cells

# Timing view
write_timing_model -library_name thirsk_sic_$corner $view_dir/thirsk_sic_$corner.lib

# The kit has one set of wire rules, so one abstract and one netlist serve
# every corner. The abstract still lacks the mesh, which lef_supply.tcl adds.
# Every layer in use is blocked over the whole block, so that the abstract
# does not follow the block's own wires: an ECO that routes again keeps it.
if {[info exists ::env(ABSTRACT_LEF)] && $::env(ABSTRACT_LEF) ne ""} {
    write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
    write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $view_dir/thirsk_sic.v
}
