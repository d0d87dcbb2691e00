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
set core_area [expr {($macro_area + $cell_area * (1.0 + $repair_allowance)) / $target_utilisation}]

set site_width 0.054
set row_height 0.270
set grid       2.160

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
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

proc macro_size {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Lower-left corner on the row and site grid of the core, rounded towards
# the core's lower left, or away from it where a neighbour must not overlap
proc put_macro {name x y orientation {rounding down}} {
    global core_x0 core_y0 grid
    set x [expr {$core_x0 + [snap_$rounding [expr {$x - $core_x0}] $grid]}]
    set y [expr {$core_y0 + [snap_down [expr {$y - $core_y0}] $grid]}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    return $x
}

# Ports whose names match the patterns, in pattern order and then by bit
proc ports_in_order {patterns} {
    set ordered {}
    set bterms [[ord::get_db_block] getBTerms]
    foreach pattern $patterns {
        set group {}
        foreach bterm $bterms {
            set name [$bterm getName]
            regexp {^([^\[]+)(?:\[([0-9]+)\])?$} $name -> base bit
            if {$bit eq ""} { set bit 0 }
            if {[string match $pattern $base] && $name ni $ordered} {
                lappend group [list $base $bit $name]
            }
        }
        foreach entry [lsort -index 1 -integer [lsort -index 0 $group]] {
            lappend ordered [lindex $entry 2]
        }
    }
    return $ordered
}

# Nearest routing track of a layer to a coordinate in um
proc on_track {layer coordinate axis} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
    if {$axis eq "x"} {
        lassign [$grid getGridPatternX 0] origin count step
    } else {
        lassign [$grid getGridPatternY 0] origin count step
    }
    set index [expr {round(($coordinate * $dbu - $origin) / double($step))}]
    return [expr {($origin + $index * $step) / double($dbu)}]
}

# Spreads the ports evenly over a stretch of one die edge, from one
# fraction of the edge's length to another, west to east or south to north.
proc place_edge_pins {edge layer names {from 0.0} {to 1.0}} {
    global die_width die_height
    if {![llength $names]} { return }
    if {$edge in {north south}} {
        set length $die_width
        set axis x
        set size {0.024 0.288}
    } else {
        set length $die_height
        set axis y
        set size {0.288 0.024}
    }
    set start [expr {$from * $length}]
    set step [expr {($to - $from) * $length / [llength $names]}]
    set position [expr {$start + $step / 2.0}]
    foreach name $names {
        set along [on_track $layer $position $axis]
        switch $edge {
            north { set location [list $along $die_height] }
            south { set location [list $along 0] }
            west  { set location [list 0 $along] }
            east  { set location [list $die_width $along] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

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
