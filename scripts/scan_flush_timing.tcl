# ------------------------------------------------------------------
# scan_flush_timing.tcl  Shift timing of the scan chain links
# ------------------------------------------------------------------
# Reads the stitched stage (STITCH_STAGE, 4_stitch by default) under the
# shift constraints and reports every link into and out of a lockup latch,
# and the worst links of each domain, in SCAN_OUT.

source [file join [file dirname [info script]] .. flow setup.tcl]
set stage    [expr {[info exists ::env(STITCH_STAGE)] ? $::env(STITCH_STAGE) : "4_stitch"}]
set scan_dir [expr {[info exists ::env(SCAN_OUT)] ? $::env(SCAN_OUT) : "$project_dir/build/scan"}]
load_stage $stage $project_dir/constraints/thirsk_sic_shift.sdc
estimate_parasitics -placement

# ------------------------------------------------------------------
# Links
# ------------------------------------------------------------------
# Each lockup latch closes two links: from the last flip-flop of the
# launching domain into its D, and from its Q into the first flip-flop of
# the capturing domain.
set input [open $scan_dir/chains.tsv]
gets $input
set rows {}
while {[gets $input line] >= 0} {
    lappend rows [split $line \t]
}
close $input

proc escaped {name} {
    string map {[ \\[ ] \\]} $name
}

proc slack_of {from to delay} {
    set paths [find_timing_paths -from $from -to $to -path_delay $delay -group_path_count 1]
    if {![llength $paths]} {
        return "untimed"
    }
    format %.1f [get_property [lindex $paths 0] slack]
}

set links {}
foreach previous [lrange $rows 0 end-1] row [lrange $rows 1 end] {
    lassign $previous chain position instance domain cell
    lassign $row next_chain next_position next_instance next_domain next_cell
    if {$chain ne $next_chain} continue
    if {[string match DLL* $next_cell]} {
        set to [get_pins [escaped $next_instance]/D]
    } elseif {[string match DLL* $cell] || $domain ne $next_domain} {
        set to [get_pins [escaped $next_instance]/SI]
    } else {
        continue
    }
    set from [get_pins [escaped $instance]/[expr {[string match DLL* $cell] ? "Q" : "QN"}]]
    lappend links [list $chain $instance $next_instance $domain $next_domain \
        [slack_of $from $to max] [slack_of $from $to min]]
}

set report [open $scan_dir/shift_links.rpt w]
puts $report [format "%-5s %-9s %-9s %10s %10s  %s" chain from to setup_ps hold_ps link]
foreach link $links {
    lassign $link chain from_name to_name from_domain to_domain setup hold
    puts $report [format "%-5s %-9s %-9s %10s %10s  %s -> %s" $chain $from_domain $to_domain \
        $setup $hold $from_name $to_name]
}

# ------------------------------------------------------------------
# Worst links by domain
# ------------------------------------------------------------------
puts $report ""
puts $report [format "%-9s %14s %14s" domain worst_setup_ps worst_hold_ps]
set scan_inputs [get_pins -of_objects [get_cells *] -filter "lib_pin_name == SI"]
foreach clock {core_clk smp_clk apb_clk} {
    set setup [find_timing_paths -to $scan_inputs -path_delay max -group_path_count 1 -path_group $clock]
    set hold  [find_timing_paths -to $scan_inputs -path_delay min -group_path_count 1 -path_group $clock]
    puts $report [format "%-9s %14s %14s" $clock \
        [expr {[llength $setup] ? [format %.1f [get_property [lindex $setup 0] slack]] : "none"}] \
        [expr {[llength $hold] ? [format %.1f [get_property [lindex $hold 0] slack]] : "none"}]]
}
close $report

file delete $scan_dir/shift_links.paths.rpt
foreach link $links {
    lassign $link chain from_name to_name
    set from [get_cells [escaped $from_name]]
    set to   [get_cells [escaped $to_name]]
    report_checks -from $from -to $to -path_delay min_max -format full_clock_expanded \
        -fields {capacitance slew net} -digits 1 >> $scan_dir/shift_links.paths.rpt
}

set report [open $scan_dir/shift_links.rpt]
puts [read $report]
close $report
