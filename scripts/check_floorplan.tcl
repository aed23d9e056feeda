# ------------------------------------------------------------------
# check_floorplan.tcl  Floorplan and scan rules on a placed block
# ------------------------------------------------------------------
# Reads the database named by CHECK_DB and the flow's settings, prints one
# line per rule and exits 1 if any rule fails.

source [file join [file dirname [info script]] .. flow setup.tcl]
load_libraries
read_db $::env(CHECK_DB)

set block  [ord::get_db_block]
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set die    [$block getDieArea]
set core   [$block getCoreArea]
set faults 0

proc um {value} {
    expr {double($value) / $::dbu}
}

proc verdict {rule problems {detail ""}} {
    if {[llength $problems]} {
        puts [format "FAIL %-16s %s" $rule [join [lrange $problems 0 4] {; }]]
        incr ::faults
    } else {
        puts [format "ok   %-16s %s" $rule $detail]
    }
}

# ------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------
set core_box    [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
set die_box     [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
set placed_width  [um [$core dx]]
set placed_height [um [$core dy]]
set problems {}
if {abs($placed_width / $placed_height - 2.0) > 0.01} {
    lappend problems [format "core is %.2f x %.2f um, not twice as wide as high" $placed_width $placed_height]
}
if {abs($placed_width - $core_width) > 0.001 || abs($placed_height - $core_height) > 0.001} {
    lappend problems [format "core is %.2f x %.2f um, not the fixed outline" $placed_width $placed_height]
}
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER} &&
              ![regexp {^(FILLER|DECAP)} [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set placed_util [expr {100.0 * ($cell_area + $macro_area) / ($placed_width * $placed_height)}]
set outline_file [file join [file dirname $::env(CHECK_DB)] outline.rpt]
if {![file exists $outline_file]} {
    lappend problems "no $outline_file"
} else {
    set outline [open $outline_file]
    set floorplan_util [lindex [regexp -inline -line {^utilization_pct\s+(\S+)} [read $outline]] 1]
    close $outline
    # The outline is fixed at the RTL freeze: its utilization lies in the
    # window of the specification, section 8.1.
    lassign $util_window util_low util_high
    if {$floorplan_util eq "" || $floorplan_util < $util_low || $floorplan_util > $util_high} {
        lappend problems "floorplan utilization $floorplan_util%, outside $util_low% to $util_high%"
    }
}
set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
lassign $die_area_window die_low die_high
if {$die_area < $die_low || $die_area > $die_high} {
    lappend problems [format "die area %.0f um2, outside %s to %s um2" $die_area $die_low $die_high]
}
if {$placed_util > 100.0 * $target_util + 10.0} {
    lappend problems [format "placed utilization %.1f%% is over %.0f%%" $placed_util [expr {100.0 * $target_util + 10.0}]]
}
verdict utilization $problems [format "core %.2f x %.2f um, die %.0f um2, floorplan %s%%, placed %.1f%%" \
    $placed_width $placed_height $die_area $floorplan_util $placed_util]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

proc box_of {object} {
    set box [$object getBBox]
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# The side of a macro on which its signal pins lie
proc pin_side {inst} {
    lassign [box_of $inst] x0 y0 x1 y1
    set sums {west 0 east 0 south 0 north 0}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        foreach geometry [$iterm getGeometries] {
            set shape [lindex $geometry end]
            set x [expr {([um [$shape xMin]] + [um [$shape xMax]]) / 2}]
            set y [expr {([um [$shape yMin]] + [um [$shape yMax]]) / 2}]
            set near [dict create west [expr {$x - $x0}] east [expr {$x1 - $x}] south [expr {$y - $y0}] north [expr {$y1 - $y}]]
            set side [lindex [lsort -stride 2 -index 1 -real $near] 0]
            dict incr sums $side
        }
    }
    lindex [lsort -stride 2 -index 1 -integer -decreasing $sums] 0
}

# The open space in front of one side of a box, up to the next macro or the
# core edge, over the span that both share: {gap x0 y0 x1 y1}
proc space_beside {box side} {
    lassign $box x0 y0 x1 y1
    lassign $::core_box cx0 cy0 cx1 cy1
    switch $side {
        east  { set found [list $cx1 $y0 $y1] }
        west  { set found [list $cx0 $y0 $y1] }
        north { set found [list $cy1 $x0 $x1] }
        south { set found [list $cy0 $x0 $x1] }
    }
    foreach other $::macros {
        lassign [box_of $other] ox0 oy0 ox1 oy1
        if {[list $ox0 $oy0 $ox1 $oy1] eq $box} continue
        set limit [lindex $found 0]
        set across_y [list [expr {max($y0, $oy0)}] [expr {min($y1, $oy1)}]]
        set across_x [list [expr {max($x0, $ox0)}] [expr {min($x1, $ox1)}]]
        switch $side {
            east  { if {$oy0 < $y1 && $oy1 > $y0 && $ox0 >= $x1 && $ox0 < $limit} { set found [list $ox0 {*}$across_y] } }
            west  { if {$oy0 < $y1 && $oy1 > $y0 && $ox1 <= $x0 && $ox1 > $limit} { set found [list $ox1 {*}$across_y] } }
            north { if {$ox0 < $x1 && $ox1 > $x0 && $oy0 >= $y1 && $oy0 < $limit} { set found [list $oy0 {*}$across_x] } }
            south { if {$ox0 < $x1 && $ox1 > $x0 && $oy1 <= $y0 && $oy1 > $limit} { set found [list $oy1 {*}$across_x] } }
        }
    }
    lassign $found limit low high
    switch $side {
        east  { list [expr {$limit - $x1}] $x1 $low $limit $high }
        west  { list [expr {$x0 - $limit}] $limit $low $x0 $high }
        north { list [expr {$limit - $y1}] $low $y1 $high $limit }
        south { list [expr {$y0 - $limit}] $low $limit $high $y0 }
    }
}

set problems {}
foreach inst $macros {
    set name [$inst getName]
    if {[$inst getOrient] ni {R0 MY}} {
        lappend problems "$name is turned [$inst getOrient]"
    }
    lassign [box_of $inst] x0 y0 x1 y1
    lassign $core_box cx0 cy0 cx1 cy1
    if {$x0 < $cx0 || $y0 < $cy0 || $x1 > $cx1 || $y1 > $cy1} {
        lappend problems "$name leaves the core"
    }
    set side [pin_side $inst]
    if {$side ni {west east}} {
        lappend problems "$name has its pins on the $side side"
    }
    if {[lindex [space_beside [box_of $inst] $side] 0] < $min_channel} {
        lappend problems "$name faces a gap under $min_channel um with its pins ($side)"
    }
}
verdict macros $problems "[llength $macros] macros, R0 or MY, pins towards the logic"

# ------------------------------------------------------------------
# Channels and keep-outs
# ------------------------------------------------------------------
# No cell may stand in a gap narrower than the least channel, nor inside a
# macro's halo. Fill and decap cells, which close the rows, may.
set cells {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
        lappend cells [box_of $inst] [$inst getName]
    }
}

proc cells_in {x0 y0 x1 y1} {
    set found {}
    foreach {box name} $::cells {
        lassign $box bx0 by0 bx1 by1
        if {$bx0 < $x1 - 0.001 && $bx1 > $x0 + 0.001 && $by0 < $y1 - 0.001 && $by1 > $y0 + 0.001} {
            lappend found $name
        }
    }
    return $found
}

set problems {}
set narrow 0
foreach inst $macros {
    foreach side {west east south north} {
        lassign [space_beside [box_of $inst] $side] gap x0 y0 x1 y1
        if {$gap > 0.001 && $gap < $min_channel} {
            incr narrow
            set inside [cells_in $x0 $y0 $x1 $y1]
            if {[llength $inside]} {
                lappend problems [format "%d cells in the %.2f um gap %s of %s, such as %s" \
                    [llength $inside] $gap $side [$inst getName] [lindex $inside 0]]
            }
        }
    }
    lassign [box_of $inst] x0 y0 x1 y1
    set inside [cells_in [expr {$x0 - $macro_halo + 0.01}] [expr {$y0 - $macro_halo + 0.01}] \
                         [expr {$x1 + $macro_halo - 0.01}] [expr {$y1 + $macro_halo - 0.01}]]
    if {[llength $inside]} {
        lappend problems "[llength $inside] cells in the halo of [$inst getName], such as [lindex $inside 0]"
    }
}
verdict channels $problems "$narrow narrow gaps, all empty; halos empty"

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------
set port_sides {
    core_clk north  core_rst_n north
    smp_clk west    smp_rst_n west     rx_iq* west     txref_iq* west
    rx_valid west   txref_valid west   slot_sync west  tap_code* west
    tap_strobe west canc_iq* east      canc_valid east
    apb_* south     scan_* south
}
lassign $die_box dx0 dy0 dx1 dy1
set problems {}
set counted 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set want ""
    foreach {pattern side} $port_sides {
        if {[string match $pattern $name]} {
            set want $side
            break
        }
    }
    lassign [box_of $bterm] x0 y0 x1 y1
    set reach [dict create west [expr {$x0 - $dx0}] east [expr {$dx1 - $x1}] south [expr {$y0 - $dy0}] north [expr {$dy1 - $y1}]]
    lassign [lsort -stride 2 -index 1 -real $reach] have distance
    if {$distance > 0.5} {
        set have inside
    }
    if {$want eq ""} {
        lappend problems "$name has no side in the port table"
    } elseif {$have ne $want} {
        lappend problems "$name is on the $have side, not $want"
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > 7} {
                lappend problems "$name has a pin on [[$box getTechLayer] getName]"
            }
        }
    }
    incr counted
}
verdict pins $problems "$counted ports on their sides"

