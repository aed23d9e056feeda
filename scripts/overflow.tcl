# ------------------------------------------------------------------
# overflow.tcl  Global-route overflow of a saved layout
# ------------------------------------------------------------------
# Loads a stage (STAGE, from FLOW_OUT) in the router and runs the global
# router on it with the flow's routing layers, layer adjustments and
# options, as flow/route.tcl gives them, in this session only: nothing is
# saved. The router routes no net that has wires, so the session first
# drops the signal wires of its copy. Writes the router's congestion report
# (CONGESTION; the router writes it only where overflow is left) and a
# summary (REPORT) with the router's final table: the total overflow and
# that of each layer.

source [file join [file dirname [info script]] .. flow setup.tcl]
set stage $::env(STAGE)
load_libraries
read_db $out_dir/$stage.odb
run_hook route_pre

# The session's copy only: the router leaves a net with wires unrouted.
set dropped 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr dropped
    }
}
puts "overflow: wires of $dropped nets dropped in this session"

# The routing layers, adjustments and congestion iterations of the flow's
# own global route, read from flow/route.tcl so that the two stay alike
set text [read [set file [open $flow_dir/route.tcl]]]
close $file
set layers [regexp -all -inline -line {^\s*(?:set_routing_layers|set_global_routing_layer_adjustment|set_global_routing_region_adjustment)\s.*$} $text]
if {![llength $layers]} {
    error "overflow: flow/route.tcl sets no routing layers"
}
foreach command $layers {
    puts "overflow: [string trim $command]"
    eval [string trim $command]
}
set options {}
if {[regexp -line {^\s*global_route\s.*-congestion_iterations\s+(\d+)} $text all iterations]} {
    lappend options -congestion_iterations $iterations
}

utl::teeStringBegin
file delete $::env(CONGESTION)
global_route {*}$options -congestion_report_file $::env(CONGESTION) -allow_congestion -verbose {*}[extra_options global_route]
set log [utl::teeStringEnd]

# The router's final table: layer, resource, demand, usage, and max H /
# max V / total overflow
set rows {}
set total ""
set in_table 0
foreach line [split $log \n] {
    if {[string match {*Final congestion report*} $line]} {
        set in_table 1
        set rows {}
        continue
    }
    if {!$in_table} continue
    if {[regexp {^\s*(\S+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $line all layer resource demand usage max_h max_v overflow]} {
        if {$layer eq "Total"} {
            set total [list $resource $demand $usage $max_h $max_v $overflow]
            set in_table 0
        } else {
            lappend rows [list $layer $resource $demand $usage $max_h $max_v $overflow]
        }
    }
}
if {$total eq ""} {
    error "overflow: no congestion table in the router's output"
}
set tightest [lindex [regexp -inline -line {Tightest area.*$} $log] 0]
set routed [lindex [regexp -inline -line {Routed nets: \d+} $log] 0]
set written [expr {[file exists $::env(CONGESTION)] ? $::env(CONGESTION) : "none written: the router writes it only where overflow is left"}]

set out [open $::env(REPORT) w]
set lines [list "Global-route overflow of $stage ($out_dir/$stage.odb), in a session of its own, nothing saved" \
               "Layers and options as flow/route.tcl: [join [lmap command $layers {string trim $command}] {; }]" \
               "$routed, after the wires of $dropped nets were dropped in the session" \
               "Congestion report: $written" "Router: $tightest" "" \
               [format {%-6s %10s %10s %8s %8s %8s %10s} layer resource demand usage% max_H max_V overflow]]
foreach row $rows {
    lappend lines [format {%-6s %10s %10s %8s %8s %8s %10s} {*}$row]
}
lappend lines [format {%-6s %10s %10s %8s %8s %8s %10s} Total {*}$total] "" \
    "overflow: $stage total [lindex $total end]; by layer [join [lmap row $rows {list [lindex $row 0] [lindex $row end]}] {, }]"
puts $out [join $lines \n]
close $out
puts [join $lines \n]
