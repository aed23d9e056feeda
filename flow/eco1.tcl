# ------------------------------------------------------------------
# eco1.tcl  Release 1.1 write protection on the 1.0 layout
# ------------------------------------------------------------------
# A hand patch: every object is found by name and connection, the 1.0
# cells stay locked in place, and only the nets that the patch touches are
# routed again.

set flow_corners {SS TT FF}
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage 7_eco
run_hook eco1_pre

set block [ord::get_db_block]
set db    [ord::get_db]

proc eco_note {text} {
    puts "eco1: $text"
}

proc master {name} {
    set found [$::db findMaster $name]
    if {$found eq "NULL"} {
        error "eco1: no cell $name in the libraries"
    }
    return $found
}

# The one instance whose name is the register's, as synthesis wrote it.
# The database keeps the brackets of a name escaped.
proc register {name} {
    set found {}
    foreach inst [$::block getInsts] {
        set inst_name [string map {\\ {}} [$inst getName]]
        if {[string first "$name\$" $inst_name] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco1: [llength $found] registers named $name"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco1: [$inst getName]/$pin is not connected"
    }
    return $net
}

# ------------------------------------------------------------------
# Start state
# ------------------------------------------------------------------
# Fill is taken out and put back around the new cells; every other cell
# of 7_eco is locked.
set start_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
    lappend start_cells [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
eco_note "[llength $start_cells] cells of 7_eco besides fill, each locked"

set new_cells {}
set touched   {}
set anchors   [dict create]

# A netlist cannot hold a cell and a net of one name.
proc check_name {name} {
    if {[$::block findInst $name] ne "NULL" || [$::block findNet $name] ne "NULL"} {
        error "eco1: $name is taken"
    }
}

proc add_cell {name cell pins} {
    check_name $name
    set inst [odb::dbInst_create $::block [master $cell] $name]
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
        lappend ::touched [$net getName]
    }
    lappend ::new_cells $inst
    return $inst
}

proc add_net {name} {
    check_name $name
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    return $net
}

proc move_load {iterm net} {
    lappend ::touched [[$iterm getNet] getName] [$net getName]
    $iterm disconnect
    $iterm connect $net
}

proc register_qn {name} {
    pin_net [register $name] QN
}

# The copy of a net, through non-inverting buffers, whose driver is
# nearest to a cell
proc nearest_copy {net target} {
    set box   [$target getBBox]
    set x     [$box xMin]
    set y     [$box yMin]
    set best  $net
    set best_distance inf
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        set driver [$current getFirstOutput]
        if {$driver ne "NULL"} {
            set driver_box [[$driver getInst] getBBox]
            set distance [expr {abs([$driver_box xMin] - $x) + abs([$driver_box yMin] - $y)}]
            if {$distance < $best_distance} {
                set best $current
                set best_distance $distance
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} continue
            lappend queue [pin_net [$iterm getInst] Y]
        }
    }
    return $best
}

# ------------------------------------------------------------------
# apb_pprot[1] port buffer
# ------------------------------------------------------------------
# The pin was unread in 1.0 and has no buffer and no wire. It gets the
# same buffer as apb_pwrite, whose buffer's output also feeds the patch.
set pwrite_loads  [[$block findNet apb_pwrite] getITerms]
if {[llength $pwrite_loads] != 1} {
    error "eco1: apb_pwrite has [llength $pwrite_loads] loads, not its buffer alone"
}
set pwrite_buffer [[lindex $pwrite_loads 0] getInst]
set pwrite_net    [pin_net $pwrite_buffer Y]
set pprot_pin_net [$block findNet {apb_pprot[1]}]
if {[llength [$pprot_pin_net getITerms]]} {
    error "eco1: apb_pprot\[1\] already has loads"
}
set pprot_net [add_net eco1_pprot1]
add_cell eco1_pprot1_port [[$pwrite_buffer getMaster] getName] [list A $pprot_pin_net Y $pprot_net]

# ------------------------------------------------------------------
# APB bridge
# ------------------------------------------------------------------
# The core reset status of the APB side becomes the refusal condition:
# that status or a non-secure write. Its flip-flop gives the inverse (QN),
# so every functional load of QN moves to QN AND NOT(non-secure write);
# the scan link on QN stays.
set secure_net  [add_net eco1_secure]
add_cell eco1_secure_write NAND2x1_ASAP7_75t_R [list A $pwrite_net B $pprot_net Y $secure_net]

set status_reg  [register u_bridge.u_core_reset_sync.stage\[1\]]
set status_net  [pin_net $status_reg QN]
set allowed_net [add_net eco1_allowed]
set moved 0
foreach iterm [$status_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[$iterm getMTerm] getName] eq "SI"} continue
    move_load $iterm $allowed_net
    incr moved
}
if {$moved == 0} {
    error "eco1: the core reset status has no functional load"
}
add_cell eco1_allowed_and AND2x2_ASAP7_75t_R [list A $status_net B $secure_net Y $allowed_net]
eco_note "$moved loads of the core reset status now read the refusal condition"

