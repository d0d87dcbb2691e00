# ============================================================================
# flow_cts.tcl : clock tree, SRAM clocks and timing repair
# ============================================================================

source scripts/flow_common.tcl
source scripts/flow_corners.tcl
source scripts/flow_clocks.tcl
source scripts/flow_route_parasitics.tcl
source scripts/flow_hold.tcl
if {[file exists flow/$level/route_settings.tcl]} { source flow/$level/route_settings.tcl }
open_corners 5_place 0
set_flow_dont_use
set report_stage 6_cts
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------
# Synthesis leaves one tie cell for many constant pins, among them unused
# SRAM data bits on either side of a macro, and the shared wire then passes
# 400 ps of slew, which slew repair does not mend on a constant net. Every
# constant pin gets its own tie cell instead.
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_L/H

# ----------------------------------------------------------------------------
# Macro clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder would give the SRAMs and the partitions a macro tree of
# their own, clocked apart from the registers, and then pad the shorter of
# the two trees with delay buffers. Both are hung on the register tree
# afterwards instead, each at a planned arrival ahead of the mean register
# arrival: an SRAM by sram_early, a partition by its own insertion delay
# (design review B1), so that its registers are clocked with the top's.
sta::worst_slack_cmd max
set srams {}
set partitions {}
set macro_clocks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    dict set macro_clocks $inst [pin_clock [instance_pin [$inst getName] clk]]
    [$inst findITerm clk] disconnect
    if {[string match fakeram* [$master getName]]} {
        lappend srams $inst
    } else {
        lappend partitions $inst
    }
}

