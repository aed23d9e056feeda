# ------------------------------------------------------------------
# cell_report.tcl  Hold cells by cause and corner, and SLVT share
# ------------------------------------------------------------------
# With CORNER and MODE, reads CHECK_DB with the SPEF of that corner where
# SPEF names one and writes OUT_DIR/hold_CORNER_MODE.tsv. With SUMMARY=1,
# run by tclsh, reads every such file, writes OUT_DIR/hold.rpt and exits 1
# where the hold cells or the SLVT share are over their limits.

set report_dir $::env(OUT_DIR)

# ------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------
set hold_limit_pct 10.0
set slvt_limit_pct 25.0
set causes         {macro_pin scan_link crossing port other}
set plan_pct       {macro_pin 3.0 scan_link 2.0 crossing 1.0 port 1.0 other 3.0}
set corners        {SS TT FF}
set modes          {func shift}

if {[info exists ::env(SUMMARY)]} {
    # ------------------------------------------------------------------
    # Summary
    # ------------------------------------------------------------------
    # Each cell is counted once, under the corner where the ends that it
    # pads have the least hold slack, over both modes.
    set cell_area   [dict create]
    set cell_cause  [dict create]
    set binding     [dict create]
    set totals      {}
    foreach corner $corners {
        foreach mode $modes {
            set path $report_dir/hold_${corner}_$mode.tsv
            if {![file exists $path]} {
                puts "cell_report: no $path"
                exit 1
            }
            set input [open $path]
            while {[gets $input line] >= 0} {
                set fields [split $line \t]
                switch [lindex $fields 0] {
                    cells {
                        set totals [lrange $fields 1 end]
                    }
                    hold {
                        lassign $fields kind name master area cause slack
                        dict set cell_area  $name $area
                        dict set cell_cause $name $cause
                        if {$slack ne "" && (![dict exists $binding $name] || $slack < [lindex [dict get $binding $name] 1])} {
                            dict set binding $name [list $corner $slack]
                        }
                    }
                }
            }
            close $input
        }
    }
    lassign $totals cell_count std_area slvt_count
    set slvt_pct [expr {100.0 * $slvt_count / $cell_count}]

    set area_by [dict create]
    foreach cause $causes {
        foreach corner [concat $corners none] {
            dict set area_by $cause $corner 0.0
        }
    }
    dict for {name area} $cell_area {
        set cause  [dict get $cell_cause $name]
        set corner [expr {[dict exists $binding $name] ? [lindex [dict get $binding $name] 0] : "none"}]
        dict set area_by $cause $corner [expr {[dict get $area_by $cause $corner] + $area}]
    }

    set report [open $report_dir/hold.rpt w]
    puts $report "Hold-fixing cells of [file tail $::env(CHECK_DB)] against [format %.1f $std_area] um2 of standard cells"
    puts $report ""
    puts $report [format "%-10s %8s %8s %8s %8s %8s %8s %6s" cause SS_um2 TT_um2 FF_um2 none_um2 total_um2 share plan]
    set total 0.0
    foreach cause $causes {
        set sum 0.0
        set row [format "%-10s" $cause]
        foreach corner [concat $corners none] {
            set value [dict get $area_by $cause $corner]
            set sum [expr {$sum + $value}]
            append row [format " %8.1f" $value]
        }
        set total [expr {$total + $sum}]
        append row [format " %8.1f %7.2f%% %5.1f%%" $sum [expr {100.0 * $sum / $std_area}] [dict get $plan_pct $cause]]
        puts $report $row
    }
    set hold_pct [expr {100.0 * $total / $std_area}]
    puts $report [format "%-10s %44s %8.1f %7.2f%% %5.1f%%" total "" $total $hold_pct $hold_limit_pct]
    puts $report ""
    puts $report [format "%d hold cells; a cell counts under the corner where its ends have least hold slack, none where it pads no timed end" [dict size $cell_area]]
    puts $report [format "SLVT cells: %d of %d, %.1f%% against %.0f%%" $slvt_count $cell_count $slvt_pct $slvt_limit_pct]
    set faults {}
    if {$hold_pct > $hold_limit_pct} {
        lappend faults [format "hold cells are %.2f%% of the standard-cell area" $hold_pct]
    }
    if {$slvt_pct > $slvt_limit_pct} {
        lappend faults [format "SLVT cells are %.1f%% of the cells" $slvt_pct]
    }
    puts $report ""
    puts $report "[llength $faults] limits missed"
    foreach fault $faults {
        puts $report "  $fault"
    }
    close $report
    puts [read [open $report_dir/hold.rpt]]
    exit [expr {[llength $faults] ? 1 : 0}]
}

set flow_corners [list $::env(CORNER)]
source [file join [file dirname [info script]] .. flow setup.tcl]
set corner $::env(CORNER)
set mode   $::env(MODE)
set ::clock_tree_built 1

