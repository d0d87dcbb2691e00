# ============================================================================
# target_figures.tcl : hold buffers, threshold voltages, slew and change
# ============================================================================
# Run by scripts/check_targets.py in openroad, one session a level, and a
# session a mode and corner for the clock-path slew.

source scripts/flow_common.tcl
if {[info exists ::env(TARGET_THREADS)]} { set_thread_count $::env(TARGET_THREADS) }

set database $::env(TARGET_DB)
set figures  $::env(TARGET_FIGURES)
set mode     [expr {[info exists ::env(TARGET_MODE)] ? $::env(TARGET_MODE) : "func"}]
set corner   [expr {[info exists ::env(TARGET_CORNER)] ? $::env(TARGET_CORNER) : "SS"}]
set sdc_files [expr {[info exists ::env(TARGET_SDC)] ? [split $::env(TARGET_SDC) ,] : "flow/sdc/$level.sdc"}]

file mkdir [file dirname $figures]
set out [open $figures w]

proc figure {name value} {
    global out
    puts $out [format "%-24s %s" $name $value]
}

# ----------------------------------------------------------------------------
# Views and database
# ----------------------------------------------------------------------------
# The corner's cell Liberty, with the macros' own views as the flow reads
# them.
source $kit_dir/liberty_suppressions.tcl
set libs {}
foreach vt {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        lappend libs $kit_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib.gz
    }
    lappend libs $kit_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach lib [concat $libs $macro_libs] {
    if {![file readable $lib]} { utl::error FLOW 901 "target figures: $lib is missing" }
    read_liberty $lib
}
if {![file readable $database]} { utl::error FLOW 902 "target figures: $database is missing" }
read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
figure database $database

# ----------------------------------------------------------------------------
# Hold buffers and threshold voltages
# ----------------------------------------------------------------------------
# repair_timing -hold names every buffer it adds holdN. Fill, decap and tap
# cells count in neither the cells nor the area, as in sign-off's cell area.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set hold_other {}
set counts {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master_name -> tag]} { dict incr counts $tag }
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        if {[regexp {^(BUF|HB)} $master_name]} {
            incr hold_count
            set hold_area [expr {$hold_area + $area}]
        } else {
            dict incr hold_other $master_name
        }
    }
}
set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
figure cell_area_um2     [format %.2f $cell_area]
figure hold_buffers      $hold_count
figure hold_area_um2     [format %.2f $hold_area]
figure hold_not_buffers  [expr {[dict size $hold_other] ? [join [dict keys $hold_other] ,] : "none"}]
figure cells             $cells
figure cells_lvt         [dict get $counts L]
figure cells_rvt         [dict get $counts R]
figure cells_slvt        [dict get $counts SL]

# ----------------------------------------------------------------------------
# Change against the base database
# ----------------------------------------------------------------------------
# A change order's cells are compared by name with the database it started
# from, in a database object of its own. A swap of threshold voltage counts
# as a resize.
if {[info exists ::env(TARGET_BASE_DB)]} {
    set base_path $::env(TARGET_BASE_DB)
    if {![file readable $base_path]} { utl::error FLOW 904 "target figures: $base_path is missing" }
    set base_db [odb::dbDatabase_create]
    odb::read_db $base_db $base_path
    set base_masters {}
    foreach inst [[[$base_db getChip] getBlock] getInsts] {
        set master_name [[$inst getMaster] getName]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} continue
        dict set base_masters [$inst getName] $master_name
    }
    set added 0
    set resized 0
    set kept 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} continue
        set name [$inst getName]
        if {![dict exists $base_masters $name]} {
            incr added
        } else {
            incr kept
            if {[dict get $base_masters $name] ne $master_name} { incr resized }
        }
    }
    figure base_database  $base_path
    figure base_cells     [dict size $base_masters]
    figure cells_added    $added
    figure cells_resized  $resized
    figure cells_removed  [expr {[dict size $base_masters] - $kept}]
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
# The final database reads its extracted parasitics; a placed one takes the
# placer's estimate and has no clock tree yet.
set ::SIGNOFF_MODE $mode
set spef [expr {[info exists ::env(TARGET_SPEF)] ? $::env(TARGET_SPEF) : ""}]
set ::clock_tree_built [expr {$spef ne ""}]
foreach sdc_file $sdc_files { read_sdc $sdc_file }
source $kit_dir/setRC.tcl
set_routing_layers -signal $min_layer-$top_layer -clock M4-$top_layer
if {$spef ne ""} {
    if {![file readable $spef]} { utl::error FLOW 903 "target figures: $spef is missing" }
    read_spef $spef
    set_propagated_clock [all_clocks]
    figure parasitics extracted
} else {
    estimate_parasitics -placement
    figure parasitics placement
}
figure mode   $mode
figure corner $corner