# A partition's insertion delay at SS, as its views run measured it on its
# routed and extracted database
proc partition_insertion {master_name} {
    set path build/$master_name/views/${master_name}_SS.txt
    set file [open $path]
    set text [read $file]
    close $file
    if {![regexp {insertion ([0-9.]+) ps} $text -> insertion]} {
        error "$path gives no insertion delay"
    }
    return $insertion
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The platform estimates clock wires at 51 ohm/um, while M5 has 19.
set_wire_rc -clock -layer M5
set clock_buffer BUFx12f_ASAP7_75t_L

# A level may draw its upper tree itself and leave the builder the leaves.
set fixed_clock_insts {}
if {[file exists flow/$level/clock_tree.tcl]} {
    source flow/$level/clock_tree.tcl
} else {
    clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer \
        -sink_clustering_enable -repair_clock_nets
}
set fixed_clock [dict create {*}[concat {*}[lmap name $fixed_clock_insts {list $name 1}]]]
report_step "clock tree"

# Branch buffers whose spot fell on an SRAM are moved off it by the
# builder, up to 80 um from their loads, and the wire then reaches 230 ps
# of slew. Each such buffer goes to the centre of its loads, and a buffer
# halves any clock wire that is still long.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_buffer} continue
    if {[dict exists $fixed_clock [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} continue
    lassign [$inst getLocation] x y
    set centre_x [expr {int([mean $xs])}]
    set centre_y [expr {int([mean $ys])}]
    if {abs($centre_x - $x) + abs($centre_y - $y) > 25 * $dbu} {
        $inst setLocation $centre_x $centre_y
    }
}
set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement {70 70}
# A level may allow its clock wires more length: the top's root runs from
# the west edge across the die.
if {![info exists clock_wire_length]} { set clock_wire_length 40 }
repair_clock_nets -max_wire_length $clock_wire_length
detailed_placement -max_displacement {70 70}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_step "clock wires"

# ----------------------------------------------------------------------------
# Macro clocks
# ----------------------------------------------------------------------------
# Each macro gets its own buffer, fed from the tree net whose arrival lies
# the macro's lead ahead of the mean register arrival at SS, counting the
# buffer and its input wire. An SRAM leads by sram_early: the early clock
# pays the SRAMs' 50 ps input hold with few buffers, and the read data
# (218 ps clock to output) still reaches its registers after their hold
# window. A partition leads by its insertion delay.
set sram_early        80.0
set sram_tolerance    15.0
set sram_clock_buffer BUFx12f_ASAP7_75t_L

# Instances on the clock path of a pin, nearest first, up to the port
proc clock_path {iterm} {
    set path {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        lappend path $inst
        set input [$inst findITerm A]
        if {$input eq "NULL"} { set input [$inst findITerm CLK] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return $path
}

# Tree nets driven by buffers whose master matches a pattern, each with its
# arrival at SS, place and clock. A net behind a clock gate is no tap.
proc clock_taps {pattern} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {![string match $pattern [[$inst getMaster] getName]]} continue
        set output [$inst findITerm Y]
        if {[$output getNet] eq "NULL"} continue
        set gated 0
        foreach above [clock_path [$inst findITerm A]] {
            if {![string match BUF* [[$above getMaster] getName]]} { set gated 1 }
        }
        if {$gated} continue
        set pin [instance_pin [$inst getName] Y]
        set latency [clock_latency $pin slow]
        if {$latency eq ""} continue
        lassign [$output getAvgXY] found_xy x y
        lappend found [list [[$output getNet] getName] $latency $x $y [pin_clock $pin]]
    }
    return $found
}
# The mean and the taps are taken for each clock, so that a macro is hung
# on its own clock's tree. The macros' own buffers and feeds are no taps.
# A partition may also hang on the repeaters that wire repair put on the
# root, since they carry the earliest arrivals across the die.
proc measure_tree {} {
    global tree_mean taps partition_taps partitions clock_buffer
    sta::worst_slack_cmd max
    set register_latency {}
    foreach pin [register_clock_pins] {
        dict lappend register_latency [pin_clock $pin] [clock_latency $pin slow]
    }
    set tree_mean {}
    dict for {clock latencies} $register_latency { dict set tree_mean $clock [mean $latencies] }
    set own {^(sram|partition)_clock_}
    set taps {}
    foreach tap [clock_taps $clock_buffer] {
        if {![regexp $own [lindex $tap 0]]} { lappend taps $tap }
    }
    set partition_taps {}
    if {[llength $partitions]} {
        foreach tap [clock_taps BUF*] {
            if {![regexp $own [lindex $tap 0]]} { lappend partition_taps $tap }
        }
    }
}
measure_tree

# The nearest tree net of a clock whose arrival lies within the tolerance
# of a target
proc nearest_tap {pin_x pin_y target clock} {
    global taps sram_tolerance dbu
    set best ""
    set best_cost 1e12
    foreach tap $taps {
        lassign $tap net latency x y tap_clock
        if {$tap_clock ne $clock} continue
        set miss [expr {abs($latency - $target)}]
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
        set cost [expr {$miss > $sram_tolerance ? 1e6 + $miss : $distance}]
        if {$cost < $best_cost} {
            set best $net
            set best_cost $cost
        }
    }
    return $best
}

# The buffer stands just outside the macro edge nearest its clock pin.
proc macro_buffer_spot {inst pin_x pin_y} {
    global dbu
    set box [$inst getBBox]
    set offset [expr {int(4.0 * $dbu)}]
    set edges [list \
        [list [expr {$pin_x - [$box xMin]}] [expr {[$box xMin] - $offset}] $pin_y] \
        [list [expr {[$box xMax] - $pin_x}] [expr {[$box xMax] + $offset}] $pin_y] \
        [list [expr {$pin_y - [$box yMin]}] $pin_x [expr {[$box yMin] - $offset}]] \
        [list [expr {[$box yMax] - $pin_y}] $pin_x [expr {[$box yMax] + $offset}]]]
    return [lrange [lindex [lsort -integer -index 0 $edges] 0] 1 2]
}

# A partition's clock pin may lie far from any tree net early enough for
# it, so its buffer is fed through repeaters every clock_wire_length, and
# possibly a few more to add delay. The tap is chosen by the arrival that
# the feed gives: stage_delay for each repeater and for the buffer, plus
# what the partition's last feed missed its estimate by, with a small
# charge for distance and for each added repeater.
set stage_delay 30.0
proc partition_tap {pin_x pin_y target clock error} {
    global partition_taps dbu clock_wire_length stage_delay
    set best {}
    set best_cost 1e12
    foreach tap $partition_taps {
        lassign $tap net latency x y tap_clock
        if {$tap_clock ne $clock} continue
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
        set least [expr {int($distance / $clock_wire_length)}]
        for {set repeaters $least} {$repeaters <= $least + 3} {incr repeaters} {
            set estimate [expr {$latency + $stage_delay * ($repeaters + 1) + $error}]
            set cost [expr {abs($estimate - $target) + 0.1 * $distance + 2.0 * ($repeaters - $least)}]
            if {$cost < $best_cost} {
                set best [list $net $x $y $repeaters $latency]
                set best_cost $cost
            }
        }
    }
    return $best
}

# Feeds a macro buffer from a tap net through evenly spaced repeaters
proc feed_buffer {buffer name tap} {
    global block sram_clock_buffer
    lassign $tap net_name tap_x tap_y repeaters
    lassign [$buffer getLocation] x y
    set feed [$block findNet $net_name]
    for {set index 1} {$index <= $repeaters} {incr index} {
        set fraction [expr {double($index) / ($repeaters + 1)}]
        set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] ${name}_repeater_$index]
        set next [odb::dbNet_create $block ${name}_feed_$index]
        $next setSigType CLOCK
        [$repeater findITerm A] connect $feed
        [$repeater findITerm Y] connect $next
        $repeater setLocation [expr {int($tap_x + $fraction * ($x - $tap_x))}] [expr {int($tap_y + $fraction * ($y - $tap_y))}]
        $repeater setPlacementStatus PLACED
        set feed $next
    }
    [$buffer findITerm A] connect $feed
}

