# ============================================================================
# flow_global_route.tcl : global route, slew and timing repair
# ============================================================================

source scripts/flow_common.tcl
source scripts/flow_corners.tcl
source scripts/flow_route_parasitics.tcl
source scripts/flow_port_clocks.tcl
source scripts/flow_hold.tcl
if {[file exists flow/$level/route_settings.tcl]} { source flow/$level/route_settings.tcl }
open_corners 6_cts
set_flow_dont_use
set report_stage 7_global_route

set_route_adjustments

proc route_overflow {text} {
    if {[regexp -line {^Total\s.*\s(\d+)\s*$} $text -> overflow]} { return $overflow }
    return unknown
}

tee -variable route_text [list global_route -congestion_iterations 50 -verbose \
    -congestion_report_file [report_file congestion.rpt]]
set first_overflow [route_overflow $route_text]
estimate_parasitics -global_routing
slack_figures [report_file slack_before_repair.txt]
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1 > [report_file paths_before_repair.txt]
report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 1 >> [report_file paths_before_repair.txt]
report_step "global route"

# ----------------------------------------------------------------------------
# scan_mode net and port registers before detailed routing
# ----------------------------------------------------------------------------
# A partition whose change order on routed wires did not finish (the lane's
# first passes of detailed routing each visit the whole block, lane_eco_1)
# has the change order's first two mends made here instead, on the global
# route's wires, so that one detailed route takes them: the scan_mode net
# is buffered, and port registers outside the window get clock buffers of
# their own. The timing repair below then sees both.
if {![info exists mend_before_route]} { set mend_before_route 0 }
if {![info exists move_clock_gates]}  { set move_clock_gates 0 }
if {$mend_before_route} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    # A level that repairs on the route's parasitics read back reads them
    # here too.
    if {[info exists repair_from_route_spef] && $repair_from_route_spef} { read_route_parasitics }
    global_route -start_incremental
    repair_scan_mode_slew 1
    set port_buffer_stub 5.0
    set moved [align_port_registers [report_file port_registers.txt] route_port_clock $move_clock_gates]
    set_placement_padding -global -left 1 -right 1
    detailed_placement -max_displacement {70 70}
    global_connect
    global_route -end_incremental -congestion_report_file [report_file congestion_port_registers.rpt]
    estimate_parasitics -global_routing

    # The constraints take the port budgets from the register nearest the
    # mean arrival when they are read. Read when the database opened, with
    # no wire parasitics yet, they chose a register that the route clocks
    # 157 ps after the mean (lane_route_4, build 6), so they are read again
    # on the route's parasitics, after the registers have moved.
    read_sdc flow/sdc/$level.sdc
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
    report_step "scan_mode and port registers ([llength $moved] registers moved)"
}

# Hold is repaired towards this margin over the uncertainty. A level may ask
# for more where its extracted wires read hold worse than the global route.
if {![info exists route_hold_margin]} { set route_hold_margin 10 }

