# ------------------------------------------------------------------
# floorplan.tcl  Outline, macro columns, channels, pins and taps
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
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
# macros, over the core. The core's size is set in setup.tcl.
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

# Heights and vertical places go on a 2.16 um grid, where rows (0.27 um) and
# the macros' M4 pin tracks (0.048 um) meet.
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

# ------------------------------------------------------------------
# Macro columns
# ------------------------------------------------------------------
# Columns from west to east as in the plan, which is drawn for a core 205 um
# wide. Logic regions scale with the real width; each column keeps its pin
# edge towards the logic that uses it.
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

# Places a column of macros from the bottom up, one grid step apart. Abutted
# macros left the router no way to the pins at their shared edge, which
# broke M4 spacing at each join.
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

# A macro's pins, 24 nm squares every 48 nm on M4, are reached from the
# channel between the M5 straps of the core grid, and each pin edge goes to
# the middle between two straps, east of where it was asked for (west where
# the core edge is behind it). With a strap 0.3 um in front of the pins the
# router left 230 markers there.
#
# The edge is then moved by up to 24 nm so that no M5 track crosses the
# pins: a via dropped on a pin from a track meets the end of the macro's
# own M4 rails 48 nm further in, which left 380 markers at one column.
# Pins face west in R0 and east in MY.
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

# Capture: two columns facing one shared channel, centered in height
set capture_west    {*u_cap_rx0* *u_cap_rx1*}
set capture_east    {*u_cap_tx0* *u_cap_tx1*}
set capture_channel 19.0
set capture_width   [macro_width [find_macro *u_cap_rx0*]]
set capture_x       [expr {[pin_edge_at [expr {$core_x0 + 36.0 * $plan_scale + $capture_width}] MY] - $capture_width}]
set capture_y       [snap [expr {$core_y0 + ($core_height - [column_height $capture_west]) / 2}] $macro_grid]
place_column $capture_west $capture_x $capture_y MY
set capture_east_x  [pin_edge_at [expr {$capture_x + $capture_width + $capture_channel}] R0]
place_column $capture_east $capture_east_x $capture_y R0

# West response column: back to back with the capture region, on the south edge
set response_west   {*u_resp0* *u_resp1* *u_resp2* *u_resp3*}
set response_width  [macro_width [find_macro *u_resp0*]]
set response_west_x [expr {[pin_edge_at [expr {$capture_east_x + $capture_width + 2 * $macro_halo + $response_width}] MY] - $response_width}]
place_column $response_west $response_west_x $core_y0 MY

# East response column: pins west towards the lanes, centered in height
set response_east   {*u_resp4* *u_resp5* *u_resp6*}
set response_east_x [pin_edge_at [expr {$core_x0 + 138.0 * $plan_scale}] R0]
set response_east_y [snap [expr {$core_y0 + ($core_height - [column_height $response_east]) / 2}] $macro_grid]
place_column $response_east $response_east_x $response_east_y R0

# Spectrum banks: one column back to back with the east response column,
# pins east towards the solver, and centered on the row of VDD bumps. In
# the north-east corner, 41 um from the nearest VDD bump, sign-off read a
# drop of 2.43% at u_spec_cross; here the column stands by a VDD bump.
set spectrum        {*u_spec_power* *u_spec_cross*}
set spectrum_width  [macro_width [find_macro *u_spec_cross*]]
set spectrum_x      [expr {[pin_edge_at [expr {$response_east_x + $response_width + 2 * $macro_halo + $spectrum_width}] MY] - $spectrum_width}]
# The bump rows as pdn.tcl lays them: 50 um apart, centered on the die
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

# ------------------------------------------------------------------
# Channels
# ------------------------------------------------------------------
# A channel that holds cells must be 14 um wide, so that its rows get taps.
# Any narrower gap between a macro and another macro or the core edge is
# blocked.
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

# Rows are cut out of a blocked gap too, so that no tap lands there.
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
    # the macro on its lower side; west and south only for the core edge. A
    # gap to the east is blocked along the whole macro, since a column may
    # face it with several macros.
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
            # A gap beside a column also covers the steps between its
            # macros, which no single pair of macros spans.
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

# A strip in front of each macro's pin edge holds no cells and no rows.
# The capture macros bring some 150 pins each into their channel, and with
# cells up to the halo the router left over 300 markers at one pin edge,
# where wires from the pins met the cells' own pin access.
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
# Sides as the port table gives them. The converter inputs sit at mid-height
# by the input registers; the DFE outputs stay below the spectrum column.
set west_mid_low  [expr {$core_y0 + 0.30 * $core_height}]
set west_mid_high [expr {$core_y0 + 0.70 * $core_height}]
set east_high     [expr {$spectrum_y - 2.0}]
set south_low     [expr {$core_x0 + 0.30 * $core_width}]
set south_high    [expr {$core_x0 + 0.80 * $core_width}]

if {![info exists ::env(FLOOR_SLOT_DEF)]} {
    set_io_pin_constraint -region top:* -pin_names {core_clk core_rst_n}
    set_io_pin_constraint -region left:$west_mid_low-$west_mid_high \
        -pin_names {smp_clk smp_rst_n rx_iq[*] rx_valid txref_iq[*] txref_valid slot_sync}
    set_io_pin_constraint -region left:* -pin_names {tap_code[*] tap_strobe}
    set_io_pin_constraint -region right:$core_y0-$east_high -pin_names {canc_iq[*] canc_valid}
    set_io_pin_constraint -region bottom:$south_low-$south_high \
        -pin_names {apb_clk apb_rst_n apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]
                    apb_pstrb[*] apb_pprot[*] apb_prdata[*] apb_pready apb_pslverr}
    set_io_pin_constraint -region bottom:* -pin_names {scan_en scan_in[*] scan_out[*]}
    place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0
} else {
    # A layout for an existing slot (FLOOR_SLOT_DEF, a grade) takes that
    # layout's die and every signal pin, in place and shape, from its DEF.
    set slot_file [open $::env(FLOOR_SLOT_DEF)]
    set slot_text [read $slot_file]
    close $slot_file
    regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $slot_text all slot_x slot_y
    set die [$block getDieArea]
    if {[$die xMax] != $slot_x || [$die yMax] != $slot_y} {
        error "floorplan: die [$die xMax] x [$die yMax] differs from the slot's $slot_x x $slot_y"
    }
    set pins_text [lindex [regexp -inline {\nPINS \d+ ;(.*?)\nEND PINS} $slot_text] 1]
    set copied 0
    foreach pin [regexp -all -inline {\n    - [^;]*;} $pins_text] {
        if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ PLACED \( (-?\d+) (-?\d+) \) N} \
                  $pin all layer x0 y0 x1 y1 px py]} continue
        regexp {^\s*- (\S+)} $pin all name
        place_pin -pin_name $name -layer $layer \
            -location [list [to_um [expr {$px + ($x0 + $x1) / 2}]] [to_um [expr {$py + ($y0 + $y1) / 2}]]] \
            -pin_size [list [to_um [expr {$x1 - $x0}]] [to_um [expr {$y1 - $y0}]]]
        incr copied
    }
    set signal_pins [llength [lmap bterm [$block getBTerms] {expr {[[$bterm getNet] getSigType] in {POWER GROUND} ? [continue] : 1}}]]
    if {$copied != $signal_pins} {
        error "floorplan: $copied pins copied from the slot, against $signal_pins signal ports"
    }
    puts "floorplan: $copied pins from [file tail $::env(FLOOR_SLOT_DEF)]"
}

run_hook floorplan_post
save_stage 1_floorplan