# ----------------------------------------------------------------------------
# Clock arrival spread
# ----------------------------------------------------------------------------
# On a routed database: the spread of the registers' clock arrivals, for the
# ungated registers of each clock and for the registers below each clock
# gate, a gate's clones counted with it.
proc clock_gate_of {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq ""} { return "" }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return [regsub {_leaf[0-9]+$} [$driver getName] ""]
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

if {$spef ne ""} {
    source scripts/flow_corners.tcl
    source scripts/flow_clocks.tcl
    sta::worst_slack_cmd max
    set scene [sta::cmd_scene]
    set arrivals {}
    foreach pin [register_clock_pins] {
        set gate [clock_gate_of [sta::sta_to_db_pin $pin]]
        set group [expr {$gate eq "" ? "ungated/[pin_clock $pin]" : $gate}]
        set latency [clock_latency $pin $scene]
        if {$latency eq ""} { utl::error FLOW 904 "target figures: no clock arrival at [get_full_name $pin]" }
        dict lappend arrivals $group $latency
    }
    set worst_gate ""
    set worst_gate_spread 0.0
    dict for {group latencies} $arrivals {
        set spread [expr {[tcl::mathfunc::max {*}$latencies] - [tcl::mathfunc::min {*}$latencies]}]
        if {[string match ungated/* $group]} {
            figure clock_spread_[string range $group 8 end]_ps [format %.1f $spread]
        } elseif {$spread >= $worst_gate_spread} {
            set worst_gate $group
            set worst_gate_spread $spread
        }
    }
    figure clock_spread_gates    [llength [lsearch -all -not [dict keys $arrivals] ungated/*]]
    figure clock_spread_gate_ps  [format %.1f $worst_gate_spread]
    figure clock_spread_gate     [expr {$worst_gate eq "" ? "none" : $worst_gate}]
}

# Pins over a slew limit at this corner, as clock or signal pins. The limit
# replaces the design's max transition, so this runs last.
proc pins_over_slew {limit} {
    set_max_transition $limit [current_design]
    set_max_transition $limit -clock_path [all_clocks]
    tee -variable text -quiet {report_check_types -max_slew -violators}
    set signal_nets {}
    set clock_pins 0
    set clock_worst 0.0
    foreach {line pin slew} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $text] {
        set object [sta::find_pin $pin]
        if {$object in {"" NULL}} {
            # A port is named as its net is.
            dict set signal_nets $pin 1
            continue
        }
        if {[sta::is_clock $object]} {
            incr clock_pins
            set clock_worst [expr {max($clock_worst, $slew)}]
            continue
        }
        set net [get_nets -quiet -of_objects $object]
        dict set signal_nets [expr {$net in {"" NULL} ? $pin : [get_full_name $net]}] 1
    }
    return [list [dict keys $signal_nets] $clock_pins $clock_worst]
}

# Clock slew is read on the propagated tree even before routing, where a
# placed database without a tree shows its raw clock nets.
if {[info exists ::env(TARGET_CLOCK_SLEW)]} {
    set_propagated_clock [all_clocks]
    lassign [pins_over_slew $::env(TARGET_CLOCK_SLEW)] nets clock_pins clock_worst
    figure clock_slew_limit_ps $::env(TARGET_CLOCK_SLEW)
    figure clock_pins_over     $clock_pins
    figure clock_worst_ps      [format %.1f $clock_worst]
} else {
    set slew_limit 110.0
    lassign [pins_over_slew $slew_limit] nets clock_pins clock_worst
    figure nets_over_110 [llength $nets]
    set list [open [file rootname $figures]_nets_over_110.txt w]
    foreach net [lsort $nets] { puts $list $net }
    close $list
}
figure complete yes
close $out
