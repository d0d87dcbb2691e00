# ============================================================================
# flat_netlist.tcl : level netlist and placement parasitics for flat timing
# ============================================================================

source scripts/flow_common.tcl

set database $::env(FLAT_DB)
set netlist  $::env(FLAT_NETLIST)

if {![file exists $database]} {
    puts "flat_netlist: $database is missing"
    exit 1
}

read_kit_views 0
read_db $database
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# Taps, fillers and decaps have no logic pins.
set physical {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} { dict set physical $master 1 }
}

file mkdir [file dirname $netlist]
write_verilog -remove_cells [dict keys $physical] $netlist
puts [format "flat_netlist: %s, %d instances, from %s" $netlist [llength [$block getInsts]] $database]

# ----------------------------------------------------------------------------
# Estimated parasitics
# ----------------------------------------------------------------------------
# Before detailed routing the only parasitics are the placer's wire estimates
# or, on a globally routed database, the global route's. The kit has one set
# of wire RC, so one file serves both corners.
if {[info exists ::env(FLAT_SPEF)]} {
    source $kit_dir/setRC.tcl
    set_routing_layers -signal $min_layer-$top_layer -clock M4-$top_layer
    if {[info exists ::env(FLAT_GLOBAL_ROUTE)]} {
        estimate_parasitics -global_routing -spef_file $::env(FLAT_SPEF)
        puts "flat_netlist: $::env(FLAT_SPEF), global-route estimate"
    } else {
        estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)
        puts "flat_netlist: $::env(FLAT_SPEF), placement estimate"
    }
}
