# ------------------------------------------------------------------
# clock_report.tcl  Insertion, skew, macro offsets and clock slew
# ------------------------------------------------------------------
# Reads CHECK_DB at one corner (CORNER: SS, TT or FF) in one mode (MODE:
# func or shift), with the SPEF of that corner where SPEF names one, writes
# REPORT and exits 1 where a target is missed.

set flow_corners [list $::env(CORNER)]
source [file join [file dirname [info script]] .. flow setup.tcl]
set corner $::env(CORNER)
set mode   $::env(MODE)
set sdc    [mode_sdc $mode]
set ::clock_tree_built 1

load_libraries
read_db $::env(CHECK_DB)
read_constraints $sdc
load_wire_values
# Parasitics: sign-off's SPEF where given, else an extraction of a routed
# block, else estimates from the placement.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} elseif {$routed} {
    extract_routed [file rootname $::env(CHECK_DB)]_$corner.spef
} else {
    estimate_parasitics -placement
}

set block  [ord::get_db_block]
set faults {}

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------
set insertion_target 350.0
set insertion_spread 0.10
set skew_limit       80.0

# Macro clock window, in ps early, at every corner: hold of the write paths
# at FF sets the lower end, hold of the read paths at SS the upper end.
set macro_early_min  20.0
set macro_early_max  130.0

# The clock-path slew limit as the mode's constraints set it
# (a grade's file sources the 1.0 one, whose text then counts).
set slew_limit ""
set text [read [open $sdc]]
foreach sourced [regexp -all -inline {thirsk_sic_[a-z0-9_]+\.sdc} $text] {
    append text [read [open [file join [file dirname $sdc] $sourced]]]
}
regexp {set_max_transition\s+-clock_path\s+([0-9.]+)} $text all slew_limit

# ------------------------------------------------------------------
# Clock networks
# ------------------------------------------------------------------
# Each network is walked from its port through buffers, inverters and
# clock gates. Insertion counts without derates.
set_timing_derate -early 1.0
set_timing_derate -late  1.0

proc pin_of {iterm} {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc arrival {iterm} {
    get_property [pin_of $iterm] arrival_max_rise
}

set tree_pins  [dict create]
set flops_of   [dict create]
set macro_pins [dict create]
set domain_of  [dict create]
foreach clock {core_clk smp_clk apb_clk} {
    set pending [list [$block findNet $clock]]
    set seen [dict create]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            dict lappend tree_pins $clock $iterm
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
                lappend pending [[$inst findITerm Y] getNet]
            } elseif {[string match ICG* $cell]} {
                lappend pending [[$inst findITerm GCLK] getNet]
            } elseif {[[$inst getMaster] isBlock]} {
                dict lappend macro_pins $clock $iterm
            } elseif {[string match *DF* $cell]} {
                dict lappend flops_of $clock $iterm
                dict set domain_of $inst $clock
            }
        }
    }
}