proc unfeed_buffer {buffer name} {
    global block
    [$buffer findITerm A] disconnect
    for {set index 1} {[set repeater [$block findInst ${name}_repeater_$index]] ne "NULL"} {incr index} {
        odb::dbInst_destroy $repeater
        odb::dbNet_destroy [$block findNet ${name}_feed_$index]
    }
}

# A level may feed its partitions a little ahead of their insertion delay
# (partition_extra_lead, in ps, route_settings.tcl): the view's figure is
# taken with an ideal clock port, while the top drives the port through its
# feed's slew.
if {![info exists partition_extra_lead]} { set partition_extra_lead 0.0 }
set macro_leads {}
foreach inst $srams { dict set macro_leads $inst $sram_early }
foreach inst $partitions {
    dict set macro_leads $inst [expr {[partition_insertion [[$inst getMaster] getName]] + $partition_extra_lead}]
}

# The first pass counts 20 ps for an SRAM's buffer and its wire.
set macro_buffers {}
set partition_feeds {}
dict for {inst lead} $macro_leads {
    lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
    set clock [dict get $macro_clocks $inst]
    set name [string map {. _ [ _ ] _ \\ {}} [$inst getName]]
    set kind [expr {$inst in $srams ? "sram" : "partition"}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] ${kind}_clock_buffer_$name]
    set net [odb::dbNet_create $block ${kind}_clock_$name]
    $net setSigType CLOCK
    if {$kind eq "sram"} {
        set target [expr {[dict get $tree_mean $clock] - $lead - 20.0}]
        [$buffer findITerm A] connect [$block findNet [nearest_tap $pin_x $pin_y $target $clock]]
    }
    [$buffer findITerm Y] connect $net
    [$inst findITerm clk] connect $net
    $buffer setLocation {*}[macro_buffer_spot $inst $pin_x $pin_y]
    $buffer setPlacementStatus PLACED
    if {$kind eq "partition"} {
        set target [expr {[dict get $tree_mean $clock] - $lead}]
        set tap [partition_tap $pin_x $pin_y $target $clock 0.0]
        feed_buffer $buffer ${kind}_clock_$name $tap
        dict set partition_feeds $inst $tap
    }
    lappend macro_buffers [list $inst $buffer $pin_x $pin_y $target $lead $clock ${kind}_clock_$name]
}
global_connect
estimate_parasitics -placement
sta::worst_slack_cmd max

