# ============================================================================
# settings.tcl : lane partition floorplan, grid, scan and placement
# ============================================================================

set design srs_lane

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set macro_lefs [list $kit_dir/lef/fakeram7_64x256.lef $kit_dir/lef/fakeram_256x128.lef]
set macro_libs [list $kit_dir/lib/NLDM/fakeram7_64x256.lib $kit_dir/lib/NLDM/fakeram_256x128.lib]

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The lanes stand in the top's partition row, so their height is fixed.
# Their width followed from the area until RTL freeze; it is now held at the
# outline derived from the final figures (outline.tcl). The settings below
# still give the first estimate: the cells grew 26% from synthesis to
# placement in run lane_place_2 (scan swap and repair), and the clock tree
# and hold repair take about 5% more.
set target_utilisation 0.52
set fixed_side         outline
set fixed_length       337.0
set repair_allowance   0.31
set die_margin         1.08

# Keep-out around every macro, and the band of rows under the pin edge
set macro_halo         2.0
set macro_pin_channel  10.0
set port_band          12.0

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
# The placer packs the datapath to its target, and the tree, the scan-enable
# buffers and hold repair then add a fifth to a third more in the same
# spots. At 0.55 the u_taps registers stood at 0.74 on the global route,
# against 0.27 over the whole core, and held most of the detailed router's
# markers (lane_route_6).
set place_density 0.45
set slew_margin   38
