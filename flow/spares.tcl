# ------------------------------------------------------------------
# spares.tcl  Release 1.2 spare-cell islands on the 1.1 layout
# ------------------------------------------------------------------
# Every 1.1 cell stays locked. The spares go into free sites, each
# island's inputs tied low by its own tie cell and its outputs left open,
# and only the tie nets are new.

set flow_corners {SS TT FF}
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1

# Start and saved stage; a layout other than release 1.2's names its own
set spare_start [expr {[info exists ::env(SPARE_START)] ? $::env(SPARE_START) : "8_eco1"}]
set spare_stage [expr {[info exists ::env(SPARE_STAGE)] ? $::env(SPARE_STAGE) : "9_spare"}]
load_stage $spare_start
run_hook spares_pre

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc spare_note {text} {
    puts "spares: $text"
}

# ------------------------------------------------------------------
# Island contents
# ------------------------------------------------------------------
# Gates only, from the sizes synthesis may use and in the bulk's RVT. A
# later fix that needs a register is a base-layer change.
set island_mix {
    NAND2x1_ASAP7_75t_R  2
    NOR2x1_ASAP7_75t_R   2
    INVx1_ASAP7_75t_R    1
    INVx2_ASAP7_75t_R    1
    BUFx2_ASAP7_75t_R    2
    NAND3x1_ASAP7_75t_R  1
    NOR3x1_ASAP7_75t_R   1
    AOI21x1_ASAP7_75t_R  1
    OAI21x1_ASAP7_75t_R  1
    AOI22x1_ASAP7_75t_R  1
    OAI22x1_ASAP7_75t_R  1
    XOR2x2_ASAP7_75t_R   1
    BUFx4f_ASAP7_75t_R   1
}

# A core_clk fix beside its flip-flops closes only in SLVT at SS.
set fast_mix {
    NAND2x1_ASAP7_75t_SL 2
    NOR2x1_ASAP7_75t_SL  1
    INVx1_ASAP7_75t_SL   1
    AOI21x1_ASAP7_75t_SL 1
    BUFx2_ASAP7_75t_SL   1
}

set tie_master TIELOx1_ASAP7_75t_R

# Mixes per island: a group that serves few flip-flops gets one
set mixes_grid  1
set mixes_group 3
set mixes_small 2
set mixes_apb   3
set small_group 8

# ------------------------------------------------------------------
# Free space
# ------------------------------------------------------------------
# Macros with their halo and the blocked gaps between them are taken
# out; an island aims at the free point nearest its target.
set core_box [$block getCoreArea]
set core_x0  [expr {[$core_box xMin] / double($dbu)}]
set core_y0  [expr {[$core_box yMin] / double($dbu)}]
set core_x1  [expr {[$core_box xMax] / double($dbu)}]
set core_y1  [expr {[$core_box yMax] / double($dbu)}]

set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] / double($dbu) - $macro_halo - 1.0}] \
                           [expr {[$box yMin] / double($dbu) - $macro_halo - 1.0}] \
                           [expr {[$box xMax] / double($dbu) + $macro_halo + 1.0}] \
                           [expr {[$box yMax] / double($dbu) + $macro_halo + 1.0}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [expr {[$box xMin] / double($dbu) - 1.0}] [expr {[$box yMin] / double($dbu) - 1.0}] \
                           [expr {[$box xMax] / double($dbu) + 1.0}] [expr {[$box yMax] / double($dbu) + 1.0}]]
}

proc is_free {x y} {
    if {$x < $::core_x0 + 2.0 || $x > $::core_x1 - 2.0 || $y < $::core_y0 + 1.0 || $y > $::core_y1 - 1.0} {
        return 0
    }
    foreach box $::keepouts {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 0
        }
    }
    return 1
}

# Free points of a window on a 1 um lattice, nearest to its target first
proc free_points {x0 y0 x1 y1 x y} {
    set points {}
    for {set px [expr {ceil($x0)}]} {$px <= $x1} {set px [expr {$px + 1.0}]} {
        for {set py [expr {ceil($y0)}]} {$py <= $y1} {set py [expr {$py + 1.0}]} {
            if {[is_free $px $py]} {
                lappend points [list [expr {hypot($px - $x, $py - $y)}] $px $py]
            }
        }
    }
    return [lsort -real -index 0 $points]
}

