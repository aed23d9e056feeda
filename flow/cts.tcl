# ------------------------------------------------------------------
# cts.tcl  Clock trees, macro clock leaves and timing repair
# ------------------------------------------------------------------

set flow_corners {SS TT FF}
source [file join [file dirname [info script]] setup.tcl]
load_stage 4_place
run_hook cts_pre

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------
# The tree builder would put every macro on a macro tree of its own, clocked
# far from its registers. The pins leave their nets while the trees are
# built, and are hung afterwards one buffer level above the flip-flops that
# launch into them. Those flip-flops are found now, while the macro still
# sits on its clock.
proc launching_flops {macro clock_pin} {
    set clock_net [$clock_pin getNet]
    set pending {}
    foreach iterm [$macro getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ni [list NULL $clock_net]} {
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
            set clock [$inst findITerm CLK]
            if {$clock ne "NULL" && [$clock getNet] eq $clock_net} {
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

set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
        if {[$iterm getNet] eq "NULL"} continue
        lappend macro_clocks $iterm [$iterm getNet] [launching_flops $inst $iterm]
    }
}
foreach {pin net flops} $macro_clocks {
    $pin disconnect
}

# ------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R \
    -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
    -no_inverters -apply_ndr none {*}[extra_options cts]

# ------------------------------------------------------------------
# Macro clock leaves
# ------------------------------------------------------------------
# Each pin gets a leaf buffer of its own beside it, for a capture macro in
# the channel. The leaf is fed three buffer levels above the nearest
# launching flip-flop, through a second buffer that stands by the driver of
# that net and drives the long wire. The macro is then clocked about one
# buffer before its launching flip-flops, and no tree net takes a long
# branch: fed at the net's far end instead, the trunk nets reached 95 ps of
# slew at SS.
proc feed_above {pin flops levels} {
    lassign [$pin getAvgXY] found x y
    set best ""
    set best_distance 1e30
    foreach flop $flops {
        set net [[$flop findITerm CLK] getNet]
        lassign [[$flop findITerm CLK] getAvgXY] found fx fy
        for {set level 0} {$level < $levels && $net ne ""} {incr level} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
                set net ""
                break
            }
            set net [[[$driver getInst] findITerm A] getNet]
        }
        if {$net eq ""} continue
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# The place on a net nearest to a pin, in microns
proc nearest_on {net pin} {
    lassign [$pin getAvgXY] found x y
    set best_distance 1e30
    foreach iterm [$net getITerms] {
        if {$iterm eq $pin} continue
        lassign [$iterm getAvgXY] found ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$distance < $best_distance} {
            set best [list [expr {$ix / $::dbu}] [expr {$iy / $::dbu}]]
            set best_distance $distance
        }
    }
    return $best
}

set leaf_master BUFx12f_ASAP7_75t_R
set feed_levels 3
set leaf_gap    [expr {$macro_halo + 1.0}]
set hung [open $out_dir/5_cts.macro_clocks.rpt w]
puts $hung [format "%-30s %-5s %6s  %s" macro pin flops feed]
foreach {pin net flops} $macro_clocks {
    set feed [feed_above $pin $flops $feed_levels]
    if {$feed eq ""} {
        set feed $net
    }
    $pin connect $feed
    set feed_driver [$feed getFirstOutput]
    if {$feed_driver eq "NULL"} {
        set feed_place [nearest_on $feed $pin]
    } else {
        lassign [$feed_driver getAvgXY] found fx fy
        set feed_place [list [expr {$fx / $dbu}] [expr {$fy / $dbu}]]
    }

    set macro [$pin getInst]
    set box   [$macro getBBox]
    lassign [$pin getAvgXY] found x y
    set west  [expr {$x - [$box xMin] < [$box xMax] - $x}]
    set leaf_x [expr {$west ? [$box xMin] / $dbu - $leaf_gap - 0.5 : [$box xMax] / $dbu + $leaf_gap}]
    set name  "[string map {.u_macro {} . _} [$macro getName]]_[[$pin getMTerm] getName]"
    set leaf  [insert_buffer -buffer_cell $leaf_master -load_pins [get_pins [$macro getName]/[[$pin getMTerm] getName]] \
                   -location [list $leaf_x [expr {$y / $dbu}]] -buffer_name ${name}_leaf -net_name ${name}_clock]
    insert_buffer -buffer_cell $leaf_master -load_pins [get_pins [get_full_name $leaf]/A] \
        -location $feed_place -buffer_name ${name}_feed -net_name ${name}_branch
    puts $hung [format "%-30s %-5s %6d  %s" [$macro getName] [[$pin getMTerm] getName] [llength $flops] [$feed getName]]
}
close $hung

