# ============================================================================
# flow_check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================
# Checks the placed database and the flow's own settings against the
# targets of the statement of work and the locked limits: utilisation, macro
# keep-outs, pin sides and order, macro orientation, scan chains and routing
# layers. Exits with an error when any item fails.

source scripts/flow_common.tcl

if {[info exists ::env(FLOW_CHECK_DB)]} {
    set check_db $::env(FLOW_CHECK_DB)
} else {
    set check_db $build_dir/results/5_place.odb
}

# CI stops at global placement, before repair and legalisation, and passes
# FLOW_CHECK_STAGE=global. Utilisation and keep-outs are then judged as
# described below.
set check_stage detailed
if {[info exists ::env(FLOW_CHECK_STAGE)]} {
    set check_stage $::env(FLOW_CHECK_STAGE)
}
if {$check_stage ni {detailed global}} {
    utl::error FLOW 3 "check_floorplan: FLOW_CHECK_STAGE is $check_stage, not detailed or global"
}

read_kit_views 0
read_db $check_db

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

set failures {}
set report [open [report_file check_floorplan.txt] w]
puts $report "database $check_db ($check_stage placement)"

proc verdict {name ok detail} {
    global report failures
    puts $report [format "%-24s %-4s %s" $name [expr {$ok ? "pass" : "FAIL"}] $detail]
    if {!$ok} { lappend failures $name }
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# Statement of work, section 3: utilisation of the partitions, the top's
# channels and outline. The routing layers come from the level's locked
# limits.
set spec_utilisation {srs_lane 52.0 srs_solver 55.0}
set utilisation_tolerance 4.0
set channel_max 12.0

set limits [read [set file [open signoff/$level.limits.toml]]]
close $file
regexp -line {^top_layer\s*=\s*"(M[0-9])"} $limits -> spec_top_layer
regexp -line {^top_supply_layer\s*=\s*"(M[0-9])"} $limits -> spec_supply_layer

# ----------------------------------------------------------------------------
# Settings against targets
# ----------------------------------------------------------------------------
verdict setting_top_layer [expr {$top_layer eq $spec_top_layer}] "flow $top_layer, limits $spec_top_layer"
if {[dict exists $spec_utilisation $level]} {
    set wanted [dict get $spec_utilisation $level]
    verdict setting_utilisation [expr {abs(100.0 * $target_utilisation - $wanted) < 0.01}] \
        [format "flow %.1f%%, target %.1f%%" [expr {100.0 * $target_utilisation}] $wanted]
}

# ----------------------------------------------------------------------------
# Utilisation
# ----------------------------------------------------------------------------
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
set macro_used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set used [expr {$used + $area}]
    if {[$master isBlock]} { set macro_used [expr {$macro_used + $area}] }
}
set utilisation [expr {100.0 * $used / $core_area}]
if {[dict exists $spec_utilisation $level] && $check_stage eq "global"} {
    # Before repair only the upper bound can be judged on the cells as they
    # stand, since repair only adds area. The whole band is judged on the
    # area projected with the flow's own repair allowance, as the floorplan
    # sizes the core.
    set wanted [dict get $spec_utilisation $level]
    set projected [expr {100.0 * ($macro_used + ($used - $macro_used) * (1.0 + $repair_allowance)) / $core_area}]
    set ok [expr {$utilisation <= $wanted + $utilisation_tolerance
                  && abs($projected - $wanted) <= $utilisation_tolerance}]
    verdict utilisation $ok [format "%.1f%% before repair, %.1f%% projected with %.0f%% repair allowance (estimate), target %.0f%% within %.0f points" \
        $utilisation $projected [expr {100.0 * $repair_allowance}] $wanted $utilisation_tolerance]
} elseif {[dict exists $spec_utilisation $level]} {
    set wanted [dict get $spec_utilisation $level]
    verdict utilisation [expr {abs($utilisation - $wanted) <= $utilisation_tolerance}] \
        [format "%.1f%% placed, target %.0f%% within %.0f points" $utilisation $wanted $utilisation_tolerance]
} else {
    # The top has no utilisation target: its own cells must leave room for
    # the clock tree and the hold repair in the strip and the channels.
    set free [expr {100.0 * ($used - $macro_used) / ($core_area - $macro_used)}]
    verdict utilisation [expr {$free <= 60.0}] [format "%.1f%% of the area outside the macros, 60%% at most" $free]
}

