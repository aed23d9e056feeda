# ------------------------------------------------------------------
# floorplan_bad.tcl  Placed block broken against three floorplan rules
# ------------------------------------------------------------------
# Reads CHECK_DB, widens the die by 2.16 um, turns one response bank to MX,
# moves canc_valid to the west edge, drops one cell into the blocked gap
# beside the capture region, removes one VDD bump pin and cuts one scan
# enable, then writes BAD_DB. check_floorplan must fail it on utilization,
# macros, pins, channels, bumps and scan (make ci-floorplan).

source [file join [file dirname [info script]] .. .. flow setup.tcl]
load_libraries
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# die over its area window, east pins moved out with its edge
set die   [$block getDieArea]
set shift [expr {round(2.16 * $dbu)}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $shift}] [$die yMax]]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box xMax] != [$die xMax]} continue
            set layer [$box getTechLayer]
            set edges [list [expr {[$box xMin] + $shift}] [$box yMin] [expr {[$box xMax] + $shift}] [$box yMax]]
            odb::dbBox_destroy $box
            odb::dbBox_create $bpin $layer {*}$edges
        }
    }
}

# macro turned
foreach inst [$block getInsts] {
    if {[string match *u_resp5* [$inst getName]] && [[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient MX
    }
}

# port on the wrong side
place_pin -pin_name canc_valid -layer M4 -location {0.1 40.0} -pin_size {0.05 0.05}

# cell in the gap between the capture region and the west response column
foreach inst [$block getInsts] {
    if {[string match *u_cap_tx1* [$inst getName]] && [[$inst getMaster] isBlock]} {
        set gap_x [expr {[[$inst getBBox] xMax] + 1}]
        set gap_y [expr {[[$inst getBBox] yMin] + 10 * $dbu}]
    }
}
foreach inst [$block getInsts] {
    if {[string match BUFx2* [[$inst getMaster] getName]]} {
        $inst setLocation $gap_x $gap_y
        break
    }
}

# bump pin removed
set bump [lindex [[$block findBTerm VDD] getBPins] 0]
odb::dbBPin_destroy $bump

# scan enable cut
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm SE] disconnect
        break
    }
}

write_db $::env(BAD_DB)
