# ============================================================================
# route_finish.tcl : clock slew and partition feeds on the last global route
# ============================================================================
# The tree stage sizes clock drivers for slew on its own incremental
# routes. On this stage's route, 5 clock pins came out over 60 ps at TT
# (worst 62.5 ps, drivers BUFx16f and BUFx12f that the tree stage had left
# under 65 ps at SS; signoff_1 at its global route), so the drivers are
# sized again here, on the routes that the detailed route follows: first,
# and once more after the last hold repair, which is then repeated.
#
# The tree stage aligns the partitions' feeds on incremental routes. This
# stage's own route and repair then moved the lanes' pins by up to 35 ps
# against the registers' mean arrival (recon_route_10, build 6), so the
# feeds are aligned again on the last route. The registers are first
# delayed as a whole at the tree's root until no partition lags its lead,
# and each partition that then leads by more than half a delay buffer gets
# delay buffers ahead of its own clock buffer. The constraints are read
# again for the new mean arrival, and hold is repaired again.

set block [ord::get_db_block]
set align_stage_delay 16.0
set align_file [open [report_file partition_feeds.txt] w]

source flow/$level/clock_slew.tcl
set slew_file [open [report_file clock_slew.txt] w]
# The hand-drawn trunk and root (clock_tree.tcl) stay as they are.
set fixed_clock {}
foreach inst [$block getInsts] {
    if {[string match clock_trunk_* [$inst getName]] || [string match clock_tree_* [$inst getName]]} {
        dict set fixed_clock [$inst getName] 1
    }
}
puts $slew_file "before the feeds are aligned:"
lassign [size_clock_drivers $clock_slew_limit 5 $slew_file $fixed_clock] changed still_slow
puts $slew_file "clock drivers still over $clock_slew_limit ps at SS: $still_slow"
report_step "clock slew"

proc view_insertion {master_name} {
    set path build/$master_name/views/${master_name}_SS.txt
    set file [open $path]
    set text [read $file]
    close $file
    if {![regexp {insertion ([0-9.]+) ps} $text -> insertion]} {
        error "$path gives no insertion delay"
    }
    return $insertion
}

# Delay buffers between an instance's clock input and its feed
set align_buffers 0
proc delay_feed {inst count} {
    global block align_buffers
    set input [$inst findITerm A]
    set feed [$input getNet]
    $input disconnect
    lassign [$inst getLocation] x y
    for {set added 0} {$added < $count} {incr added} {
        incr align_buffers
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] clock_align_delay_$align_buffers]
        set next [odb::dbNet_create $block clock_align_delay_${align_buffers}_net]
        $next setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $next
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set feed $next
    }
    $input connect $feed
}

# Each partition's lead over the mean arrival of the core clock's registers
proc partition_leads {} {
    global block partition_extra_lead partition_trim_bias
    sta::worst_slack_cmd max
    set latencies {}
    foreach pin [register_clock_pins] {
        if {[pin_clock $pin] eq "clk"} { lappend latencies [clock_latency $pin slow] }
    }
    set mean [expr {[tcl::mathop::+ {*}$latencies] / double([llength $latencies])}]
    set leads {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] || [string match fakeram* [$master getName]]} continue
        set wanted [expr {[view_insertion [$master getName]] + $partition_extra_lead - $partition_trim_bias}]
        set lead [expr {$mean - [clock_latency [instance_pin [$inst getName] clk] slow]}]
        dict set leads $inst [list $lead $wanted]
    }
    return [list $mean $leads]
}

# Whether an instance's clock comes through the tree's root, which a
# partition fed from a branch of the tree does (the solver from the centre
# column): delaying the root then delays its pin as well.
proc below_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq ""} { return 0 }
        if {[$driver getName] eq "clock_tree_root"} { return 1 }
        set input [$driver findITerm A]
        if {$input eq "NULL"} { return 0 }
        set net [$input getNet]
    }
    return 0
}

proc route_feeds {} {
    set_placement_padding -global -left 1 -right 1
    detailed_placement -max_displacement {70 70}
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
}

lassign [partition_leads] mean leads
set late 0.0
dict for {inst figures} $leads {
    lassign $figures lead wanted
    puts $align_file [format "%-10s before: lead %6.1f ps against %6.1f ps (mean %.1f ps)" [$inst getName] $lead $wanted $mean]
    if {![below_root [$inst findITerm clk]]} { set late [expr {max($late, $wanted - $lead)}] }
}

# Registers delayed at the root
set root_count [expr {max(0, int(ceil(($late - 4.0) / $align_stage_delay)))}]
puts $align_file "root delayed by $root_count buffers"
if {$root_count} {
    global_route -start_incremental
    delay_feed [$block findInst clock_tree_root] $root_count
    route_feeds
    lassign [partition_leads] mean leads
}

# Early partitions delayed at their own clock buffers
global_route -start_incremental
dict for {inst figures} $leads {
    lassign $figures lead wanted
    set count [expr {max(0, int(round(($lead - $wanted) / $align_stage_delay)))}]
    puts $align_file [format "%-10s lead %6.1f ps against %6.1f ps, %d delay buffers" [$inst getName] $lead $wanted $count]
    if {$count} {
        set name [string map {. _ [ _ ] _ \\ {}} [$inst getName]]
        delay_feed [$block findInst partition_clock_buffer_$name] $count
    }
}
route_feeds
report_step "partition feeds aligned"

# Port delays follow the new mean arrival. Hold is repaired on the
# parasitics read back from the route, as in the stage's own repair.
read_sdc flow/sdc/$level.sdc
set_propagated_clock [all_clocks]
read_route_parasitics
global_route -start_incremental
repair_hold $route_hold_margin
route_feeds
report_step "hold repair after alignment"

# The hold buffers' routes move clock wires too.
puts $slew_file "after the hold repair:"
lassign [size_clock_drivers $clock_slew_limit 3 $slew_file $fixed_clock] changed still_slow
puts $slew_file "clock drivers still over $clock_slew_limit ps at SS: $still_slow"
if {$changed} {
    read_route_parasitics
    global_route -start_incremental
    repair_hold $route_hold_margin
    route_feeds
    report_step "hold repair after clock slew"
}
close $slew_file

lassign [partition_leads] mean leads
dict for {inst figures} $leads {
    lassign $figures lead wanted
    puts $align_file [format "%-10s after: lead %6.1f ps against %6.1f ps (mean %.1f ps)" [$inst getName] $lead $wanted $mean]
}
close $align_file