# ------------------------------------------------------------------
# Grid islands
# ------------------------------------------------------------------
# Squares of about 25 um over the core. A square under a macro keeps an
# island only where a fifth of it is free.
set columns [expr {int(round(($core_x1 - $core_x0) / 25.0))}]
set rows    [expr {int(round(($core_y1 - $core_y0) / 25.0))}]
set pitch_x [expr {($core_x1 - $core_x0) / $columns}]
set pitch_y [expr {($core_y1 - $core_y0) / $rows}]
spare_note [format "grid of %d by %d squares, %.2f um by %.2f um" $columns $rows $pitch_x $pitch_y]

set islands {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x0 [expr {$core_x0 + $column * $pitch_x}]
        set y0 [expr {$core_y0 + $row * $pitch_y}]
        set x1 [expr {$x0 + $pitch_x}]
        set y1 [expr {$y0 + $pitch_y}]
        set points [free_points $x0 $y0 $x1 $y1 [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
        set lattice [expr {(floor($x1) - ceil($x0) + 1) * (floor($y1) - ceil($y0) + 1)}]
        if {[llength $points] < 0.2 * $lattice} {
            spare_note [format "square %d %d skipped, %.0f%% free" $column $row [expr {100.0 * [llength $points] / $lattice}]]
            continue
        }
        lassign [lindex $points 0] distance x y
        lappend islands [list grid_${column}_$row $x $y $mixes_grid 0]
    }
}

# ------------------------------------------------------------------
# Groups at each domain's control logic
# ------------------------------------------------------------------
# Control flip-flops are covered greedily: a group stands at the centre of
# the flip-flops within its radius of the best-covering one. The radius
# leaves room for the island to spread when it is legalized.
set control_registers {
    core {u_core.u_regs.bus_read_data u_core.u_regs.bus_ack u_core.u_regs.bus_error
          u_core.u_regs.request_valid u_core.u_regs.request_write u_core.u_regs.request_word
          u_core.u_regs.state u_core.u_solver.state u_core.u_solver.phase u_core.u_solver.pass_cycle
          u_core.u_solver.pass u_core.u_solver.pass_last u_core.u_solver.bin_cycle
          u_core.u_solver.tap_cycle u_core.u_solver.full_passes u_core.u_solver.done}
    smp  {u_capture.armed u_capture.running u_capture.finished u_capture.done_flip
          u_capture.cap_done_toggle u_capture.sample_count u_capture.write_address u_capture.settle
          u_capture.since_strobe u_capture.request_toggle_seen u_tap_out.announce u_tap_out.slot
          u_tap_out.tap_strobe u_tap_out.update_pending u_tap_out.update_toggle_seen}
    apb  {u_bridge.state u_bridge.ready u_bridge.apb_pslverr u_bridge.request_toggle}
}
set cover_radius {core 7.0 smp 9.0 apb 9.0}

# Flip-flop names are the register's, then a bit index or the cell suffix.
proc register_base {name} {
    set name [string map {\\ {}} $name]
    regsub {\$.*$} $name {} name
    regsub {\[[0-9]+\]$} $name {} name
    return $name
}

set flops [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    dict lappend flops [register_base [$inst getName]] \
        [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

foreach {domain registers} $control_registers {
    set uncovered {}
    foreach register $registers {
        if {![dict exists $flops $register]} {
            error "spares: no flip-flop of $register"
        }
        lappend uncovered {*}[dict get $flops $register]
    }
    set radius [dict get $cover_radius $domain]
    set group 0
    while {[llength $uncovered]} {
        set best {}
        foreach seed $uncovered {
            lassign $seed sx sy
            set near [lmap point $uncovered {
                lassign $point px py
                if {hypot($px - $sx, $py - $sy) > $radius} continue
                set point
            }]
            if {[llength $near] > [llength $best]} {
                set best $near
            }
        }
        set cx [expr {[tcl::mathop::+ {*}[lmap point $best {lindex $point 0}]] / [llength $best]}]
        set cy [expr {[tcl::mathop::+ {*}[lmap point $best {lindex $point 1}]] / [llength $best]}]
        set uncovered [lmap point $uncovered {
            if {$point in $best} continue
            set point
        }]
        set points [free_points [expr {$cx - 8}] [expr {$cy - 8}] [expr {$cx + 8}] [expr {$cy + 8}] $cx $cy]
        if {![llength $points]} {
            error "spares: no free site near the $domain control flip-flops at $cx $cy"
        }
        lassign [lindex $points 0] distance x y
        incr group
        if {$domain eq "apb"} {
            set mixes $mixes_apb
        } elseif {[llength $best] < $small_group} {
            set mixes $mixes_small
        } else {
            set mixes $mixes_group
        }
        lappend islands [list $domain$group $x $y $mixes [expr {$domain eq "core"}]]
        spare_note [format "%s%d for %d control flip-flops, at %.1f %.1f" $domain $group [llength $best] $x $y]
    }
}

# A trial keeps the first few islands of each kind (SPARE_TRIAL islands).
if {[info exists ::env(SPARE_TRIAL)]} {
    set kept {}
    foreach kind {grid core smp apb} {
        lappend kept {*}[lrange [lsearch -all -inline -regexp $islands "^$kind"] 0 [expr {$::env(SPARE_TRIAL) - 1}]]
    }
    set islands $kept
    spare_note "trial with [llength $islands] islands"
}

# ------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------
# Fill goes out for legalization and back afterwards; every other 1.1
# cell is locked.
set start_cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
    incr start_cells
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
spare_note "$start_cells cells of $spare_start besides fill, each locked"

proc master {name} {
    set found [$::db findMaster $name]
    if {$found eq "NULL"} {
        error "spares: no cell $name in the libraries"
    }
    return $found
}

set spares {}
set spare_area 0.0
foreach island $islands {
    lassign $island name x y mixes fast
    set low [odb::dbNet_create $block spare_${name}_low]
    $low setSigType SIGNAL
    set tie [odb::dbInst_create $block [master $tie_master] spare_${name}_tie]
    [$tie findITerm L] connect $low
    set cells [list $tie]
    set contents {}
    for {set mix 0} {$mix < $mixes} {incr mix} {
        lappend contents {*}$island_mix
    }
    if {$fast} {
        lappend contents {*}$fast_mix
    }
    set index 0
    foreach {cell count} $contents {
        for {set copy 0} {$copy < $count} {incr copy} {
            set inst [odb::dbInst_create $block [master $cell] [format "spare_%s_%02d" $name $index]]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $low
                }
            }
            lappend cells $inst
            incr index
        }
    }
    foreach inst $cells {
        $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
        $inst setPlacementStatus PLACED
        set spare_area [expr {$spare_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu * $dbu)}]
        lappend spares $inst
    }
    spare_note [format "island %-10s %2d gates at %.1f %.1f" $name $index $x $y]
}
spare_note [format "%d islands, %d cells, %.1f um2" [llength $islands] [llength $spares] $spare_area]

