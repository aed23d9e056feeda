# ------------------------------------------------------------------
# eco_paths.tcl  Worst paths through the cells of a metal ECO
# ------------------------------------------------------------------
# Reads CHECK_DB at CORNER in MODE with the sign-off SPEF of that corner,
# and reports the worst setup and hold through the output of every cell
# that the ECO stage marked (property eco = ECO_STAGE) and at each pin
# named in ECO_ENDS. Exits 1 on a negative slack or when nothing is found.

set flow_corners [list $::env(CORNER)]
source [file join [file dirname [info script]] .. flow setup.tcl]
set ::clock_tree_built 1

load_libraries
read_db $::env(CHECK_DB)
read_constraints [mode_sdc $::env(MODE)]
load_wire_values
read_spef $::env(SPEF)

set block [ord::get_db_block]
set pins {}
foreach inst [$block getInsts] {
    set mark [odb::dbStringProperty_find $inst eco]
    if {$mark ne "NULL" && [$mark getValue] eq $::env(ECO_STAGE)} {
        lappend pins [get_pins "[$inst getName]/Y"]
    }
}
if {![llength $pins]} {
    puts "eco_paths: no cell of $::env(ECO_STAGE) in $::env(CHECK_DB)"
    exit 1
}

set report [open $::env(REPORT) w]
set negative 0
proc note {report kind through path} {
    set slack [get_property $path slack]
    puts $report [format "%-6s %-5s %-6s %8.1f ps  %-28s %s" $::env(CORNER) $::env(MODE) $kind $slack $through \
        [get_full_name [get_property $path endpoint]]]
    return [expr {$slack < 0}]
}
foreach kind {max min} {
    set label [expr {$kind eq "max" ? "setup" : "hold"}]
    foreach path [find_timing_paths -path_delay $kind -through $pins -group_path_count 1] {
        incr negative [note $report $label "through [llength $pins] ECO cells" $path]
    }
    foreach end [split [expr {[info exists ::env(ECO_ENDS)] ? $::env(ECO_ENDS) : ""}] ","] {
        set found {}
        foreach inst [$block getInsts] {
            if {[string first "$end\$" [string map {\\ {}} [$inst getName]]] == 0} {
                lappend found $inst
            }
        }
        if {[llength $found] != 1} {
            puts "eco_paths: [llength $found] registers named $end"
            exit 1
        }
        foreach path [find_timing_paths -path_delay $kind -to [get_pins "[[lindex $found 0] getName]/D"] \
                          -group_path_count 1] {
            incr negative [note $report $label "at $end" $path]
        }
    }
}
close $report
exit [expr {$negative > 0}]
