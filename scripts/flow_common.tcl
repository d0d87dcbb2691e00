# ============================================================================
# flow_common.tcl : kit views and level settings for every stage
# ============================================================================

set level     $::env(FLOW_LEVEL)
set build_dir $::env(FLOW_BUILD)
set kit_dir   $::env(FLOW_HOME)/platforms/asap7

set_thread_count 4
source flow/$level/settings.tcl

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------
set vt_tags {L R SL}

proc kit_lefs {} {
    global kit_dir vt_tags macro_lefs
    set lefs [list $kit_dir/lef/asap7_tech_1x_201209.lef]
    foreach tag $vt_tags {
        lappend lefs $kit_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    return [concat $lefs $macro_lefs]
}

# Setup is signed off at SS, where every stage of this flow is timed.
proc kit_libs {} {
    global kit_dir macro_libs
    set libs {}
    foreach vt {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE} {
            lappend libs {*}[glob $kit_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
        }
        lappend libs {*}[glob $kit_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
    }
    return [concat $libs $macro_libs]
}

proc read_kit_views {{with_lefs 1}} {
    global kit_dir
    source $kit_dir/liberty_suppressions.tcl
    if {$with_lefs} {
        foreach lef [kit_lefs] { read_lef $lef }
    }
    foreach lib [kit_libs] { read_liberty $lib }
}

# ----------------------------------------------------------------------------
# Stage database
# ----------------------------------------------------------------------------
proc open_stage {name} {
    global build_dir level
    read_kit_views 0
    read_db $build_dir/results/$name.odb
    read_sdc flow/sdc/$level.sdc
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
}

proc save_stage {name} {
    global build_dir
    file mkdir $build_dir/results
    write_db $build_dir/results/$name.odb
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

proc macro_size {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# ----------------------------------------------------------------------------
# Stage settings
# ----------------------------------------------------------------------------
# Cells the resizer may not pick. The scan swap owns the flip-flop choice.
proc set_flow_dont_use {} {
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFHQN* DFFL* SDFL* DHL* DLL*}
}

set flow_start [clock seconds]

proc report_step {name} {
    global flow_start
    puts [format "step: %-20s done at %4d s" $name [expr {[clock seconds] - $flow_start}]]
}

# Reports go under reports/, or under reports/STAGE/ once report_stage is set
proc report_file {name} {
    global build_dir report_stage
    set dir $build_dir/reports
    if {[info exists report_stage]} { set dir $dir/$report_stage }
    file mkdir $dir
    return $dir/$name
}
