# ------------------------------------------------------------------
# scan_stitch.tcl  Stitch eight scan chains by location
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
load_stage 4_global_place
run_hook stitch_pre

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

set scan_dir [expr {[info exists ::env(SCAN_OUT)] ? $::env(SCAN_OUT) : "$project_dir/build/scan"}]
file mkdir $scan_dir

# ------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------
# The core domain stands between the two smaller ones, so that no chain
# meets more than one domain boundary.
set chain_count   8
set domain_order  {smp_clk core_clk apb_clk}
set length_spread 0.05

# ------------------------------------------------------------------
# Netlist queries
# ------------------------------------------------------------------
proc um {value} {
    expr {double($value) / $::dbu}
}

proc center_of {inst} {
    set box [$inst getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_center {bterm} {
    set box [$bterm getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The database keeps the netlist's escapes before brackets.
proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc is_buffer {cell} {
    regexp {^(BUF|INV|HB|CKINV)} $cell
}

# The port or instance that drives a net from behind buffers and
# inverters, and behind clock gates for a clock: {port NAME} or {inst INST}
proc source_of {net {through_gates 0}} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return {}
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return {}
        }
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        if {[is_buffer $cell]} {
            set net [[$inst findITerm A] getNet]
        } elseif {$through_gates && [string match ICG* $cell]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return [list inst $inst]
        }
    }
    return {}
}

proc clock_domain {inst} {
    lassign [source_of [[$inst findITerm CLK] getNet] 1] kind name
    if {$kind ne "port" || $name ni $::domain_order} {
        error "stitch: the clock of [$inst getName] comes from no clock port"
    }
    return $name
}

# ------------------------------------------------------------------
# Scan flip-flops by domain
# ------------------------------------------------------------------
set scan_flops {}
set domain_of  [dict create]
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {[string match SDFL* $cell]} {
        error "stitch: [$inst getName] is a falling-edge scan flip-flop"
    }
    if {![string match SDFH* $cell]} continue
    foreach pattern $scan_exempt {
        if {[string match $pattern [$inst getName]]} {
            error "stitch: reset synchronizer stage [$inst getName] is scanned"
        }
    }
    dict set domain_of $inst [clock_domain $inst]
    lappend scan_flops $inst
}
set flop_total [llength $scan_flops]

# ------------------------------------------------------------------
# Synchronizers
# ------------------------------------------------------------------
# The register of a sic_sync wrapper is named stage. Its stages go into a
# chain together and in order, so that every stage but the last feeds only
# the next one and no chain ends on a first stage.
set stages_of [dict create]
foreach inst $scan_flops {
    if {[regexp {^(.*)\.stage\[([0-9]+)\](.*)$} [plain_name $inst] all wrapper stage bit]} {
        dict set stages_of "$wrapper.stage*$bit" $stage $inst
    }
}

set synchronizers {}
set first_stage    [dict create]
dict for {key stages} $stages_of {
    set ordered {}
    foreach stage [lsort -integer [dict keys $stages]] {
        lappend ordered [dict get $stages $stage]
    }
    set first [lindex $ordered 0]
    lassign [source_of [[$first findITerm D] getNet]] kind driver
    if {$kind eq "inst" && (![[$driver getMaster] isSequential] ||
                            [clock_domain $driver] eq [dict get $domain_of $first])} {
        error "stitch: the first stage of $key takes its D from neither a port nor another domain"
    }
    foreach earlier [lrange $ordered 0 end-1] later [lrange $ordered 1 end] {
        lassign [source_of [[$later findITerm D] getNet]] kind driver
        if {$kind ne "inst" || $driver ne $earlier} {
            error "stitch: [$later getName] does not follow [$earlier getName]"
        }
    }
    lappend synchronizers $ordered
    dict set first_stage $first 1
}

# Units walked as one: {x y {flops}}
set grouped  [dict create]
set units_of [dict create]
foreach ordered $synchronizers {
    foreach inst $ordered {
        dict set grouped $inst 1
    }
    dict lappend units_of [dict get $domain_of [lindex $ordered 0]] [list {*}[center_of [lindex $ordered 0]] $ordered]
}
foreach inst $scan_flops {
    if {![dict exists $grouped $inst]} {
        dict lappend units_of [dict get $domain_of $inst] [list {*}[center_of $inst] [list $inst]]
    }
}

