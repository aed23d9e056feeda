#!/usr/bin/env tclsh
# ------------------------------------------------------------------
# scan_flush.tcl  Flush simulation of the stitched scan chains
# ------------------------------------------------------------------
# usage: tclsh scan_flush.tcl CHAINS_TSV NETLIST WORK_DIR SIMULATOR...
# SIMULATOR is the simulator's command up to the option that takes a file
# of further arguments; the list of sources and plusargs is appended.

if {[llength $argv] < 4} {
    puts stderr "usage: scan_flush.tcl CHAINS_TSV NETLIST WORK_DIR SIMULATOR..."
    exit 1
}
set simulator [lassign $argv chains_file netlist work_dir]
set project_dir [file dirname [file dirname [file normalize [info script]]]]
file mkdir $work_dir

# ------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------
# Every scan flip-flop of the kit has QN only and inverts; the lockup
# latches pass their data through unchanged.
set input [open $chains_file]
gets $input header
if {$header ne "chain\tposition\tinstance\tdomain\tcell"} {
    puts stderr "scan flush: $chains_file has no chain table"
    exit 1
}
set length [dict create]
set inversions [dict create]
set latches [dict create]
while {[gets $input line] >= 0} {
    lassign [split $line \t] chain position instance domain cell
    if {[string match SDFH* $cell]} {
        dict incr length $chain
        dict incr inversions $chain
    } elseif {[string match DLL* $cell]} {
        dict incr latches $chain
    } else {
        puts stderr "scan flush: $instance in chain $chain is a $cell"
        exit 1
    }
}
close $input
set chains [lsort -integer [dict keys $length]]
if {$chains ne {0 1 2 3 4 5 6 7}} {
    puts stderr "scan flush: $chains_file holds chains $chains"
    exit 1
}

# ------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------
# The kit ships models for its RVT cells only. The LVT and SLVT cells
# behave alike, so they get renamed copies, made here at run time.
set model_dir $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell
set sources {}
foreach model [lsort [glob $model_dir/asap7sc7p5t_*_RVT_*.v]] {
    lappend sources $model
    set text [read [set file [open $model]]]
    close $file
    foreach flavor {L SL} {
        set copy $work_dir/[file rootname [file tail $model]]_$flavor.v
        set file [open $copy w]
        puts -nonewline $file [regsub -all {_ASAP7_75t_R\M} $text "_ASAP7_75t_$flavor"]
        close $file
        lappend sources $copy
    }
}

# Tap and filler cells, which have no pins
lappend sources $model_dir/empty.v

lappend sources $project_dir/tb/macros/fakeram7_128x64.sv
lappend sources $project_dir/tb/macros/fakeregfile_128x64.sv
lappend sources [file normalize $netlist]
lappend sources $project_dir/tb/scan/scan_flush_tb.sv

set arguments_file $work_dir/flush.f
set file [open $arguments_file w]
puts $file [join $sources \n]
foreach chain $chains {
    puts $file "+length$chain=[dict get $length $chain]"
    puts $file "+inverts$chain=[expr {[dict get $inversions $chain] % 2}]"
}
close $file

# ------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------
set log $work_dir/flush.log
file delete $log
set failed [catch {exec {*}$simulator $arguments_file >& $log} message]
if {![file exists $log]} {
    puts "scan flush: FAIL, the simulator did not start: $message"
    exit 1
}

set file [open $log]
set text [read $file]
close $file

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------
# Only a run that reports every chain and ends in the pass line passes.
set reported [regexp -all -line -inline {^chain [0-9]+ .*$} $text]
foreach line $reported {
    puts $line
}
set passed [regexp -line {^scan flush: all 8 chains pass$} $text]
if {$failed || !$passed || [llength $reported] != [llength $chains]} {
    foreach line [regexp -all -line -inline -nocase {^.*(?:error|fatal).*$} $text] {
        puts $line
    }
    if {![llength $reported]} {
        puts $message
    }
    puts "scan flush: FAIL ([llength $reported] chains reported, see $log)"
    exit 1
}
puts "scan flush: PASS, [llength $chains] chains, [dict size $latches] lockup latches"
exit 0