# ------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------
set problems {}
lassign [split $signal_layers -] low high
if {[[[ord::get_db_tech] findLayer $high] getRoutingLevel] > 7} {
    lappend problems "the flow routes signals up to $high"
}
# The wires are read from the stage's DEF, whose NETS section holds the
# signal routing segment by segment.
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    set def_file [file rootname $::env(CHECK_DB)].def
    if {![file exists $def_file]} {
        lappend problems "no $def_file to read the wires from"
    } else {
        set input [open $def_file]
        set in_nets 0
        set name ""
        while {[gets $input line] >= 0} {
            if {[string match "NETS *" $line]} {
                set in_nets 1
            } elseif {[string match "END NETS*" $line]} {
                break
            } elseif {$in_nets} {
                regexp {^\s*- (\S+)} $line all name
                if {[regexp {(ROUTED|NEW) (M8|M9) } $line all kind layer]} {
                    lappend problems "$name is routed on $layer"
                }
            }
        }
        close $input
    }
}
verdict layers $problems "signals on $signal_layers"

# ------------------------------------------------------------------
# Bumps
# ------------------------------------------------------------------
# The sign-off configuration feeds each rail at points that must lie on
# that rail's supply pins, the M9 strap under each bump.
set problems {}
# A block of its own outline names its configuration (signoff_config);
# the releases and the grade use that of their constraints.
set config_name [expr {[info exists signoff_config] ? $signoff_config : $constraint_prefix}]
set config [open [file join $project_dir signoff ${config_name}.toml]]
set text [read $config]
close $config
set points 0
foreach rail {VDD VSS} {
    set pins {}
    set bterm [$block findBTerm $rail]
    if {$bterm ne "NULL"} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend pins [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
            }
        }
    }
    set start [string first "sources.$rail = \[" $text]
    set end   [string first "\n\]" $text $start]
    if {$start < 0 || $end < 0} {
        lappend problems "no sources for $rail in the sign-off configuration"
        continue
    }
    set list [string range $text $start $end]
    set fed {}
    foreach {all x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $list] {
        incr points
        set on ""
        foreach pin $pins {
            lassign $pin x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                set on $pin
            }
        }
        if {$on eq ""} {
            lappend problems "$rail source at $x $y is on no $rail pin"
        } else {
            dict set fed $on 1
        }
    }
    if {[dict size $fed] != [llength $pins]} {
        lappend problems "[expr {[llength $pins] - [dict size $fed]}] $rail bumps have no source"
    }
}
verdict bumps $problems "$points sources, each on a bump of its rail"

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------
# Every flip-flop but the reset synchronizer stages is a scan flip-flop with
# its SE driven from scan_en through buffers and inverter pairs alone. Until the chains are
# stitched, each SI holds its own QN.
proc driven_by_port {net port} {
    if {$net eq "NULL"} {
        return 0
    }
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} {
                return [expr {!$inverted}]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set cell [[[$driver getInst] getMaster] getName]
        if {[string match INV* $cell]} {
            set inverted [expr {!$inverted}]
        } elseif {![string match BUF* $cell] && ![string match HB* $cell]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

# The cell that drives a net, behind buffers and inverters
proc source_cell {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        if {![string match BUF* $cell] && ![string match INV* $cell] && ![string match HB* $cell]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

set problems {}
set scan 0
set exempt 0
set own_loop 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    if {[string match ICG* [$master getName]] || [string match DLL* [$master getName]]} continue
    set name [$inst getName]
    set is_exempt 0
    foreach pattern $scan_exempt {
        if {[string match $pattern $name]} {
            set is_exempt 1
        }
    }
    set is_scan [string match {SDF*} [$master getName]]
    if {$is_exempt} {
        incr exempt
        if {$is_scan} {
            lappend problems "$name is a reset synchronizer stage but scanned"
        }
        continue
    }
    if {!$is_scan} {
        lappend problems "$name is [$master getName], not a scan flip-flop"
        continue
    }
    incr scan
    if {![driven_by_port [[$inst findITerm SE] getNet] scan_en]} {
        lappend problems "$name has SE off scan_en"
    }
    set scan_input [[$inst findITerm SI] getNet]
    if {$scan_input eq "NULL"} {
        lappend problems "$name has SI open"
    } elseif {[source_cell $scan_input] eq $inst} {
        incr own_loop
    }
}
verdict scan $problems "$scan scan flip-flops, $exempt reset synchronizer stages, $own_loop SI on their own QN"

# ------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------
# Once stitched, each scan_out[i] leads back to scan_in[i] through every
# flip-flop of its chain. Chains hold all scan flip-flops, are equal within
# 5%, change domain at most once and only through a lockup latch clocked by
# the launching domain, and end on no synchronizer's first stage.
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

# Whether a net comes from a port, behind buffers such as the port's own
proc reaches_port {net port} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $port] >= 0} {
            return 1
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

# The chains count as stitched once scan_out[0] is driven from a flip-flop
# rather than the RTL's tie.
set first_out [source_cell [[$block findBTerm "scan_out\[0\]"] getNet]]
set problems {}
if {$first_out eq "" || ![string match SDF* [[$first_out getMaster] getName]]} {
    verdict chains {} "not yet stitched"
} else {
    set lengths {}
    set on_chains 0
    for {set chain 0} {$chain < 8} {incr chain} {
        set net    [[$block findBTerm "scan_out\[$chain\]"] getNet]
        set length 0
        set domains {}
        set last ""
        set reached 0
        set lockup_domain ""
        for {set step 0} {$step < 100000} {incr step} {
            if {[reaches_port $net "scan_in\[$chain\]"]} {
                set reached 1
                break
            }
            set cell [source_cell $net]
            if {$cell eq ""} break
            set master [[$cell getMaster] getName]
            if {[string match SDF* $master]} {
                if {$last eq ""} {
                    set last [$cell getName]
                }
                incr length
                set domain [clock_domain $cell]
                if {![llength $domains] || [lindex $domains end] ne $domain} {
                    if {[llength $domains] && $lockup_domain eq ""} {
                        lappend problems "chain $chain changes from $domain to [lindex $domains end] at [$cell getName] without a lockup latch"
                    } elseif {[llength $domains] && $lockup_domain ne $domain} {
                        lappend problems "chain $chain has a lockup latch on $lockup_domain after $domain"
                    }
                    lappend domains $domain
                }
                set lockup_domain ""
                set net [[$cell findITerm SI] getNet]
            } elseif {[string match DLL* $master]} {
                set lockup_domain [clock_domain $cell]
                set net [[$cell findITerm D] getNet]
            } else {
                break
            }
        }
        # The database keeps a backslash before each bracket of a name.
        if {[regexp {sync\.stage\[0\]} [string map {\\ {}} $last]]} {
            lappend problems "chain $chain ends on the synchronizer stage $last"
        }
        if {!$reached} {
            lappend problems "chain $chain does not lead back to scan_in\[$chain\]"
            continue
        }
        if {[llength $domains] > 2} {
            lappend problems "chain $chain passes [llength $domains] domains"
        }
        lappend lengths $length
        incr on_chains $length
    }
    if {[llength $lengths] == 8} {
        set shortest [tcl::mathfunc::min {*}$lengths]
        set longest  [tcl::mathfunc::max {*}$lengths]
        if {$longest > 1.05 * $shortest} {
            lappend problems "chains of $shortest to $longest flip-flops differ by over 5%"
        }
        if {$on_chains != $scan} {
            lappend problems "$on_chains of $scan scan flip-flops are on the chains"
        }
    }
    verdict chains $problems "8 chains of [join $lengths {, }] flip-flops"
}

puts "check_floorplan: $faults rules failed"
exit [expr {$faults ? 1 : 0}]
