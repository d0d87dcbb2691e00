# ============================================================================
# flow_views.tcl : Liberty and LEF views of a routed partition
# ============================================================================
# One corner a session: with both loaded, the fast view would get the slow
# clock-to-output and hide hold misses at the top. Timing is signed off at
# SS and FF; the typical view serves the top's power and IR corner (TT). The SDC leaves out the
# input drivers here, because write_timing_model would count the clock
# port's driving cell into every arc.

set ::env(FLOW_VIEWS) 1
source scripts/flow_common.tcl
source scripts/flow_corners.tcl
source scripts/flow_partition_views.tcl

set corner $::env(FLOW_CORNER)
set tag [dict get {slow SS fast FF typical TT} $corner]
open_corners final 1 [list $corner $tag]
read_spef $build_dir/final.spef

file mkdir $build_dir/views
write_timing_model -library_name ${design}_$tag -cell_name $design $build_dir/views/${design}_$tag.lib

# The placed abstract keeps the name $design.lef until the top moves to
# these views.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/views/${design}_routed.lef
}

# The mean clock arrival at the registers is the insertion delay that the
# top's tree allows for at this partition's clock pin (design review B1).
sta::worst_slack_cmd max
set latencies {}
foreach pin [register_clock_pins] { lappend latencies [clock_latency $pin $corner] }
set file [open $build_dir/views/${design}_$tag.txt w]
puts $file [format "setup wns %.1f ps, hold wns %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $file [format "insertion %.1f ps over %d registers" [mean $latencies] [llength $latencies]]
close $file
