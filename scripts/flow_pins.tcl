# ============================================================================
# flow_pins.tcl : ports in order along the die edges
# ============================================================================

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
# In expect mode it only records each edge's ports, in order, with their
# layer, for the floorplan check.
proc place_edge_pins {edge layer names {from 0.0} {to 1.0}} {
    global die_width die_height pin_mode expected_pins
    if {![llength $names]} { return }
    if {$pin_mode eq "expect"} {
        dict lappend expected_pins $edge {*}[lmap name $names {list $name $layer}]
        return
    }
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

