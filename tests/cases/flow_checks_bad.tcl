# ------------------------------------------------------------------
# flow_checks_bad.tcl  Each stage check must stop on its bad case
# ------------------------------------------------------------------
# Run by make ci-flow on the placed block. Each case breaks one thing, and
# the check that guards it must raise an error; the script exits 1 if any
# case passes.

source [file join [file dirname [info script]] .. .. flow setup.tcl]
set cases_dir [file dirname [file normalize [info script]]]
set missed 0

proc expect_stop {name script} {
    if {[catch {uplevel #0 $script} message]} {
        puts "stopped  $name: $message"
    } else {
        puts "MISSED   $name"
        incr ::missed
    }
}

load_libraries
read_db $out_dir/4_place.odb

# An untimed end
read_constraints $cases_dir/sdc_untimed_output.sdc
expect_stop "untimed output" {
    check_constrained
}

# A constraint that matches nothing
expect_stop "constraint on a missing port" {
    read_constraints $cases_dir/sdc_matches_nothing.sdc
}

# An illegal macro
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R90
        break
    }
}
expect_stop "macro turned R90" {
    check_macros
}

# An open supply
foreach inst [$block getInsts] {
    if {[string match NAND2* [[$inst getMaster] getName]]} {
        [$inst findITerm VDD] disconnect
        break
    }
}
expect_stop "cell off VDD" {
    check_supplies placed
}

exit [expr {$missed ? 1 : 0}]
