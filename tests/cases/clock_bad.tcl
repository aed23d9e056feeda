# ------------------------------------------------------------------
# clock_bad.tcl  Block with a late leaf and a macro on the root
# ------------------------------------------------------------------
# Reads CHECK_DB, puts ten weak buffers in front of one core_clk leaf
# buffer and moves the clock pin of u_spec_cross back onto the core_clk
# port, then writes BAD_DB. clock_report must fail it on skew, on the
# macro's offset and on clock slew (make own-checks-bad).

source [file join [file dirname [info script]] .. .. flow setup.tcl]
load_libraries
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# late leaf
foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_* [$inst getName]]} {
        set leaf $inst
        break
    }
}
set input [$leaf findITerm A]
set net   [$input getNet]
lassign [$input getAvgXY] found x y
for {set step 0} {$step < 10} {incr step} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] clock_bad_delay_$step]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set delayed [odb::dbNet_create $block clock_bad_net_$step]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delayed
    $input disconnect
    $input connect $delayed
    set net $delayed
}

# macro back on the root
foreach inst [$block getInsts] {
    if {[string match *u_spec_cross.u_macro [$inst getName]]} {
        set pin [$inst findITerm clk]
        $pin disconnect
        $pin connect [$block findNet core_clk]
    }
}

write_db $::env(BAD_DB)
