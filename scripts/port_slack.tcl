# ------------------------------------------------------------------
# port_slack.tcl  Paths from one input port in the hand-off views
# ------------------------------------------------------------------
# Usage: sta -exit scripts/port_slack.tcl with PORT, CORNER, MODE and
# HANDOFF (a release's hand-off folder) in the environment.

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner  $::env(CORNER)
set view    $::env(HANDOFF)

foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
}
foreach macro {fakeram7_128x64 fakeregfile_128x64} {
    read_liberty $lib_dir/$macro.lib
}
read_verilog $view/thirsk_sic.v
link_design thirsk_sic
read_sdc $view/thirsk_sic_$::env(MODE)_$corner.sdc
read_spef $view/thirsk_sic_$corner.spef

# Clock gates' enables are checked as sign-off checks them.
set sta_gated_clock_checks_enabled 1
set port [get_ports $::env(PORT)]
if {[llength $port] != 1} {
    error "port_slack: no port $::env(PORT)"
}
foreach kind {max min} {
    set paths [find_timing_paths -from $port -path_delay $kind -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        error "port_slack: no $kind path from $::env(PORT)"
    }
    foreach path $paths {
        puts [format "port_slack: %s %s %s %s %.1f ps to %s" $::env(PORT) $::env(MODE) $corner \
            [expr {$kind eq "max" ? "setup" : "hold"}] [get_property $path slack] \
            [get_full_name [get_property $path endpoint]]]
    }
}
