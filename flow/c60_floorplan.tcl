# ------------------------------------------------------------------
# c60_floorplan.tcl  Floorplan of the C60 derivative
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
if {![info exists ::env(FLOW_BLOCK_SETUP)] || [file tail $::env(FLOW_BLOCK_SETUP)] ne "c60_setup.tcl"} {
    error "c60_floorplan: FLOW_BLOCK_SETUP must name flow/c60_setup.tcl"
}
if {![info exists ::env(FLOOR_PINS_DEF)]} {
    error "c60_floorplan: FLOOR_PINS_DEF must name the layout whose pins the derivative keeps"
}
load_netlist
run_hook floorplan_pre

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc to_um {value} {
    expr {double($value) / $::dbu}
}

proc snap {value pitch} {
    expr {round($value / $pitch) * $pitch}
}

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------
# Utilization counts the cells as they will be after the scan swap, plus the
# macros, over the core.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $scan_twin [$master getName]]} {
        set master [[ord::get_db] findMaster [dict get $scan_twin [$master getName]]]
    }
    set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set core_margin $macro_grid
set core_x0     $core_margin
set core_y0     $core_margin
set core_x1     [expr {$core_x0 + $core_width}]
set core_y1     [expr {$core_y0 + $core_height}]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 [expr {$core_x1 + $core_margin}] [expr {$core_y1 + $core_margin}]] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

set outline [open $out_dir/outline.rpt w]
puts $outline [format "%-22s %10.2f" cell_area_um2      $cell_area]
puts $outline [format "%-22s %10.2f" macro_area_um2     $macro_area]
puts $outline [format "%-22s %10.2f" core_width_um      $core_width]
puts $outline [format "%-22s %10.2f" core_height_um     $core_height]
puts $outline [format "%-22s %10.2f" core_area_um2      [expr {$core_width * $core_height}]]
puts $outline [format "%-22s %10.2f" utilization_pct    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $outline
puts [format "floorplan: core %.2f x %.2f um, %.2f%% of it cells and macros" $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# ------------------------------------------------------------------
# Macro columns
# ------------------------------------------------------------------
# From west to east, as the 1.0 layout orders its units: the sample column
# by the west pins, the capture macros, the west response column, the
# solver, the east response column and the spectrum column, and the MAC
# lanes at the east. The x places follow the plan's widths at this core's
# width; the heights are this core's own.
set plan_scale [expr {$core_width / 205.0}]

proc find_macro {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] macros match $pattern"
    }
    return [lindex $found 0]
}

proc macro_width {inst} {
    to_um [[$inst getMaster] getWidth]
}

proc macro_height {inst} {
    to_um [[$inst getMaster] getHeight]
}

# Macros in a column stand one grid step apart, as in 1.0: abutted, they
# left the router no way to the pins at their shared edge.
set macro_gap $macro_grid

proc place_column {patterns x y orientation} {
    foreach pattern $patterns {
        set inst [find_macro $pattern]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
        set y [expr {$y + [macro_height $inst] + $::macro_gap}]
    }
}

proc column_height {patterns} {
    set height [expr {-$::macro_gap}]
    foreach pattern $patterns {
        set height [expr {$height + [macro_height [find_macro $pattern]] + $::macro_gap}]
    }
    return $height
}

# A pin edge goes to the middle between two M5 straps of the core grid and
# clear of the M5 tracks, as in 1.0 (flow/floorplan.tcl gives the markers
# that each rule removed). Pins face west in R0 and east in MY.
set m5_track_offset 0.012
set m5_track_pitch  0.048

proc pin_edge_at {edge orientation {way up}} {
    set step  [expr {$::strap_pitch / 2}]
    set phase [expr {$::core_x0 + $::m5_strap_offset + $step / 2}]
    set steps [expr {($edge - $phase) / $step}]
    set steps [expr {$way eq "up" ? ceil($steps - 1e-9) : floor($steps + 1e-9)}]
    set middle [expr {$phase + $steps * $step}]
    set clear  [expr {$orientation eq "MY" ? 0.036 : 0.012}]
    set tracks [expr {round(($middle - $::m5_track_offset - $clear) / $::m5_track_pitch)}]
    expr {round(1000 * ($::m5_track_offset + $clear + $tracks * $::m5_track_pitch)) / 1000.0}
}

# The highest y on the 2.16 um grid at which a column still ends inside the
# core: a column flush with the north edge
proc north_flush_y {patterns} {
    set y [expr {floor(($::core_y1 - [column_height $patterns]) / $::macro_grid + 1e-9) * $::macro_grid}]
    expr {round(1000 * $y) / 1000.0}
}

