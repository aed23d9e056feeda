#!/usr/bin/env tclsh
# ------------------------------------------------------------------
# swap_si.tcl  Stitched netlist with two scan inputs swapped
# ------------------------------------------------------------------
# usage: tclsh swap_si.tcl CHAINS_TSV NETLIST BAD_NETLIST
# Chain 3 then runs from its 100th flip-flop straight to its 701st and
# leaves the 600 between in a loop of their own, so the flush must find it
# 600 shorter.

lassign $argv chains_file netlist bad_netlist
set chain  3
set swap   {100 700}

set input [open $chains_file]
gets $input
set names {}
while {[gets $input line] >= 0} {
    lassign [split $line \t] line_chain position instance
    if {$line_chain == $chain && $position in $swap} {
        lappend names $instance
    }
}
close $input
if {[llength $names] != 2} {
    puts stderr "swap_si: chain $chain has no positions $swap"
    exit 1
}

set file [open $netlist]
set text [read $file]
close $file

# The SI connection of each: {start end net}
set connections {}
foreach name $names {
    set at [string first "\\$name " $text]
    if {$at < 0} {
        set at [string first " $name (" $text]
    }
    if {$at < 0} {
        puts stderr "swap_si: $name is not in $netlist"
        exit 1
    }
    set start [expr {[string first ".SI(" $text $at] + 4}]
    set end   [expr {[string first ")" $text $start] - 1}]
    lappend connections [list $start $end [string range $text $start $end]]
}

# The later one first, so that the earlier one's place still holds
lassign [lsort -integer -index 0 $connections] first second
set text [string replace $text [lindex $second 0] [lindex $second 1] [lindex $first 2]]
set text [string replace $text [lindex $first 0] [lindex $first 1] [lindex $second 2]]

set file [open $bad_netlist w]
puts -nonewline $file $text
close $file
puts "swap_si: SI of [lindex $names 0] and [lindex $names 1] swapped"
