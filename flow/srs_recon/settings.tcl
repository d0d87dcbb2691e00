# ============================================================================
# settings.tcl : top floorplan, grid, scan and placement
# ============================================================================

set design srs_recon

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The filter table, and the partitions by the routed views of their own runs
set macro_lefs [list $kit_dir/lef/fakeram7_64x256.lef \
    build/srs_lane/views/srs_lane_routed.lef build/srs_solver/views/srs_solver_routed.lef]
set macro_libs [list $kit_dir/lib/NLDM/fakeram7_64x256.lib \
    build/srs_lane/views/srs_lane_SS.lib build/srs_solver/views/srs_solver_SS.lib]

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The outline follows from the partition row and the 1.6:1 aspect, and the
# strip along the north edge takes the height that is left.
set fixed_side         outline
set aspect_ratio       1.6
set channel            10.0
set strip_utilisation  0.30
set repair_allowance   0.10
set die_margin         1.08

set macro_halo         2.0
set macro_pin_channel  10.0
set port_band          0.0

# ----------------------------------------------------------------------------
# Routing and pins
# ----------------------------------------------------------------------------
set min_layer   M2
set top_layer   M7
set north_layer M5
set west_layer  M4

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set m5_pitch 5.4
set m6_pitch 5.4
set m7_pitch 10.8

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# The top's own chains use scan pairs 72 to 87; pair 87 carries the hclk
# flip-flops, as the constraints time it.
set scan_max_flops    600
set scan_band         10.0
set scan_domain_order {clk}
set scan_fixed_bits   {hclk {87}}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The top's cells crowded the 16 um above the partitions' pin edges, at 56%
# to 62% of the rows 4 to 12 um above them, and left the strip above nearly
# empty (2% to 8%), on the global route of recon_route_4 and again of
# recon_route_5, whose routability-driven placement inflated cells by less
# than 1% and moved little. The partitions' pins escape through that band,
# and the top's detailed route kept most of its violations on M2 to M4 there
# (recon_route_3). A lower target density spreads the cells further up.
set place_density 0.40
set slew_margin   38

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Clock wires are buffered every 40 um, as in the partitions. At 100 um,
# 341 clock pins passed 60 ps of slew at SS on the global route (worst
# 196 ps), and at 40 um 46 did (worst 102 ps, recon_route_3). The root's
# extra buffers are absorbed by the group balance below.

# The tree is timed on a global route of the whole design, and its groups and
# the partitions' feeds are balanced on it four times, since the placement
# estimate read the registers 100 ps early (recon_route_2) and two passes
# left a lane 93 ps late (recon_route_3).
set clock_route_passes 4

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
set repair_from_route_spef 1
