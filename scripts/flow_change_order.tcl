# ============================================================================
# flow_change_order.tcl : second-stepping hold and transition change order
# ============================================================================

source scripts/flow_common.tcl
source scripts/flow_corners.tcl
source scripts/flow_partition_views.tcl
set report_stage change_order
set base_db   $::env(FLOW_BASE_DB)
set base_spef $::env(FLOW_BASE_SPEF)

# Slew is repaired towards 110 ps less this share, and hold towards this
# margin in ps above the new 10 ps uncertainty.
set slew_margin  10
set hold_margin  2

# ----------------------------------------------------------------------------
# Base database and its parasitics
# ----------------------------------------------------------------------------
source $kit_dir/liberty_suppressions.tcl
define_corners {*}[dict keys $flow_corners]
dict for {corner tag} $flow_corners {
    foreach lib [corner_libs $tag] { read_liberty -corner $corner $lib }
}
read_db $base_db
set ::clock_tree_built 1
read_sdc flow/sdc/$level.sdc
read_sdc flow/sdc/change_order.sdc
source $kit_dir/setRC.tcl
set_routing_layers -signal $min_layer-$top_layer -clock M4-$top_layer
set_propagated_clock [all_clocks]
set_flow_dont_use

# The base's own extraction of this database, written by its finish stage
foreach corner [dict keys $flow_corners] {
    read_spef -corner $corner $base_spef
}

set block [ord::get_db_block]
set base_count 0
foreach inst [$block getInsts] {
    if {![regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} { incr base_count }
}
slack_figures [report_file slack_before.txt]
set slew_before [nets_over_slew 110 slow [report_file nets_over_110_before.txt]]
report_step "base timing"

# ----------------------------------------------------------------------------
# Snapshot of the base
# ----------------------------------------------------------------------------
# A threshold-voltage swap keeps a cell's outline and pins, so cells are
# compared by their master without the flavour suffix.
proc footprint {master_name} {
    regsub {_ASAP7_75t_(SL|L|R)$} $master_name {} stem
    return $stem
}

proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    return [lsort $pins]
}

set inst_before {}
set master_before {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^FILLER} $master]} continue
    dict set inst_before [$inst getName] [list [footprint $master] [$inst getLocation] [$inst getOrient]]
    dict set master_before [$inst getName] $master
}
set net_before {}
set wired_before {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set net_before [$net getName] [net_signature $net]
    if {[$net getWire] ne "NULL"} { dict set wired_before [$net getName] 1 }
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
remove_fillers
global_route -start_incremental

# A base cell may be resized only into an outline no larger than its own,
# so that it never has to move. Sign-off's frozen placement check then
# holds for every base cell but the fill. Held with set_dont_touch instead,
# the cells refused the slew repair's buffers at their inputs (RSZ-3006).
set_opt_config -sizing_area_limit 1.0

# The area limit also keeps a new buffer at the size it is inserted with,
# so the small buffers are barred during slew repair. With BUFx2 allowed,
# the solver's first change order left BUFx2 repeaters driving up to 18
# loads at 178 ps on their routed wires (run eco_3).
set small_buffers {BUFx2_* BUFx3_* BUFx4_* BUFx4f_* BUFx5_*}
set_dont_use $small_buffers
repair_design -slew_margin $slew_margin
unset_dont_use $small_buffers
set_flow_dont_use
report_step "slew repair"

repair_timing -hold -hold_margin $hold_margin
report_step "hold repair"

# ----------------------------------------------------------------------------
# Legalisation
# ----------------------------------------------------------------------------
# Every base cell is locked, resized ones too, since none grew. Only the
# new buffers move, with a site of room on either side for pin access.
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $inst_before [$inst getName]]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement {70 70}
check_placement -verbose
foreach inst $locked { $inst setPlacementStatus PLACED }
set_placement_padding -global -left 0 -right 0
global_connect
report_step "legalisation"

# ----------------------------------------------------------------------------
# Nets to route again
# ----------------------------------------------------------------------------
set added 0
set resized 0
set moved 0
set cells_now 0
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    incr cells_now
    if {![dict exists $inst_before $name]} {
        incr added
    } else {
        if {$master ne [dict get $master_before $name]} { incr resized }
        set now [list [footprint $master] [$inst getLocation] [$inst getOrient]]
        set was [dict get $inst_before $name]
        if {[lrange $now 1 2] ne [lrange $was 1 2]} { incr moved }
        if {$now eq $was} continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $net_before $name] || [dict get $net_before $name] ne [net_signature $net]} {
        dict set touched $name $net
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set removed [expr {$base_count + $added - $cells_now}]
puts [format "change: %d cells added, %d resized, %d moved, %d removed, %d nets to route, of %d base cells" \
    $added $resized $moved $removed [dict size $touched] $base_count]

# ----------------------------------------------------------------------------
# Global route of the changed nets
# ----------------------------------------------------------------------------
# Without -allow_congestion the incremental route removes the wires of every
# net that crosses an overflowing gcell, not only the changed ones.
global_route -end_incremental -allow_congestion \
    -congestion_report_file [report_file congestion.rpt]
report_step "global route"

set lost {}
foreach name [dict keys $wired_before] {
    if {[dict exists $touched $name]} continue
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] eq "NULL"} { dict set lost $name $net }
}
puts "global route: [dict size $lost] untouched nets lost their wires"

