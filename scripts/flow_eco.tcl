# ============================================================================
# flow_eco.tcl : change order on the routed database
# ============================================================================
# Three classes of miss that the stages before leave on a routed partition
# are mended here, on the extracted wires, and only the nets they touch are
# routed again:
#   - the scan_mode net, which the flow's timing holds constant, so that no
#     earlier repair buffers it (its clock-gate SE pins reached 4.2 ns of
#     slew in the lane and 258 ps in the solver);
#   - registers on port paths whose clock arrives more than the sign-off
#     window after or before the mean register arrival (5% of the period);
#   - hold at the fast corner on the routed wires, towards a margin, since
#     the flat timing of the top reads a few ps less inside a block.

source scripts/flow_common.tcl
source scripts/flow_corners.tcl
source scripts/flow_clocks.tcl
open_corners 8_route
set_flow_dont_use
set report_stage 8_eco
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

if {[info exists ::env(ROUTE_THREADS)]} {
    set_thread_count $::env(ROUTE_THREADS)
}

# Registers whose clock lies further than this from the mean at SS get a
# clock buffer of their own; sign-off allows 5% of the period (55.6 ps).
set port_window       45.0
set tap_tolerance     12.0
set cluster_radius    20.0
set cluster_size      16
set port_buffer_delay 20.0
set hold_margin       10
set clock_buffer    BUFx12f_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Routed parasitics
# ----------------------------------------------------------------------------
# Extraction drops the router's patches from the wires in memory, and the
# router then breaks on them, so the wires are extracted in a session of
# their own.
proc read_routed_parasitics {database} {
    global build_dir flow_corners
    set spef [report_file routed.spef]
    set ::env(FLOW_EXTRACT_DB)   $database
    set ::env(FLOW_EXTRACT_SPEF) $spef
    exec openroad -threads 4 -no_splash -exit -log [report_file extract.log] scripts/flow_extract.tcl > /dev/null 2>@1
    foreach corner [dict keys $flow_corners] {
        read_spef -corner $corner $spef
    }
    file delete $spef
}
read_routed_parasitics $build_dir/results/8_route.odb
slack_figures [report_file slack_before.txt]
report_step "extraction"

# What each net connects and where each cell stands, to find the nets that
# the changes touch
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    return [lsort $pins]
}
proc take_snapshot {} {
    global block net_before inst_before wired_before
    set net_before {}
    set wired_before {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set net_before [$net getName] [net_signature $net]
        if {[$net getWire] ne "NULL"} { dict set wired_before [$net getName] 1 }
    }
    set inst_before {}
    foreach inst [$block getInsts] {
        dict set inst_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
}
take_snapshot
global_route -start_incremental

# ----------------------------------------------------------------------------
# scan_mode net
# ----------------------------------------------------------------------------
# With its constant lifted, slew repair sees the net's real load. The
# constant is set again for the timing repair below, as the flow's SDC has it.
set scan_mode [get_ports -quiet scan_mode]
if {[llength $scan_mode]} {
    unset_case_analysis $scan_mode
    repair_design -slew_margin $slew_margin -cap_margin 20
    set_case_analysis 0 $scan_mode
}
report_step "scan_mode repair"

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

# The mean is taken for each clock, and a domain is a clock and the clock
# gate under it.
sta::worst_slack_cmd max
set register_latency {}
foreach pin [register_clock_pins] {
    dict lappend register_latency [pin_clock $pin] [clock_latency $pin slow]
}
set register_mean {}
dict for {clock latencies} $register_latency { dict set register_mean $clock [mean $latencies] }

# Registers on port paths: every port but the clocks and the static test
# controls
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

# Tree nets that can take a register: outputs of the tree's buffers, but not
# the SRAMs' early nets
set taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_buffer} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL" || [string match sram_clock_* [$net getName]] || [string match partition_clock_* [$net getName]]} continue
    set pin [instance_pin [$inst getName] Y]
    set latency [clock_latency $pin slow]
    if {$latency eq ""} continue
    lassign [$output getAvgXY] found x y
    lappend taps [list $net $latency $x $y [pin_clock $pin]/[clock_domain [$inst findITerm A]]]
}

# Registers outside the window are gathered into clusters of one clock
# domain, each within cluster_radius of its first register, and each
# cluster gets a clock buffer of its own at its centre, fed from the tree
# net whose arrival puts the cluster on the mean. Moving the registers
# straight onto far tree nets instead left 48 clock pins over 60 ps of slew
# (solver, build run solver_full_2).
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