# ------------------------------------------------------------------
# Chain plan
# ------------------------------------------------------------------
# The domains, in order, are cut into chains of equal length. Each chain
# holds one or two segments: {domain size}.
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend lengths [expr {$flop_total / $chain_count + ($chain < $flop_total % $chain_count)}]
}

set plan {}
set chain 0
set room [lindex $lengths 0]
foreach domain $domain_order {
    set left 0
    foreach unit [dict get $units_of $domain] {
        incr left [llength [lindex $unit 2]]
    }
    dict set domain_size $domain $left
    while {$left > 0} {
        if {$room == 0} {
            incr chain
            set room [lindex $lengths $chain]
        }
        set take [expr {min($left, $room)}]
        dict lappend plan $chain [list $domain $take]
        incr left -$take
        incr room -$take
    }
}
dict for {chain segments} $plan {
    if {[llength $segments] > 2} {
        error "stitch: chain $chain would cross [expr {[llength $segments] - 1}] domain boundaries"
    }
}

# ------------------------------------------------------------------
# Segments by location
# ------------------------------------------------------------------
proc count_flops {units} {
    set count 0
    foreach unit $units {
        incr count [llength [lindex $unit 2]]
    }
    return $count
}

proc mean_x {units} {
    set sum 0.0
    foreach unit $units {
        set sum [expr {$sum + [lindex $unit 0]}]
    }
    expr {[llength $units] ? $sum / [llength $units] : 0.0}
}

# Each domain is cut into strips across x, one a segment. A segment that
# shares its chain with another domain takes the strip nearest to that
# domain, so that the lockup link stays short.
foreach domain $domain_order {
    dict set center $domain [mean_x [dict get $units_of $domain]]
}

set segments {}
foreach domain $domain_order {
    set units   [lsort -real -index 0 [dict get $units_of $domain]]
    set xs      [lmap unit $units {lindex $unit 0}]
    set pure    {}
    set mixed   {}
    dict for {chain chain_segments} $plan {
        foreach segment $chain_segments {
            lassign $segment owner size
            if {$owner ne $domain} continue
            if {[llength $chain_segments] == 1} {
                lappend pure [list $chain $size]
            } else {
                set partner [lindex [lsearch -inline -index 0 -not $chain_segments $domain] 0]
                set rank [count_flops [lrange $units 0 [lsearch -real -bisect $xs [dict get $center $partner]]]]
                lappend mixed [list $chain $size $rank]
            }
        }
    }

    # Pure and mixed segments merged in the order that puts each mixed one
    # nearest to its wanted place
    set arranged {}
    set placed 0
    set mixed [lsort -integer -index 2 $mixed]
    while {[llength $pure] || [llength $mixed]} {
        set take_mixed [expr {[llength $mixed] > 0}]
        if {$take_mixed && [llength $pure]} {
            lassign [lindex $mixed 0] chain size rank
            set pure_size [lindex $pure 0 1]
            set take_mixed [expr {abs($placed + $size / 2.0 - $rank) <= abs($placed + $pure_size + $size / 2.0 - $rank)}]
        }
        if {$take_mixed} {
            set mixed [lassign $mixed segment]
        } else {
            set pure [lassign $pure segment]
        }
        lappend arranged [lrange $segment 0 1]
        incr placed [lindex $segment 1]
    }

    # Strips cut at whole units, so a synchronizer is never split
    set cut 0
    set taken 0
    set index 0
    foreach segment $arranged {
        lassign $segment chain size
        incr cut $size
        set strip {}
        while {$index < [llength $units] && $taken < $cut} {
            set unit [lindex $units $index]
            lappend strip $unit
            incr taken [llength [lindex $unit 2]]
            incr index
        }
        dict set segments $chain $domain $strip
    }
}

