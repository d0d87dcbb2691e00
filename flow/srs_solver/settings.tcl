# ============================================================================
# settings.tcl : solver partition floorplan, grid, scan and placement
# ============================================================================

set design srs_solver

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set macro_lefs [list $kit_dir/lef/fakeram7_256x32.lef $kit_dir/lef/fakeram_256x128.lef]
set macro_libs [list $kit_dir/lib/NLDM/fakeram7_256x32.lib $kit_dir/lib/NLDM/fakeram_256x128.lib]

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The solver stands in the top's centre column under the filter table, so
# its width is fixed. Its height is held by outline.tcl from the final
# figures at RTL freeze; the target and the allowance below are those that
# the outline was derived with, and the floorplan check judges the placed
# utilisation against the target.
set target_utilisation 0.55
set fixed_side         outline
set fixed_length       60.0
# The cells grew 19% from synthesis to placement in run solver_place_2, and
# the clock tree and hold repair take about 5% more.
set repair_allowance   0.24
set die_margin         1.08

# Keep-out around every macro. The SRAMs stand against the pin edge, so no
# band of rows is kept under it.
set macro_halo         2.0
set macro_pin_channel  10.0
set port_band          0.0

# ----------------------------------------------------------------------------
# Routing and pins
# ----------------------------------------------------------------------------
set min_layer  M2
set top_layer  M6
set pin_layer  M5
set pin_edge   north

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set m5_pitch 5.4
set m6_pitch 5.4

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_max_flops    600
set scan_band         10.0
set scan_domain_order {clk}
set scan_fixed_bits   {}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density 0.55
set slew_margin   38
