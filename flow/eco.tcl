# ------------------------------------------------------------------
# eco.tcl  Last hold repair and route clean-up on the routed block
# ------------------------------------------------------------------
# Times the routed block on sign-off's parasitics where ECO_SPEF_DIR holds
# them (CORNER.spef), else on its own extraction. Every end still short of
# the hold margin gets a delay cell in front of it, tree buffers near the
# clock slew limit grow, and the nets that the router left markers on are
# routed again.

set flow_corners {SS TT FF}
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage 6_final
run_hook eco_pre

set block [ord::get_db_block]

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------
if {[info exists ::env(ECO_SPEF_DIR)] && [file exists $::env(ECO_SPEF_DIR)/SS.spef]} {
    foreach corner $flow_corners {
        read_spef -corner $corner $::env(ECO_SPEF_DIR)/$corner.spef
    }
} else {
    extract_routed $out_dir/7_eco.extracted.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ------------------------------------------------------------------
# Hold
# ------------------------------------------------------------------
# The router's own repair re-estimates every wire from the placement, which
# on a routed block misses what extraction sees, so the delay cells go in
# by hand: the HB cell whose delay is nearest to what the end lacks, only
# where the end's setup slack at SS can spare twice that. The margin is
# 13 ps because sign-off, timing one corner at a time, read the input ports'
# hold at FF up to 2.1 ps below this session's three corners, and a margin
# of 10 left 8.3 ps at sign-off.
set hold_margin   13.0
set setup_reserve 2.0
set delay_cells   {HB1xp67_ASAP7_75t_R 12.0 HB2xp67_ASAP7_75t_R 20.0 HB3xp67_ASAP7_75t_R 28.0 HB4xp67_ASAP7_75t_R 36.0}

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

set added 0
set skipped {}
for {set round 0} {$round < 4} {incr round} {
    set paths [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100000 \
                   -endpoint_path_count 1]
    if {![llength $paths]} break
    foreach path $paths {
        set end   [get_property $path endpoint]
        set name  [get_full_name $end]
        set need  [expr {$hold_margin - [get_property $path slack]}]
        set setup [get_property $end slack_max]
        set cell  ""
        foreach {master delay} $delay_cells {
            set cell $master
            if {$delay >= $need} break
        }
        if {[string is double -strict $setup] && $setup < $setup_reserve * [dict get $delay_cells $cell]} {
            lappend skipped $name
            continue
        }
        if {[get_property $end is_port]} {
            insert_buffer -buffer_cell $cell -net [get_nets -of_objects $end] \
                -buffer_name eco_hold -net_name eco_hold
        } else {
            insert_buffer -buffer_cell $cell -load_pins [list $end] \
                -buffer_name eco_hold -net_name eco_hold
        }
        incr added
    }
}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        odb::dbStringProperty_create $inst hold_fix 7_eco
    }
}
puts "eco: $added delay cells, [llength [lsort -unique $skipped]] ends left for want of setup slack"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------
# Repair may take out the buffer that a port was given at placement. Each
# signal port whose net meets anything but one buffer gets one again.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[$bterm getName] in {core_clk smp_clk apb_clk}} continue
    set cells [lmap iterm [$net getITerms] {$iterm getInst}]
    if {[llength $cells] == 1 && [regexp {^(BUF|HB)} [[[lindex $cells 0] getMaster] getName]]} continue
    if {![llength $cells]} continue
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects [get_ports [$bterm getName]]] \
        -buffer_name eco_port -net_name eco_port
    puts "eco: buffer put on [$bterm getName]"
}

# ------------------------------------------------------------------
# Clock slew
# ------------------------------------------------------------------
# A tree buffer whose net's pins come within 2% of the constraints'
# clock-path slew limit on routed wires is made one size larger.
set clock_sizes {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set slew_limit 75.0
set resized {}
set pending [lmap clock {core_clk smp_clk apb_clk} {$block findNet $clock}]
while {[llength $pending]} {
    set pending [lassign $pending net]
    set worst 0.0
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        set cell [[$load getMaster] getName]
        if {![$iterm isInputSignal]} continue
        if {[string match BUF* $cell]} {
            lappend pending [[$load findITerm Y] getNet]
        } elseif {[string match ICG* $cell]} {
            lappend pending [[$load findITerm GCLK] getNet]
        }
        set slew [get_property [get_pins "[$load getName]/[[$iterm getMTerm] getName]"] slew_max]
        set worst [expr {max($worst, $slew)}]
    }
    set driver [$net getFirstOutput]
    if {$worst < 0.98 * $slew_limit || $driver eq "NULL"} continue
    set index [lsearch $clock_sizes [[[$driver getInst] getMaster] getName]]
    if {$index >= 0 && $index < [llength $clock_sizes] - 1} {
        [$driver getInst] swapMaster [[ord::get_db] findMaster [lindex $clock_sizes [expr {$index + 1}]]]
        lappend resized [$driver getInst]
    }
}
puts "eco: [llength $resized] clock buffers made larger"

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------
# Cells that stand keep their places: they are locked while the new ones
# are legalized around them.
remove_fillers
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && ($inst ni $resized) && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
filler_placement $fill_cells
global_connect

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------
# The nets of the new cells, and those that the router left markers on,
# lose their wires and are routed again.
proc drop_wires {names} {
    foreach name [lsort -unique $names] {
        set net [$::block findNet $name]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

proc marker_count {report} {
    set text [read [set file [open $report]]]
    close $file
    regexp -all {violation type} $text
}

proc marker_nets {report} {
    if {![file exists $report]} {
        return {}
    }
    set text [read [set file [open $report]]]
    close $file
    lmap {all name} [regexp -all -inline {net:(\S+)} $text] {set name}
}

set touched {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && ($inst ni $resized)} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend touched [[$iterm getNet] getName]
        }
    }
}
drop_wires [concat $touched [marker_nets $out_dir/6_route.drc.rpt]]

# Each pass draws the router's choices anew, since a pass on the same seed
# tends to lay the same wires into the same knots at a macro's pins.
set report $out_dir/7_eco.drc.rpt
for {set pass 0} {$pass < 5} {incr pass} {
    detailed_route -output_drc $report -bottom_routing_layer M2 -top_routing_layer M7 -or_seed [expr {$pass + 1}]
    set left [marker_nets $report]
    puts "eco: route pass $pass leaves [marker_count $report] markers"
    if {![llength $left]} break
    drop_wires $left
}
check_placement -verbose
check_supplies placed

run_hook eco_post
save_stage 7_eco
