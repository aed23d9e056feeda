# ------------------------------------------------------------------
# eco2.tcl  Release 1.3 metal-only ECO on the 1.2 spares
# ------------------------------------------------------------------
# Wires and vias only: spare pins are connected, their tie connections
# cut and the touched nets routed again. No cell is added, moved, resized
# or removed, fill included.

set flow_corners {SS TT FF}
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage 9_spare
run_hook eco2_pre

set block [ord::get_db_block]

proc eco_note {text} {
    puts "eco2: $text"
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco2: [$inst getName]/$pin is not connected"
    }
    return $net
}

proc find_cell {name master} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco2: no cell $name"
    }
    if {[[$inst getMaster] getName] ne $master} {
        error "eco2: $name is a [[$inst getMaster] getName], not a $master"
    }
    return $inst
}

# The one flip-flop whose name is the register's, as synthesis wrote it
proc register {name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string first "$name\$" [string map {\\ {}} [$inst getName]]] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco2: [llength $found] registers named $name"
    }
    return [lindex $found 0]
}

# ------------------------------------------------------------------
# Base
# ------------------------------------------------------------------
# Every cell's master, place and orientation, fill included, so that the
# end can show that none changed.
proc base_cells {} {
    set cells [dict create]
    foreach inst [$::block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}
set base [base_cells]
eco_note "[dict size $base] cells in 9_spare, fill included"

set touched {}

proc move_load {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend ::touched [$old getName]
        $iterm disconnect
    }
    $iterm connect $net
    lappend ::touched [$net getName]
}

# ------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------
# A spare is free while its inputs sit on its island's tie net and its
# outputs are open. Each use takes the free spare of the master nearest to
# where its inputs come from.
proc is_free_spare {inst} {
    if {![regexp {^spare_(.+)_[0-9]+$} [$inst getName] all island]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            return 0
        }
        if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ne "spare_${island}_low")} {
            return 0
        }
    }
    return 1
}

