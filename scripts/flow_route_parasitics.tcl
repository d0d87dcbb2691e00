# ============================================================================
# flow_route_parasitics.tcl : global-route layers and parasitics for repair
# ============================================================================

# ----------------------------------------------------------------------------
# Layer adjustments
# ----------------------------------------------------------------------------
# The lane's one hot spot is horizontal, in the port band at the north
# edge, where the 256-bit beat bus turns from its pins towards the hop
# buffers. With 0.20 to 0.30 on each layer it was still in overflow after
# 40 extra iterations, and with 0.15 it kept 21 overflows. Giving the
# horizontal M4 and M6 almost their whole capacity routed it without
# overflow. M2 and M3 keep 0.15 for the pin access of the cells, where the
# detailed router slows down first. M5 loses tracks to the supply straps,
# which the router subtracts itself.
proc set_route_adjustments {} {
    set_global_routing_layer_adjustment M2 0.15
    set_global_routing_layer_adjustment M3 0.15
    set_global_routing_layer_adjustment M4 0.05
    set_global_routing_layer_adjustment M5 0.10
    set_global_routing_layer_adjustment M6 0.05
}

# ----------------------------------------------------------------------------
# Global-route parasitics read back
# ----------------------------------------------------------------------------
# Repair on global-route parasitics routes the changed nets again after
# every buffer it inserts, which took the top's hold repair more than an
# hour. The global route's parasitics are written and read back as SPEF
# instead, over a placement estimate, so that a repair estimates only the
# nets it changes until the next route.
proc read_route_parasitics {} {
    global flow_corners
    set base [report_file route_estimate]
    estimate_parasitics -global_routing -spef_file $base.spef
    estimate_parasitics -placement
    foreach corner [dict keys $flow_corners] {
        read_spef -corner $corner ${base}_$corner.spef
        file delete ${base}_$corner.spef
    }
}
