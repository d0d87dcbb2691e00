# ============================================================================
# flow_port_clocks.tcl : scan_mode slew and port registers on the built tree
# ============================================================================
# Two mends that the change order makes on a routed partition, and that a
# level may ask the global-route stage to make before detailed routing
# (mend_before_route in its settings):
#   - the scan_mode net, which the flow's timing holds constant, so that no
#     repair buffers it (its clock-gate SE pins reached 4.2 ns of slew in the
#     lane and 258 ps in the solver);
#   - registers on port paths whose clock arrives more than port_window after
#     or before the mean register arrival; sign-off allows 5% of the period
#     (55.6 ps).
# Both need the timer's wires in place and a database open for change
# (global_route -start_incremental). The caller legalises and routes.

source scripts/flow_clocks.tcl

set port_window       45.0
set tap_tolerance     12.0
set cluster_radius    20.0
set cluster_size      16
set port_buffer_delay 20.0
set port_clock_buffer BUFx12f_ASAP7_75t_L

# Where the new clock buffer stands: 0 at the cluster's centre (the change
# order), or the distance in um from the tap's driver towards the centre,
# so that the tree net takes only a short stub and the new buffer drives
# the long wire. On the lane's global route, buffers at the centres hung
# 38 to 48 um of wire on one leaf net, which then read up to 760 ps of
# slew, and the moved registers came out up to 289 ps late (lane_route_4).
set port_buffer_stub 0

# ----------------------------------------------------------------------------
# scan_mode net
# ----------------------------------------------------------------------------
# With its constant lifted, slew repair sees the net's real load. The
# constant is set again afterwards, as the flow's SDC has it.
#
# With keep_clocks, every clock net is held untouched meanwhile. On the
# lane's global route this repair, which runs over the whole design, put
# long-wire buffers (BUFx3 to BUFx10) into the clock-gate subtrees that
# reach the port registers under the pin edge, and the route then read 163
# clock pins over 60 ps of slew, up to 760 ps (lane_route_4). The change
# order on the routed solver, where this did not happen, keeps the old
# behaviour.
proc repair_scan_mode_slew {{keep_clocks 0}} {
    global slew_margin block
    set scan_mode [get_ports -quiet scan_mode]
    if {[llength $scan_mode]} {
        set held {}
        if {$keep_clocks} {
            foreach net [$block getNets] {
                if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} {
                    $net setDoNotTouch 1
                    lappend held $net
                }
            }
        }
        unset_case_analysis $scan_mode
        repair_design -slew_margin $slew_margin -cap_margin 20
        set_case_analysis 0 $scan_mode
        foreach net $held { $net setDoNotTouch 0 }
    }
}

# ----------------------------------------------------------------------------
# Port registers on the mean arrival
# ----------------------------------------------------------------------------
# The tree builder balances the registers as a whole, and the registers near
# the pin edge came out up to 62 ps after the mean (solver_route_2).

# The clock gate above a clock pin, or "" for the ungated tree
proc clock_domain {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq ""} { return "" }
        if {[string match ICG* [[$driver getMaster] getName]]} { return [$driver getName] }
        set input [$driver findITerm A]
        if {$input eq "NULL"} { return [$driver getName] }
        set net [$input getNet]
    }
    return ""
}

# Mean register arrival at SS of each clock
proc register_means {} {
    sta::worst_slack_cmd max
    set register_latency {}
    foreach pin [register_clock_pins] {
        dict lappend register_latency [pin_clock $pin] [clock_latency $pin slow]
    }
    set register_mean {}
    dict for {clock latencies} $register_latency { dict set register_mean $clock [mean $latencies] }
    return $register_mean
}

# Clock pins of the registers on port paths, by instance name: every port
# but the clocks and the static test controls
proc port_register_pins {} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
    }
    set data_inputs {}
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {$name in $clock_ports || $name in {scan_en scan_mode}} continue
        lappend data_inputs $port
    }
    set by_instance {}
    foreach pin [register_clock_pins] {
        dict set by_instance [get_full_name [$pin instance]] $pin
    }
    set port_registers {}
    set ends [sta::find_fanout_pins [sta::get_port_pins_error from $data_inputs] 1 1 0 0 0 0]
    set starts [sta::find_fanin_pins [sta::get_port_pins_error to [all_outputs]] 1 1 0 0 0 0]
    foreach pin [concat $ends $starts] {
        set name [get_full_name [$pin instance]]
        if {[dict exists $by_instance $name]} { dict set port_registers $name [dict get $by_instance $name] }
    }
    return $port_registers
}