# Arrival at SS at the driver of a net
proc net_latency {net_name} {
    global block
    foreach iterm [[$block findNet $net_name] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [clock_latency [instance_pin [[$iterm getInst] getName] [[$iterm getMTerm] getName]] slow]
        }
    }
    error "$net_name has no driver"
}

# The stage delay that the partitions' feeds give, and what each feed
# misses its estimate by
proc measure_feeds {} {
    global partition_feeds stage_delay feed_error
    set feed_error {}
    if {![dict size $partition_feeds]} return
    set delays {}
    dict for {inst tap} $partition_feeds {
        lassign $tap net x y repeaters
        set arrival [clock_latency [instance_pin [$inst getName] clk] slow]
        lappend delays [expr {($arrival - [net_latency $net]) / ($repeaters + 1)}]
    }
    set stage_delay [mean $delays]
    dict for {inst tap} $partition_feeds {
        lassign $tap net x y repeaters
        set arrival [clock_latency [instance_pin [$inst getName] clk] slow]
        dict set feed_error $inst [expr {$arrival - [net_latency $net] - $stage_delay * ($repeaters + 1)}]
    }
}

# A correction pass: an SRAM's buffer input moves by what it missed. A
# partition's feed is chosen again with the stage delay that the feeds
# gave and with its own remaining miss.
proc correct_macro_clocks {} {
    global macro_buffers partition_feeds feed_error tree_mean srams block
    set updated {}
    foreach entry $macro_buffers {
        lassign $entry inst buffer pin_x pin_y target lead clock name
        if {$inst in $srams} {
            set early [expr {[dict get $tree_mean $clock] - [clock_latency [instance_pin [$inst getName] clk] slow]}]
            set target [expr {$target - ($lead - $early)}]
            [$buffer findITerm A] disconnect
            [$buffer findITerm A] connect [$block findNet [nearest_tap $pin_x $pin_y $target $clock]]
        } else {
            set target [expr {[dict get $tree_mean $clock] - $lead}]
            set tap [partition_tap $pin_x $pin_y $target $clock [dict get $feed_error $inst]]
            unfeed_buffer $buffer $name
            feed_buffer $buffer $name $tap
            dict set partition_feeds $inst $tap
        }
        lappend updated [list $inst $buffer $pin_x $pin_y $target $lead $clock $name]
    }
    set macro_buffers $updated
    global_connect
    set_placement_padding -global -left 1 -right 1
    detailed_placement -max_displacement {70 70}
}
measure_feeds
correct_macro_clocks
estimate_parasitics -placement
report_step "macro clocks"


# ----------------------------------------------------------------------------
# Macro clocks on global-route wires
# ----------------------------------------------------------------------------
# The placement estimate read the top's registers 100 ps early at SS while
# its partitions' long feeds came out about right, so that every partition
# was 100 to 180 ps early on the global route (run recon_route_2). Where a
# level asks for it, the whole design is routed globally here, and the
# macros' leads are measured and corrected on that route's parasitics.
#
# The builder balances the branches below the top's clock gates against
# each other and against the ungated registers only coarsely: on the global
# route of recon_route_2 the gated groups' mean arrivals lay between 562 and
# 824 ps at SS, while each group spread by 20 ps or so. Each group is
# therefore delayed at its head (the clock gate, or the highest buffer that
# feeds only ungated registers) onto a common target, through buffers of
# about 16 ps each (the builder's own delay buffers on that route). The
# target is the arrival of the latest tenth of the registers, or later where
# the feeds cannot bring a partition's pin ahead of it by the partition's
# insertion delay: the east lanes lie 400 to 550 um from the clock port,
# and a feed takes about 60 ps for each 90 um at SS.
set group_stage_delay 16.0