# Capture: two columns of two facing one shared channel, centered in height,
# with 17.3 um free above and below them
set capture_west    {*u_cap_rx0* *u_cap_rx1*}
set capture_east    {*u_cap_tx0* *u_cap_tx1*}
set capture_channel 19.0
set capture_width   [macro_width [find_macro *u_cap_rx0*]]
set capture_x       [expr {[pin_edge_at [expr {$core_x0 + 36.0 * $plan_scale + $capture_width}] MY] - $capture_width}]
set capture_y       [snap [expr {$core_y0 + ($core_height - [column_height $capture_west]) / 2}] $macro_grid]
place_column $capture_west $capture_x $capture_y MY
set capture_east_x  [pin_edge_at [expr {$capture_x + $capture_width + $capture_channel}] R0]
place_column $capture_east $capture_east_x $capture_y R0

# West response column: three banks, back to back with the capture region,
# from the south edge. The 34.8 um channel above them carries the sample
# path (S5) and every west-east net of the north half, which the four
# banks of 1.1 would close here (10.8 um left, blocked).
set response_west   {*u_resp0* *u_resp1* *u_resp2*}
set response_width  [macro_width [find_macro *u_resp0*]]
set response_west_x [expr {[pin_edge_at [expr {$capture_east_x + $capture_width + 2 * $macro_halo + $response_width}] MY] - $response_width}]
place_column $response_west $response_west_x $core_y0 MY

# East response column: three banks, pins west towards the solver, flush
# with the north edge. With the spectrum column beside it, it leaves a
# channel of 34.6 um under both for the sample path's wires to the east
# pins and for the APB bridge.
set response_east   {*u_resp3* *u_resp4* *u_resp5*}
set response_east_x [pin_edge_at [expr {$core_x0 + 138.0 * $plan_scale}] R0]
set response_east_y [north_flush_y $response_east]
place_column $response_east $response_east_x $response_east_y R0

# Seventh bank: alone, flush with the north edge, pins east, facing the
# east response column across a channel as wide as the capture channel.
# Each bank shares the address and write data with the other six and
# sends its words to the bank feed between the response columns. In the
# spectrum column, facing east, it drew those buses across both east
# columns, and global routing found its tightest place there.
set response_single   {*u_resp6*}
set response_channel  19.0
set response_single_x [expr {[pin_edge_at [expr {$response_east_x - $response_channel}] MY down] - $response_width}]
set response_single_y [north_flush_y $response_single]
place_column $response_single $response_single_x $response_single_y MY

# Spectrum column: back to back with the east response column, pins east
# towards the lanes, centered on the row of VDD bumps at y = 66.6 um, as in
# 1.0, and under the bump column at x = 168.6 um
set spectrum        {*u_spec_power* *u_spec_cross*}
set spectrum_width  [macro_width [find_macro *u_spec_cross*]]
set spectrum_x      [expr {[pin_edge_at [expr {$response_east_x + $response_width + 2 * $macro_halo + $spectrum_width}] MY] - $spectrum_width}]
set die_height      [expr {$core_y1 + $core_margin}]
set bump_rows       [expr {int(floor(($die_height - 16.0 - 25.0) / 50.0)) + 1}]
set vdd_bump_row    [expr {($die_height - 50.0 * ($bump_rows - 1) - 25.0) / 2 + 50.0 * ($bump_rows - 1)}]
set spectrum_y      [snap [expr {$vdd_bump_row - [column_height $spectrum] / 2}] $macro_grid]
place_column $spectrum $spectrum_x $spectrum_y MY

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}
foreach {name patterns x} [list capture_west $capture_west $capture_x capture_east $capture_east $capture_east_x \
                              response_west $response_west $response_west_x response_east $response_east $response_east_x \
                              response_single $response_single $response_single_x spectrum $spectrum $spectrum_x] {
    set first [find_macro [lindex $patterns 0]]
    set box [$first getBBox]
    puts [format "floorplan: column %-14s x %7.3f to %7.3f, y %7.3f to %7.3f, %d macros" $name \
        [to_um [$box xMin]] [to_um [$box xMax]] [to_um [$box yMin]] \
        [expr {[to_um [$box yMin]] + [column_height $patterns]}] [llength $patterns]]
}

