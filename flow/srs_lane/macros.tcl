# ============================================================================
# macros.tcl : lane SRAM placement from the data flow
# ============================================================================
# Beats enter at the north edge, so the hop buffers stand there beside the
# beat registers. The estimate store fills the south, and the MAC datapath
# lies between them. Every SRAM has its pins on its west edge (M4), so each
# pair stands back to back, the east one mirrored, with its pins facing a
# logic channel.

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
# A band of rows along the north edge keeps the port buffers and the beat
# registers between the pins and the hop buffers.
set hop_y [expr {$core_y1 - $port_band - $hop_height}]
set x [put_macro [lindex $hop_buffers 0] [expr {$centre - $hop_width}] $hop_y R0]
put_macro [lindex $hop_buffers 1] [expr {$x + $hop_width}] $hop_y MY up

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
