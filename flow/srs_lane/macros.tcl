# ============================================================================
# macros.tcl : lane SRAM placement from the data flow
# ============================================================================
# Beats enter at the north edge, so the hop buffers stand there beside the
# beat registers. The estimate store fills the south, and the MAC datapath
# lies between them. Every SRAM has its pins on its west edge (M4) and faces
# a logic channel with them. Estimate-store pairs stand back to back, the
# east one mirrored.

set hop_buffers [macros_of fakeram7_64x256]
set stores      [macros_of fakeram_256x128]
if {[llength $hop_buffers] != 2 || [llength $stores] != 8} {
    error "lane macros: found [llength $hop_buffers] hop buffers and [llength $stores] estimate stores"
}
lassign [macro_size fakeram7_64x256] hop_width hop_height
lassign [macro_size fakeram_256x128] store_width store_height

set core_width [expr {$core_x1 - $core_x0}]
set centre     [expr {$core_x0 + $core_width / 2.0}]

# ----------------------------------------------------------------------------
# Hop buffers, north
# ----------------------------------------------------------------------------
# A band of rows along the north edge keeps the port buffers between the
# pins and the hop buffers.
#
# The two halves take the same write data and feed one read select, so they
# face each other across one channel, the west one mirrored. A bit's write
# and read pins then lie at the same height on both sides of the channel.
# Back to back with the pins outwards (lane_route_5), every write bit ran
# over the pair to the far edge and every read bit back, and the detailed
# router's markers gathered in the pin band and under the west half.
set hop_y   [expr {$core_y1 - $port_band - $hop_height}]
set hop_gap [expr {2 * ($macro_pin_channel + $macro_halo)}]
put_macro [lindex $hop_buffers 0] [expr {$centre - $hop_gap / 2.0 - $hop_width}] $hop_y MY
put_macro [lindex $hop_buffers 1] [expr {$centre + $hop_gap / 2.0}] $hop_y R0 up

# ----------------------------------------------------------------------------
# Estimate store, south
# ----------------------------------------------------------------------------
# Two pairs side by side and two rows high. The middle channel serves two pin
# edges and gets twice the width of each outer one.
set free  [expr {$core_width - 4 * $store_width}]
set outer [expr {$free / 4.0}]
set pair_x [list \
    [expr {$core_x0 + $outer}] \
    [expr {$core_x0 + 3 * $outer + 2 * $store_width}]]

set index 0
foreach row {0 1} {
    set y [expr {$core_y0 + $row * [snap_up $store_height $grid]}]
    foreach x $pair_x {
        set x [put_macro [lindex $stores $index] $x $y R0]
        incr index
        put_macro [lindex $stores $index] [expr {$x + $store_width}] $y MY up
        incr index
    }
}
