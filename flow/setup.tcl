# ------------------------------------------------------------------
# setup.tcl  Libraries, corners, wire values and stage helpers
# ------------------------------------------------------------------

set flow_dir     [file dirname [file normalize [info script]]]
set project_dir  [file dirname $flow_dir]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef
set design       thirsk_sic

set out_dir [expr {[info exists ::env(FLOW_OUT)] ? $::env(FLOW_OUT) : "$project_dir/build/flow"}]
set netlist [expr {[info exists ::env(FLOW_NETLIST)] ? $::env(FLOW_NETLIST) : "$project_dir/build/synth/$design.v"}]
# The constraints of a grade stand beside the 1.0 ones under a prefix of
# their own (FLOW_CONSTRAINTS, thirsk_sic_g12 for the 1.2 GHz grade).
set constraint_prefix [expr {[info exists ::env(FLOW_CONSTRAINTS)] ? $::env(FLOW_CONSTRAINTS) : "thirsk_sic"}]
set flow_sdc $project_dir/constraints/${constraint_prefix}_flow.sdc
proc mode_sdc {mode} {
    return $::project_dir/constraints/${::constraint_prefix}_$mode.sdc
}
file mkdir $out_dir
source $flow_dir/checks.tcl

# ------------------------------------------------------------------
# Layout rules
# ------------------------------------------------------------------
set site_name        asap7sc7p5t
set row_height       0.270
set site_width       0.054
set macro_grid       2.16
set target_util      0.52

# The outline is fixed from the synthesis at three lanes: 8,488 um2 of
# cells, flip-flops counted as their scan twins, and 4,374 um2 of macros.
# At 52% that is 24,735 um2. Twice as wide as high, with the height on the
# 0.27 um rows, cores of 410 to 413 rows fall between 51.5% and 52.5%; 412
# rows give 222.48 um by 111.24 um, 51.97%. Only the macros' own y places
# must lie on the 2.16 um grid of their M4 pin tracks.
set core_width       222.48
set core_height      111.24
set util_window      {51.5 52.5}
set die_area_window  {25950 26440}
set macro_halo       1.08
set min_channel      14.0
set tap_master       TAPCELL_ASAP7_75t_R
set tap_distance     25
set signal_layers    M1-M7
set clock_layers     M4-M7

set macro_masters    {fakeram7_128x64 fakeregfile_128x64}

# A layout of another outline (the C60 derivative) names a file of its own
# in FLOW_BLOCK_SETUP, which sets its outline and windows over these. Every
# stage reads this file, so this is the one place where that can be done.
if {[info exists ::env(FLOW_BLOCK_SETUP)]} {
    source $::env(FLOW_BLOCK_SETUP)
}

# Lower straps of the core grid: VDD's center line from the core edge, VSS
# half a pitch on
set strap_pitch      2.7
set m5_strap_offset  0.3
set m6_strap_offset  0.5

# Reset synchronizer stages (registers of sic_reset_sync) are never scanned.
set scan_exempt {*release_stage* *reset_stage*}

# Scan twins of the kit's flip-flops, by drive, for every threshold flavor
set scan_twin [dict create]
foreach vt {R L SL} {
    foreach drive {1 2 3} {
        dict set scan_twin DFFHQNx${drive}_ASAP7_75t_$vt SDFHx${drive}_ASAP7_75t_$vt
        dict set scan_twin DFFLQNx${drive}_ASAP7_75t_$vt SDFLx${drive}_ASAP7_75t_$vt
    }
}

# ------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------
# Every row is filled, with fill of each threshold flavor for its rows.
set fill_cells {}
foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}

# ------------------------------------------------------------------
# Stage helpers
# ------------------------------------------------------------------
# A stage names its corners in flow_corners before it sources this file.
# The macros have one typical view, which serves every corner.
if {![info exists flow_corners]} {
    set flow_corners {SS}
}

proc load_libraries {} {
    if {[llength $::flow_corners] > 1} {
        define_corners {*}$::flow_corners
    }
    foreach corner $::flow_corners {
        set scope [expr {[llength $::flow_corners] > 1 ? [list -corner $corner] : {}}]
        foreach vt {RVT LVT SLVT} {
            read_liberty {*}$scope $::lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
            read_liberty {*}$scope $::lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
            read_liberty {*}$scope $::lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
            read_liberty {*}$scope $::lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
            read_liberty {*}$scope $::lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
        }
        foreach macro $::macro_masters {
            read_liberty {*}$scope $::lib_dir/$macro.lib
        }
    }
}

proc load_lefs {} {
    read_lef $::lef_dir/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $::lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $::macro_masters {
        read_lef $::lef_dir/$macro.lef
    }
}

proc load_wire_values {} {
    source $::platform_dir/setRC.tcl
    # The platform leaves M8 and M9 without resistance, which stops the
    # grid analysis. Values from the kit's extraction rules.
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1
    set_wire_rc -clock -layer M5
}

# Options of the router's own, which a hook adds to a step: the step
# passes {*}[extra_options NAME] to its command.
set extra_options_by_step [dict create]
proc extra_options {step} {
    if {[dict exists $::extra_options_by_step $step]} {
        return [dict get $::extra_options_by_step $step]
    }
    return {}
}

proc run_hook {name} {
    if {[info exists ::env(FLOW_HOOKS)]} {
        set hook $::env(FLOW_HOOKS)/$name.tcl
        if {[file exists $hook]} {
            uplevel #0 [list source $hook]
        }
    }
}

# As in synthesis: small cells crowd the rows, and scan cells, clock gates
# and flip-flops without a scan twin are placed by the flow only. HB delay
# cells stay free for hold repair. Clock inverters stay out of repairs: the
# scan stitch counts only INV cells as inverting, and a pair of CKINV cells
# that placement put on scan_en stopped it.
proc bar_cells {} {
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* CKINV*}
    unset_dont_use {HB*}
}

proc load_netlist {} {
    load_libraries
    load_lefs
    read_verilog $::netlist
    link_design $::design
    read_constraints $::flow_sdc
    load_wire_values
    bar_cells
}

proc load_stage {name {sdc ""}} {
    load_libraries
    read_db $::out_dir/$name.odb
    read_constraints [expr {$sdc eq "" ? $::flow_sdc : $sdc}]
    load_wire_values
    bar_cells
}

# Extraction of a routed stage. The timer takes the result only through a
# SPEF; a layout with router markers left is still extracted.
proc extract_routed {spef} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules -allow_connection_faults
    write_spef $spef
    read_spef $spef
}

proc save_stage {name} {
    write_db $::out_dir/$name.odb
    write_def $::out_dir/$name.def
    write_verilog $::out_dir/$name.v
}

# Hold repair that marks each cell it adds with the stage, so that the hold
# report can find them in the final block.
proc repair_hold {stage args} {
    set block [ord::get_db_block]
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] 1
    }
    repair_timing -hold {*}$args
    set added 0
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]} {
            odb::dbStringProperty_create $inst hold_fix $stage
            incr added
        }
    }
    puts "repair_hold: $added cells added in $stage"
}
