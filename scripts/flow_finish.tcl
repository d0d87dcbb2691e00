# ============================================================================
# flow_finish.tcl : fill, final database, netlist and parasitics
# ============================================================================

source scripts/flow_common.tcl
source scripts/flow_corners.tcl
open_corners $::env(FLOW_FINISH_FROM)
set report_stage final
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Only plain fillers go in after routing. The decap cells carry M1 shapes,
# which would break spacing to the routed wires. Each threshold voltage
# needs its own fillers, because the implant layers must match.
set fillers {}
foreach tag $vt_tags {
    lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
check_placement -verbose
global_connect
report_step "fill"

# ----------------------------------------------------------------------------
# Net names
# ----------------------------------------------------------------------------
# The scan stitch moves a scan_out port from its constant onto its chain,
# and the constant net keeps the port's name. A netlist reader would join
# that net to the port, so that the chain and the tie cell drive one net.
foreach net [$block getNets] {
    set bterm [$block findBTerm [$net getName]]
    if {$bterm ne "NULL" && [$bterm getNet] ne $net} {
        $net rename [string map {[ _ ] {}} [$net getName]]_constant
    }
}

# Verilog keeps a module's instances and nets in one name space. The tree
# stage's group delay buffers and the nets they drive share their names
# (clock_group_delay_N, scripts/flow_cts.tcl), and sign-off's netlist
# reader stopped on the first of them in the lane's final netlist
# (lane_route_5). Such nets take the suffix _net.
set renamed_nets 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    set new_name ${name}_net
    while {[$block findNet $new_name] ne "NULL" || [$block findInst $new_name] ne "NULL"} {
        append new_name _
    }
    $net rename $new_name
    incr renamed_nets
}
puts "nets renamed apart from instances of the same name: $renamed_nets"

# ----------------------------------------------------------------------------
# Hand-off files
# ----------------------------------------------------------------------------
# Written before extraction, which drops the router's patches.
write_db  $build_dir/final.odb
write_def $build_dir/final.def

set physical {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} { dict set physical $master 1 }
}
write_verilog -remove_cells [dict keys $physical] $build_dir/final.v
report_step "hand-off files"

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The kit has one set of extraction rules. Each corner reads the file on its
# own, because a single read leaves the fast corner's hold a few ps off.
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
report_checks -path_delay max -scenes slow -fields {fanout slew cap} -digits 1 >> $timing
report_checks -path_delay min -scenes fast -fields {fanout slew cap} -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_clock_skew -setup -digits 1 >> $timing
report_clock_skew -hold -digits 1 >> $timing

set file [open [report_file summary.txt] w]
puts $file "nets over 110 ps (SS)    [nets_over_slew 110 slow [report_file nets_over_110.txt]]"
puts $file "nets over 100 ps (SS)    [nets_over_slew 100 slow [report_file nets_over_100.txt]]"
close $file
