# ============================================================================
# tree_finish.tcl : top clock slew and partition feed trim
# ============================================================================

set file [open [report_file tree_finish.txt] w]

# ----------------------------------------------------------------------------
# Clock drivers for slew (clock_slew.tcl)
# ----------------------------------------------------------------------------
source flow/$level/clock_slew.tcl
lassign [size_clock_drivers $clock_slew_limit 5 $file $fixed_clock] changed still_slow
puts $file "clock drivers still over $clock_slew_limit ps at SS: $still_slow"
report_step "clock slew"

# The larger drivers clock their registers a few ps earlier, so the
# registers are brought back to the fine passes' target once more.
measure_tree
global_route -start_incremental
balance_groups
set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement {70 70}
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
measure_tree
report_step "balance after slew"

# ----------------------------------------------------------------------------
# Partition feed trim
# ----------------------------------------------------------------------------
# The feeds are chosen from discrete taps, and recon_route_10 left the lanes'
# pins 24 ps early to 11 ps late against their lead (build 4), and still
# 10 ps late with the taps chosen 12 ps early (build 5). The taps are
# chosen for a lead partition_trim_bias longer than wanted, so that every
# feed comes early, and each feed is then delayed by group delay buffers
# ahead of its partition's clock buffer.
global_route -start_incremental
foreach entry $macro_buffers {
    lassign $entry inst buffer pin_x pin_y target lead clock name
    if {$inst in $srams} continue
    set wanted [expr {$lead - $partition_trim_bias}]
    set arrival [clock_latency [instance_pin [$inst getName] clk] slow]
    set early [expr {[dict get $tree_mean $clock] - $arrival - $wanted}]
    set count [expr {max(0, int(round($early / $group_stage_delay)))}]
    puts $file [format "%-10s lead wanted %6.1f ps, fed %6.1f ps early of it, %d delay buffers" \
        [$inst getName] $wanted $early $count]
    if {$count} { delay_clock_input $buffer $count }
}
set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement {70 70}
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
measure_tree

foreach entry $macro_buffers {
    lassign $entry inst buffer pin_x pin_y target lead clock name
    if {$inst in $srams} continue
    set arrival [clock_latency [instance_pin [$inst getName] clk] slow]
    puts $file [format "%-10s after trim: lead %6.1f ps against %6.1f ps" [$inst getName] \
        [expr {[dict get $tree_mean $clock] - $arrival}] [expr {$lead - $partition_trim_bias}]]
}
close $file
report_step "partition feed trim"
