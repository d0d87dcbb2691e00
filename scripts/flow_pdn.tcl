# ============================================================================
# flow_pdn.tcl : power grid of a partition or of the top
# ============================================================================

source scripts/flow_common.tcl
open_stage 2_floorplan

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard-cell grid
# ----------------------------------------------------------------------------
# Rails on M1 and M2, upright M5 straps, and level M6 straps that are the
# partition's supply pins or carry the top's own M7 straps.
if {$level eq "srs_recon"} {
    define_pdn_grid -name core -voltage_domains CORE -pins M7
} else {
    define_pdn_grid -name core -voltage_domains CORE -pins M6
}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $m5_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The deck keeps V6 cuts 45 nm apart, wider than pdngen's 34 nm, so the
# cut pitch is the 32 nm cut plus that spacing.
if {$level eq "srs_recon"} {
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch $m7_pitch -offset 1.0
    add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
}

# ----------------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------------
# The SRAM rails are level M4 stripes under the M5 straps.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match fakeram* [$master getName]]} {
        lappend sram_masters [$master getName]
    }
}
set sram_masters [lsort -unique $sram_masters]
if {[llength $sram_masters]} {
    define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters \
        -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
    add_pdn_connect -grid sram -layers {M4 M5}
}

# ----------------------------------------------------------------------------
# Partition grids
# ----------------------------------------------------------------------------
# The top's M7 straps run on over each partition and land on its M6 supply
# pins. The partition's own grid stays below M7, so no stripe of the top
# enters it.
if {$level eq "srs_recon"} {
    define_pdn_grid -name partition -voltage_domains CORE -macro -cells {srs_lane srs_solver} \
        -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
    add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.078 0.078}
}

pdngen

save_stage 3_pdn