remove_fillers
detailed_placement
foreach inst $spares {
    $inst setPlacementStatus PLACED
}
filler_placement $fill_cells
global_connect

# ------------------------------------------------------------------
# Tie nets
# ------------------------------------------------------------------
# Only the new tie nets have no wires, so they are all that the router
# routes; it may still move a neighbour's wire to make room.
proc marker_nets {report} {
    if {![file exists $report]} {
        return {}
    }
    set text [read [set file [open $report]]]
    close $file
    lmap {all name} [regexp -all -inline {net:(\S+)} $text] {set name}
}

set report $out_dir/$spare_stage.drc.rpt
for {set pass 0} {$pass < 5} {incr pass} {
    detailed_route -output_drc $report -bottom_routing_layer M2 -top_routing_layer M7 -or_seed [expr {$pass + 1}]
    set left [marker_nets $report]
    spare_note "route pass $pass leaves [llength $left] nets with markers"
    if {![llength $left]} break
    foreach name [lsort -unique $left] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
extract_routed $out_dir/$spare_stage.extracted.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ------------------------------------------------------------------
# Final checks
# ------------------------------------------------------------------
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
foreach inst $spares {
    odb::dbStringProperty_create $inst spare $spare_stage
}
check_placement -verbose
check_supplies placed

run_hook spares_post
save_stage $spare_stage
