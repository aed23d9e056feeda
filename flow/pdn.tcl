# ------------------------------------------------------------------
# pdn.tcl  Supply rails, straps, mesh and bump sites
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
load_stage 2_scan
run_hook pdn_pre

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_width   [expr {double([$die dx]) / $dbu}]
set die_height  [expr {double([$die dy]) / $dbu}]
set core_x0     [expr {double([$core xMin]) / $dbu}]
set core_y0     [expr {double([$core yMin]) / $dbu}]

# ------------------------------------------------------------------
# Bump sites
# ------------------------------------------------------------------
# The SoC feeds the block from a 50 um grid of VDD bumps and another of VSS
# bumps offset by 25 um in both axes. Both lattices are centered on the die.
# Each bump lands on a 16 um square of M9.
set bump_pitch  50.0
set bump_size   16.0
set bump_offset 25.0
set bump_columns [expr {int(floor(($die_width  - $bump_size - $bump_offset) / $bump_pitch)) + 1}]
set bump_rows    [expr {int(floor(($die_height - $bump_size - $bump_offset) / $bump_pitch)) + 1}]
set bump_x0 [expr {($die_width  - $bump_pitch * ($bump_columns - 1) - $bump_offset) / 2}]
set bump_y0 [expr {($die_height - $bump_pitch * ($bump_rows    - 1) - $bump_offset) / 2}]

set bumps [dict create VDD {} VSS {}]
for {set column 0} {$column < $bump_columns} {incr column} {
    for {set row 0} {$row < $bump_rows} {incr row} {
        set x [expr {$bump_x0 + $bump_pitch * $column}]
        set y [expr {$bump_y0 + $bump_pitch * $row}]
        dict lappend bumps VDD [list $x $y]
        dict lappend bumps VSS [list [expr {$x + $bump_offset}] [expr {$y + $bump_offset}]]
    }
}

# ------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------
# M9 and M8 straps of each rail repeat every 5 um, VSS 2.5 um after VDD,
# at 1.5 um, the widest that keeps the 1 um spacing of wide metal. The
# phase puts three straps of the right rail under each 16 um landing, for
# VDD and VSS alike. Offsets count from the core edge to a strap's center.
set mesh_pitch 5.0
set mesh_width 1.5
set mesh_phase 1.25
set mesh_x_offset [expr {fmod($bump_x0 + $mesh_phase - $core_x0 + 2 * $mesh_pitch, $mesh_pitch)}]
set mesh_y_offset [expr {fmod($bump_y0 + $mesh_phase - $core_y0 + 2 * $mesh_pitch, $mesh_pitch)}]

# M5 and M6 at 2.7 um keep the rails' runs to the straps short; at 5.4 um
# the drop at placement was twice as large.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -pitch $strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch $strap_pitch -offset $m6_strap_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 5.0 -offset $mesh_x_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch -offset $mesh_y_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -offset $mesh_x_offset

# Via pitches that the kit's deck accepts above M6. The tool's own V6
# arrays stand 34 nm apart where the deck wants 45.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ------------------------------------------------------------------
# Macro grids
# ------------------------------------------------------------------
# M5 straps across each macro's horizontal M4 supply pins
define_pdn_grid -name macros -macro -cells [join $macro_masters |] -halo 0.5 \
    -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# ------------------------------------------------------------------
# Supply pins
# ------------------------------------------------------------------
# The block's supply pins are the pieces of M9 strap under each bump, where
# the bump feeds the straps through its landing square.
set m9 [[ord::get_db_tech] findLayer M9]
proc um_to_dbu {value} {
    expr {round($value * $::dbu)}
}

# Centers of the straps of a rail that lie wholly under the landing at x
proc straps_under {x rail} {
    set phase [expr {$::core_x0 + $::mesh_x_offset + ($rail eq "VSS" ? $::mesh_pitch / 2 : 0.0)}]
    set low   [expr {$x - $::bump_size / 2 + $::mesh_width / 2}]
    set high  [expr {$x + $::bump_size / 2 - $::mesh_width / 2}]
    set center [expr {$phase + ceil(($low - $phase) / $::mesh_pitch) * $::mesh_pitch}]
    set centers {}
    while {$center <= $high + 0.0005} {
        lappend centers $center
        set center [expr {$center + $::mesh_pitch}]
    }
    return $centers
}

foreach rail {VDD VSS} {
    set net   [$block findNet $rail]
    set bterm [odb::dbBTerm_create $net $rail]
    $bterm setSigType [expr {$rail eq "VDD" ? "POWER" : "GROUND"}]
    $bterm setIoType INOUT
    foreach site [dict get $bumps $rail] {
        lassign $site x y
        foreach center [straps_under $x $rail] {
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin $m9 \
                [um_to_dbu [expr {$center - $mesh_width / 2}]] [um_to_dbu [expr {$y - $bump_size / 2}]] \
                [um_to_dbu [expr {$center + $mesh_width / 2}]] [um_to_dbu [expr {$y + $bump_size / 2}]]
            $bpin setPlacementStatus FIRM
        }
    }
}

# ------------------------------------------------------------------
# Bump files
# ------------------------------------------------------------------
# The flow's grid analysis takes the bumps as sources; sign-off takes points
# on each M9 strap under each bump.
foreach {rail volts} {VDD 0.7 VSS 0.0} {
    set sources [open $out_dir/bumps_$rail.csv w]
    foreach site [dict get $bumps $rail] {
        lassign $site x y
        puts $sources [format "%.3f,%.3f,%.1f,%.1f" $x $y $bump_size $volts]
    }
    close $sources
}
set toml [open $out_dir/bump_sources.toml w]
puts $toml "\[power\]"
foreach rail {VDD VSS} {
    set points {}
    foreach site [dict get $bumps $rail] {
        lassign $site x y
        foreach center [straps_under $x $rail] {
            foreach step {-6.0 0.0 6.0} {
                lappend points [format {["M9", %.3f, %.3f]} $center [expr {$y + $step}]]
            }
        }
    }
    puts $toml "sources.$rail = \[[join $points {, }]\]"
}
close $toml

run_hook pdn_post
save_stage 3_pdn
