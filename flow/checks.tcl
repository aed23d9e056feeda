# ------------------------------------------------------------------
# checks.tcl  Stage checks that stop the flow
# ------------------------------------------------------------------

# Every warning while the constraints are read means that some query or
# exception matched nothing, so reading stops the flow there.
proc read_constraints {file} {
    utl::teeStringBegin
    read_sdc $file
    set log [utl::teeStringEnd]
    # A first timing update may warn of library arcs (STA-1122), which are
    # no fault of the constraints.
    set warnings [lsearch -all -inline -not [regexp -all -inline -line {^.*WARNING.*$} $log] {*STA-1122*}]
    if {[llength $warnings]} {
        error "constraints: [llength $warnings] warnings from $file, first: [lindex $warnings 0]"
    }
}

proc check_constrained {} {
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints -no_clock -loops
    set log [string trim [utl::teeStringEnd]]
    if {$log ne ""} {
        error "constraints: the timer finds untimed ends, unclocked registers or loops"
    }
}

proc check_macros {} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set boxes {}
    set faults {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box  [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed"
        }
        if {[$inst getOrient] ni {R0 MY}} {
            lappend faults "$name is turned [$inst getOrient]"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name leaves the core"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name $box
    }
    if {[llength $faults]} {
        error "macros: [join $faults {; }]"
    }
}

# Before legalization the cells sit off their rows, so only the grid itself
# can be checked.
proc check_supplies {{when placed}} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr open
            }
        }
    }
    if {$open} {
        error "supplies: $open supply pins are on no net"
    }
    set scope [expr {$when eq "placed" ? {} : {-floorplanning}}]
    check_power_grid -net VDD {*}$scope
    check_power_grid -net VSS {*}$scope
}