# Register arrivals at SS by group head, for one clock
proc clock_groups {clock} {
    global block
    set paths {}
    set shared {}
    foreach pin [register_clock_pins] {
        if {[pin_clock $pin] ne $clock} continue
        set path [clock_path [sta::sta_to_db_pin $pin]]
        lappend paths [list $pin $path]
        set gated 0
        foreach inst $path {
            if {$gated} { dict set shared [$inst getName] 1 }
            if {[string match ICG* [[$inst getMaster] getName]]} { set gated 1 }
        }
    }
    foreach inst [$block getInsts] {
        if {![regexp {^(sram|partition)_clock_buffer_} [$inst getName]]} continue
        foreach above [clock_path [$inst findITerm A]] { dict set shared [$above getName] 1 }
    }
    dict for {name flag} $::fixed_clock { dict set shared $name 1 }
    set groups {}
    foreach entry $paths {
        lassign $entry pin path
        set head ""
        foreach inst $path {
            if {[string match ICG* [[$inst getMaster] getName]]} {
                set head $inst
                break
            }
            if {[dict exists $shared [$inst getName]]} break
            set head $inst
            if {$::fine_groups} break
        }
        if {$head ne ""} { dict lappend groups $head [clock_latency $pin slow] }
    }
    return $groups
}

# Arrival by which the latest tenth of a clock's registers is clocked
proc late_arrival {groups} {
    set means {}
    set total 0
    dict for {head latencies} $groups {
        lappend means [list [mean $latencies] [llength $latencies]]
        incr total [llength $latencies]
    }
    set count 0
    foreach entry [lsort -real -index 0 $means] {
        lassign $entry latency size
        incr count $size
        if {$count >= 0.9 * $total} { return $latency }
    }
    return [lindex [lsort -real -index 0 $means] end 0]
}

# Mean register arrival that lets the feeds reach every partition of a clock
proc partition_floor {clock} {
    global partition_feeds partition_taps feed_error macro_clocks macro_leads
    global stage_delay clock_wire_length dbu
    set floor 0.0
    dict for {inst tap} $partition_feeds {
        if {[dict get $macro_clocks $inst] ne $clock} continue
        lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
        set earliest 1e12
        foreach candidate $partition_taps {
            lassign $candidate net latency x y tap_clock
            if {$tap_clock ne $clock} continue
            set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
            set repeaters [expr {int($distance / $clock_wire_length)}]
            set estimate [expr {$latency + $stage_delay * ($repeaters + 1) + [dict get $feed_error $inst]}]
            set earliest [expr {min($earliest, $estimate)}]
        }
        set floor [expr {max($floor, $earliest + [dict get $macro_leads $inst])}]
    }
    return $floor
}

set fine_groups 0

# Buffers between an instance's clock input and the net that feeds it. A
# net must not share its driver's name: the parasitics read back as SPEF
# then take its nodes (name:1) for pins of the instance and drop them.
set group_buffers 0
proc delay_clock_input {inst count} {
    global block sram_clock_buffer group_buffers
    set input [$inst findITerm A]
    if {$input eq "NULL"} { set input [$inst findITerm CLK] }
    set feed [$input getNet]
    $input disconnect
    lassign [$inst getLocation] x y
    for {set added 0} {$added < $count} {incr added} {
        incr group_buffers
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] clock_group_delay_$group_buffers]
        set next [odb::dbNet_create $block clock_group_delay_${group_buffers}_net]
        $next setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $next
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set feed $next
    }
    $input connect $feed
}

