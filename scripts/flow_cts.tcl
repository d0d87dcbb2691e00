# ============================================================================
# flow_cts.tcl : clock tree, SRAM clocks and timing repair
# ============================================================================

source scripts/flow_common.tcl
source scripts/flow_corners.tcl
source scripts/flow_clocks.tcl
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

clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer \
    -sink_clustering_enable -repair_clock_nets
report_step "clock tree"

# Branch buffers whose spot fell on an SRAM are moved off it by the
# builder, up to 80 um from their loads, and the wire then reaches 230 ps
# of slew. Each such buffer goes to the centre of its loads, and a buffer
# halves any clock wire that is still long.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_buffer} continue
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

# The mean and the taps are taken for each clock, so that a macro is hung
# on its own clock's tree.
sta::worst_slack_cmd max
set register_latency {}
foreach pin [register_clock_pins] {
    dict lappend register_latency [pin_clock $pin] [clock_latency $pin slow]
}
set tree_mean {}
dict for {clock latencies} $register_latency { dict set tree_mean $clock [mean $latencies] }

# Tree nets driven by buffers whose master matches a pattern, each with its
# arrival at SS, place and clock
proc clock_taps {pattern} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {![string match $pattern [[$inst getMaster] getName]]} continue
        set output [$inst findITerm Y]
        if {[$output getNet] eq "NULL"} continue
        set pin [instance_pin [$inst getName] Y]
        set latency [clock_latency $pin slow]
        if {$latency eq ""} continue
        lassign [$output getAvgXY] found_xy x y
        lappend found [list [[$output getNet] getName] $latency $x $y [pin_clock $pin]]
    }
    return $found
}
set taps [clock_taps $clock_buffer]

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
# the tap is chosen by the arrival that the repeaters give, about 30 ps
# each, with a small charge for distance.
proc partition_tap {pin_x pin_y target clock} {
    global partition_taps dbu clock_wire_length
    set best {}
    set best_cost 1e12
    foreach tap $partition_taps {
        lassign $tap net latency x y tap_clock
        if {$tap_clock ne $clock} continue
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
        set repeaters [expr {int($distance / $clock_wire_length)}]
        set estimate [expr {$latency + 30.0 * $repeaters}]
        set cost [expr {abs($estimate - $target) + 0.1 * $distance}]
        if {$cost < $best_cost} {
            set best [list $net $x $y $repeaters]
            set best_cost $cost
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

# A partition may also hang on the repeaters that wire repair put on the
# root, since they carry the earliest arrivals across the die.
set partition_taps {}
if {[llength $partitions]} { set partition_taps [clock_taps BUF*] }

set macro_leads {}
foreach inst $srams { dict set macro_leads $inst $sram_early }
foreach inst $partitions {
    dict set macro_leads $inst [partition_insertion [[$inst getMaster] getName]]
}

# The first pass counts 20 ps for the buffer and its wire. The second moves
# each buffer's input by what the first one missed.
set macro_buffers {}
dict for {inst lead} $macro_leads {
    lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
    set clock [dict get $macro_clocks $inst]
    set target [expr {[dict get $tree_mean $clock] - $lead - 20.0}]
    set name [string map {. _ [ _ ] _ \\ {}} [$inst getName]]
    set kind [expr {$inst in $srams ? "sram" : "partition"}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] ${kind}_clock_buffer_$name]
    set net [odb::dbNet_create $block ${kind}_clock_$name]
    $net setSigType CLOCK
    if {$kind eq "sram"} {
        [$buffer findITerm A] connect [$block findNet [nearest_tap $pin_x $pin_y $target $clock]]
    }
    [$buffer findITerm Y] connect $net
    [$inst findITerm clk] connect $net
    $buffer setLocation {*}[macro_buffer_spot $inst $pin_x $pin_y]
    $buffer setPlacementStatus PLACED
    if {$kind eq "partition"} {
        feed_buffer $buffer ${kind}_clock_$name [partition_tap $pin_x $pin_y $target $clock]
    }
    lappend macro_buffers [list $inst $buffer $pin_x $pin_y $target $lead $clock ${kind}_clock_$name]
}
global_connect
estimate_parasitics -placement
sta::worst_slack_cmd max

foreach entry $macro_buffers {
    lassign $entry inst buffer pin_x pin_y target lead clock name
    set early [expr {[dict get $tree_mean $clock] - [clock_latency [instance_pin [$inst getName] clk] slow]}]
    set target [expr {$target - ($lead - $early)}]
    if {$inst in $srams} {
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect [$block findNet [nearest_tap $pin_x $pin_y $target $clock]]
    } else {
        unfeed_buffer $buffer $name
        feed_buffer $buffer $name [partition_tap $pin_x $pin_y $target $clock]
    }
}
global_connect

set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement {70 70}
estimate_parasitics -placement
report_step "macro clocks"

# ----------------------------------------------------------------------------
# Port delays on the built tree
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc flow/sdc/$level.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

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
repair_timing -hold -hold_margin 10
report_step "hold repair"

detailed_placement -max_displacement {70 70}
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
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
puts $file "clock pins over 60 ps  [clock_pins_over_slew 60 slow] (SS with placement wires: count, worst ps)"
close $file

save_stage 6_cts
