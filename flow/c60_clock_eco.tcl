# ------------------------------------------------------------------
# c60_clock_eco.tcl  Macro clock feeds of the C60 derivative
# ------------------------------------------------------------------

set flow_corners {FF}
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage 7_eco [mode_sdc func]
run_hook eco_pre

set block [ord::get_db_block]

# The offsets are read at FF alone, as the clock report reads them: with
# several corners loaded, an arrival property holds the slowest.
if {[info exists ::env(ECO_SPEF_DIR)] && [file exists $::env(ECO_SPEF_DIR)/FF.spef]} {
    read_spef $::env(ECO_SPEF_DIR)/FF.spef
} else {
    extract_routed $out_dir/8_clock.extracted.spef
}
set_timing_derate -early 1.0
set_timing_derate -late  1.0

# ------------------------------------------------------------------
# Offsets
# ------------------------------------------------------------------
# The tree stage hangs each macro clock pin on a leaf buffer fed from the
# tree three buffer levels above the nearest flip-flop that launches into
# the macro. In this smaller block those levels are short, and at FF three
# pins came only 15 to 18 ps before their flip-flops, under the 20 ps that
# the write paths' hold asks for. A pin within 5 ps of that edge has its
# feed moved one tree level up.
set early_min 20.0
set margin    5.0

proc pin_of {iterm} {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc arrival {iterm} {
    get_property [pin_of $iterm] arrival_max_rise
}

proc driver_of {net} {
    set driver [$net getFirstOutput]
    expr {$driver eq "NULL" ? "" : [$driver getInst]}
}

proc launching_flops {macro clock_pin} {
    set clock_net [$clock_pin getNet]
    set pending {}
    foreach iterm [$macro getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ni [list NULL $clock_net] &&
            [[$iterm getMTerm] getName] ni {clk wclk rclk}} {
            lappend pending [$iterm getNet]
        }
    }
    set seen [dict create]
    set flops {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        set inst [driver_of $net]
        if {$inst eq ""} continue
        if {[[$inst getMaster] isSequential]} {
            if {[string match *DF* [[$inst getMaster] getName]]} {
                lappend flops $inst
            }
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend pending [$iterm getNet]
            }
        }
    }
    lsort -unique $flops
}

set report [open $out_dir/8_clock.rpt w]
puts $report [format "%-24s %-5s %10s  %s" macro pin offset_ps feed]
set moved 0
set touched {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk wclk rclk} || [$iterm getNet] eq "NULL"} continue
        set flops [launching_flops $inst $iterm]
        if {![llength $flops]} {
            error "c60_clock_eco: [$inst getName] [[$iterm getMTerm] getName] has no launching flip-flops"
        }
        set sum 0.0
        foreach flop $flops {
            set sum [expr {$sum + [arrival [$flop findITerm CLK]]}]
        }
        set offset [expr {[arrival $iterm] - $sum / [llength $flops]}]

        # macro pin <- leaf <- feed <- tree net <- tree buffer <- the net above
        set leaf [driver_of [$iterm getNet]]
        set feed [driver_of [[$leaf findITerm A] getNet]]
        if {![string match *_leaf* [$leaf getName]] || ![string match *_feed* [$feed getName]]} {
            error "c60_clock_eco: [$inst getName] is not fed through a leaf and a feed buffer"
        }
        set feed_input [$feed findITerm A]
        set feed_net   [$feed_input getNet]
        set action     kept
        if {-$offset < $early_min + $margin} {
            set above [driver_of $feed_net]
            if {$above eq "" || ![string match BUF* [[$above getMaster] getName]]} {
                error "c60_clock_eco: no tree buffer drives [$feed_net getName]"
            }
            set upper_net [[$above findITerm A] getNet]
            $feed_input disconnect
            $feed_input connect $upper_net
            lappend touched [$feed_net getName] [$upper_net getName]
            set action "moved from [$feed_net getName] to [$upper_net getName]"
            incr moved
        }
        puts $report [format "%-24s %-5s %10.1f  %s" [string map {.u_macro {}} [$inst getName]] \
            [[$iterm getMTerm] getName] $offset $action]
    }
}
close $report
puts "c60_clock_eco: $moved macro clock feeds moved one level up"

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------
# No cell moves. The nets that lost or gained a feed are routed again.
foreach name [lsort -unique $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

proc marker_count {report} {
    set text [read [set file [open $report]]]
    close $file
    regexp -all {violation type} $text
}

set markers $out_dir/8_clock.drc.rpt
detailed_route -output_drc $markers -bottom_routing_layer M2 -top_routing_layer M7
puts "c60_clock_eco: routing leaves [marker_count $markers] markers"
check_placement -verbose
check_supplies placed

run_hook eco_post
save_stage 8_clock
