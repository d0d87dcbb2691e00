# ============================================================================
# flat_timing.tcl : flat timing of srs_recon across its partitions
# ============================================================================
# Exit status 1 is a timing miss or an overrun partition budget, and 2 a run
# that could not be judged (a missing file or an empty report).

set mode   [expr {[info exists ::env(FLAT_MODE)]   ? $::env(FLAT_MODE)   : "func"}]
set corner [expr {[info exists ::env(FLAT_CORNER)] ? $::env(FLAT_CORNER) : "SS"}]
set stage  [expr {[info exists ::env(FLAT_STAGE)]  ? $::env(FLAT_STAGE)  : "final"}]

set started [clock seconds]

proc cannot_run {text} {
    puts "FLAT ERROR: $text"
    exit 2
}

if {$mode ni {func shift}} { cannot_run "unknown mode $mode" }
if {$corner ni {SS FF}} { cannot_run "unknown corner $corner" }
if {$stage ni {final routed placed}} { cannot_run "unknown stage $stage" }

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The routed flow leaves build/LEVEL/final.v and final.spef. Before routing
# the placed netlists and the placer's wire estimates stand in, written by
# scripts/flat_netlist.tcl. The routed stage takes the partitions' final
# files and the top's netlist and global-route estimate.
set levels {srs_recon srs_lane srs_solver}
set copies {u_lane0 srs_lane u_lane1 srs_lane u_lane2 srs_lane u_lane3 srs_lane u_solver srs_solver}

if {$stage eq "final"} {
    set netlist_pattern build/%LEVEL%/final.v
    set spef_pattern    build/%LEVEL%/final.spef
    set parasitics      extracted
} elseif {$stage eq "routed"} {
    set netlist_pattern build/flat_timing/routed/%LEVEL%.v
    set spef_pattern    build/flat_timing/routed/%LEVEL%.spef
    set parasitics      global_route
} else {
    set netlist_pattern build/flat_timing/placed/%LEVEL%.v
    set spef_pattern    build/flat_timing/placed/%LEVEL%.spef
    set parasitics      placement
}
if {[info exists ::env(FLAT_NETLISTS)]} { set netlist_pattern $::env(FLAT_NETLISTS) }
if {[info exists ::env(FLAT_SPEFS)]} { set spef_pattern $::env(FLAT_SPEFS) }
if {[info exists ::env(FLAT_PARASITICS)]} { set parasitics $::env(FLAT_PARASITICS) }
if {$parasitics ni {extracted global_route placement none}} { cannot_run "unknown parasitics $parasitics" }

# %LEVEL% and %CORNER% name a level's file; a corner may have its own SPEF.
proc level_file {pattern level} {
    global corner
    return [string map [list %LEVEL% $level %CORNER% $corner] $pattern]
}

set out_dir build/flat_timing/$stage/${mode}_$corner
if {[info exists ::env(FLAT_OUT)]} { set out_dir $::env(FLAT_OUT) }
file mkdir $out_dir

set sdc_file flow/sdc/srs_recon.sdc
if {[info exists ::env(FLAT_SDC)]} { set sdc_file $::env(FLAT_SDC) }

set kit_dir /opt/orfs/flow/platforms/asap7
if {[info exists ::env(FLOW_HOME)]} { set kit_dir $::env(FLOW_HOME)/platforms/asap7 }

set libs {}
foreach vt {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        lappend libs $kit_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib.gz
    }
    lappend libs $kit_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
# The SRAMs have a typical view only, which the SDC derates by 10%.
foreach macro {fakeram7_64x256 fakeram_256x128 fakeram7_256x32} {
    lappend libs $kit_dir/lib/NLDM/$macro.lib
}

set missing {}
foreach file [concat $libs [list $sdc_file]] {
    if {![file readable $file]} { lappend missing $file }
}
foreach level $levels {
    if {![file readable [level_file $netlist_pattern $level]]} { lappend missing [level_file $netlist_pattern $level] }
    if {$parasitics ne "none" && ![file readable [level_file $spef_pattern $level]]} {
        lappend missing [level_file $spef_pattern $level]
    }
}
if {[llength $missing]} { cannot_run "missing [join $missing {, }]" }

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# The partitions are read as modules of the top, not as their timing views.
foreach lib $libs { read_liberty $lib }
foreach level $levels { read_verilog [level_file $netlist_pattern $level] }
link_design srs_recon