# ------------------------------------------------------------------
# Channels
# ------------------------------------------------------------------
# A channel that holds cells must be 14 um wide, so that its rows get taps.
# Any narrower gap between a macro and another macro or the core edge is
# blocked, and its rows are cut out, so that no tap lands there.
set boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend boxes [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
    }
}

proc overlap {low1 high1 low2 high2} {
    list [expr {max($low1, $low2)}] [expr {min($high1, $high2)}]
}

proc cut_rows_in {box} {
    lassign [lmap value $box {expr {round($value * $::dbu)}}] bx0 by0 bx1 by1
    foreach row [$::block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMax] <= $by0 || [$row_box yMin] >= $by1 ||
            [$row_box xMax] <= $bx0 || [$row_box xMin] >= $bx1} continue
        set name    [$row getName]
        set site    [$row getSite]
        set orient  [$row getOrient]
        set step    [$row getSpacing]
        set x0      [$row_box xMin]
        set x1      [$row_box xMax]
        set y       [$row_box yMin]
        odb::dbRow_destroy $row
        set west_sites [expr {($bx0 - $x0) / $step}]
        if {$west_sites > 0} {
            odb::dbRow_create $::block ${name}_west $site $x0 $y $orient HORIZONTAL $west_sites $step
        }
        set east_x0    [expr {$x0 + (($bx1 - $x0 + $step - 1) / $step) * $step}]
        set east_sites [expr {($x1 - $east_x0) / $step}]
        if {$east_sites > 0} {
            odb::dbRow_create $::block ${name}_east $site $east_x0 $y $orient HORIZONTAL $east_sites $step
        }
    }
}

set blocked 0
foreach box $boxes {
    lassign $box x0 y0 x1 y1
    # East and north look for the nearest macro, since each pair is met from
    # the macro on its lower side; west and south only for the core edge.
    # A gap beside a column is blocked along the whole macro and the steps
    # next to it.
    set east  [list $core_x1 $y0 $y1]
    set north [list $core_y1 $x0 $x1]
    set west  [list $core_x0 $y0 $y1]
    set south [list $core_y0 $x0 $x1]
    foreach other $boxes {
        lassign $other ox0 oy0 ox1 oy1
        if {$other eq $box} continue
        if {$oy0 < $y1 && $oy1 > $y0} {
            if {$ox0 >= $x1 && $ox0 < [lindex $east 0]} {
                set east [list $ox0 $y0 $y1]
            }
        }
        if {$ox0 < $x1 && $ox1 > $x0} {
            if {$oy0 >= $y1 && $oy0 < [lindex $north 0]} {
                set north [list $oy0 {*}[overlap $x0 $x1 $ox0 $ox1]]
            }
        }
    }
    foreach {edge gap_box} [list \
        east  [list $x1 [lindex $east 1] [lindex $east 0] [lindex $east 2]] \
        west  [list [lindex $west 0] [lindex $west 1] $x0 [lindex $west 2]] \
        north [list [lindex $north 1] $y1 [lindex $north 2] [lindex $north 0]] \
        south [list [lindex $south 1] [lindex $south 0] [lindex $south 2] $y0]] {
        lassign $gap_box gx0 gy0 gx1 gy1
        set gap [expr {$edge in {east west} ? $gx1 - $gx0 : $gy1 - $gy0}]
        if {$gap > 0.001 && $gap < $min_channel} {
            if {$edge in {east west}} {
                set gap_box [list $gx0 [expr {max($gy0 - $macro_gap, $core_y0)}] \
                                  $gx1 [expr {min($gy1 + $macro_gap, $core_y1)}]]
            }
            create_blockage -region $gap_box
            cut_rows_in $gap_box
            incr blocked
        }
    }
}
puts "floorplan: $blocked channels under $min_channel um blocked"

# A strip in front of each macro's pin edge holds no cells and no rows, as
# in 1.0, where cells up to the halo left over 300 markers at a pin edge.
set pin_keepout 2.5
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0  [to_um [$box xMin]]
    set x1  [to_um [$box xMax]]
    set y0  [to_um [$box yMin]]
    set y1  [to_um [$box yMax]]
    if {[$inst getOrient] eq "MY"} {
        set strip [list $x1 $y0 [expr {min($x1 + $pin_keepout, $core_x1)}] $y1]
    } else {
        set strip [list [expr {max($x0 - $pin_keepout, $core_x0)}] $y0 $x0 $y1]
    }
    create_blockage -region $strip
    cut_rows_in $strip
}

