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
source scripts/flow_port_clocks.tcl
open_corners 8_route
set_flow_dont_use
set report_stage 8_eco
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

if {[info exists ::env(ROUTE_THREADS)]} {
    set_thread_count $::env(ROUTE_THREADS)
}

# Hold on the routed wires is repaired towards this margin.
set hold_margin       10

# Setup is repaired towards this margin. Each round's detailed route also
# changes the wires of untouched nets: on the solver of run signoff_2 it
# changed 32,238 of them, and setup fell from +6.9 ps on the routed
# database to -5.5 ps after the first round and -8.1 ps after the second,
# with the repair aiming at 0.
set setup_margin      15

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
# scan_mode net and port registers (flow_port_clocks.tcl)
# ----------------------------------------------------------------------------
repair_scan_mode_slew
report_step "scan_mode repair"
set moved [align_port_registers [report_file port_registers.txt]]
global_connect
report_step "port registers"

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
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
    global block inst_before net_before wired_before touched disturbed lost_wires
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

    # Untouched nets should keep their wires. The solver's second round
    # still lost some in the incremental route (build run solver_route_3);
    # those nets are counted, named in the log and routed again with the
    # change.
    set lost 0
    foreach name [dict keys $wired_before] {
        if {[dict exists $nets $name]} continue
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] eq "NULL"} {
            if {$lost < 20} { puts "round $round: net $name lost its wires outside the change" }
            incr lost
            dict set lost_wires $name 1
            dict set nets $name $net
        }
    }
    puts "round $round: $lost untouched nets lost their wires and are routed again"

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
set lost_wires {}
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
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
report_step "timing repair, round 2"
set routed_second [route_changes 2]
check_antennas -report_file [report_file antenna.txt]

set new_cells [expr {[llength [$block getInsts]] - [llength $first_cells]}]
set file [open [report_file summary.txt] w]
puts $file "nets routed again  [dict size $touched] ($routed_first in round 1, $routed_second in round 2)"
puts $file "untouched rerouted [dict size $disturbed]"
puts $file "lost their wires   [dict size $lost_wires] (untouched nets whose wires the incremental route removed)"
puts $file "new cells          $new_cells"
puts $file "registers moved    [llength $moved]"
close $file

save_stage 8_eco
