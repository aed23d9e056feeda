# ------------------------------------------------------------------
# report.tcl  Timing and area of a saved stage
# ------------------------------------------------------------------
# The stage and mode come from REPORT_STAGE and REPORT_MODE (func or shift);
# reports go to OUT_DIR/STAGE_MODE.*.

source [file join [file dirname [info script]] setup.tcl]
set stage $::env(REPORT_STAGE)
set mode  $::env(REPORT_MODE)
# From the tree on, clocks are propagated; routed stages are extracted.
set ::clock_tree_built [expr {[string index $stage 0] >= 5}]
load_stage $stage [mode_sdc $mode]
set prefix $out_dir/${stage}_$mode
if {[string index $stage 0] >= 6} {
    extract_routed $prefix.spef
} else {
    estimate_parasitics -placement
}

# ------------------------------------------------------------------
# Slack by clock
# ------------------------------------------------------------------
set summary [open $prefix.timing.rpt w]
puts $summary [format "%-10s %10s %12s %10s" clock worst_ps tns_ps failing]
foreach clock {core_clk smp_clk apb_clk} {
    set worst [find_timing_paths -path_group $clock -path_delay max -group_path_count 1]
    set worst [expr {[llength $worst] ? [format %.1f [get_property [lindex $worst 0] slack]] : "none"}]
    set tns 0.0
    set failing 0
    foreach path [find_timing_paths -path_group $clock -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max 0] {
        set tns [expr {$tns + [get_property $path slack]}]
        incr failing
    }
    puts $summary [format "%-10s %10s %12.1f %10d" $clock $worst $tns $failing]
}
close $summary

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {fanout capacitance slew net} -digits 1 > $prefix.paths.rpt
report_checks -path_delay max -group_path_count 50 -format end -digits 1 > $prefix.ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.drv.rpt
report_design_area > $prefix.area.rpt
