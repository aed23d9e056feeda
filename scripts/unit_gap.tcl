# ------------------------------------------------------------------
# unit_gap.tcl  Setup gap of a saved stage by unit
# ------------------------------------------------------------------
# Reads STAGE from FLOW_OUT at SS in the functional mode and writes REPORT:
# for each unit that owns setup end points, the worst and total negative
# slack and the failing ends, then the worst path of each unit with its
# logic depth and cell types. Placed stages are timed on the placement's
# estimates, routed ones on an extraction.

source [file join [file dirname [info script]] .. flow setup.tcl]
set stage $::env(STAGE)
set ::clock_tree_built [expr {[string index $stage 0] >= 5}]
load_stage $stage [mode_sdc func]
if {[string index $stage 0] >= 6} {
    extract_routed $out_dir/${stage}_gap.spef
} else {
    estimate_parasitics -placement
}

# ------------------------------------------------------------------
# Units
# ------------------------------------------------------------------
# The first pattern that an end point's instance matches names its unit.
set units {
    cordic       {u_core.u_solver.u_cordic.*}
    lanes        {u_core.g_lane*}
    solver       {u_core.u_solver.*}
    measure      {u_core.u_measure.*}
    registers    {u_core.u_regs.*}
    core_banks   {u_core.*}
    bridge       {u_bridge.*}
    canceller    {u_canceller.*}
    capture      {u_capture.* u_cap_*}
    tap_out      {u_tap_out.*}
}

proc unit_of {pin} {
    if {[get_property $pin is_port]} {
        return ports
    }
    set name [get_full_name [get_cells -of_objects $pin]]
    foreach {unit patterns} $::units {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $unit
            }
        }
    }
    return other
}

# ------------------------------------------------------------------
# Slack by clock and unit
# ------------------------------------------------------------------
set worst   [dict create]
set total   [dict create]
set failing [dict create]
set ends    [dict create]
set paths   [dict create]
foreach clock {core_clk smp_clk apb_clk} {
    foreach path [find_timing_paths -path_group $clock -path_delay max -group_path_count 200000 \
                      -endpoint_path_count 1 -slack_max 1e6] {
        set key "$clock [unit_of [get_property $path endpoint]]"
        set slack [get_property $path slack]
        dict incr ends $key
        if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
            dict set worst $key $slack
            dict set paths $key $path
        }
        if {$slack < 0} {
            dict set total $key [expr {[dict get [dict merge [dict create $key 0.0] $total] $key] + $slack}]
            dict incr failing $key
        }
    }
}

set report [open $::env(REPORT) w]
puts $report "Setup at SS, functional mode, stage $stage"
puts $report ""
puts $report [format "%-9s %-11s %7s %10s %11s %8s %6s  %s" clock unit ends worst_ps tns_ps failing depth cells]
foreach key [lsort [dict keys $worst]] {
    lassign $key clock unit
    set path [dict get $paths $key]
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match *DFF* $cell] || [string match SDF* $cell] || [string match fake* $cell]} continue
        lappend cells [regsub {_ASAP7_75t_} $cell _]
    }
    set kinds [dict create]
    foreach cell $cells {
        dict incr kinds $cell
    }
    set listed [lmap {cell count} [lsort -stride 2 -index 1 -integer -decreasing $kinds] {expr {"$count $cell"}}]
    puts $report [format "%-9s %-11s %7d %10.1f %11.1f %8d %6d  %s" $clock $unit [dict get $ends $key] \
        [dict get $worst $key] [expr {[dict exists $total $key] ? [dict get $total $key] : 0.0}] \
        [expr {[dict exists $failing $key] ? [dict get $failing $key] : 0}] [llength $cells] \
        [join [lrange $listed 0 5] ", "]]
}

# ------------------------------------------------------------------
# Threshold flavors
# ------------------------------------------------------------------
set flavors [dict create R 0 L 0 SL 0]
set counted 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $master] || ![regexp {_ASAP7_75t_(R|L|SL)$} $master all flavor]} continue
    dict incr flavors $flavor
    incr counted
}
puts $report ""
puts $report [format "cells %d: RVT %.1f%%, LVT %.1f%%, SLVT %.1f%%" $counted \
    [expr {100.0 * [dict get $flavors R] / $counted}] [expr {100.0 * [dict get $flavors L] / $counted}] \
    [expr {100.0 * [dict get $flavors SL] / $counted}]]
close $report
puts "unit_gap: [file tail $::env(REPORT)] written"
