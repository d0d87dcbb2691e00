# ============================================================================
# flow_scan_common.tcl : clock domains and synchroniser stages of flops
# ============================================================================

# A clock pin is traced back through buffers, inverters and clock gates to
# the port that drives it. Gated clocks belong to their master.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return [$inst getName]
        }
        if {$net eq "NULL"} { return "" }
    }
    return ""
}

# srs_sync2 names its first register stage1, and a chain must not end there.
proc is_first_stage {name} {
    return [regexp {(^|\.)stage1($|\$|\[)} $name]
}