proc net_centre {nets} {
    set xs {}
    set ys {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

set used_spares {}
proc use_spare {island_pattern master output inputs} {
    lassign [net_centre [dict values $inputs]] x y
    set best NULL
    set best_distance inf
    foreach inst [$::block getInsts] {
        if {![string match "spare_${island_pattern}_*" [$inst getName]]} continue
        if {[[$inst getMaster] getName] ne $master || ![is_free_spare $inst]} continue
        set box [$inst getBBox]
        set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "eco2: no free $master left in islands $island_pattern"
    }
    dict for {pin net} $inputs {
        move_load [$best findITerm $pin] $net
    }
    [$best findITerm Y] connect $output
    lappend ::touched [$output getName]
    lappend ::used_spares $best
    eco_note [format "%-16s %-22s drives %s" [$best getName] $master [$output getName]]
    return $best
}

proc add_net {name} {
    if {[$::block findNet $name] ne "NULL" || [$::block findInst $name] ne "NULL"} {
        error "eco2: $name is taken"
    }
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    return $net
}

# ------------------------------------------------------------------
# Read-only write refusal
# ------------------------------------------------------------------
# 1.1 refuses a non-secure write through two gates that read apb_pprot[1]
# from its port buffer: the secure-write NAND2 and the staging NAND3. Both
# now read "non-secure, or a read-only word" instead.
set secure_gate [find_cell eco1_secure_write NAND2x1_ASAP7_75t_R]
set stage_gate  [find_cell eco1_stage_allowed NAND3x1_ASAP7_75t_R]
set pprot_net   [pin_net $secure_gate B]
if {[$pprot_net getName] ne "eco1_pprot1" || [pin_net $stage_gate B] ne $pprot_net} {
    error "eco2: the refusal gates do not read apb_pprot\[1\] on their B pins"
}
set pwrite_net [pin_net $secure_gate A]
if {[pin_net $stage_gate A] ne $pwrite_net} {
    error "eco2: the refusal gates read different apb_pwrite copies"
}

# Word address bits from the port buffers
set word {}
for {set bit 2} {$bit < 12} {incr bit} {
    set port_net [$block findNet "apb_paddr\[$bit\]"]
    set loads [$port_net getITerms]
    if {[llength $loads] != 1} {
        error "eco2: apb_paddr\[$bit\] has [llength $loads] loads, not its buffer alone"
    }
    lappend word [pin_net [[lindex $loads 0] getInst] Y]
}
proc w {bit} {
    lindex $::word $bit
}

# Refused words: 0x000-0x00F but the writable 0x002-0x008, 0x040-0x0FF and
# 0x200 up. The holes among them already complete with an error.
set n76     [add_net eco2_w76_zero]
set mid     [add_net eco2_w040_0ff]
set n98     [add_net eco2_w98_zero]
set n54     [add_net eco2_w54_zero]
set w00x_n  [add_net eco2_w00x_not]
set w00x    [add_net eco2_w00x]
set w31     [add_net eco2_w31_zero]
set w20     [add_net eco2_w20_zero]
set w3_n    [add_net eco2_w3_not]
set w9ab    [add_net eco2_w009_00f]
set low_n   [add_net eco2_wlow_not]
set other_n [add_net eco2_other_not]
set blocked [add_net eco2_blocked]

use_spare apb* NOR2x1_ASAP7_75t_R  $n76     [dict create A [w 7] B [w 6]]
use_spare apb* NOR2x1_ASAP7_75t_R  $mid     [dict create A [w 8] B $n76]
use_spare apb* NOR2x1_ASAP7_75t_R  $n98     [dict create A [w 9] B [w 8]]
use_spare apb* NOR2x1_ASAP7_75t_R  $n54     [dict create A [w 5] B [w 4]]
use_spare apb* NAND3x1_ASAP7_75t_R $w00x_n  [dict create A $n98 B $n76 C $n54]
use_spare apb* INVx1_ASAP7_75t_R   $w00x    [dict create A $w00x_n]
use_spare apb* NOR3x1_ASAP7_75t_R  $w31     [dict create A [w 3] B [w 2] C [w 1]]
use_spare apb* NOR3x1_ASAP7_75t_R  $w20     [dict create A [w 2] B [w 1] C [w 0]]
use_spare apb* INVx1_ASAP7_75t_R   $w3_n    [dict create A [w 3]]
use_spare apb* NOR2x1_ASAP7_75t_R  $w9ab    [dict create A $w3_n B $w20]
use_spare apb* OAI21x1_ASAP7_75t_R $low_n   [dict create A1 $w31 A2 $w9ab B $w00x]
use_spare apb* NOR3x1_ASAP7_75t_R  $other_n [dict create A $pprot_net B [w 9] C $mid]
use_spare apb* NAND2x1_ASAP7_75t_R $blocked [dict create A $other_n B $low_n]

move_load [$secure_gate findITerm B] $blocked
move_load [$stage_gate findITerm B] $blocked
eco_note "the refusal gates read [$blocked getName]"

# ------------------------------------------------------------------
# ID
# ------------------------------------------------------------------
# 1.1 clears read-data bit 0 for an ID read with one AND gate in front of
# the flip-flop. Its other input must be the ID select term, and the gate
# must be the flip-flop's only driver, before D goes back to the 1.0 mux.
set bit0_reg  [register u_core.u_regs.bus_read_data\[0\]]
set bit0_gate [find_cell eco1_id_bit0 AND2x2_ASAP7_75t_SL]
set bit0_next [pin_net $bit0_reg D]
if {[$bit0_next getName] ne "eco1_bit0_next" || [[$bit0_next getFirstOutput] getInst] ne $bit0_gate} {
    error "eco2: bus_read_data\[0\] is not driven by the 1.1 AND gate"
}
if {[[pin_net $bit0_gate B] getName] ne "eco1_not_id"} {
    error "eco2: the 1.1 AND gate does not take the ID select"
}
set bit0_mux [pin_net $bit0_gate A]
move_load [$bit0_reg findITerm D] $bit0_mux
eco_note "bus_read_data\[0\] takes [$bit0_mux getName] again, around [$bit0_gate getName]"

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------
# Only touched nets lose their wires. Nothing is placed, so fill stays.
proc drop_wires {names} {
    foreach name [lsort -unique $names] {
        set net [$::block findNet $name]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

proc marker_nets {report} {
    if {![file exists $report]} {
        return {}
    }
    set text [read [set file [open $report]]]
    close $file
    lmap {all name} [regexp -all -inline {net:(\S+)} $text] {set name}
}

proc route_touched {label} {
    drop_wires $::touched
    set report $::out_dir/10_eco2.drc.rpt
    for {set pass 0} {$pass < 5} {incr pass} {
        detailed_route -output_drc $report -bottom_routing_layer M2 -top_routing_layer M7 -or_seed [expr {$pass + 1}]
        set left [marker_nets $report]
        eco_note "$label: route pass $pass leaves [llength $left] nets with markers"
        if {![llength $left]} break
        drop_wires $left
    }
    set ::touched {}
    extract_routed $::out_dir/10_eco2.extracted.spef
}

route_touched function

# ------------------------------------------------------------------
# Timing of the new paths
# ------------------------------------------------------------------
proc new_pins {} {
    set pins {}
    foreach inst $::used_spares {
        lappend pins [get_pins "[$inst getName]/Y"]
    }
    return $pins
}

foreach kind {max min} {
    foreach path [find_timing_paths -path_delay $kind -through [new_pins] -group_path_count 1] {
        eco_note [format "worst %s slack through the decode %.1f ps at %s" \
            [expr {$kind eq "max" ? "setup" : "hold"}] [get_property $path slack] \
            [get_full_name [get_property $path endpoint]]]
    }
    foreach path [find_timing_paths -path_delay $kind -to [get_pins [$bit0_reg getName]/D] -group_path_count 1] {
        eco_note [format "worst %s slack at bus_read_data\[0\] %.1f ps" \
            [expr {$kind eq "max" ? "setup" : "hold"}] [get_property $path slack]]
    }
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ------------------------------------------------------------------
# Final checks
# ------------------------------------------------------------------
set after [base_cells]
if {[dict size $after] != [dict size $base]} {
    error "eco2: [dict size $base] cells before and [dict size $after] after"
}
dict for {name place} $base {
    if {![dict exists $after $name] || [dict get $after $name] ne $place} {
        error "eco2: $name changed from $place"
    }
}
foreach inst $used_spares {
    odb::dbStringProperty_create $inst eco 10_eco2
}
eco_note "[llength $used_spares] spares used; every cell keeps its master, place and orientation"
check_placement -verbose

run_hook eco2_post
save_stage 10_eco2