# The fine passes keep the target of their first pass. Taken again each
# pass, the latest tenth rose with the buffers of the pass before, and each
# pass then delayed every other register too: 1,847 group delay buffers,
# 510 of them in the last pass (recon_route_9, build 3).
set fine_targets {}
proc balance_groups {} {
    global group_stage_delay fine_targets
    set file [open [report_file clock_groups.txt] a]
    foreach clock [lsort [all_clocks]] {
        set clock [get_name $clock]
        set groups [clock_groups $clock]
        if {![dict size $groups]} continue
        set late [late_arrival $groups]
        if {$::fine_groups && [dict exists $fine_targets $clock]} {
            set target [dict get $fine_targets $clock]
        } else {
            set target [expr {max($late, [partition_floor $clock])}]
            if {$::fine_groups} { dict set fine_targets $clock $target }
        }

        # Where the level draws its own tree, the delay that the partitions
        # need goes in once at its root rather than at every group. The
        # fine passes only bring registers up to the target.
        set shift 0.0
        if {!$::fine_groups && [info exists ::clock_tree_root] && $clock eq $::clock_tree_root_clock} {
            set count [expr {int(($target - $late) / $group_stage_delay)}]
            if {$count > 0} {
                delay_clock_input [[ord::get_db_block] findInst $::clock_tree_root] $count
                set shift [expr {$count * $group_stage_delay}]
                puts $file [format "%s: root delayed by %d buffers" $clock $count]
            }
        }
        puts $file [format "%s: target %.1f ps at SS, %d groups" $clock $target [dict size $groups]]
        dict for {head latencies} $groups {
            set count [expr {int(round(($target - $shift - [mean $latencies]) / $group_stage_delay))}]
            puts $file [format "  %-50s %5d registers  mean %6.1f ps  spread %5.1f ps  delay buffers %d" \
                [$head getName] [llength $latencies] [mean $latencies] \
                [expr {[tcl::mathfunc::max {*}$latencies] - [tcl::mathfunc::min {*}$latencies]}] [expr {max($count, 0)}]]
            if {$count > 0} { delay_clock_input $head $count }
        }
    }
    close $file
}

if {![info exists clock_route_passes]} { set clock_route_passes 0 }
#
# This route only times the tree, and the global-route stage routes the
# design again, so congestion that an incremental route leaves near the
# new buffers is allowed here.
if {$clock_route_passes} {
    file delete [report_file clock_groups.txt]
    set_route_adjustments
    global_route -congestion_iterations 50 -allow_congestion -congestion_report_file [report_file congestion.rpt]
    estimate_parasitics -global_routing
    for {set pass 1} {$pass <= $clock_route_passes} {incr pass} {
        measure_tree
        measure_feeds
        global_route -start_incremental
        # Below a drawn tree the builder's own leaf trees spread by up to
        # 56 ps inside one group (recon_route_9). The later passes therefore
        # balance each register's own clock driver.
        set fine_groups [expr {[dict size $fixed_clock] && $pass > $clock_route_passes / 2}]
        balance_groups
        set_placement_padding -global -left 1 -right 1
        detailed_placement -max_displacement {70 70}
        global_route -end_incremental -allow_congestion
        estimate_parasitics -global_routing
        measure_tree
        global_route -start_incremental
        correct_macro_clocks
        global_route -end_incremental -allow_congestion
        estimate_parasitics -global_routing
        report_step "macro clocks, route $pass"
    }
    measure_tree
}

# A level may finish its tree in a file of its own, on the balanced tree
# and the global route's wires, with the procedures above.
if {[file exists flow/$level/tree_finish.tcl]} {
    source flow/$level/tree_finish.tcl
}

# ----------------------------------------------------------------------------
# Port delays on the built tree
# ----------------------------------------------------------------------------
# The constraints take the port budgets from the mean register arrival,
# so they are read once the parasitics of the repair are in place.
set ::clock_tree_built 1
if {$clock_route_passes} {
    read_route_parasitics
} else {
    estimate_parasitics -placement
}
read_sdc flow/sdc/$level.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Hold is repaired towards 10 ps over the 5 ps uncertainty, so that the
# second stepping's 10 ps needs few new buffers.
slack_figures [report_file slack_before_repair.txt]
repair_timing -setup -setup_margin 0 -repair_tns 100
report_step "setup repair"

set before_hold {}
foreach inst [$block getInsts] { dict set before_hold [$inst getName] 1 }
repair_hold 10
report_step "hold repair"

# optimize_mirroring is left out: it broke ties between equal orientations
# differently from run to run, and the global route followed.
detailed_placement -max_displacement {70 70}
check_placement -verbose
global_connect
if {!$clock_route_passes} { estimate_parasitics -placement }
report_step "detailed placement"

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
slack_figures [report_file slack.txt]
report_cts -out_file [report_file cts.txt]