if {$parasitics ne "none"} {
    read_spef [level_file $spef_pattern srs_recon]
    foreach {copy level} $copies {
        read_spef -path $copy [level_file $spef_pattern $level]
    }
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set file [open $out_dir/annotation.txt w]
puts -nonewline $file $annotation
close $file

# Unused inputs and the tree's dummy loads drive nothing and need no
# parasitics, so only drivers with a load count.
proc has_load {name} {
    set object [sta::find_pin $name]
    if {$object in {"" NULL}} { return 0 }
    set net [$object net]
    if {$net in {"" NULL}} { return 0 }
    set pins [$net connected_pin_iterator]
    set loaded 0
    while {[$pins has_next]} {
        set pin [$pins next]
        if {[$pin is_leaf] && [$pin is_load]} { set loaded 1 }
        if {[$pin is_top_level_port] && [get_property $pin direction] eq "output"} { set loaded 1 }
    }
    $pins finish
    return $loaded
}

set unannotated 0
set partial 0
set section ""
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partly]} {
        set section [expr {$partly eq "" ? "none" : "partial"}]
        if {$section eq "partial"} { set partial $count }
        continue
    }
    if {$section eq "none" && [regexp {^ (\S+)$} $line -> name] && [has_load $name]} { incr unannotated }
}

# Sign-off reads the SDC with the tree built, so that the port delays count
# from the mean register arrival. Flat, that mean also takes in the
# partitions' flip-flops, which the top's tree aligns with its own. The
# placed netlists have no tree yet.
set ::SIGNOFF_MODE $mode
set ::clock_tree_built [expr {$stage ne "placed"}]
read_sdc $sdc_file
if {$stage ne "placed"} { set_propagated_clock [all_clocks] }

foreach name {setup_uncertainty hold_uncertainty core_period} {
    if {![info exists ::$name]} { cannot_run "$sdc_file sets no $name" }
}
set setup_uncertainty $::setup_uncertainty
set hold_uncertainty  $::hold_uncertainty
set core_period       $::core_period

sta::worst_slack_cmd max
sta::find_requireds
set loaded [clock seconds]

# ----------------------------------------------------------------------------
# Slack by clock
# ----------------------------------------------------------------------------
# A path under set_max_delay (resets and the clk and hclk crossings) is
# grouped under its bound, apart from the clock periods.
proc group_of {path_end} {
    if {[$path_end is_path_delay]} { return max_delay }
    set clock [$path_end target_clk]
    if {$clock eq "NULL" || $clock eq ""} { return unclocked }
    return [sta::get_name $clock]
}

set slack {}
foreach {side label} {max setup min hold} {
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set group [group_of $path_end]
        set value [sta::time_sta_ui [$path_end slack]]
        if {![dict exists $slack $label $group wns] || $value < [dict get $slack $label $group wns]} {
            dict set slack $label $group wns $value
        }
        dict set slack $label $group tns 0.0
        dict set slack $label $group failing 0
    }
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
                          -unique_paths_to_endpoint -slack_max 0.0] {
        set group [group_of $path_end]
        set value [sta::time_sta_ui [$path_end slack]]
        if {$value >= 0.0} continue
        dict set slack $label $group tns [expr {[dict get $slack $label $group tns] + $value}]
        dict set slack $label $group failing [expr {[dict get $slack $label $group failing] + 1}]
    }
}
foreach label {setup hold} {
    if {![dict exists $slack $label]} { cannot_run "no $label paths were found" }
}

# ----------------------------------------------------------------------------
# Partition clock arrival
# ----------------------------------------------------------------------------
# A partition's SDC counts its outside delays from the mean arrival of the
# clock at its flip-flops, midway between early and late.
proc clock_arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            # An ideal clock reaches every register at its edge, whatever
            # the untimed clock net would give.
            if {[regexp {\(clock ideal\)} [$path tag]]} {
                lappend times 0.0
            } elseif {[regexp {\(clock prop\)} [$path tag]]} {
                lappend times [sta::time_sta_ui [$path arrival]]
            }
        }
        $paths finish
    }
    if {![llength $times]} { return "" }
    return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

set registers {}
foreach pin [sta::all_registers -clock_pins] {
    set cell [[[$pin instance] cell] name]
    if {![string match SDF* $cell] && ![string match DFF* $cell]} continue
    set copy [lindex [split [get_full_name $pin] /] 0]
    if {[dict exists $copies $copy]} { dict lappend registers $copy $pin }
}