# ------------------------------------------------------------------
# Walks
# ------------------------------------------------------------------
# A half region is walked in bands across its height, alternating in x.
# The band height that keeps the walk shortest is near sqrt(3 A / n).
proc serpentine {units direction} {
    if {![llength $units]} {
        return {}
    }
    set xs [lsort -real [lmap unit $units {lindex $unit 0}]]
    set ys [lsort -real [lmap unit $units {lindex $unit 1}]]
    set area [expr {max(1.0, ([lindex $xs end] - [lindex $xs 0]) * ([lindex $ys end] - [lindex $ys 0]))}]
    set band [expr {max($::row_height, round(sqrt(3.0 * $area / [llength $units]) / $::row_height) * $::row_height)}]
    set y0 [lindex $ys 0]
    set bands [dict create]
    foreach unit $units {
        dict lappend bands [expr {int(([lindex $unit 1] - $y0) / $band)}] $unit
    }
    set order [lsort -integer [dict keys $bands]]
    if {$direction eq "south"} {
        set order [lreverse $order]
    }
    set walk {}
    set east 1
    foreach index $order {
        set row [lsort -real -index 0 [dict get $bands $index]]
        lappend walk {*}[expr {$east ? $row : [lreverse $row]}]
        set east [expr {!$east}]
    }
    return $walk
}

# A segment goes north through one half of its strip and back south
# through the other, so that both its ends lie on the south side, where
# the scan ports are. It starts on the half nearer to where it is entered.
proc u_walk {units entry} {
    set by_x [lsort -real -index 0 $units]
    set half [expr {([llength $by_x] + 1) / 2}]
    set west [lrange $by_x 0 [expr {$half - 1}]]
    set east [lrange $by_x $half end]
    set up_west [concat [serpentine $west north] [serpentine $east south]]
    set up_east [concat [serpentine $east north] [serpentine $west south]]
    if {[distance [lrange [lindex $up_west 0] 0 1] $entry] <= [distance [lrange [lindex $up_east 0] 0 1] $entry]} {
        return [untangle $up_west]
    }
    return [untangle $up_east]
}

# Bands cross gaps between clusters and leave crossings. Any run of up to
# 128 units whose reversal shortens the walk is reversed; the ends stay.
proc untangle {units} {
    set count [llength $units]
    set xs [lmap unit $units {lindex $unit 0}]
    set ys [lmap unit $units {lindex $unit 1}]
    for {set pass 0} {$pass < 6} {incr pass} {
        set improved 0
        for {set first 1} {$first < $count - 2} {incr first} {
            set before [expr {$first - 1}]
            set last_end [expr {min($count - 2, $first + 128)}]
            for {set last [expr {$first + 1}]} {$last <= $last_end} {incr last} {
                set after [expr {$last + 1}]
                set old [expr {abs([lindex $xs $before] - [lindex $xs $first]) + abs([lindex $ys $before] - [lindex $ys $first])
                             + abs([lindex $xs $last] - [lindex $xs $after]) + abs([lindex $ys $last] - [lindex $ys $after])}]
                set new [expr {abs([lindex $xs $before] - [lindex $xs $last]) + abs([lindex $ys $before] - [lindex $ys $last])
                             + abs([lindex $xs $first] - [lindex $xs $after]) + abs([lindex $ys $first] - [lindex $ys $after])}]
                if {$new < $old - 0.001} {
                    set units [lreplace $units $first $last {*}[lreverse [lrange $units $first $last]]]
                    set xs    [lreplace $xs $first $last {*}[lreverse [lrange $xs $first $last]]]
                    set ys    [lreplace $ys $first $last {*}[lreverse [lrange $ys $first $last]]]
                    set improved 1
                }
            }
        }
        if {!$improved} break
    }
    return $units
}

# ------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------
# chain_order: chain -> list of {instance domain}
set chain_order [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set entry [pin_center [$block findBTerm "scan_in\[$chain\]"]]
    set elements {}
    foreach segment [dict get $plan $chain] {
        set domain [lindex $segment 0]
        foreach unit [u_walk [dict get $segments $chain $domain] $entry] {
            foreach inst [lindex $unit 2] {
                lappend elements [list $inst $domain]
            }
        }
        set entry [center_of [lindex $elements end 0]]
    }
    dict set chain_order $chain $elements
}

# ------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------
proc output_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan_out"]
        [$inst findITerm $pin] connect $net
    }
    return $net
}

