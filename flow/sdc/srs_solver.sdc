# ============================================================================
# srs_solver.sdc : solver partition constraints, func and shift modes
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
    error "srs_solver.sdc: unknown mode $sdc_mode"
}

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------
if {$sdc_mode eq "shift"} {
    set core_period 10000.0
} else {
    set core_period 1111.0
}
set setup_uncertainty 35.0
set hold_uncertainty   5.0

create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold  $hold_uncertainty  [get_clocks clk]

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

# ----------------------------------------------------------------------------
# Electrical
# ----------------------------------------------------------------------------
set_max_transition 160 [current_design]

# A partition output drives at most 50 um of strip wire (about 8.5 fF) and one
# register or buffer input in the top, so 10 fF covers every load.
set port_driver BUFx4_ASAP7_75t_R
set port_load   10.0

# The partition's timing views are written without drivers, because
# write_timing_model would count the driving cell into every arc.
if {![info exists ::env(FLOW_VIEWS)]} {
    set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
}
set_load $port_load [all_outputs]

# ----------------------------------------------------------------------------
# Partition port budgets
# ----------------------------------------------------------------------------
# Each side of a partition port has 40% of the period. The check below already
# subtracts the uncertainty and, for inputs, the capture register's setup, so
# the outside delay is the top's 40% plus the rest of the margin.
set port_budget   [expr {0.4 * $core_period}]
set setup_planned 30.0
set input_max  [expr {$core_period - $port_budget - $setup_uncertainty - $setup_planned}]
set output_max [expr {$core_period - $port_budget - $setup_uncertainty}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set solver_inputs [get_ports -filter "direction == input" {lag_* ctl_* cfg_* rst_n scan_in*}]
set solver_outputs [get_ports -filter "direction == output" {ctl_* flt_* scan_out*}]

set_input_delay  {*}$outside -max $input_max  $solver_inputs
set_input_delay  {*}$outside -min 0.0         $solver_inputs
set_output_delay {*}$outside -max $output_max $solver_outputs
set_output_delay {*}$outside -min 0.0         $solver_outputs

# scan_en changes only in test, where the clock runs at 10 ns. The flow
# gives its setup nine core cycles to match and keeps hold at the same edge.
if {$sdc_mode eq "flow"} {
    set_input_delay {*}$outside -max $input_max [get_ports scan_en]
    set_input_delay {*}$outside -min 0.0        [get_ports scan_en]
    set_multicycle_path -setup 9 -from [get_ports scan_en]
    set_multicycle_path -hold  8 -from [get_ports scan_en]
}