load_libraries
read_db $::env(CHECK_DB)
read_constraints [mode_sdc $mode]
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
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------
# Fill, decap and tap cells count as no standard cells.
proc is_physical {master} {
    expr {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} ||
          [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]}
}

proc is_hold_cell {inst} {
    expr {[odb::dbStringProperty_find $inst hold_fix] ne "NULL"}
}

proc is_buffer {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

set cell_count 0
set slvt_count 0
set std_area   0.0
set hold_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_physical $master]} continue
    incr cell_count
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt_count
    }
    set std_area [expr {$std_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[is_hold_cell $inst]} {
        lappend hold_cells $inst
    }
}

# ------------------------------------------------------------------
# Causes
# ------------------------------------------------------------------
# The domain of a register is the clock port behind its clock pin.
proc clock_domain {inst} {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL"} {
        return ""
    }
    set net [$pin getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set cell [$driver getInst]
        set input [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]
        set net [[$cell findITerm $input] getNet]
    }
    return ""
}

# The ends that a hold cell pads, past buffers and other hold cells:
# {kind pin} with kind one of register, macro, port
proc ends_of {inst} {
    set ends {}
    set pending {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend pending [$iterm getNet]
        }
    }
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach bterm [$net getBTerms] {
            lappend ends [list port [$bterm getName]]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[is_buffer $load]} {
                lappend pending [[$load findITerm Y] getNet]
            } elseif {[[$load getMaster] isBlock]} {
                lappend ends [list macro $iterm]
            } else {
                lappend ends [list register $iterm]
            }
        }
    }
    return $ends
}

# What drives a hold cell, behind buffers: {port NAME} or {inst INST}. The
# start of the hold path that the cell pads is taken where the timer has one.
proc source_of {inst} {
    set net "NULL"
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            break
        }
    }
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [list port [$bterm getName]]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return {}
        }
        if {![is_buffer [$driver getInst]]} {
            return [list inst [$driver getInst]]
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return {}
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc hold_slack {end} {
    lassign $end kind object
    if {$kind eq "port"} {
        set slack [get_property [get_ports $object] slack_min]
    } else {
        set slack [get_property [get_pins [pin_name $object]] slack_min]
    }
    expr {$slack eq "" || $slack eq "INF" || abs($slack) > 1e20 ? "" : $slack}
}

# The start of the worst hold path into an end: {port NAME} or {inst INST}
proc start_of {end} {
    lassign $end kind object
    if {$kind eq "port"} {
        return {}
    }
    set paths [find_timing_paths -to [get_pins [pin_name $object]] -path_delay min -group_path_count 1]
    if {![llength $paths]} {
        return {}
    }
    set start [get_property [lindex $paths 0] startpoint]
    if {[get_property $start is_port]} {
        return [list port [get_full_name $start]]
    }
    return [list inst [sta::sta_to_db_inst [get_cells -of_objects $start]]]
}

proc cause_of {inst ends} {
    set source [source_of $inst]
    foreach end $ends {
        set start [start_of $end]
        if {[llength $start]} {
            set source $start
            break
        }
    }
    set found other
    foreach end $ends {
        lassign $end kind object
        if {$kind eq "macro"} {
            return macro_pin
        }
        if {$kind eq "register"} {
            set pin  [[$object getMTerm] getName]
            set load [$object getInst]
            if {$pin eq "SI" || ($pin eq "D" && [string match DLL* [[$load getMaster] getName]])} {
                return scan_link
            }
        }
        if {$kind eq "port" || [lindex $source 0] eq "port"} {
            set found port
        } elseif {$found eq "other" && $kind eq "register" && [lindex $source 0] eq "inst" &&
                  [[[lindex $source 1] getMaster] isSequential]} {
            set from [clock_domain [lindex $source 1]]
            set to   [clock_domain [$object getInst]]
            if {$from ne "" && $to ne "" && $from ne $to} {
                set found crossing
            }
        }
    }
    return $found
}

# ------------------------------------------------------------------
# Table
# ------------------------------------------------------------------
file mkdir $report_dir
set output [open $report_dir/hold_${corner}_$mode.tsv w]
puts $output [join [list cells $cell_count $std_area $slvt_count] \t]
foreach inst $hold_cells {
    set ends  [ends_of $inst]
    set slack ""
    foreach end $ends {
        set value [hold_slack $end]
        if {$value ne "" && ($slack eq "" || $value < $slack)} {
            set slack $value
        }
    }
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    puts $output [join [list hold [$inst getName] [$master getName] [format %.4f $area] [cause_of $inst $ends] $slack] \t]
}
close $output
puts "cell_report: [llength $hold_cells] hold cells of $cell_count at $corner in $mode mode"