# ------------------------------------------------------------------
# Insertion and skew
# ------------------------------------------------------------------
set report [open $::env(REPORT) w]
puts $report "Clock trees at $corner in $mode mode, from [file tail $::env(CHECK_DB)]"
puts $report ""
puts $report [format "%-9s %6s %9s %9s %9s %9s  %s" clock flops mean_ps min_ps max_ps skew_ps verdict]
set mean_of [dict create]
foreach clock {core_clk smp_clk apb_clk} {
    set arrivals [lmap iterm [dict get $flops_of $clock] {arrival $iterm}]
    set sum 0.0
    foreach value $arrivals {
        set sum [expr {$sum + $value}]
    }
    set mean [expr {$sum / [llength $arrivals]}]
    set low  [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    dict set mean_of $clock $mean
    set problems {}
    if {$high - $low > $skew_limit} {
        lappend problems [format "skew over %.0f ps" $skew_limit]
    }
    if {$corner eq "SS" && $clock ne "apb_clk" &&
        abs($mean - $insertion_target) > $insertion_spread * $insertion_target} {
        lappend problems [format "insertion off %.0f ps by over %.0f%%" $insertion_target [expr {100 * $insertion_spread}]]
    }
    foreach problem $problems {
        lappend faults "$clock $problem"
    }
    puts $report [format "%-9s %6d %9.1f %9.1f %9.1f %9.1f  %s" $clock [llength $arrivals] \
        $mean $low $high [expr {$high - $low}] [expr {[llength $problems] ? "FAIL [join $problems {, }]" : "ok"}]]
}

# ------------------------------------------------------------------
# Macro offsets
# ------------------------------------------------------------------
# A macro's offset is its clock pin's arrival less the mean arrival at the
# flip-flops of the same clock that launch into its inputs. Negative is
# early.
proc launching_flops {macro clock_pin clock} {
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
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential]} {
            if {[dict exists $::domain_of $inst] && [dict get $::domain_of $inst] eq $clock} {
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

puts $report ""
puts $report [format "Macro clock pins must be %.0f to %.0f ps early (offset %.0f to %.0f ps)." \
    $macro_early_min $macro_early_max -$macro_early_max -$macro_early_min]
puts $report [format "%-30s %-5s %-9s %6s %10s %10s %10s  %s" macro pin clock flops pin_ps flops_ps offset_ps verdict]
foreach clock {core_clk smp_clk} {
    if {![dict exists $macro_pins $clock]} continue
    foreach iterm [dict get $macro_pins $clock] {
        set macro [$iterm getInst]
        set flops [launching_flops $macro $iterm $clock]
        set pin_arrival [arrival $iterm]
        if {![llength $flops]} {
            lappend faults "[$macro getName] [[$iterm getMTerm] getName] has no launching flip-flops"
            continue
        }
        set sum 0.0
        foreach flop $flops {
            set sum [expr {$sum + [arrival [$flop findITerm CLK]]}]
        }
        set flop_arrival [expr {$sum / [llength $flops]}]
        set offset [expr {$pin_arrival - $flop_arrival}]
        set verdict ok
        if {-$offset < $macro_early_min || -$offset > $macro_early_max} {
            set verdict [format "FAIL not %.0f to %.0f ps early" $macro_early_min $macro_early_max]
            lappend faults [format "%s %s offset %.1f ps, not %.0f to %.0f ps early" [$macro getName] \
                [[$iterm getMTerm] getName] $offset $macro_early_min $macro_early_max]
        }
        puts $report [format "%-30s %-5s %-9s %6d %10.1f %10.1f %10.1f  %s" [string map {.u_macro ""} [$macro getName]] \
            [[$iterm getMTerm] getName] $clock [llength $flops] $pin_arrival $flop_arrival $offset $verdict]
    }
}

# ------------------------------------------------------------------
# Clock slew
# ------------------------------------------------------------------
# Every pin of every tree: buffer and gate pins, macro and register clock
# pins, against the constraints' clock-path limit.
set_timing_derate -early 0.95
set_timing_derate -late  1.05
puts $report ""
if {$slew_limit eq ""} {
    puts $report "No clock-path slew limit is set, so none is measured."
} else {
    puts $report [format "%-9s %6s %10s  %-50s %s" clock pins worst_ps pin verdict]
    foreach clock {core_clk smp_clk apb_clk} {
        set worst 0.0
        set worst_pin ""
        set over 0
        foreach iterm [dict get $tree_pins $clock] {
            set slew [get_property [pin_of $iterm] slew_max]
            if {$slew > $worst} {
                set worst $slew
                set worst_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
            if {$slew > $slew_limit} {
                incr over
            }
        }
        if {$over} {
            lappend faults "$clock: $over clock pins over $slew_limit ps, worst [format %.1f $worst] ps"
        }
        puts $report [format "%-9s %6d %10.1f  %-50s %s" $clock [llength [dict get $tree_pins $clock]] \
            $worst $worst_pin [expr {$over ? "FAIL $over over $slew_limit ps" : "ok"}]]
    }
}

puts $report ""
puts $report "[llength $faults] targets missed"
foreach fault $faults {
    puts $report "  $fault"
}
close $report
puts [read [open $::env(REPORT)]]
exit [expr {[llength $faults] ? 1 : 0}]
