# ============================================================================
# srs_recon.sdc : top-level constraints, func and shift modes
# ============================================================================
# Times in ps, loads in fF.

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Sign-off names the mode. The implementation flow reads this file without one
# and gets the functional clocks with scan_en left free, so that the shift
# paths into SI pins get hold repair.
if {[info exists ::SIGNOFF_MODE]} {
    set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
} else {
    set sdc_mode flow
}
if {$sdc_mode ni {func shift flow}} {
    error "srs_recon.sdc: unknown mode $sdc_mode"
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
if {$sdc_mode eq "shift"} {
    set core_period   10000.0
    set fabric_period 10000.0
} else {
    set core_period   1111.0
    set fabric_period 2500.0
}
set setup_uncertainty 35.0
set hold_uncertainty   5.0

create_clock -name clk  -period $core_period   [get_ports clk]
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks {clk hclk}]
set_clock_uncertainty -hold  $hold_uncertainty  [get_clocks {clk hclk}]

# ----------------------------------------------------------------------------
# Test control
# ----------------------------------------------------------------------------
# scan_mode forces the clock-gate test enables and the reset bypass, so it is
# held in every mode.
# scan_en selects the SI pins of every flip-flop: 0 in func, 1 in shift, free
# in the flow.
if {$sdc_mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_mode]
    set_case_analysis 1 [get_ports scan_en]
} elseif {$sdc_mode eq "func"} {
    set_case_analysis 0 [get_ports scan_mode]
    set_case_analysis 0 [get_ports scan_en]
    # The scan inputs are static in the functional mode, as the interface
    # requires. Without this the SI arcs of the partitions' views time the
    # west-edge scan_in pins against the far lanes across the die.
    set_case_analysis 0 [get_ports scan_in*]
} else {
    # The flow times the functional clocks, and an ICG whose SE is 1 passes
    # no edge in OpenSTA, so scan_mode stays 0 there.
    set_case_analysis 0 [get_ports scan_mode]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# A partition's output arc reads longer than the flat path through the same
# cells: 613.4 ps from clk to u_lane2's lag_im[15] at SS against 595.5 ps
# flat before derate (recon_route_10). The views are written under the
# partitions' own constraints, derates included, which is the likely cause.
# With the common early derate the top then read hold there 17 ps better
# than flat timing did, so the partitions' arcs take 0.92 early, which gives
# the flat figure. Flat timing reads no view, so the list is empty there.
set partition_cells [get_lib_cells -quiet {*/srs_lane */srs_solver}]
if {[llength $partition_cells]} {
    set_timing_derate -early 0.92 -cell_delay $partition_cells
}

# ----------------------------------------------------------------------------
# Electrical
# ----------------------------------------------------------------------------
set_max_transition 160 [current_design]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10.0 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_outside   [at_mean_arrival clk]
set fabric_outside [at_mean_arrival hclk]

# The last scan pair carries the chain of the hclk flip-flops, and the other
# pairs carry core chains.
set fabric_scan_in  [get_ports {scan_in[87]}]
set fabric_scan_out [get_ports {scan_out[87]}]
set core_scan_in    [get_ports -filter "full_name != scan_in\[87\]" scan_in*]
set core_scan_out   [get_ports -filter "full_name != scan_out\[87\]" scan_out*]

set stream_inputs   [get_ports -filter "direction == input" {s_axis_est_* m_axis_csi_* csi_req_*}]
set stream_outputs  [get_ports -filter "direction == output" {s_axis_est_* m_axis_csi_* csi_req_*}]
set fabric_inputs   [get_ports -filter "direction == input" ahb_*]
set fabric_outputs  [get_ports -filter "direction == output" ahb_*]

if {$sdc_mode eq "shift"} {
    set stream_budget 4000.0
    set fabric_budget 4000.0
    set scan_budget   4000.0
} else {
    set stream_budget 445.0
    set fabric_budget 1250.0
    # In func the scan ports carry nothing that is sampled, and take the
    # budgets of the other ports of their clock.
    set scan_budget   445.0
}

# Streams and CSI requests, clk
set_input_delay  {*}$core_outside -max $stream_budget $stream_inputs
set_input_delay  {*}$core_outside -min 0.0            $stream_inputs
set_output_delay {*}$core_outside -max $stream_budget $stream_outputs
set_output_delay {*}$core_outside -min 0.0            $stream_outputs

# AHB-Lite, hclk
set_input_delay  {*}$fabric_outside -max $fabric_budget $fabric_inputs
set_input_delay  {*}$fabric_outside -min 0.0            $fabric_inputs
set_output_delay {*}$fabric_outside -max $fabric_budget $fabric_outputs
set_output_delay {*}$fabric_outside -min 0.0            $fabric_outputs

# Scan chains
if {$sdc_mode eq "shift"} {
    set fabric_scan_budget $scan_budget
} else {
    set fabric_scan_budget $fabric_budget
}
set_input_delay  {*}$core_outside   -max $scan_budget        $core_scan_in
set_input_delay  {*}$core_outside   -min 0.0                 $core_scan_in
set_output_delay {*}$core_outside   -max $scan_budget        $core_scan_out
set_output_delay {*}$core_outside   -min 0.0                 $core_scan_out
set_input_delay  {*}$fabric_outside -max $fabric_scan_budget $fabric_scan_in
set_input_delay  {*}$fabric_outside -min 0.0                 $fabric_scan_in
set_output_delay {*}$fabric_outside -max $fabric_scan_budget $fabric_scan_out
set_output_delay {*}$fabric_outside -min 0.0                 $fabric_scan_out

# scan_en and scan_in change only in test, where both clocks run at 10 ns.
# The flow gives their setup nine core cycles to match and keeps hold at the
# same edge. scan_en is taken at the clock edge. The hclk flip-flops take it
# across the clock crossing bound below, which counts the mean clk arrival
# into the start, so the flow bounds that crossing by the same nine core
# cycles; in shift, sign-off bounds it by the 10 ns core period.
if {$sdc_mode eq "flow"} {
    set_input_delay {*}$core_outside -max 0.0 [get_ports scan_en]
    set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]
    set scan_starts [get_ports {scan_en scan_in*}]
    set_multicycle_path -setup 9 -from $scan_starts -to [get_clocks clk]
    set_multicycle_path -hold  8 -from $scan_starts -to [get_clocks clk]
}