# Port registers further than a window from their clock's mean at SS: the
# count, the largest offset and the number of port registers
proc port_register_spread {window} {
    set register_mean [register_means]
    set port_registers [port_register_pins]
    set count 0
    set worst 0.0
    dict for {name pin} $port_registers {
        set offset [expr {abs([clock_latency $pin slow] - [dict get $register_mean [pin_clock $pin]])}]
        if {$offset > $window} { incr count }
        set worst [expr {max($worst, $offset)}]
    }
    return [list $count $worst [dict size $port_registers]]
}

# Registers outside the window are gathered into clusters of one clock
# domain, each within cluster_radius of its first register, and each
# cluster gets a clock buffer of its own at its centre, fed from the tree
# net whose arrival puts the cluster on the mean. Moving the registers
# straight onto far tree nets instead left 48 clock pins over 60 ps of slew
# (solver, build run solver_full_2). The report goes to report_path, the new
# buffers and nets are named after prefix, and the names of the moved
# registers are returned.
proc align_port_registers {report_path {prefix port_clock} {move_gates 0}} {
    global block dbu port_window tap_tolerance cluster_radius cluster_size
    global port_buffer_delay port_clock_buffer port_buffer_stub

    # The mean is taken for each clock, and a domain is a clock and the clock
    # gate under it.
    set register_mean [register_means]
    set port_registers [port_register_pins]

    # Tree nets that can take a register: outputs of the tree's buffers, but
    # not the SRAMs' early nets
    set taps {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $port_clock_buffer} continue
        set output [$inst findITerm Y]
        set net [$output getNet]
        if {$net eq "NULL" || [string match sram_clock_* [$net getName]] || [string match partition_clock_* [$net getName]]} continue
        set pin [instance_pin [$inst getName] Y]
        set latency [clock_latency $pin slow]
        if {$latency eq ""} continue
        lassign [$output getAvgXY] found x y
        lappend taps [list $net $latency $x $y [pin_clock $pin]/[clock_domain [$inst findITerm A]]]
    }

    set outside {}
    dict for {name pin} $port_registers {
        set clock [pin_clock $pin]
        set offset [expr {[clock_latency $pin slow] - [dict get $register_mean $clock]}]
        if {abs($offset) <= $port_window} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        set clock_pin [$inst findITerm CLK]
        lassign [$clock_pin getAvgXY] found x y
        lappend outside [list $name $clock_pin $clock/[clock_domain $clock_pin] $x $y $offset $clock]
    }
    set outside [lsort -integer -index 3 $outside]

    set file [open $report_path w]
    dict for {clock mean} $register_mean {
        puts $file [format "register mean of %s %.1f ps at SS" $clock $mean]
    }
    puts $file [format "%d registers on port paths, window %.0f ps, %d outside" \
        [dict size $port_registers] $port_window [llength $outside]]
    set taken {}
    set moved {}
    set clusters 0
    foreach seed $outside {
        lassign $seed seed_name seed_pin seed_domain seed_x seed_y
        if {[dict exists $taken $seed_name]} continue
        set members {}
        foreach entry $outside {
            lassign $entry name pin domain x y
            if {[dict exists $taken $name] || $domain ne $seed_domain} continue
            if {(abs($x - $seed_x) + abs($y - $seed_y)) / double($dbu) > $cluster_radius} continue
            if {[llength $members] >= $cluster_size} break
            lappend members $entry
            dict set taken $name 1
        }
        set xs {}
        set ys {}
        foreach entry $members {
            lappend xs [lindex $entry 3]
            lappend ys [lindex $entry 4]
        }
        set centre_x [expr {int([mean $xs])}]
        set centre_y [expr {int([mean $ys])}]

        # The tree net nearest the centre whose arrival, with the new buffer,
        # meets the mean
        set target [expr {[dict get $register_mean [lindex $seed 6]] - 3.0 - $port_buffer_delay}]
        set best ""
        set best_cost 1e12
        foreach tap $taps {
            lassign $tap net latency x y tap_domain
            if {$tap_domain ne $seed_domain} continue
            if {abs($latency - $target) > $tap_tolerance} continue
            set cost [expr {(abs($x - $centre_x) + abs($y - $centre_y)) / double($dbu)}]
            if {$cost < $best_cost} {
                set best $tap
                set best_cost $cost
            }
        }
        if {$best eq ""} {
            foreach entry $members {
                puts $file [format "%-60s %+6.1f ps  no tree net within %.0f ps of the target" \
                    [lindex $entry 0] [lindex $entry 5] $tap_tolerance]
            }
            continue
        }
        lassign $best tap_net tap_latency tap_x tap_y
        incr clusters
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_clock_buffer] ${prefix}_buffer_$clusters]
        set net [odb::dbNet_create $block ${prefix}_$clusters]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $tap_net
        [$buffer findITerm Y] connect $net
        set buffer_x $centre_x
        set buffer_y $centre_y
        if {$port_buffer_stub > 0 && $best_cost > $port_buffer_stub} {
            set fraction [expr {$port_buffer_stub / $best_cost}]
            set buffer_x [expr {int($tap_x + $fraction * ($centre_x - $tap_x))}]
            set buffer_y [expr {int($tap_y + $fraction * ($centre_y - $tap_y))}]
        }
        $buffer setLocation $buffer_x $buffer_y
        $buffer setPlacementStatus PLACED
        foreach entry $members {
            lassign $entry name pin domain x y offset
            $pin disconnect
            $pin connect $net
            lappend moved $name
            puts $file [format "%-60s %+6.1f ps  onto %s_%d from %s (%.1f ps, %.1f um from the centre)" \
                $name $offset $prefix $clusters [$tap_net getName] $tap_latency $best_cost]
        }
    }
    puts $file "moved [llength $moved] registers onto $clusters new clock buffers"

    # A register behind a clock gate can only move onto a tree net behind
    # the same gate, and where the whole subtree under the gate is late or
    # early no such net meets the mean (the lane's CSI output registers,
    # 69 ps late at SS on the global route of lane_route_4). With move_gates,
    # such a gate is hung instead on the tree net above it whose arrival
    # shifts its registers by their mean offset, nearest the gate first.
    if {$move_gates} {
        set left {}
        foreach entry $outside {
            lassign $entry name pin domain x y offset
            if {$name in $moved} continue
            set gate_name [lindex [split $domain /] 1]
            if {$gate_name eq ""} continue
            dict lappend left $gate_name $offset
        }
        set gates_moved 0
        dict for {gate_name offsets} $left {
            set gate [$block findInst $gate_name]
            set gate_clock [$gate findITerm CLK]
            set gate_pin [instance_pin $gate_name CLK]
            set arrival [clock_latency $gate_pin slow]
            set shift [mean $offsets]
            set target [expr {$arrival - $shift}]
            set above [pin_clock $gate_pin]/[clock_domain $gate_clock]
            lassign [$gate_clock getAvgXY] found gate_x gate_y
            set best ""
            set best_cost 1e12
            foreach tap $taps {
                lassign $tap net latency x y tap_domain
                if {$tap_domain ne $above || $net eq [$gate_clock getNet]} continue
                if {abs($latency - $target) > $tap_tolerance} continue
                set cost [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
                if {$cost < $best_cost} {
                    set best $tap
                    set best_cost $cost
                }
            }
            if {$best eq ""} {
                puts $file [format "gate %-54s %+6.1f ps over %d port registers, no tree net within %.0f ps of %.1f ps" \
                    $gate_name $shift [llength $offsets] $tap_tolerance $target]
                continue
            }
            lassign $best tap_net tap_latency
            set old_net [[$gate_clock getNet] getName]
            $gate_clock disconnect
            $gate_clock connect $tap_net
            incr gates_moved
            puts $file [format "gate %-54s %+6.1f ps over %d port registers, from %s (%.1f ps) onto %s (%.1f ps, %.1f um)" \
                $gate_name $shift [llength $offsets] $old_net $arrival [$tap_net getName] $tap_latency $best_cost]
        }
        puts $file "moved $gates_moved clock gates"
    }
    close $file
    return $moved
}