set mean_arrival {}
foreach {copy level} $copies {
    if {![dict exists $registers $copy]} { cannot_run "$copy has no flip-flops in the netlist" }
    set times {}
    foreach pin [dict get $registers $copy] {
        set time [clock_arrival $pin]
        if {$time ne ""} { lappend times $time }
    }
    if {![llength $times]} { cannot_run "the clock reaches no flip-flop of $copy" }
    dict set mean_arrival $copy [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
}

# ----------------------------------------------------------------------------
# Boundary paths
# ----------------------------------------------------------------------------
# Outside delays of the partitions' SDCs (specification, section 14): the
# top's side of an input may reach the pin that late after the partition's
# mean clock arrival, and the top's side of an output may need that much of
# the period after it. An input's minimum delay is 0, so its earliest
# arrival must not precede that mean. An output's hold column is the top's
# own need, which the top's timing covers, and is shown but not judged.
# Setup budgets are judged at SS, where setup is signed off.
set budgets {
    func  {input 601.6  output 631.6}
    shift {input 5935.0 output 5965.0}
}

# Worst data timing at a leaf pin: latest (max) or earliest (min) arrival,
# the required time and slack of the worst path, and its startpoint.
proc pin_timing {pin side} {
    set vertex [lindex [$pin vertices] 0]
    set arrival ""
    set worst ""
    foreach edge {rise fall} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {\(clock (prop|ideal)\)} [$path tag]]} continue
            set time [sta::time_sta_ui [$path arrival]]
            if {$arrival eq "" || ($side eq "max" ? $time > $arrival : $time < $arrival)} { set arrival $time }
            set required [sta::time_sta_ui [$path required]]
            if {abs($required) > 1e9} continue
            set margin [sta::time_sta_ui [$path slack]]
            if {$worst eq "" || $margin < [lindex $worst 1]} {
                set start [$path start_path]
                set worst [list $required $margin [get_full_name [$start pin]]]
            }
        }
        $paths finish
    }
    if {$arrival eq "" || $worst eq ""} { return "" }
    return [list $arrival {*}$worst]
}

