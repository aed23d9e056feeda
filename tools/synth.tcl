# ------------------------------------------------------------------
# synth.tcl  Synthesis of thirsk_sic at the slow corner
# ------------------------------------------------------------------
# Run by tools.mk as: gatesyn tools/synth.tcl OUT_DIR SDC FILE..

set out_dir  [lindex $argv 0]
set sdc_file [lindex $argv 1]
set rtl      [lrange $argv 2 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
file mkdir $out_dir

set_thread_count [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 8}]

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------
# SS cells first, since the first file sets the units; macros last.
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram7_128x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef -library $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef -library $platform/lef/fakeram7_128x64.lef
read_lef -library $platform/lef/fakeregfile_128x64.lef
flow_source $platform/setRC.tcl

# Small cells crowd the rows. Scan cells and clock gates are placed by the
# flow, not mapped. Flip-flops without a scan twin (DFFHQx4, DFFLQx4) are
# barred so that every register can be swapped later. HB delay cells stay
# free for hold repair.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}
unset_dont_use {HB*}

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------
read_rtl -top thirsk_sic {*}$rtl
set_reset_inputs {core_rst_n smp_rst_n apb_rst_n}

# Registers keep their names and polarity so that equivalence and the
# sign-off RTL check pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff $sdc_file

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------
synthesize -stages $out_dir/stages

write_netlist $out_dir/thirsk_sic.v
write_register_record $out_dir/registers.tsv

report_results              > $out_dir/results.rpt
report_cell_usage           > $out_dir/cells.rpt
report_design_area          > $out_dir/area.rpt
report_estimate             > $out_dir/estimate.rpt
report_checks -path_count 5 > $out_dir/paths.rpt

# ------------------------------------------------------------------
# Threshold mix
# ------------------------------------------------------------------
set counts [dict create RVT 0 LVT 0 SLVT 0 other 0]
set areas  [dict create RVT 0.0 LVT 0.0 SLVT 0.0 other 0.0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    switch -glob -- $master {
        *_ASAP7_75t_R  { set vt RVT }
        *_ASAP7_75t_L  { set vt LVT }
        *_ASAP7_75t_SL { set vt SLVT }
        default        { set vt other }
    }
    dict incr counts $vt
    dict set areas $vt [expr {[dict get $areas $vt] + [get_property $cell area]}]
}
set cells 0
set area 0.0
foreach vt [dict keys $counts] {
    incr cells [dict get $counts $vt]
    set area [expr {$area + [dict get $areas $vt]}]
}
set report [open $out_dir/vt.rpt w]
puts $report [format "%-6s %8s %7s %10s" flavor cells share area_um2]
foreach vt {RVT LVT SLVT other} {
    puts $report [format "%-6s %8d %6.1f%% %10.1f" $vt [dict get $counts $vt] \
        [expr {100.0 * [dict get $counts $vt] / $cells}] [dict get $areas $vt]]
}
puts $report [format "%-6s %8d %7s %10.1f" total $cells "" $area]
close $report
