# ============================================================================
# flow_floorplan.tcl : outline, scan swap, macros, pins and taps
# ============================================================================

source scripts/flow_common.tcl

read_kit_views
read_verilog $build_dir/results/1_synth.v
link_design $design

# ----------------------------------------------------------------------------
# Scan flip-flops
# ----------------------------------------------------------------------------
source scripts/flow_scan_swap.tcl
read_sdc flow/sdc/$level.sdc

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# The utilisation target counts macros and the cells after repair and taps.
if {[info exists target_utilisation]} {
    set core_area [expr {($macro_area + $cell_area * (1.0 + $repair_allowance)) / $target_utilisation}]
}

# Macros are placed on a grid that keeps the sites and rows of the core and
# the M4 and M5 tracks that their pins use: 0.432 um across (8 sites, 9 M5
# tracks) and 2.16 um up (8 rows, 45 M4 tracks).
set x_grid 0.432
set grid   2.160

proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-6) * $step}]
}

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-6) * $step}]
}

if {$fixed_side eq "height"} {
    set die_height $fixed_length
    set core_height [expr {$die_height - 2 * $die_margin}]
    set core_width [snap [expr {$core_area / $core_height}] $grid]
    set die_width [expr {$core_width + 2 * $die_margin}]
} elseif {$fixed_side eq "width"} {
    set die_width $fixed_length
    set core_width [expr {$die_width - 2 * $die_margin}]
    set core_height [snap [expr {$core_area / $core_width}] $grid]
    set die_height [expr {$core_height + 2 * $die_margin}]
} elseif {$fixed_side eq "outline"} {
    source flow/$level/outline.tcl
} else {
    set core_height [snap [expr {sqrt($core_area / $aspect_ratio)}] $grid]
    set core_width [snap [expr {$core_area / $core_height}] $grid]
    set die_width [expr {$core_width + 2 * $die_margin}]
    set die_height [expr {$core_height + 2 * $die_margin}]
}

puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.1f x %.1f um, die %.2f x %.2f um" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $die_margin $die_margin [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]] \
    -site asap7sc7p5t
source $kit_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# ----------------------------------------------------------------------------
# Macros and pins
# ----------------------------------------------------------------------------
# Lower-left corner on the row and site grid of the core, rounded towards
# the core's lower left, or away from it where a neighbour must not overlap
proc put_macro {name x y orientation {rounding down}} {
    global core_x0 core_y0 grid x_grid
    set x [expr {$core_x0 + [snap_$rounding [expr {$x - $core_x0}] $x_grid]}]
    set y [expr {$core_y0 + [snap_down [expr {$y - $core_y0}] $grid]}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    return $x
}

source scripts/flow_pins.tcl
set pin_mode place

source flow/$level/macros.tcl
source flow/$level/pins.tcl

set unplaced {}
foreach bterm [$block getBTerms] {
    set bpins [$bterm getBPins]
    if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} {
    error "floorplan: ports without a place: [lrange $unplaced 0 9]"
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
tapcell \
    -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

save_stage 2_floorplan