proc place_beside {inst neighbour} {
    set box [$neighbour getBBox]
    $inst setLocation [$box xMax] [$box yMin]
    $inst setPlacementStatus PLACED
}

set lockup_master DLLx1_ASAP7_75t_R
set output_master BUFx2_ASAP7_75t_R
set lockups       {}
set loose         {}
dict for {chain elements} $chain_order {
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set previous_inst ""
    set previous_domain ""
    foreach element $elements {
        lassign $element inst domain

        # Lockup latch, open while the launching clock is low, so that the
        # capturing domain sees the data held across its edge.
        if {$previous_domain ne "" && $domain ne $previous_domain} {
            set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_master] "scan_lockup_$chain"]
            [$latch findITerm D] connect $previous
            [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
            set previous [odb::dbNet_create $block "scan_lockup_${chain}_q"]
            [$latch findITerm Q] connect $previous
            place_beside $latch $previous_inst
            lappend lockups [list $chain $latch $previous_domain $domain $previous_inst $inst]
        }

        [$inst findITerm SI] disconnect
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst QN]
        set previous_inst $inst
        set previous_domain $domain
    }

    # scan_out: the tie-low buffer from the RTL makes way for a driver
    # beside the chain's last flip-flop.
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set old [$iterm getInst]
            if {![regexp {^(BUF|HB|TIE)} [[$old getMaster] getName]]} {
                error "stitch: scan_out\[$chain\] is driven by [[$old getMaster] getName]"
            }
            set input [$old findITerm A]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                lappend loose [$input getNet]
            }
            odb::dbInst_destroy $old
        }
    }
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster $output_master] "scan_out_buffer_$chain"]
    [$driver findITerm A] connect $previous
    [$driver findITerm Y] connect $port_net
    place_beside $driver $previous_inst
}

# The tie cell goes too once nothing else reads it.
foreach net [lsort -unique $loose] {
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr loads
        }
    }
    if {!$loads && ![llength [$net getBTerms]]} {
        foreach iterm [$net getITerms] {
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $net
    }
}

# ------------------------------------------------------------------
# Scan enable tree
# ------------------------------------------------------------------
# The tree that repair left on scan_en is replaced by one of bounded fanout,
# clustered by location.
set leaf_master   BUFx4_ASAP7_75t_R
set branch_master BUFx8_ASAP7_75t_R
set root_master   BUFx12f_ASAP7_75t_R
set leaf_fanout   24
set branch_fanout 16

set old_tree {}
set sinks {}
set pending [list [list [$block findNet scan_en] 0]]
while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net inverted
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        if {[is_buffer $cell]} {
            lappend old_tree $inst
            lappend pending [list [[$inst findITerm Y] getNet] [expr {$inverted ^ [string match INV* $cell]}]]
        } elseif {$inverted} {
            error "stitch: [$inst getName] takes scan_en inverted"
        } else {
            lappend sinks [list {*}[center_of $inst] $iterm]
        }
    }
}
foreach inst $old_tree {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}

