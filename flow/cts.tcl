# ------------------------------------------------------------------
# cts.tcl  Clock trees, macro clock leaves and timing repair
# ------------------------------------------------------------------

set flow_corners {SS TT FF}
source [file join [file dirname [info script]] setup.tcl]
load_stage 4_place
run_hook cts_pre

set block [ord::get_db_block]

# ------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------
# The tree builder would put every macro on one macro tree, clocked far
# from its registers. The pins leave the nets while the trees are built and
# are hung afterwards on the register tree of their domain, one buffer level
# above the flip-flops nearest to them, so that each macro is clocked early.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk wclk rclk} || [$iterm getNet] eq "NULL"} continue
        set registers {}
        foreach sink [[$iterm getNet] getITerms] {
            set master [[$sink getInst] getMaster]
            if {[$master isSequential] && ![$master isBlock]} {
                lappend registers [$sink getInst]
            }
        }
        lappend macro_clocks $iterm $registers
        $iterm disconnect
    }
}

# ------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------
# Trunks take double width and spacing on M6 and M7.
create_ndr -name clock_trunk -width {M6 0.064 M7 0.064} -spacing {M6 0.064 M7 0.064}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R \
    -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R} \
    -sink_clustering_enable -balance_levels -apply_ndr root_only {*}[extra_options cts]

# The input net of the leaf buffer that clocks the register nearest to pin
proc leaf_input_near {pin registers} {
    lassign [$pin getAvgXY] found x y
    set best_distance 1e30
    foreach register $registers {
        lassign [[$register findITerm CLK] getAvgXY] found rx ry
        set distance [expr {abs($rx - $x) + abs($ry - $y)}]
        if {$distance < $best_distance} {
            set best $register
            set best_distance $distance
        }
    }
    set leaf [[[$best findITerm CLK] getNet] getFirstOutput]
    [[$leaf getInst] findITerm A] getNet
}

foreach {pin registers} $macro_clocks {
    $pin connect [leaf_input_near $pin $registers]
}

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------
# Port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_constraints $flow_sdc
estimate_parasitics -placement
repair_clock_nets
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

run_hook cts_post
save_stage 5_cts