# The request word is not staged for a non-secure write. The gate's
# enable also holds the APB reset, which opens the clock for the word's
# synchronous reset, so the non-secure term is masked by the reset too.
set request_gate  [$block findInst u_bridge.u_request_gate.u_icg]
set enable_iterm  [$request_gate findITerm ENA]
set enable_net    [$enable_iterm getNet]
set apb_running   [nearest_copy [register_qn u_apb_reset.reset_stage\[1\]] $request_gate]
set stage_net     [add_net eco1_stage_ok]
set staging_net   [add_net eco1_request_enable]
move_load $enable_iterm $staging_net
add_cell eco1_stage_allowed NAND3x1_ASAP7_75t_R [list A $pwrite_net B $pprot_net C $apb_running Y $stage_net]
add_cell eco1_request_enable_and AND2x2_ASAP7_75t_R [list A $enable_net B $stage_net Y $staging_net]
eco_note "the request gate takes the APB reset from [$apb_running getName]"

# ------------------------------------------------------------------
# ID register
# ------------------------------------------------------------------
# ID goes from 0x53494301 to 0x53494302. The read-data mux selects ID on
# a valid read at word 0 when no bank or weight read is pending, and the
# decode gives no error there. That term is taken out of bit 0 and, gated
# by the core reset, put into bit 1. Both bits' old next states arrive
# late from the mux, so each takes one gate, placed at its flip-flop; the
# term itself is ready early from registers.
set word_nets {}
for {set bit 0} {$bit < 10} {incr bit} {
    lappend word_nets [register_qn u_core.u_regs.request_word\[$bit\]]
}
set word_low  [add_net eco1_word_low]
set word_high [add_net eco1_word_high]
set idle      [add_net eco1_idle]
set valid     [add_net eco1_valid]
set not_id    [add_net eco1_not_id]
set id        [add_net eco1_id]
add_cell eco1_id_word_low AND5x1_ASAP7_75t_R \
    [list A [lindex $word_nets 0] B [lindex $word_nets 1] C [lindex $word_nets 2] \
          D [lindex $word_nets 3] E [lindex $word_nets 4] Y $word_low]
add_cell eco1_id_word_high AND5x1_ASAP7_75t_R \
    [list A [lindex $word_nets 5] B [lindex $word_nets 6] C [lindex $word_nets 7] \
          D [lindex $word_nets 8] E [lindex $word_nets 9] Y $word_high]
add_cell eco1_id_idle AND3x1_ASAP7_75t_R \
    [list A [register_qn u_core.u_regs.request_write] B [register_qn u_core.u_regs.bank_read_pipe\[2\]] \
          C [register_qn u_core.u_regs.weight_pending] Y $idle]
add_cell eco1_id_valid INVx1_ASAP7_75t_R [list A [register_qn u_core.u_regs.request_valid] Y $valid]
add_cell eco1_id_not_selected NAND4xp75_ASAP7_75t_R [list A $word_low B $word_high C $idle D $valid Y $not_id]
add_cell eco1_id_selected INVx1_ASAP7_75t_R [list A $not_id Y $id]

set bit0_reg [register u_core.u_regs.bus_read_data\[0\]]
set bit1_reg [register u_core.u_regs.bus_read_data\[1\]]
set bit0_old [pin_net $bit0_reg D]
set bit1_old [pin_net $bit1_reg D]
set bit0_new [add_net eco1_bit0_next]
set bit1_new [add_net eco1_bit1_next]
set running  [nearest_copy [register_qn u_core_reset.reset_stage\[1\]] $bit1_reg]
move_load [$bit0_reg findITerm D] $bit0_new
move_load [$bit1_reg findITerm D] $bit1_new
add_cell eco1_id_bit0 AND2x2_ASAP7_75t_SL [list A $bit0_old B $not_id Y $bit0_new]
add_cell eco1_id_bit1 AO21x2_ASAP7_75t_SL [list A1 $id A2 $running B $bit1_old Y $bit1_new]
dict set anchors eco1_id_bit0 $bit0_reg
dict set anchors eco1_id_bit1 $bit1_reg
eco_note "bit 1 takes the core reset from [$running getName]"
eco_note "[llength $new_cells] cells added for the function"

