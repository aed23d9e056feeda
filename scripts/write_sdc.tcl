# ------------------------------------------------------------------
# write_sdc.tcl  One mode's constraints as the final block resolves them
# ------------------------------------------------------------------
# Loads the final stage's DEF at one corner in OpenROAD, with the hand-off's
# parasitics read ahead of the mode's SDC, so that the sign-off helper's
# at_mean_arrival picks its reference pins on the built and extracted tree
# as the SDC is read. The timer then writes back what it holds: plain SDC,
# with every query, variable and reference pin resolved (RAW_SDC).
# scripts/sdc_tidy.py makes the hand-off file of it.
#
# OpenROAD, not the router, reads it: the helper's own branch for the
# router leaves the macros among the tree's sinks, and at FF on 8_eco1 it
# picked a core_clk pin that put the worst setup 1.3 ps from sign-off's.
#
# It also lists, for the tidy step, the clock gates whose SE pin the mode
# holds at 1 (CLOCK_GATES): the kit's ICG view then passes only a falling
# edge, where sign-off mends the view.

set flow_corners [list $::env(CORNER)]
source [file join [file dirname [info script]] .. flow setup.tcl]
set mode $::env(MODE)
set ::clock_tree_built 1

load_libraries
load_lefs
read_def $::env(DEF)
read_spef $::env(SPEF)

# The clock gates' SE pins are held at 0 while the SDC is read, so that the
# registers behind them stay sinks of the tree where shift holds scan_en at
# 1, as in sign-off's mended view. The hold is taken off before writing,
# and the tidy step adds it back with its reason.
set gate_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gate_pins [get_pins [$inst getName]/SE]
    }
}
set_case_analysis 0 $gate_pins
read_sdc [mode_sdc $mode]
unset_case_analysis $gate_pins
write_sdc -no_timestamp -digits 6 $::env(RAW_SDC)

# ------------------------------------------------------------------
# Clock gates held open
# ------------------------------------------------------------------
# The clock gates whose SE pin the mode's constants hold at 1
set held {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[sta::pin_sim_logic_value [get_pins [$inst getName]/SE]] eq "1"} {
        lappend held [string map {\\ {}} [$inst getName]]
    }
}
set out [open $::env(CLOCK_GATES) w]
foreach name [lsort $held] { puts $out $name }
close $out
puts "write_sdc: $mode at $::env(CORNER), [llength $held] clock gates held open"