# ----------------------------------------------------------------------------
# Macros: grid, keep-outs and pin edges
# ----------------------------------------------------------------------------
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

# The edge that holds a macro's signal pins, after its orientation
proc pin_side {inst} {
    set master [$inst getMaster]
    set sides {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        set box [$mterm getBBox]
        set width [$master getWidth]
        set height [$master getHeight]
        if {[$box xMin] == 0} { lappend sides west }
        if {[$box xMax] == $width} { lappend sides east }
        if {[$box yMin] == 0} { lappend sides south }
        if {[$box yMax] == $height} { lappend sides north }
    }
    set sides [lsort -unique $sides]
    if {[llength $sides] != 1} { return "" }
    set side [lindex $sides 0]
    set orient [$inst getOrient]
    if {$orient in {MY R180} && $side in {west east}} {
        set side [expr {$side eq "west" ? "east" : "west"}]
    }
    if {$orient in {MX R180} && $side in {north south}} {
        set side [expr {$side eq "north" ? "south" : "north"}]
    }
    if {$orient ni {R0 MX MY R180}} { return "rotated" }
    return $side
}

# Free width in front of an edge of a macro, up to the next macro or the core
proc clearance {inst side} {
    global macros core
    set box [$inst getBBox]
    if {$side eq "west"} {
        set limit [$core xMin]
        set free [expr {[$box xMin] - $limit}]
    } else {
        set limit [$core xMax]
        set free [expr {$limit - [$box xMax]}]
    }
    set facing ""
    foreach other $macros {
        if {$other eq $inst} continue
        set b [$other getBBox]
        if {[$b yMax] <= [$box yMin] || [$b yMin] >= [$box yMax]} continue
        if {$side eq "west" && [$b xMax] <= [$box xMin]} {
            set gap [expr {[$box xMin] - [$b xMax]}]
        } elseif {$side eq "east" && [$b xMin] >= [$box xMax]} {
            set gap [expr {[$b xMin] - [$box xMax]}]
        } else {
            continue
        }
        if {$gap < $free} {
            set free $gap
            set facing $other
        }
    }
    return [list [um $free] $facing]
}

set orientation_faults {}
set channel_faults {}
foreach inst $macros {
    set name [$inst getName]
    if {![string match fakeram* [[$inst getMaster] getName]]} continue
    set side [pin_side $inst]
    if {$side eq "rotated"} {
        lappend orientation_faults "$name is rotated ([$inst getOrient])"
        continue
    }
    if {$side ni {west east}} {
        lappend orientation_faults "$name has its pins on the $side edge"
        continue
    }
    lassign [clearance $inst $side] free facing
    set needed $macro_pin_channel
    if {$facing ne "" && [pin_side $facing] eq [expr {$side eq "west" ? "east" : "west"}]} {
        set needed [expr {2 * $macro_pin_channel}]
    }
    if {$free < $needed - 0.01} {
        lappend channel_faults [format "%s %.1f um before its pins, %.1f needed" $name $free $needed]
    }
    # A macro abutting another on its pin-free edge is one of a pair: the two
    # must face away from each other.
    set back [expr {$side eq "west" ? "east" : "west"}]
    lassign [clearance $inst $back] back_free partner
    if {$partner ne "" && $back_free < 2 * $macro_halo && [pin_side $partner] ne $side} {
        # mirrored pair, pins outwards
    } elseif {$partner ne "" && $back_free < 2 * $macro_halo} {
        lappend orientation_faults "$name and [$partner getName] stand back to back unmirrored"
    }
}
verdict macro_orientation [expr {![llength $orientation_faults]}] [join $orientation_faults {; }]
verdict macro_pin_channels [expr {![llength $channel_faults]}] [join $channel_faults {; }]