# ------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# ------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------
set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------
# Each signal pin keeps its edge, layer, shape and order from the earlier
# layout. Its place along the edge is scaled by the ratio of the two
# edges' lengths and put on its layer's track; where that would bring it
# closer to the pin before it than the least pitch of the earlier layout,
# it moves on by whole tracks. The order along each edge is then the same.
set pins_file [open $::env(FLOOR_PINS_DEF)]
set pins_text [read $pins_file]
close $pins_file
if {![regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $pins_text all old_x old_y]} {
    error "floorplan: no die area in $::env(FLOOR_PINS_DEF)"
}
set die   [$block getDieArea]
set new_x [$die xMax]
set new_y [$die yMax]

set pins_section [lindex [regexp -inline {\nPINS \d+ ;(.*?)\nEND PINS} $pins_text] 1]
set old_pins [dict create west {} east {} south {} north {}]
foreach pin [regexp -all -inline {\n    - [^;]*;} $pins_section] {
    if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ PLACED \( (-?\d+) (-?\d+) \) N} \
              $pin all layer x0 y0 x1 y1 px py]} continue
    regexp {^\s*- (\S+)} $pin all name
    set cx [expr {$px + ($x0 + $x1) / 2}]
    set cy [expr {$py + ($y0 + $y1) / 2}]
    set reach [dict create west $cx east [expr {$old_x - $cx}] south $cy north [expr {$old_y - $cy}]]
    set edge  [lindex [lsort -stride 2 -index 1 -integer $reach] 0]
    set along [expr {$edge in {west east} ? $cy : $cx}]
    dict lappend old_pins $edge [list $along $name $layer [expr {$x1 - $x0}] [expr {$y1 - $y0}] $cx $cy]
}

# The track grid of a layer across an edge: y tracks for the west and east
# edges, x tracks for the south and north edges
proc track_grid {layer_name edge} {
    set grid [$::block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
    if {$edge in {west east}} {
        lassign [$grid getGridPatternY 0] origin count step
    } else {
        lassign [$grid getGridPatternX 0] origin count step
    }
    list $origin $step
}

set placed 0
set report [open $out_dir/pins.rpt w]
puts $report [format "%-6s %-18s %-5s %10s %10s" edge pin layer old_um new_um]
foreach edge {west east south north} {
    set pins [lsort -integer -index 0 [dict get $old_pins $edge]]
    if {![llength $pins]} continue
    set old_length [expr {$edge in {west east} ? $old_y : $old_x}]
    set new_length [expr {$edge in {west east} ? $new_y : $new_x}]
    # The least pitch between neighbours on this edge in the earlier layout
    set pitch 1e12
    foreach a [lrange $pins 0 end-1] b [lrange $pins 1 end] {
        set pitch [expr {min($pitch, [lindex $b 0] - [lindex $a 0])}]
    }
    set last -1e12
    foreach pin $pins {
        lassign $pin along name layer width height cx cy
        lassign [track_grid $layer $edge] origin step
        set want  [expr {double($along) * $new_length / $old_length}]
        set at    [expr {$origin + round(($want - $origin) / $step) * $step}]
        while {$at < $last + $pitch} {
            set at [expr {$at + $step}]
        }
        set last $at
        # The distance from the pin's own edge stays as it was.
        switch $edge {
            west  { set x $cx;                          set y $at }
            east  { set x [expr {$new_x - ($old_x - $cx)}]; set y $at }
            south { set x $at;                          set y $cy }
            north { set x $at;                          set y [expr {$new_y - ($old_y - $cy)}] }
        }
        if {$at < 0 || $at > $new_length} {
            error "floorplan: $name leaves the $edge edge at [to_um $at] um"
        }
        place_pin -pin_name $name -layer $layer -location [list [to_um $x] [to_um $y]] \
            -pin_size [list [to_um $width] [to_um $height]]
        puts $report [format "%-6s %-18s %-5s %10.3f %10.3f" $edge $name $layer [to_um $along] [to_um $at]]
        incr placed
    }
}
close $report
set signal_pins [llength [lmap bterm [$block getBTerms] {expr {[[$bterm getNet] getSigType] in {POWER GROUND} ? [continue] : 1}}]]
if {$placed != $signal_pins} {
    error "floorplan: $placed pins placed from [file tail $::env(FLOOR_PINS_DEF)], against $signal_pins signal ports"
}
puts "floorplan: $placed pins on the edges and in the order of [file tail $::env(FLOOR_PINS_DEF)]"

run_hook floorplan_post
save_stage 1_floorplan
