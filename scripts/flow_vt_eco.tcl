# ============================================================================
# flow_vt_eco.tcl : change order by threshold-voltage swaps, routed database
# ============================================================================
# The kit's three flavours of a cell (names ending _SL, _L and _R) share
# their outline and pins, so a swap between them leaves every wire as routed
# and changes only the implant layers of the GDS. This stage mends slack
# misses that the routed database leaves with such swaps alone, and routes
# nothing. A change order that reroutes costs hours at the lane, whatever its
# size, because each of the router's first iterations visits the whole block
# (runs lane_eco_1 and lane_eco_3).
#
#   setup at SS: cells on failing paths take a faster flavour where the fast
#                corner's hold slack at their output has room;
#   hold at FF:  cells on the data path of failing paths, registers left
#                out, take a slower flavour where the slow corner's setup
#                slack at their output has room; then a macro's clock pin
#                driver, and the driver ahead of it, take a faster flavour,
#                each swap kept only if worst setup, worst hold and the hold
#                misses' total all hold or improve.
# Registers keep their flavour. Hold swaps leave alone the cells between a
# port and the first register, so that the hold arcs of the partition's
# timing views stay as they are; setup swaps may take them, since a setup
# miss on a port path is the partition's own (the lane's reset input missed
# by 10.6 ps once the internal paths were mended, in a trial on lane_route_5).

source scripts/flow_common.tcl
source scripts/flow_corners.tcl
open_corners 8_route
set report_stage 8_vt
set block [ord::get_db_block]

# Targets and guards, in ps (the constraints' time unit)
set setup_target 1.0
set hold_target  2.0
set setup_guard  50.0
set hold_guard   15.0
set max_passes   6

# ----------------------------------------------------------------------------
# Routed parasitics, extracted in a session of their own (flow_extract.tcl)
# ----------------------------------------------------------------------------
set spef [report_file routed.spef]
set ::env(FLOW_EXTRACT_DB)   $build_dir/results/8_route.odb
set ::env(FLOW_EXTRACT_SPEF) $spef
exec openroad -threads 4 -no_splash -exit -log [report_file extract.log] scripts/flow_extract.tcl > /dev/null 2>@1
foreach corner [dict keys $flow_corners] {
    read_spef -corner $corner $spef
}
file delete $spef
slack_figures [report_file slack_before.txt]
report_step "extraction"

# ----------------------------------------------------------------------------
# Flavours
# ----------------------------------------------------------------------------
# The flavour one step slower or faster, or "" where there is none or the
# kit's library does not hold it with the same outline and pins
proc flavour_step {cell direction} {
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $cell -> base flavour]} { return "" }
    set order {SL L R}
    set index [expr {[lsearch $order $flavour] + ($direction eq "slower" ? 1 : -1)}]
    if {$index < 0 || $index >= [llength $order]} { return "" }
    set new $base[lindex $order $index]
    set db [ord::get_db]
    set old_master [$db findMaster $cell]
    set new_master [$db findMaster $new]
    if {$old_master eq "NULL" || $new_master eq "NULL"} { return "" }
    if {[$old_master getWidth] != [$new_master getWidth] ||
        [$old_master getHeight] != [$new_master getHeight]} { return "" }
    set old_pins [lsort [lmap term [$old_master getMTerms] {$term getName}]]
    set new_pins [lsort [lmap term [$new_master getMTerms] {$term getName}]]
    if {$old_pins ne $new_pins} { return "" }
    if {![llength [get_lib_cells -quiet */$new]]} { return "" }
    return $new
}

# Registers, latches, clock gates and macros
proc is_register_master {master} {
    if {[$master isBlock]} { return 1 }
    foreach pattern {SDF* DFF* ICG* DHL* DLL* DLH*} {
        if {[string match $pattern [$master getName]]} { return 1 }
    }
    return 0
}

proc worst {side} { return [sta::time_sta_ui [sta::worst_slack_cmd $side]] }
proc ps {value} { return [format %.1f $value] }

# Cells between a port and the first register, by the netlist: forward from
# the inputs other than clock sources, backward from the outputs. A cone is
# walked from its start nets through the cells whose pins of one direction
# (enter) lie on them, out through their pins of the other.
proc cone_cells {start_nets enter} {
    set leave [expr {$enter eq "isInputSignal" ? "isOutputSignal" : "isInputSignal"}]
    set cells {}
    set seen {}
    set queue $start_nets
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm $enter]} continue
            set inst [$iterm getInst]
            if {[is_register_master [$inst getMaster]]} continue
            dict set cells [$inst getName] 1
            foreach other [$inst getITerms] {
                if {[$other $leave] && [$other getNet] ne "NULL"} { lappend queue [$other getNet] }
            }
        }
    }
    return $cells
}
proc port_path_cells {} {
    set block [ord::get_db_block]
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
    }
    set inputs {}
    set outputs {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getNet] eq "NULL"} continue
        if {[$bterm getIoType] eq "INPUT" && [lsearch -exact $clock_ports [$bterm getName]] < 0} {
            lappend inputs [$bterm getNet]
        } elseif {[$bterm getIoType] eq "OUTPUT"} {
            lappend outputs [$bterm getNet]
        }
    }
    return [dict merge [cone_cells $inputs isInputSignal] [cone_cells $outputs isOutputSignal]]
}
set port_cells [port_path_cells]
puts "cells on port paths, left alone: [dict size $port_cells]"

# Timing is brought up to date after every swap. With the swaps of a pass
# made in a row and timed once after them, a trial on the lane read a worst
# setup of -1,412.1 ps where the same swaps timed one by one read +2.8 ps.
set swaps {}
proc swap {inst new reason} {
    global swaps
    set name [get_full_name $inst]
    set old [get_property $inst ref_name]
    replace_cell $inst $new
    worst max
    worst min
    lappend swaps [list $name $old $new $reason]
}