# scan_out carries no defined value in functional operation ("srs_recon:
# ports, registers and protocols", section 1), so nothing samples it there
# and its setup is not checked in func. The far lanes' chains end 550 um
# from the west edge, behind 400 ps of their own clock tree. Shift times
# these ports against the 4 ns budget, and hold stays checked in every mode.
if {$sdc_mode ne "shift"} {
    set_false_path -setup -to [get_ports scan_out*]
}

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# rst_n and hresetn are asynchronous. In func each reaches only the first
# stage of its synchroniser; in shift scan_mode bypasses the synchroniser and
# the pin resets the logic directly, held steady by the tester. Either path
# is bounded by one period of the pin's clock, counted from the mode's port
# budget (0 in func, 4 ns in shift), with no hold check on an asynchronous
# input.
if {$sdc_mode eq "shift"} {
    set reset_arrival $scan_budget
} else {
    set reset_arrival 0.0
}
set_input_delay $reset_arrival -clock clk  [get_ports rst_n]
set_input_delay $reset_arrival -clock hclk [get_ports hresetn]
set_max_delay $core_period   -ignore_clock_latency -from [get_ports rst_n]
set_max_delay $fabric_period -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports {rst_n hresetn}]

# ----------------------------------------------------------------------------
# clk and hclk crossings
# ----------------------------------------------------------------------------
# The settings and status images cross by a request and acknowledge
# handshake through srs_sync2, and the held data stays still while a request
# is outstanding. The data path is bounded by one core period so that it
# settles before the synchronised request is seen, and hold between the two
# asynchronous clocks is not checked.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks hclk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
if {$sdc_mode eq "flow"} {
    set_max_delay [expr {9 * $core_period}] -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks hclk]
}
set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