# No standard cell inside a macro's keep-out. Global placement has not yet
# put the cells on rows, so there the rows are judged instead: legalisation
# can place a cell only on a row.
set halo [expr {round($macro_halo * $dbu)}]
set intruders 0
set grid_faults {}
if {$check_stage eq "global"} {
    set shapes [lmap row [$block getRows] {$row getBBox}]
    set shape_kind rows
} else {
    set shapes {}
    foreach cell [$block getInsts] {
        if {[[$cell getMaster] isBlock] || [[$cell getMaster] getType] eq "CORE_WELLTAP"} continue
        if {[string match ENDCAP* [[$cell getMaster] getType]]} continue
        lappend shapes [$cell getBBox]
    }
    set shape_kind cells
}
foreach inst $macros {
    set box [$inst getBBox]
    if {([$box xMin] % 4) || ([$box yMin] % 4)} { lappend grid_faults [$inst getName] }
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach b $shapes {
        if {[$b xMin] < $x1 && [$b xMax] > $x0 && [$b yMin] < $y1 && [$b yMax] > $y0} { incr intruders }
    }
}
verdict macro_keepout [expr {$intruders == 0}] "$intruders $shape_kind within $macro_halo um of a macro"
verdict macro_grid [expr {![llength $grid_faults]}] [join $grid_faults {, }]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc pin_of {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { return "" }
    set bpin [lindex [$bterm getBPins] 0]
    set box [$bpin getBBox]
    set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$layer getName]]
}

proc edge_of {box} {
    set die [[ord::get_db_block] getDieArea]
    lassign $box x0 y0 x1 y1
    if {$y1 == [$die yMax]} { return north }
    if {$y0 == [$die yMin]} { return south }
    if {$x0 == [$die xMin]} { return west }
    if {$x1 == [$die xMax]} { return east }
    return inside
}

# The level's pin script, run in expect mode, gives each edge's ports in
# order, west to east or south to north, with their layer.
source scripts/flow_pins.tcl
set pin_mode expect
set expected_pins {}
source flow/$level/pins.tcl

set side_faults {}
set order_faults {}
set layer_faults {}
set listed {}
dict for {edge entries} $expected_pins {
    set last -1
    foreach entry $entries {
        lassign $entry name wanted
        lappend listed $name
        set pin [pin_of $name]
        if {$pin eq ""} {
            lappend side_faults "$name missing"
            continue
        }
        set found [edge_of $pin]
        if {$found ne $edge} {
            lappend side_faults "$name on the $found edge"
            continue
        }
        set along [expr {$edge in {north south} ? [lindex $pin 0] : [lindex $pin 1]}]
        if {[lindex $pin 4] ne $wanted} { lappend layer_faults "$name on [lindex $pin 4]" }
        if {$along <= $last} { lappend order_faults "$name out of order on the $edge edge" }
        set last $along
    }
}

# Statement of work, section 4, and the plan's pin order: the top's north
# edge, west to east, and the west edge for the rest.
if {$level eq "srs_recon"} {
    set sow_north {
        s_axis_est_tdata s_axis_est_tuser s_axis_est_tlast s_axis_est_tvalid s_axis_est_tready
        csi_req_user csi_req_valid csi_req_ready
        m_axis_csi_tready m_axis_csi_tvalid m_axis_csi_tlast m_axis_csi_tuser m_axis_csi_tdata
    }
    set north_found {}
    foreach bterm [$block getBTerms] {
        set pin [pin_of [$bterm getName]]
        if {$pin ne "" && [edge_of $pin] eq "north"} { lappend north_found [list [lindex $pin 0] [$bterm getName]] }
    }
    set north_found [lmap entry [lsort -integer -index 0 $north_found] {lindex $entry 1}]
    if {$north_found ne [ports_in_order $sow_north]} {
        lappend order_faults "north edge differs from the statement of work's order"
    }
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[regexp {^(ahb_|clk$|hclk$|rst_n$|hresetn$|scan_)} $name]} {
            set pin [pin_of $name]
            if {$pin ne "" && [edge_of $pin] ne "west"} { lappend side_faults "$name not on the west edge" }
        }
    }
} else {
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set pin [pin_of [$bterm getName]]
        if {$pin ne "" && [edge_of $pin] ne "north"} { lappend side_faults "[$bterm getName] not facing the strip" }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $listed} { lappend side_faults "[$bterm getName] unlisted" }
}
verdict pin_sides [expr {![llength $side_faults]}] [join [lrange $side_faults 0 9] {; }]
verdict pin_order [expr {![llength $order_faults]}] [join [lrange $order_faults 0 9] {; }]
verdict pin_layers [expr {![llength $layer_faults]}] [join [lrange $layer_faults 0 9] {; }]

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $spec_top_layer] getRoutingLevel]
set supply_level [[$tech findLayer $spec_supply_layer] getRoutingLevel]
set high_wires 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [$box getTechLayer]
            if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $supply_level} { incr high_wires }
        }
    }
}
verdict supply_layers [expr {$high_wires == 0}] "$high_wires supply shapes above $spec_supply_layer"
set high_pins 0
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} { incr high_pins }
        }
    }
}
verdict pin_top_layer [expr {$high_pins == 0}] "$high_pins pins above $spec_top_layer"
set supply_pins 0
foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq $spec_supply_layer} { incr supply_pins }
        }
    }
}
verdict supply_pins [expr {$supply_pins > 0}] "$supply_pins supply pin shapes on $spec_supply_layer"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Each chain is traced from its scan_in port through the SI pins to the
# scan_out port of the same bit.
source scripts/flow_scan_common.tcl

