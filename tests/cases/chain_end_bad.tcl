# ------------------------------------------------------------------
# chain_end_bad.tcl  Stitched block ending a chain on a synchronizer
# ------------------------------------------------------------------
# Reads CHECK_DB, a stitched block, and drives scan_out[0] from the first
# stage of a synchronizer, then writes BAD_DB. check_floorplan must fail
# its chains rule on that end (make ci-floorplan).

source [file join [file dirname [info script]] .. .. flow setup.tcl]
load_libraries
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

set first ""
foreach inst [$block getInsts] {
    if {[regexp {sync\.stage\[0\]} [string map {\\ {}} [$inst getName]]]} {
        set first $inst
        break
    }
}
if {$first eq ""} {
    error "chain_end_bad: no synchronizer first stage in $::env(CHECK_DB)"
}

set buffer [$block findInst scan_out_buffer_0]
[$buffer findITerm A] disconnect
[$buffer findITerm A] connect [[$first findITerm QN] getNet]

write_db $::env(BAD_DB)