# Splits items {x y payload} across their longer side until each group
# holds no more than size.
proc split_groups {items size} {
    if {[llength $items] <= $size} {
        return [list $items]
    }
    set xs [lsort -real [lmap item $items {lindex $item 0}]]
    set ys [lsort -real [lmap item $items {lindex $item 1}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set items [lsort -real -index $axis $items]
    set half [expr {[llength $items] / 2}]
    concat [split_groups [lrange $items 0 [expr {$half - 1}]] $size] \
           [split_groups [lrange $items $half end] $size]
}

# One level of the tree: a buffer at the middle of each group
proc buffer_level {items size master level} {
    set drivers {}
    set index 0
    foreach group [split_groups $items $size] {
        set name "scan_en_buffer_${level}_$index"
        set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
        set net    [odb::dbNet_create $::block "scan_en_tree_${level}_$index"]
        [$buffer findITerm Y] connect $net
        set x 0.0
        set y 0.0
        foreach item $group {
            [lindex $item 2] connect $net
            set x [expr {$x + [lindex $item 0] / [llength $group]}]
            set y [expr {$y + [lindex $item 1] / [llength $group]}]
        }
        $buffer setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
        $buffer setPlacementStatus PLACED
        lappend drivers [list $x $y [$buffer findITerm A]]
        incr index
    }
    return $drivers
}

set tree_levels {}
set items [buffer_level $sinks $leaf_fanout $leaf_master 0]
lappend tree_levels [llength $items]
set level 1
while {[llength $items] > $branch_fanout} {
    set items [buffer_level $items $branch_fanout $branch_master $level]
    lappend tree_levels [llength $items]
    incr level
}
set items [buffer_level $items $branch_fanout $root_master $level]
lappend tree_levels [llength $items]
[lindex $items 0 2] connect [$block findNet scan_en]

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------
set lengths {}
dict for {chain elements} $chain_order {
    lappend lengths [llength $elements]
    set last [lindex $elements end 0]
    if {[dict exists $first_stage $last]} {
        error "stitch: chain $chain ends on the synchronizer stage [$last getName]"
    }
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
if {$longest > (1.0 + $length_spread) * $shortest} {
    error "stitch: chains from $shortest to $longest flip-flops"
}
set stitched 0
foreach length $lengths {
    incr stitched $length
}
if {$stitched != $flop_total} {
    error "stitch: $stitched of $flop_total scan flip-flops in chains"
}

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------
set order_file [open $scan_dir/chains.tsv w]
puts $order_file "chain\tposition\tinstance\tdomain\tcell"
set report [open $scan_dir/chains.rpt w]
puts $report [format "%-6s %7s %10s  %-36s %s" chain flops wire_um segments lockup]
dict for {chain elements} $chain_order {
    set position 0
    set wire [distance [pin_center [$block findBTerm "scan_in\[$chain\]"]] [center_of [lindex $elements 0 0]]]
    set here [center_of [lindex $elements 0 0]]
    set segment_text {}
    set domain ""
    set lockup [lsearch -inline -index 0 $lockups $chain]
    foreach element $elements {
        lassign $element inst element_domain
        if {$domain ne "" && $element_domain ne $domain} {
            set latch [lindex $lockup 1]
            puts $order_file "$chain\t$position\t[plain_name $latch]\t$domain\t[[$latch getMaster] getName]"
            incr position
        }
        if {$element_domain ne $domain} {
            lappend segment_text [list $element_domain 0]
            set domain $element_domain
        }
        lset segment_text end 1 [expr {[lindex $segment_text end 1] + 1}]
        puts $order_file "$chain\t$position\t[plain_name $inst]\t$domain\t[[$inst getMaster] getName]"
        incr position
        set wire [expr {$wire + [distance $here [center_of $inst]]}]
        set here [center_of $inst]
    }
    set wire [expr {$wire + [distance $here [pin_center [$block findBTerm "scan_out\[$chain\]"]]]}]
    set segment_text [join [lmap segment $segment_text {join $segment :}] " > "]
    set lockup_text [expr {[llength $lockup] ? "[[lindex $lockup 1] getName] on [lindex $lockup 2]" : "none"}]
    puts $report [format "%-6s %7d %10.0f  %-36s %s" $chain [llength $elements] $wire $segment_text $lockup_text]
}
close $order_file

puts $report ""
puts $report [format "%-30s %s" scan_flip_flops $flop_total]
foreach domain $domain_order {
    puts $report [format "%-30s %s" "  $domain" [dict get $domain_size $domain]]
}
puts $report [format "%-30s %s" synchronizers_kept_whole [llength $synchronizers]]
puts $report [format "%-30s %s" lockup_latches [llength $lockups]]
foreach lockup $lockups {
    lassign $lockup chain latch from to launch capture
    puts $report "  [plain_name $latch]  $from to $to, after [plain_name $launch], before [plain_name $capture]"
}
puts $report [format "%-30s %s" scan_en_sinks [llength $sinks]]
puts $report [format "%-30s %s" scan_en_buffers_removed [llength $old_tree]]
puts $report [format "%-30s %s" scan_en_buffers_by_level [join $tree_levels " "]]
close $report

set report [open $scan_dir/chains.rpt]
puts [read $report]
close $report

run_hook stitch_post
save_stage 4_stitch