# A cell may be swapped unless it is a register, or on a port path where
# port paths are to be left alone.
proc swappable {inst {port_paths 0}} {
    global port_cells
    set db_inst [sta::sta_to_db_inst $inst]
    if {$db_inst eq "NULL"} { return 0 }
    if {[is_register_master [$db_inst getMaster]]} { return 0 }
    return [expr {$port_paths || ![dict exists $port_cells [$db_inst getName]]}]
}

# Output pins of the cells on the failing paths of one corner and side,
# named, since the paths do not outlive the first swap
proc path_outputs {side corner target} {
    set paths [find_timing_paths -path_delay $side -corner $corner -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max $target]
    set outputs {}
    foreach path $paths {
        set pins [lmap point [get_property $path points] {get_full_name [get_property $point pin]}]
        # The startpoint's own pins are left out: it is a register or a port.
        foreach name [lrange $pins 1 end] {
            set pin [get_pins -quiet $name]
            if {![llength $pin] || [get_property $pin direction] ne "output"} continue
            lappend outputs $name
        }
    }
    return [list [llength $paths] [lsort -unique $outputs]]
}

# ----------------------------------------------------------------------------
# Setup at SS
# ----------------------------------------------------------------------------
for {set pass 1} {$pass <= $max_passes} {incr pass} {
    lassign [path_outputs max slow $setup_target] count outputs
    set done 0
    foreach name $outputs {
        set pin [get_pins $name]
        set inst [get_cells -of_objects $pin]
        if {![swappable $inst 1]} continue
        set new [flavour_step [get_property $inst ref_name] faster]
        if {$new eq ""} continue
        if {[get_property $pin slack_min] < $hold_guard} continue
        swap $inst $new setup
        incr done
    }
    puts "setup pass $pass: $count endpoints under [ps $setup_target] ps, $done swaps,\
        setup [ps [worst max]] ps, hold [ps [worst min]] ps"
    if {!$done} break
}
report_step "setup swaps"

# ----------------------------------------------------------------------------
# Hold at FF, data paths
# ----------------------------------------------------------------------------
for {set pass 1} {$pass <= $max_passes} {incr pass} {
    lassign [path_outputs min fast $hold_target] count outputs
    set done 0
    foreach name $outputs {
        set pin [get_pins $name]
        set inst [get_cells -of_objects $pin]
        if {![swappable $inst]} continue
        set new [flavour_step [get_property $inst ref_name] slower]
        if {$new eq ""} continue
        if {[get_property $pin slack_max] < $setup_guard} continue
        swap $inst $new hold
        incr done
    }
    puts "hold pass $pass: $count endpoints under [ps $hold_target] ps, $done swaps,\
        setup [ps [worst max]] ps, hold [ps [worst min]] ps"
    if {!$done} break
}
report_step "hold swaps, data paths"

# ----------------------------------------------------------------------------
# Hold at FF, macro clock pins
# ----------------------------------------------------------------------------
# A macro that still misses hold on its inputs gets its clock a little
# earlier: the buffer that drives its clock pin, then the one ahead of it,
# each kept only where neither worst slack gets worse.
proc clock_driver {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} { return "" }
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $drivers] != 1} { return "" }
    return [get_cells -of_objects $drivers]
}
set paths [find_timing_paths -path_delay min -corner fast -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max $hold_target]
set clock_pins {}
foreach path $paths {
    set inst [get_cells -of_objects [get_property $path endpoint]]
    set db_inst [sta::sta_to_db_inst $inst]
    if {$db_inst eq "NULL" || ![[$db_inst getMaster] isBlock]} continue
    dict set clock_pins [get_full_name $inst] [get_full_name [get_property $path endpoint_clock_pin]]
}
puts "macros with hold misses on their inputs: [dict size $clock_pins]"
dict for {macro clock_pin} $clock_pins {
    set pin [get_pins $clock_pin]
    for {set level 1} {$level <= 2} {incr level} {
        set driver [clock_driver $pin]
        if {$driver eq ""} break
        set old [get_property $driver ref_name]
        set new [flavour_step $old faster]
        if {$new eq ""} break
        set setup_before [worst max]
        set hold_before  [worst min]
        set hold_tns     [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
        replace_cell $driver $new
        worst min
        if {[worst max] < min($setup_before, $setup_target) || [worst min] < $hold_before
            || [sta::time_sta_ui [sta::total_negative_slack_cmd min]] < $hold_tns} {
            replace_cell $driver $old
            worst max
            worst min
            puts "macro $macro: [get_full_name $driver] kept as $old"
            break
        }
        lappend swaps [list [get_full_name $driver] $old $new "macro clock"]
        puts "macro $macro: [get_full_name $driver] $old to $new,\
            setup [ps [worst max]] ps, hold [ps [worst min]] ps"
        set pin [get_pins -of_objects $driver -filter "direction==input"]
        if {[llength $pin] != 1} break
    }
}
report_step "hold swaps, macro clocks"

# ----------------------------------------------------------------------------
# Report and save
# ----------------------------------------------------------------------------
set file [open [report_file swaps.txt] w]
puts $file "[llength $swaps] threshold-voltage swaps, no wire changed"
foreach swap $swaps {
    puts $file [format "%-60s %-26s -> %-26s %s" {*}$swap]
}
close $file
slack_figures [report_file slack.txt]
puts "swaps: [llength $swaps]"

save_stage 8_vt
report_step "saved"