set file [open [report_file port_registers.txt] w]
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
    lassign $best tap_net tap_latency
    incr clusters
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] port_clock_buffer_$clusters]
    set net [odb::dbNet_create $block port_clock_$clusters]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $tap_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation $centre_x $centre_y
    $buffer setPlacementStatus PLACED
    foreach entry $members {
        lassign $entry name pin domain x y offset
        $pin disconnect
        $pin connect $net
        lappend moved $name
        puts $file [format "%-60s %+6.1f ps  onto port_clock_%d from %s (%.1f ps, %.1f um from the centre)" \
            $name $offset $clusters [$tap_net getName] $tap_latency $best_cost]
    }
}
puts $file "moved [llength $moved] registers onto $clusters new clock buffers"
close $file
global_connect
report_step "port registers"

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
report_step "timing repair"

# ----------------------------------------------------------------------------
# Placement and routing of the changes
# ----------------------------------------------------------------------------
# Wire length and size of every wired net, to find the nets that the
# detailed route changed
proc wire_prints {} {
    global block
    set prints {}
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {[$net isSpecial] || $wire eq "NULL"} continue
        dict set prints [$net getName] [list [$wire getLength] [$wire length]]
    }
    return $prints
}

# Cells that kept their master stay where they are. A net is routed again
# when its pins changed, or when one of its cells changed master, place or
# orientation.
proc route_changes {round} {
    global block inst_before net_before wired_before touched disturbed
    set unchanged {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $inst_before $name]} continue
        if {[lindex [dict get $inst_before $name] 0] ne [[$inst getMaster] getName]} continue
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend unchanged $inst
    }
    set_placement_padding -global -left 1 -right 1
    detailed_placement -max_displacement {70 70}
    check_placement -verbose
    foreach inst $unchanged { $inst setPlacementStatus PLACED }
    global_connect
    report_step "detailed placement, round $round"

    set nets {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $inst_before $name] && [dict get $inst_before $name] eq \
                [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
        }
    }
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $net_before $name] || [dict get $net_before $name] ne [net_signature $net]} {
            dict set nets $name $net
        }
    }
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        dict set touched $name 1
    }

    # Without -allow_congestion an overflow left by the new nets makes the
    # global router remove the wires of every net that crosses the overflowing
    # gcells (214 more nets in the lane's first round), and the detailed
    # router then routes all of them again.
    global_route -end_incremental -allow_congestion \
        -congestion_report_file [report_file congestion_$round.rpt]
    report_step "global route, round $round"

    # Untouched nets keep their wires
    foreach name [dict keys $wired_before] {
        if {[dict exists $nets $name]} continue
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] eq "NULL"} {
            error "round $round: net $name lost its wires outside the change"
        }
    }

    # The router keeps every wired net as it is in its first three iterations
    # and routes only the unwired ones, but each of these iterations still
    # visits the whole block, so a round that changed nothing skips it.
    if {![dict size $nets]} {
        puts "round $round: no net changed, detailed route skipped"
        return 0
    }
    set prints [wire_prints]
    detailed_route \
        -output_drc [report_file drc_$round.rpt] \
        -drc_report_iter_step 10 \
        -verbose 1
    report_step "detailed route, round $round"

    # Wired nets that the router changed while clearing violations
    set after [wire_prints]
    dict for {name print} $prints {
        if {![dict exists $after $name] || [dict get $after $name] ne $print} { dict set disturbed $name 1 }
    }
    puts "round $round: [dict size $disturbed] untouched nets changed by the detailed route, both rounds"
    return [dict size $nets]
}

# Cells new since the routed database, over both rounds
set first_cells [dict keys $inst_before]
set touched {}
set disturbed {}
set routed_first [route_changes 1]

# ----------------------------------------------------------------------------
# Second round: hold on the wires as routed
# ----------------------------------------------------------------------------
# The new clock nets had no parasitics in the first round's repair, so hold
# is repaired once more on a fresh extraction of the first round's wires
# (eco_1 left 2 endpoints at -2.3 ps at FF without this round).
set round_db [report_file round_1.odb]
write_db $round_db
read_routed_parasitics $round_db
file delete $round_db
slack_figures [report_file slack_round_1.txt]
take_snapshot
global_route -start_incremental
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
report_step "timing repair, round 2"
set routed_second [route_changes 2]
check_antennas -report_file [report_file antenna.txt]

set new_cells [expr {[llength [$block getInsts]] - [llength $first_cells]}]
set file [open [report_file summary.txt] w]
puts $file "nets routed again  [dict size $touched] ($routed_first in round 1, $routed_second in round 2)"
puts $file "untouched rerouted [dict size $disturbed]"
puts $file "new cells          $new_cells"
puts $file "registers moved    [llength $moved]"
close $file

save_stage 8_eco