# The leaf pins on either side of a partition pin
proc boundary_leaves {hier_pin copy} {
    set leaves {inside_drivers {} inside_loads {} outside_drivers {} outside_loads {}}
    set pins [$hier_pin connected_pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {![$pin is_leaf]} continue
        set side [expr {[string match $copy/* [get_full_name $pin]] ? "inside" : "outside"}]
        if {[$pin is_driver]} { dict lappend leaves ${side}_drivers $pin }
        if {[$pin is_load]} { dict lappend leaves ${side}_loads $pin }
    }
    $pins finish
    return $leaves
}

# The worst of several pins' timing: latest arrival and least slack for
# setup, earliest arrival and least slack for hold
proc worst_timing {pins side} {
    set result ""
    foreach pin $pins {
        set timing [pin_timing $pin $side]
        if {$timing eq ""} continue
        if {$result eq ""} {
            set result $timing
            continue
        }
        lassign $timing arrival required margin start
        set keep_arrival [lindex $result 0]
        set better [expr {$side eq "max" ? $arrival > $keep_arrival : $arrival < $keep_arrival}]
        if {$better} { lset result 0 $arrival }
        if {$margin < [lindex $result 2]} { set result [list [lindex $result 0] $required $margin $start] }
    }
    return $result
}

# Each column is measured where it is conservative: the setup arrival of an
# input at the partition's own loads, and the setup required time of an
# output at the partition's driver, so both carry the wire on the partition's
# side of the pin. Hold takes the other ends.
set rows {}
set over {}
set unused 0
set clock_pin_names {clk}
foreach {copy level} $copies {
    set mean [dict get $mean_arrival $copy]
    foreach hier_pin [get_pins $copy/*] {
        set name [get_full_name $hier_pin]
        if {[lindex [split $name /] end] in $clock_pin_names} continue
        set direction [get_property $hier_pin direction]
        set leaves [boundary_leaves $hier_pin $copy]
        if {$direction eq "input"} {
            set late  [worst_timing [dict get $leaves inside_loads] max]
            set early [worst_timing [dict get $leaves outside_drivers] min]
        } else {
            set late  [worst_timing [dict get $leaves inside_drivers] max]
            set early [worst_timing [dict get $leaves outside_loads] min]
        }
        if {$late eq "" && $early eq ""} {
            incr unused
            lappend rows [list $name $direction - - - - - - - "no path (constant or unconnected)"]
            continue
        }
        set setup_use -
        set setup_excess -
        set setup_slack -
        set start -
        if {$late ne ""} {
            lassign $late arrival required setup_slack start
            if {$direction eq "input"} {
                set setup_use [expr {$arrival - $mean}]
                set budget [dict get $budgets $mode input]
            } else {
                set setup_use [expr {$core_period - $setup_uncertainty + $mean - $required}]
                set budget [dict get $budgets $mode output]
            }
            set setup_excess [expr {$setup_use - $budget}]
        }
        set hold_use -
        set hold_slack -
        if {$early ne ""} {
            lassign $early arrival required hold_slack
            if {$direction eq "input"} {
                set hold_use [expr {$arrival - $mean}]
            } else {
                set hold_use [expr {$mean + $hold_uncertainty - $required}]
            }
        }
        set faults {}
        if {$corner eq "SS" && $setup_excess ne "-" && $setup_excess > 0.0} { lappend faults "setup budget" }
        if {$direction eq "input" && $hold_use ne "-" && $hold_use < 0.0} { lappend faults "hold budget" }
        if {[llength $faults]} { lappend over [list $name $direction $setup_use $setup_excess $hold_use $start $faults] }
        lappend rows [list $name $direction $mean $setup_use $setup_excess $setup_slack $hold_use $hold_slack $start [join $faults {, }]]
    }
}

set timed [expr {[llength $rows] - $unused}]
if {![llength $rows]} { cannot_run "no partition pins were found" }
if {$timed == 0} { cannot_run "no partition pin carries a timed path" }

proc cell {value {format %8.1f}} {
    if {$value eq "-"} { return [format "%8s" -] }
    return [format $format $value]
}

set file [open $out_dir/boundary.txt w]
puts $file "# Partition pins, $mode at $corner, times in ps. Outside use is counted from"
puts $file "# the partition's mean clock arrival. Budgets: input [dict get $budgets $mode input],\
    output [dict get $budgets $mode output], input hold 0."
puts $file [format "%-40s %-6s %8s %8s %8s %8s %8s %8s  %-s" pin dir clock setup_use excess setup_sl \
    hold_use hold_sl "startpoint of the worst setup path / fault"]
foreach row [lsort -index 0 -dictionary $rows] {
    lassign $row name direction mean setup_use excess setup_slack hold_use hold_slack start faults
    if {$mean eq "-"} {
        puts $file [format "%-40s %-6s %s" $name $direction $faults]
        continue
    }
    puts $file [format "%-40s %-6s %s %s %s %s %s %s  %s%s" $name $direction [cell $mean] [cell $setup_use] \
        [cell $excess] [cell $setup_slack] [cell $hold_use] [cell $hold_slack] $start \
        [expr {$faults eq "" ? "" : "  OVER: $faults"}]]
}
close $file

set file [open $out_dir/over_budget.txt w]
puts $file "# Partition pins whose outside side uses more than its budget, $mode at $corner"
foreach row [lsort -real -decreasing -index 3 [lmap row $over {
        lreplace $row 3 3 [expr {[lindex $row 3] eq "-" ? -1e9 : [lindex $row 3]}]}]] {
    lassign $row name direction setup_use excess hold_use start faults
    puts $file [format "%-40s %-6s setup use %s excess %s hold use %s  %s  (%s)" $name $direction \
        [cell $setup_use] [expr {$excess < -1e8 ? "       -" : [cell $excess]}] [cell $hold_use] \
        [join $faults {, }] $start]
}
close $file

# ----------------------------------------------------------------------------
# Path reports
# ----------------------------------------------------------------------------
# Full paths of the worst flat endpoints, and of the three pins of each
# partition copy with the largest outside use.
set file $out_dir/paths.txt
report_checks -path_delay max -group_path_count 10 -format end -digits 1 > $file
report_checks -path_delay min -group_path_count 10 -format end -digits 1 >> $file
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $file
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $file
foreach {copy level} $copies {
    set ranked [lsort -real -decreasing -index 3 [lmap row $rows {
        if {[lindex $row 3] eq "-" || ![string match $copy/* [lindex $row 0]]} continue
        set row
    }]]
    foreach row [lrange $ranked 0 2] {
        report_checks -path_delay max -through [get_pins [lindex $row 0]] -fields {slew cap fanout} \
            -format full_clock -digits 1 >> $file
    }
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set failed {}
set lines {}
lappend lines "Flat timing of srs_recon: mode $mode, corner $corner, $stage netlists"
switch $parasitics {
    extracted { lappend lines "Parasitics: extracted" }
    global_route { lappend lines "Parasitics: ESTIMATE, the top's from its global route, the partitions' extracted" }
    placement { lappend lines "Parasitics: ESTIMATE from placement wires" }
    none      { lappend lines "Parasitics: none. ESTIMATE, NO PARASITICS" }
}
if {$parasitics ne "none"} {
    lappend lines "Drivers with loads and without parasitics: $unannotated, partly annotated: $partial"
    if {$parasitics eq "extracted" && $unannotated + $partial > 0} {
        lappend failed "[expr {$unannotated + $partial}] drivers not fully annotated"
    }
}
lappend lines [format "Clocks: %s" [expr {$stage ne "placed" ? "propagated" : "ideal (no tree yet)"}]]
lappend lines ""
lappend lines [format "%-6s %-10s %10s %12s %8s" check group "wns ps" "tns ps" failing]
foreach label {setup hold} {
    dict for {group figures} [dict get $slack $label] {
        lappend lines [format "%-6s %-10s %10.1f %12.1f %8d" $label $group \
            [dict get $figures wns] [dict get $figures tns] [dict get $figures failing]]
        # Setup is signed off at SS only, hold at both corners.
        set judged [expr {$label eq "hold" || $corner eq "SS"}]
        if {$judged && [dict get $figures wns] < 0.0} { lappend failed "$label $group" }
    }
}
lappend lines ""
lappend lines [format "%-9s %10s %8s %8s %12s %10s %10s %6s" copy "clock ps" pins timed "worst use" "setup sl" \
    "hold sl" over]
foreach {copy level} $copies {
    set count 0
    set timed_count 0
    set worst_use ""
    set worst_setup ""
    set worst_hold ""
    set over_count 0
    foreach row $rows {
        if {![string match $copy/* [lindex $row 0]]} continue
        incr count
        lassign $row name direction mean setup_use excess setup_slack hold_use hold_slack start faults
        if {$mean eq "-"} continue
        incr timed_count
        if {$excess ne "-" && ($worst_use eq "" || $excess > [lindex $worst_use 0])} {
            set worst_use [list $excess $direction]
        }
        if {$setup_slack ne "-" && ($worst_setup eq "" || $setup_slack < $worst_setup)} { set worst_setup $setup_slack }
        if {$hold_slack ne "-" && ($worst_hold eq "" || $hold_slack < $worst_hold)} { set worst_hold $hold_slack }
        if {$faults ne ""} { incr over_count }
    }
    lappend lines [format "%-9s %10.1f %8d %8d %12s %10s %10s %6d" $copy [dict get $mean_arrival $copy] $count $timed_count \
        [expr {$worst_use eq "" ? "-" : [format "%+.1f %s" {*}$worst_use]}] \
        [expr {$worst_setup eq "" ? "-" : [format "%.1f" $worst_setup]}] \
        [expr {$worst_hold eq "" ? "-" : [format "%.1f" $worst_hold]}] $over_count]
}
lappend lines "Worst use is the outside delay above (+) or below (-) the partition budget."
if {[llength $over]} { lappend failed "[llength $over] partition pins over budget" }
lappend lines ""
lappend lines [format "Run time: %d s to load and time, %d s in all" [expr {$loaded - $started}] \
    [expr {[clock seconds] - $started}]]
lappend lines "Reports: $out_dir/boundary.txt, over_budget.txt, paths.txt, annotation.txt"

set verdict [expr {[llength $failed] ? "FLAT FAIL: [join $failed {; }]" : "FLAT PASS"}]
if {$parasitics ne "extracted"} { append verdict " (ESTIMATE)" }
lappend lines $verdict

set file [open $out_dir/summary.txt w]
foreach line $lines {
    puts $line
    puts $file $line
}
close $file
exit [expr {[llength $failed] ? 1 : 0}]
