# ------------------------------------------------------------------
# clock_bad.tcl  Block with a late leaf and a late macro
# ------------------------------------------------------------------
# Reads CHECK_DB, puts ten weak buffers in front of one core_clk leaf
# buffer and ten more in front of the clock leaf of u_spec_cross, then
# writes BAD_DB. clock_report must fail it on skew, on the macro's offset
# and on clock slew (make own-checks-bad).

source [file join [file dirname [info script]] .. .. flow setup.tcl]
load_libraries
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

proc delay_chain {input x y name} {
    set block [ord::get_db_block]
    set net [$input getNet]
    for {set step 0} {$step < 10} {incr step} {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] ${name}_delay_$step]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set delayed [odb::dbNet_create $block ${name}_net_$step]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $delayed
        $input disconnect
        $input connect $delayed
        set net $delayed
    }
}

# Late leaf
foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_* [$inst getName]]} {
        set leaf $inst
        break
    }
}
set input [$leaf findITerm A]
lassign [$input getAvgXY] found x y
delay_chain $input $x $y clock_bad

# Late macro
# A macro on the root is no fault at the placement's estimates, which put it
# about 85 ps ahead of its flip-flops, inside the window. The chain stands at
# the die corner farthest from the macro's leaf, so that its last weak
# buffer also drives a long wire.
set die [$block getDieArea]
foreach inst [$block getInsts] {
    if {[string match *u_spec_cross.u_macro [$inst getName]]} {
        set macro_leaf [[[$inst findITerm clk] getNet] getFirstOutput]
        set input [[$macro_leaf getInst] findITerm A]
        lassign [$input getAvgXY] found x y
        set far_x [expr {$x - [$die xMin] > [$die xMax] - $x ? [$die xMin] : [$die xMax] - 1000}]
        set far_y [expr {$y - [$die yMin] > [$die yMax] - $y ? [$die yMin] : [$die yMax] - 1000}]
        delay_chain $input $far_x $far_y macro_bad
    }
}

write_db $::env(BAD_DB)
