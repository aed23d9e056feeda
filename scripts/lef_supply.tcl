# ------------------------------------------------------------------
# lef_supply.tcl  Supply mesh and bump landings into the abstract
# ------------------------------------------------------------------
# The router's abstract gives VDD and VSS only as the strap pieces under
# the bumps and covers M8 and M9 with one obstruction. This rewrites both
# supply pins with every M8 and M9 strap added, and cuts the straps out of
# the M8 and M9 obstructions so that the SoC's grid can join them.

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set mesh_layers {M8 M9}

proc um {value} {
    format %g [expr {double($value) / $::dbu}]
}

# ------------------------------------------------------------------
# Shapes from the database
# ------------------------------------------------------------------
# landings: rail -> {layer x0 y0 x1 y1} of the block's supply pins
# straps:   rail -> {layer x0 y0 x1 y1} of the special wires on M8 and M9
set landings [dict create]
set straps   [dict create]
foreach rail {VDD VSS} {
    set net [$block findNet $rail]
    dict set landings $rail {}
    dict set straps $rail {}
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                dict lappend landings $rail [list [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer ni $mesh_layers} continue
            dict lappend straps $rail [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {![llength [dict get $landings $rail]] || ![llength [dict get $straps $rail]]} {
        puts "lef_supply: no supply pins or straps of $rail in the database"
        exit 1
    }
}

# ------------------------------------------------------------------
# Rectangle difference
# ------------------------------------------------------------------
# Pieces of {x0 y0 x1 y1} outside every rectangle of cuts, in dbu
proc subtract {rect cuts} {
    set pieces [list $rect]
    foreach cut $cuts {
        lassign $cut cx0 cy0 cx1 cy1
        set next {}
        foreach piece $pieces {
            lassign $piece x0 y0 x1 y1
            if {$cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0} {
                lappend next $piece
                continue
            }
            if {$cx0 > $x0} { lappend next [list $x0 $y0 $cx0 $y1] }
            if {$cx1 < $x1} { lappend next [list $cx1 $y0 $x1 $y1] }
            set mx0 [expr {max($x0, $cx0)}]
            set mx1 [expr {min($x1, $cx1)}]
            if {$cy0 > $y0} { lappend next [list $mx0 $y0 $mx1 $cy0] }
            if {$cy1 < $y1} { lappend next [list $mx0 $cy1 $mx1 $y1] }
        }
        set pieces $next
    }
    return $pieces
}

# ------------------------------------------------------------------
# Supply pins
# ------------------------------------------------------------------
proc rect_line {shape} {
    lassign $shape layer x0 y0 x1 y1
    return "        RECT  [um $x0] [um $y0] [um $x1] [um $y1] ;"
}

proc supply_pin {rail} {
    set lines [list "  PIN $rail" "    DIRECTION INOUT ;" \
        "    USE [expr {$rail eq "VDD" ? "POWER" : "GROUND"}] ;"]
    foreach shape [dict get $::landings $rail] {
        lappend lines "    PORT" "      LAYER [lindex $shape 0] ;" [rect_line $shape] "    END"
    }
    lappend lines "    PORT"
    foreach layer $::mesh_layers {
        lappend lines "      LAYER $layer ;"
        foreach shape [dict get $::straps $rail] {
            if {[lindex $shape 0] eq $layer} {
                lappend lines [rect_line $shape]
            }
        }
    }
    lappend lines "    END" "  END $rail"
    return $lines
}

# Every strap of either rail, by layer, in dbu
set cuts_by_layer [dict create]
foreach rail {VDD VSS} {
    foreach shape [concat [dict get $straps $rail] [dict get $landings $rail]] {
        dict lappend cuts_by_layer [lindex $shape 0] [lrange $shape 1 end]
    }
}

# ------------------------------------------------------------------
# Rewrite
# ------------------------------------------------------------------
# The abstract's own supply pins are dropped and the new ones go before
# OBS. Inside OBS, each M8 and M9 rectangle loses the straps' area.
set input [open $::env(LEF_IN)]
set text  [split [read $input] \n]
close $input

set output [open $::env(LEF_OUT) w]
set skipping ""
set layer ""
set in_obs 0
set written 0
set obs_kept 0
foreach line $text {
    if {$skipping ne ""} {
        if {[regexp "^\\s*END $skipping\\s*$" $line]} {
            set skipping ""
        }
        continue
    }
    if {[regexp {^\s*PIN (VDD|VSS)\s*$} $line all rail]} {
        set skipping $rail
        continue
    }
    if {[regexp {^\s*OBS\s*$} $line]} {
        foreach rail {VDD VSS} {
            puts $output [join [supply_pin $rail] \n]
        }
        set written 1
        set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
        set in_obs 0
    } elseif {$in_obs && [regexp {^\s*LAYER (\S+)} $line all layer]} {
    } elseif {$in_obs && $layer in $mesh_layers &&
              [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line all x0 y0 x1 y1]} {
        set rect [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
        foreach piece [subtract $rect [dict get $cuts_by_layer $layer]] {
            lassign $piece px0 py0 px1 py1
            puts $output "     RECT  [um $px0] [um $py0] [um $px1] [um $py1] ;"
            incr obs_kept
        }
        continue
    }
    puts $output $line
}
close $output

if {!$written} {
    puts "lef_supply: $::env(LEF_IN) has no OBS section to place the supply pins before"
    exit 1
}
foreach rail {VDD VSS} {
    puts [format "lef_supply: %s %d landing pieces, %d M8 and M9 straps" $rail \
        [llength [dict get $landings $rail]] [llength [dict get $straps $rail]]]
}
puts "lef_supply: $obs_kept M8 and M9 obstruction pieces left between the straps"