# The change is judged here, before the detailed route is paid for. Old
# nets keep the base's extraction, new ones the resizer's estimate.
slack_figures [report_file slack_global_route.txt]
set share [expr {100.0 * ($added + $resized) / $base_count}]
set file [open [report_file change.txt] w]
puts $file [format "%-22s %d" "base cells" $base_count]
puts $file [format "%-22s %d" "cells added" $added]
puts $file [format "%-22s %d" "cells resized" $resized]
puts $file [format "%-22s %d" "cells moved" $moved]
puts $file [format "%-22s %d" "cells removed" $removed]
puts $file [format "%-22s %.2f%%" "added or resized" $share]
puts $file [format "%-22s %d" "nets routed again" [dict size $touched]]
puts $file [format "%-22s %d" "wires lost" [dict size $lost]]
puts $file [format "%-22s %d" "nets over 110 ps" $slew_before]
close $file

file mkdir $build_dir/results
write_db $build_dir/results/change_global_route.odb
if {$share > 4.0} {
    error [format "change order: %.2f%% of the cells added or resized, over 4%%" $share]
}
if {[info exists ::env(FLOW_GLOBAL_ROUTE_ONLY)]} exit

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# The router keeps every wired net in its first iterations and routes the
# unwired ones. It can stop with DRT-1231 (a pin without access point) on
# nets next to the change; their wires are destroyed too and the route is
# run once more.
if {[info exists ::env(ROUTE_THREADS)]} { set_thread_count $::env(ROUTE_THREADS) }

# The lane's route holds up to 24 GB, so it waits up to an hour for the
# memory that the flow asks for.
proc available_gb {} {
    set file [open /proc/meminfo]
    set text [read $file]
    close $file
    regexp -line {^MemAvailable:\s+([0-9]+) kB} $text -> kilobytes
    return [expr {$kilobytes / 1048576.0}]
}
if {[info exists ::env(FLOW_ROUTE_MEMORY_GB)]} {
    set waited 0
    while {[available_gb] < $::env(FLOW_ROUTE_MEMORY_GB)} {
        if {$waited >= 3600} {
            error [format "change order: %.1f GB available after an hour, %s GB needed" \
                [available_gb] $::env(FLOW_ROUTE_MEMORY_GB)]
        }
        after 30000
        incr waited 30
    }
    puts [format "detailed route: %.1f GB available after %d s" [available_gb] $waited]
}

proc run_detailed_route {attempt} {
    detailed_route \
        -output_drc [report_file drc_$attempt.rpt] \
        -drc_report_iter_step 1 \
        -verbose 1
}

proc access_nets {message} {
    set block [ord::get_db_block]
    set nets {}
    foreach word [regexp -all -inline {[^\s,;:'"()]+} $message] {
        set net [$block findNet $word]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set nets $word $net }
        set inst [$block findInst [file dirname $word]]
        if {$inst eq "NULL"} { set inst [$block findInst $word] }
        if {$inst eq "NULL"} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
        }
    }
    return $nets
}

for {set attempt 1} {$attempt <= 3} {incr attempt} {
    if {![catch {run_detailed_route $attempt} message]} break
    if {![string match *DRT-1231* $message] || $attempt == 3} {
        error "change order: detailed route failed: $message"
    }
    set nets [access_nets $message]
    if {![dict size $nets]} { error "change order: no net found in $message" }
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "detailed route $attempt: DRT-1231, wires of [dict size $nets] nets destroyed: [dict keys $nets]"
}
report_step "detailed route"
write_db $build_dir/results/change_route.odb

# ----------------------------------------------------------------------------
# Fill and hand-off files
# ----------------------------------------------------------------------------
set fillers {}
foreach tag $vt_tags {
    lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
check_placement -verbose
global_connect

# Written before extraction, which drops the router's patches
write_db  $build_dir/final.odb
write_def $build_dir/final.def
set physical {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} { dict set physical $master 1 }
}
write_verilog -remove_cells [dict keys $physical] $build_dir/final.v
report_step "hand-off files"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner [dict keys $flow_corners] {
    read_spef -corner $corner $build_dir/final.spef
}
report_step "extraction"

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
slack_figures [report_file slack.txt]
set timing [report_file timing.txt]
report_checks -path_delay max -scenes slow -format end -group_path_count 20 -digits 1 > $timing
report_checks -path_delay min -scenes fast -format end -group_path_count 20 -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
set file [open [report_file change.txt] a]
puts $file [format "%-22s %d" "nets over 110 ps now" [nets_over_slew 110 slow [report_file nets_over_110.txt]]]
close $file
