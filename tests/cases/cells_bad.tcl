# ------------------------------------------------------------------
# cells_bad.tcl  Block with too many SLVT and hold cells
# ------------------------------------------------------------------
# Reads CHECK_DB, turns every second logic cell to its SLVT twin and marks
# every fourth as a hold cell, then writes BAD_DB. cell_report must fail
# it on both limits (make own-checks-bad).

source [file join [file dirname [info script]] .. .. flow setup.tcl]
load_libraries
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

set index 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t)_[RL]$} $name all stem]} continue
    incr index
    if {$index % 4 == 0 && [odb::dbStringProperty_find $inst hold_fix] eq "NULL"} {
        odb::dbStringProperty_create $inst hold_fix bad_case
    }
    if {$index % 2} continue
    set twin [[ord::get_db] findMaster ${stem}_SL]
    if {$twin ne "NULL"} {
        $inst swapMaster $twin
    }
}

write_db $::env(BAD_DB)