# ----------------------------------------------------------------------------
# Repair on the global route's parasitics read back
# ----------------------------------------------------------------------------
# At the top, repair that routes again after every buffer took 29 minutes
# for slew alone (recon_route_2), so a level may repair on the parasitics
# read back from the route, with the changed nets estimated from
# placement, and route the changed nets once after each round.
if {![info exists repair_from_route_spef]} { set repair_from_route_spef 0 }
#
# Buffers are not removed there: a net merged by a removal kept segments
# of both old routes, and the incremental route then stopped on it
# (GRT-0267, recon_route_3).
if {$repair_from_route_spef} {
    read_route_parasitics
    global_route -start_incremental
    repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffer_removal
    report_step "setup repair"
    repair_design -slew_margin $slew_margin -cap_margin 20
    set_placement_padding -global -left 1 -right 1
    detailed_placement -max_displacement {70 70}
    global_route -end_incremental -congestion_report_file [report_file congestion_repair_design.rpt]
    read_route_parasitics
    report_step "slew repair"

    global_route -start_incremental
    repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffer_removal
    repair_hold $route_hold_margin
    detailed_placement -max_displacement {70 70}
    tee -variable final_route_text [list global_route -end_incremental -verbose \
        -congestion_report_file [report_file congestion_repair_timing.rpt]]
    estimate_parasitics -global_routing
    report_step "timing repair"

    # As in the other branch below: slew once more on the routes of the
    # last hold buffers, and hold again after it. The top kept 334 nets
    # over 110 ps without it (recon_route_4).
    if {[info exists slew_repair_after_hold] && $slew_repair_after_hold} {
        read_route_parasitics
        global_route -start_incremental
        repair_design -slew_margin $slew_margin -cap_margin 20
        repair_hold $route_hold_margin
        detailed_placement -max_displacement {70 70}
        tee -variable final_route_text [list global_route -end_incremental -verbose \
            -congestion_report_file [report_file congestion_final.rpt]]
        estimate_parasitics -global_routing
        report_step "slew repair after hold repair"
    }
} else {
    # Setup repair comes first. The lane's reset is not registered at its
    # pin, and its tree crosses the whole partition. On global-route wires it
    # missed setup by 174 ps. Slew repair ahead of setup repair strung
    # buffers along it and left 262 ps, while setup repair first brought it
    # to 33 ps.
    repair_timing -setup -setup_margin 0 -repair_tns 100
    report_step "setup repair"

    # The slew margin brings the 160 ps limit down to about 100 ps, below
    # the second stepping's 110 ps, so that its change order finds few nets
    # to mend.
    repair_design -slew_margin $slew_margin -cap_margin 20
    global_route -start_incremental
    set_placement_padding -global -left 1 -right 1
    detailed_placement -max_displacement {70 70}
    global_route -end_incremental -congestion_report_file [report_file congestion_repair_design.rpt]
    estimate_parasitics -global_routing
    report_step "slew repair"

    # Timing repair
    repair_timing -setup -setup_margin 0 -repair_tns 100
    repair_hold $route_hold_margin
    global_route -start_incremental
    detailed_placement -max_displacement {70 70}
    tee -variable final_route_text [list global_route -end_incremental -verbose \
        -congestion_report_file [report_file congestion_repair_timing.rpt]]
    estimate_parasitics -global_routing
    report_step "timing repair"

    # Legalisation moves new hold buffers up to tens of um in the crowded
    # pin band, and the port or buffer ahead of them then drives the long
    # wire (lane_route_4). A level that sets slew_repair_after_hold repairs
    # slew once more on their routes. That repair sizes some delay cells up
    # to buffers, which left one input port at -9.6 ps of hold at FF
    # (lane_route_5), so hold is repaired again after it.
    if {[info exists slew_repair_after_hold] && $slew_repair_after_hold} {
        global_route -start_incremental
        repair_design -slew_margin $slew_margin -cap_margin 20
        repair_hold $route_hold_margin
        detailed_placement -max_displacement {70 70}
        tee -variable final_route_text [list global_route -end_incremental -verbose \
            -congestion_report_file [report_file congestion_final.rpt]]
        estimate_parasitics -global_routing
        report_step "slew repair after hold repair"
    }
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The kit's technology LEF has no antenna rules, so the check is expected to
# find nothing and repair to add no diode.
repair_antennas -iterations 3
check_antennas -report_file [report_file antenna.txt]

# A level may finish its global route in a file of its own.
if {[file exists flow/$level/route_finish.tcl]} {
    source flow/$level/route_finish.tcl
}
check_placement -verbose
global_connect

save_stage 7_global_route
report_step "saved"

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
slack_figures [report_file slack.txt]
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1 > [report_file paths.txt]
report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 1 >> [report_file paths.txt]
set file [open [report_file summary.txt] w]
puts $file "overflow before repair   $first_overflow"
puts $file "overflow after repair    [route_overflow $final_route_text]"
puts $file "nets over 110 ps (SS)    [nets_over_slew 110 slow [report_file nets_over_110.txt]]"
puts $file "nets over 100 ps (SS)    [nets_over_slew 100 slow [report_file nets_over_100.txt]]"
puts $file "clock pins over 60 ps    [clock_pins_over_slew 60 slow] (SS: count, worst ps)"
puts $file "port registers over 55.6 ps from the mean  [port_register_spread 55.6] (SS: count, worst ps, port registers)"
close $file
