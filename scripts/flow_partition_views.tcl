# ============================================================================
# flow_partition_views.tcl : partition views of the revision being built
# ============================================================================
# The top's change order places the partitions' change-order views
# (FLOW_PARTITION_SUFFIX _eco), since their timing moves with the change.
# The masters' outlines and pins are frozen, so only the timing views differ.

if {[info exists ::env(FLOW_PARTITION_SUFFIX)] && $::env(FLOW_PARTITION_SUFFIX) ne ""} {
    foreach list_name {macro_lefs macro_libs} {
        set $list_name [regsub -all {build/(srs_lane|srs_solver)/} [set $list_name] \
            "build/\\1$::env(FLOW_PARTITION_SUFFIX)/"]
    }
}