set scan_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} { dict set scan_flops [$inst getName] 0 }
    if {[regexp {^(DFF|DHL|DLL)} $master]} { lappend plain_flops [$inst getName] }
}
verdict scan_cells [expr {![info exists plain_flops]}] \
    [expr {[info exists plain_flops] ? "[llength $plain_flops] flip-flops without scan" : "[dict size $scan_flops] SDFH flip-flops"}]

# Loads of a net, followed through repair and port buffers
proc buffered_loads {net} {
    set loads {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend loads [$bterm getName] }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal]} { lappend nets [$out getNet] }
                }
            } elseif {[[$iterm getMTerm] getName] eq "SI"} {
                lappend loads $inst
            }
        }
    }
    return $loads
}

set chain_faults {}
set chain_lengths {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> bit]} continue
    set loads [buffered_loads [$bterm getNet]]
    set length 0
    set domain ""
    set last ""
    while {1} {
        set next [lsearch -all -inline -not -glob $loads scan_out*]
        if {[llength $next] > 1} { lappend chain_faults "chain $bit forks" }
        if {![llength $next]} break
        set next [lindex $next 0]
        set name [$next getName]
        if {[dict get $scan_flops $name]} {
            lappend chain_faults "$name in two chains"
            break
        }
        dict set scan_flops $name 1
        incr length
        set root [clock_root [[$next findITerm CLK] getNet]]
        if {$domain eq ""} { set domain $root }
        if {$root ne $domain} { lappend chain_faults "chain $bit mixes $domain and $root" }
        set last $next
        set loads [buffered_loads [[$next findITerm QN] getNet]]
    }
    if {$length == 0} continue
    if {"scan_out\[$bit\]" ni $loads} {
        lappend chain_faults "chain $bit does not end on scan_out\[$bit\]"
    }
    if {[is_first_stage [$last getName]]} {
        lappend chain_faults "chain $bit ends on the synchroniser stage [$last getName]"
    }
    if {$length > $scan_max_flops} {
        lappend chain_faults "chain $bit holds $length flip-flops"
    }
    dict for {root bits} $scan_fixed_bits {
        if {$bit in $bits && $domain ne $root} { lappend chain_faults "chain $bit is on $domain, not $root" }
    }
    lappend chain_lengths $length
}
set unchained 0
dict for {name seen} $scan_flops {
    if {!$seen} { incr unchained }
}
if {$unchained} { lappend chain_faults "$unchained flip-flops in no chain" }
set longest [expr {[llength $chain_lengths] ? [tcl::mathfunc::max {*}$chain_lengths] : 0}]
verdict scan_chains [expr {![llength $chain_faults] && [llength $chain_lengths]}] \
    "[llength $chain_lengths] chains, longest $longest; [join [lrange $chain_faults 0 9] {; }]"

# ----------------------------------------------------------------------------
# Level's own outline targets
# ----------------------------------------------------------------------------
if {[file exists flow/$level/check_outline.tcl]} {
    source flow/$level/check_outline.tcl
}

close $report
puts [read [set file [open [report_file check_floorplan.txt]]]]
close $file
if {[llength $failures]} {
    utl::error FLOW 2 "check_floorplan: failed [join $failures {, }]"
}