set hold_buffers {}
set hold_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {![dict exists $before_hold [$inst getName]]} {
        lappend hold_buffers $inst
        set hold_area [expr {$hold_area + $area}]
    }
}

# Hold buffers that drive an SRAM or a partition input, counted along each
# chain
proc hold_chain_buffers {insts} {
    global before_hold
    set count 0
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} continue
            set net [$iterm getNet]
            while {$net ne "NULL"} {
                set driver ""
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal]} { set driver [$other getInst] }
                }
                if {$driver eq "" || [dict exists $before_hold [$driver getName]]} break
                incr count
                set net [[$driver findITerm A] getNet]
            }
        }
    }
    return $count
}
set sram_hold [hold_chain_buffers $srams]
set partition_hold [hold_chain_buffers $partitions]

# Registers that face a port, as sign-off groups them for port skew
set by_instance {}
foreach pin [register_clock_pins] {
    dict set by_instance [get_full_name [$pin instance]] $pin
}
set inputs  [get_ports -quiet -filter "direction == input" {est_* flt_* ctl_* csi_* cfg_* lag_* rst_n}]
set outputs [get_ports -quiet -filter "direction == output" {ctl_* lag_* csi_* flt_*}]
set port_registers {}
set ends [sta::find_fanout_pins [sta::get_port_pins_error from $inputs] 1 1 0 0 0 0]
set starts [sta::find_fanin_pins [sta::get_port_pins_error to $outputs] 1 1 0 0 0 0]
foreach pin [concat $ends $starts] {
    set name [get_full_name [$pin instance]]
    if {[dict exists $by_instance $name]} { dict set port_registers $name [dict get $by_instance $name] }
}

set file [open [report_file clock.txt] w]
foreach corner [dict keys $flow_corners] {
    set all {}
    foreach pin [register_clock_pins] { lappend all [clock_latency $pin $corner] }
    set ports {}
    dict for {name pin} $port_registers { lappend ports [clock_latency $pin $corner] }
    set average [mean $all]
    set port_average [mean $ports]
    set offset 0.0
    foreach latency $ports { set offset [expr {max($offset, abs($latency - $port_average))}] }
    puts $file [format "%-6s insertion %6.1f ps  skew %5.1f ps  port registers %5d  mean %6.1f ps  spread %5.1f ps  farthest from mean %5.1f ps" \
        $corner $average [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}] \
        [llength $ports] $port_average [expr {[tcl::mathfunc::max {*}$ports] - [tcl::mathfunc::min {*}$ports]}] $offset]
    set clock_means {}
    foreach pin [register_clock_pins] { dict lappend clock_means [pin_clock $pin] [clock_latency $pin $corner] }
    foreach inst [concat $srams $partitions] {
        set mean_of_clock [mean [dict get $clock_means [dict get $macro_clocks $inst]]]
        puts $file [format "%-6s   %-44s clock %6.1f ps, %6.1f ps before the mean of %s" $corner [$inst getName] \
            [set latency [clock_latency [instance_pin [$inst getName] clk] $corner]] [expr {$mean_of_clock - $latency}] \
            [dict get $macro_clocks $inst]]
    }
}
puts $file [format "hold buffers   %d cells, %.1f um2, %.2f%% of %.0f um2 cell area" \
    [llength $hold_buffers] $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area]
puts $file [format "on SRAM inputs %d" $sram_hold]
if {[llength $partitions]} { puts $file [format "on partition inputs %d" $partition_hold] }
if {$clock_route_passes} {
    puts $file "group delay buffers $group_buffers"
    puts $file "clock pins over 60 ps  [clock_pins_over_slew 60 slow] (SS on global-route wires, new nets estimated: count, worst ps)"
} else {
    puts $file "clock pins over 60 ps  [clock_pins_over_slew 60 slow] (SS with placement wires: count, worst ps)"
}
close $file

save_stage 6_cts