# ------------------------------------------------------------------
# Insertion delay
# ------------------------------------------------------------------
# core_clk and smp_clk must reach their flip-flops 350 ps after the port at
# SS, to balance with the neighbouring blocks. The tree builder makes the
# shortest tree it can, so buffers go in at the root while that brings the
# mean nearer to the target. Routing adds a little later.
set insertion_target 350.0
set root_master      BUFx4_ASAP7_75t_R

proc mean_insertion {clock} {
    set sum 0.0
    set count 0
    set flops [get_cells -quiet [all_registers -cells -clock $clock] -filter "ref_name =~ *DF*"]
    foreach pin [get_pins -of_objects $flops -filter "is_register_clock"] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} continue
        set sum [expr {$sum + $arrival}]
        incr count
    }
    expr {$count ? $sum / $count : 0.0}
}

set ::clock_tree_built 1
read_constraints $flow_sdc
set_timing_derate -early 1.0
set_timing_derate -late  1.0
estimate_parasitics -placement

set insertion [open $out_dir/5_cts.insertion.rpt w]
foreach clock {core_clk smp_clk} {
    set before [mean_insertion $clock]
    set mean   $before
    set stage  25.0
    set added  0
    while {$insertion_target - $mean > $stage / 2 && $added < 12} {
        insert_buffer -buffer_cell $root_master -net [get_nets $clock] \
        -buffer_name ${clock}_delay -net_name ${clock}_delayed
        incr added
        estimate_parasitics -placement
        set stage [expr {[mean_insertion $clock] - $mean}]
        set mean  [expr {$mean + $stage}]
    }
    puts $insertion [format "%-9s before %6.1f ps, after %6.1f ps, %d root buffers" \
        $clock $before [mean_insertion $clock] $added]
}
close $insertion

# ------------------------------------------------------------------
# Trunks
# ------------------------------------------------------------------
# Nets between tree buffers, from each clock port down to the leaf
# buffers and through the clock gates, take double width and spacing on M6
# and M7.
create_ndr -name clock_trunk -width {M6 *2 M7 *2} -spacing {M6 *2 M7 *2}
set trunks 0
set pending [lmap clock {core_clk smp_clk apb_clk} {$block findNet $clock}]
while {[llength $pending]} {
    set pending [lassign $pending net]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    set all_buffers [expr {[llength $loads] > 0}]
    foreach inst $loads {
        set cell [[$inst getMaster] getName]
        if {[string match BUF* $cell]} {
            lappend pending [[$inst findITerm Y] getNet]
        } elseif {[string match ICG* $cell]} {
            set all_buffers 0
            lappend pending [[$inst findITerm GCLK] getNet]
        } else {
            set all_buffers 0
        }
    }
    if {$all_buffers} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        set_net_routing -layers M6-M7 [get_nets [$net getName]]
        incr trunks
    }
}
puts "cts: $trunks trunk nets on M6 and M7"

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------
# Port budgets follow the built tree, so the constraints are read again.
read_constraints $flow_sdc
estimate_parasitics -placement
repair_clock_nets
repair_timing -setup
repair_hold 5_cts -hold_margin 10
detailed_placement
check_placement -verbose

run_hook cts_post
save_stage 5_cts
