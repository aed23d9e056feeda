# ------------------------------------------------------------------
# check_lef.tcl  Hand-off abstract against the final database
# ------------------------------------------------------------------

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set die   [$block getDieArea]
set faults {}
set lines  {}

# ------------------------------------------------------------------
# LEF reading
# ------------------------------------------------------------------
# pins: name -> {use USE shapes {{layer x0 y0 x1 y1} ..}}, in dbu
# obstructions: list of {layer x0 y0 x1 y1}
set input [open $::env(LEF)]
set pins [dict create]
set obstructions {}
set size {}
set pin ""
set in_obs 0
set layer ""
while {[gets $input line] >= 0} {
    if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line all width height]} {
        set size [list [expr {round($width * $dbu)}] [expr {round($height * $dbu)}]]
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line all pin]} {
        dict set pins $pin [dict create use "" shapes {}]
    } elseif {$pin ne "" && [regexp "^\\s*END\\s+[string map {\[ \\\[ \] \\\]} $pin]\\s*$" $line]} {
        set pin ""
    } elseif {$pin ne "" && [regexp {^\s*USE\s+(\S+)\s*;} $line all use]} {
        dict set pins $pin use $use
    } elseif {[regexp {^\s*OBS\s*$} $line]} {
        set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
        set in_obs 0
    } elseif {[regexp {^\s*LAYER\s+(\S+)} $line all layer]} {
    } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line all x0 y0 x1 y1]} {
        set shape [concat $layer [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]]
        if {$pin ne ""} {
            dict with pins $pin {
                lappend shapes $shape
            }
        } elseif {$in_obs} {
            lappend obstructions $shape
        }
    }
}
close $input

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------
if {$size ne [list [$die dx] [$die dy]]} {
    lappend faults "SIZE [join $size { by }] is not the die's [$die dx] by [$die dy] dbu"
}

# ------------------------------------------------------------------
# Signal pins by side
# ------------------------------------------------------------------
# A pin's side is the die edge that its shape touches. The sides of the
# port groups are those of the interface specification.
proc side_of {x0 y0 x1 y1} {
    set die $::die
    if {$x0 <= [$die xMin]} { return west }
    if {$x1 >= [$die xMax]} { return east }
    if {$y0 <= [$die yMin]} { return south }
    if {$y1 >= [$die yMax]} { return north }
    return inside
}

set planned_side {
    core_*  north
    smp_*   west
    rx_*    west
    txref_* west
    slot_*  west
    tap_*   west
    canc_*  east
    apb_*   south
    scan_*  south
}

set lef_count [dict create west 0 east 0 south 0 north 0 inside 0]
set db_count  [dict create west 0 east 0 south 0 north 0 inside 0]
set signals 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr signals
    set db_shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend db_shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set db_side [side_of {*}[lrange [lindex $db_shapes 0] 1 end]]
    dict incr db_count $db_side
    if {![dict exists $pins $name]} {
        lappend faults "$name is not in the LEF"
        continue
    }
    set lef_shapes [dict get $pins $name shapes]
    if {[lsort $lef_shapes] ne [lsort $db_shapes]} {
        lappend faults "$name: LEF shapes $lef_shapes, database $db_shapes"
    }
    set lef_side [side_of {*}[lrange [lindex $lef_shapes 0] 1 end]]
    dict incr lef_count $lef_side
    set expected ""
    foreach {pattern side} $planned_side {
        if {[string match $pattern $name]} {
            set expected $side
            break
        }
    }
    if {$lef_side ne $expected} {
        lappend faults "$name is on the $lef_side side, not $expected"
    }
}
if {[dict size $pins] != $signals + 2} {
    lappend faults "the LEF has [dict size $pins] pins, the database $signals signals and two supplies"
}
lappend lines "Abstract [file tail $::env(LEF)] against [file tail $::env(CHECK_DB)]" ""
lappend lines [format "%-8s %6s %9s" side LEF database]
foreach side {north west south east inside} {
    lappend lines [format "%-8s %6d %9d" $side [dict get $lef_count $side] [dict get $db_count $side]]
}

# ------------------------------------------------------------------
# Supply pins
# ------------------------------------------------------------------
# Each rail's pin must hold exactly its block pins (the strap pieces under
# the bump landings) and its M8 and M9 straps, and no obstruction on the
# same layer may overlap them.
proc overlaps {a b} {
    lassign $a la ax0 ay0 ax1 ay1
    lassign $b lb bx0 by0 bx1 by1
    expr {$la eq $lb && $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

lappend lines ""
foreach {rail use} {VDD POWER VSS GROUND} {
    set net [$block findNet $rail]
    set expected {}
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend expected [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set landing_count [llength $expected]
    set strap_count [dict create M8 0 M9 0]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer ni {M8 M9}} continue
            lappend expected [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            dict incr strap_count $layer
        }
    }
    if {![dict exists $pins $rail]} {
        lappend faults "$rail is not in the LEF"
        continue
    }
    if {[dict get $pins $rail use] ne $use} {
        lappend faults "$rail has USE [dict get $pins $rail use], not $use"
    }
    set shapes [dict get $pins $rail shapes]
    set missing {}
    foreach shape $expected {
        if {$shape ni $shapes} { lappend missing $shape }
    }
    set extra {}
    foreach shape $shapes {
        if {$shape ni $expected} { lappend extra $shape }
    }
    if {[llength $missing] || [llength $extra]} {
        lappend faults "$rail: [llength $missing] database shapes missing from the LEF, [llength $extra] LEF shapes not in the database"
    }
    set covered 0
    foreach shape $shapes {
        foreach obstruction $obstructions {
            if {[overlaps $shape $obstruction]} {
                incr covered
                break
            }
        }
    }
    if {$covered} {
        lappend faults "$rail: $covered pin shapes lie under an obstruction"
    }
    set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
    lappend lines [format "%s USE %s, layers %s, %d landing pieces, %d M8 and %d M9 straps, %d shapes match the database" \
        $rail [dict get $pins $rail use] [join $layers ,] $landing_count \
        [dict get $strap_count M8] [dict get $strap_count M9] [expr {[llength $shapes] - [llength $extra]}]]
}

lappend lines ""
set obstruction_layers [lsort -unique [lmap shape $obstructions {lindex $shape 0}]]
lappend lines "obstructions on [join $obstruction_layers { }]"
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    if {$layer ni $obstruction_layers} {
        lappend faults "no obstruction on $layer"
    }
}

lappend lines "" "[llength $faults] faults"
foreach fault $faults {
    lappend lines "  $fault"
}
set report [open $::env(REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
exit [expr {[llength $faults] ? 1 : 0}]
