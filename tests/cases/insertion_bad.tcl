# ------------------------------------------------------------------
# insertion_bad.tcl  Block with a late core_clk root
# ------------------------------------------------------------------
# Reads CHECK_DB, puts ten weak buffers between the core_clk port and
# every load of its net, then writes BAD_DB. At SS the mean insertion of
# core_clk then lies far above 350 ps + 10%, and clock_report must fail it
# on insertion (make own-checks-bad).

source [file join [file dirname [info script]] .. .. flow setup.tcl]
load_libraries
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

set port_net [$block findNet core_clk]
set loads [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
if {![llength $loads]} {
    error "insertion_bad: core_clk drives nothing"
}
lassign [[lindex $loads 0] getAvgXY] found x y

set net $port_net
for {set step 0} {$step < 10} {incr step} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] insertion_bad_$step]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set delayed [odb::dbNet_create $block insertion_bad_net_$step]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delayed
    set net $delayed
}
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
}

write_db $::env(BAD_DB)