# ------------------------------------------------------------------
# Placement of new cells
# ------------------------------------------------------------------
# Each new cell starts at the mean of the cells it connects to, at its
# pin for the port buffer, or at the flip-flop it feeds where timing is
# short, and is legalized into the nearest free sites.
proc seed_places {cells} {
    foreach inst $cells {
        if {[dict exists $::anchors [$inst getName]]} {
            set box [[dict get $::anchors [$inst getName]] getBBox]
            $inst setLocation [$box xMin] [$box yMin]
            $inst setPlacementStatus PLACED
            continue
        }
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            foreach other [$net getITerms] {
                set cell [$other getInst]
                if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE"} continue
                set box [$cell getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
        if {![llength $xs]} {
            error "eco1: [$inst getName] has nothing placed to follow"
        }
        $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                          [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
        $inst setPlacementStatus PLACED
    }
}

# The port buffer follows only its pin, the others their logic, those
# placed first leading those that read them.
seed_places [lrange $new_cells 0 0]
seed_places [lrange $new_cells 1 end]
seed_places [lrange $new_cells 1 end]
remove_fillers
detailed_placement
foreach inst $new_cells {
    set box [$inst getBBox]
    eco_note [format "%-26s %-22s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
}

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------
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

proc marker_nets {report} {
    if {![file exists $report]} {
        return {}
    }
    set text [read [set file [open $report]]]
    close $file
    lmap {all name} [regexp -all -inline {net:(\S+)} $text] {set name}
}

# Fill goes back before routing, so that the router sees the decap
# cells' metal, as in the 1.0 flow.
proc route_touched {pass_name} {
    filler_placement $::fill_cells
    global_connect
    drop_wires $::touched
    set report $::out_dir/8_eco1.drc.rpt
    for {set pass 0} {$pass < 5} {incr pass} {
        detailed_route -output_drc $report -bottom_routing_layer M2 -top_routing_layer M7 -or_seed [expr {$pass + 1}]
        set left [marker_nets $report]
        eco_note "$pass_name: route pass $pass leaves [llength $left] nets with markers"
        if {![llength $left]} break
        drop_wires $left
    }
    set ::touched {}
    extract_routed $::out_dir/8_eco1.extracted.spef
}

route_touched function

# ------------------------------------------------------------------
# Hold on the new paths
# ------------------------------------------------------------------
# Only the ends behind the new cells are repaired, with the HB cell whose
# delay is nearest to what the end lacks. The margin is 1.0's ECO margin
# (13 ps) plus 2 ps, so that the new APB input lands above the block's
# worst hold at sign-off, which reads input hold up to 2.1 ps below this
# three-corner session.
set hold_margin 15.0
set delay_cells {HB1xp67_ASAP7_75t_R 12.0 HB2xp67_ASAP7_75t_R 20.0 HB3xp67_ASAP7_75t_R 28.0 HB4xp67_ASAP7_75t_R 36.0}

proc new_pins {} {
    set pins {}
    foreach inst $::new_cells {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            }
        }
    }
    return $pins
}

proc short_ends {} {
    set ends {}
    foreach path [find_timing_paths -path_delay min -through [new_pins] -slack_max $::hold_margin \
                      -group_path_count 10000 -endpoint_path_count 1] {
        dict set ends [get_full_name [get_property $path endpoint]] \
            [list [get_property $path endpoint] [get_property $path slack]]
    }
    return $ends
}

proc report_new_paths {label} {
    foreach kind {max min} {
        set paths [find_timing_paths -path_delay $kind -through [new_pins] -group_path_count 1]
        foreach path $paths {
            eco_note [format "%s: worst %s slack through new cells %.1f ps at %s" $label \
                [expr {$kind eq "max" ? "setup" : "hold"}] [get_property $path slack] \
                [get_full_name [get_property $path endpoint]]]
        }
    }
}

report_new_paths "after the patch"
set hold_cells 0
for {set round 0} {$round < 3} {incr round} {
    set ends [short_ends]
    if {![dict size $ends]} break
    dict for {name found} $ends {
        lassign $found end slack
        set need [expr {$hold_margin - $slack}]
        foreach {cell delay} $delay_cells {
            if {$delay >= $need} break
        }
        if {[get_property $end is_port]} {
            error "eco1: hold short at the output port $name"
        }
        set before [dict create]
        foreach inst [$block getInsts] {
            dict set before [$inst getName] 1
        }
        incr hold_cells
        insert_buffer -buffer_cell $cell -load_pins [list $end] \
            -buffer_name eco1_hold_cell -net_name eco1_hold_net
        set added [lmap inst [$block getInsts] {
            if {[dict exists $before [$inst getName]]} continue
            set inst
        }]
        if {[llength $added] != 1} {
            error "eco1: [llength $added] cells put in front of $name"
        }
        set inst [lindex $added 0]
        odb::dbStringProperty_create $inst hold_fix 8_eco1
        lappend new_cells $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend touched [[$iterm getNet] getName]
            }
        }
        eco_note [format "hold: %s before %s, %.1f ps short" $cell $name $need]
    }
    remove_fillers
    detailed_placement
    route_touched "hold round $round"
}
if {[dict size [short_ends]]} {
    eco_note "hold: [dict size [short_ends]] ends through new cells still under the margin"
}
report_new_paths "after hold repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ------------------------------------------------------------------
# Final checks
# ------------------------------------------------------------------
foreach name $start_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco1: $name of 7_eco is gone"
    }
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
foreach inst $new_cells {
    odb::dbStringProperty_create $inst eco 8_eco1
}
eco_note "[llength $new_cells] cells added, $hold_cells of them for hold"
check_placement -verbose
check_supplies placed

run_hook eco1_post
save_stage 8_eco1
