# ============================================================================
# slices.tcl : partition-facing registers kept above their partition
# ============================================================================
# The top's side of a partition port has 40% of the period. Left free, the
# placer pulled registers that face u_lane3 towards the logic that feeds
# them, and the flat timing of recon_route_7 missed setup by 43 ps through
# 575 ps of wire buffers into u_lane3. Each partition's facing registers,
# and the inverters on their scan flip-flops' QN, are therefore moved into
# a band of the strip above it once the design is placed. Placement regions
# could not hold them there: the global placer's timing-driven buffering
# stopped on them (RSZ-2008), and the detailed placer crashed in its group
# placement (signal 11 in checkPadding). Later legalisations move a cell by
# a few um at most. A register that faces two partitions stays free.

set slice_band 20.0

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc is_register {inst} {
    return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# The cells that face a partition, each with the x of the partition pins
# that it faces: {cell {x ...} ...}
proc facing_cells {partition} {
    set cells {}
    foreach iterm [$partition getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [regexp {^(clk|scan)} [[$iterm getMTerm] getName]]} continue
        lassign [$iterm getAvgXY] found pin_x
        if {!$found} continue
        set facing {}
        if {[$iterm isInputSignal]} {
            set driver [net_driver $net]
            if {$driver eq ""} continue
            if {[is_register $driver]} {
                lappend facing $driver
            } elseif {[regexp {^(INV|BUF)} [[$driver getMaster] getName]]} {
                set source [net_driver [[$driver findITerm A] getNet]]
                if {$source ne "" && [is_register $source]} { lappend facing $driver $source }
            }
        } else {
            foreach sink [$net getITerms] {
                if {[$sink isInputSignal] && [is_register [$sink getInst]]} { lappend facing [$sink getInst] }
            }
        }
        foreach cell $facing { dict lappend cells $cell $pin_x }
    }
    return $cells
}

# ----------------------------------------------------------------------------
# Bands
# ----------------------------------------------------------------------------
# A lane's band spans its width, the solver's the centre column from its
# north edge up, both to slice_band above the lanes' north edges.
set lanes   [macros_of srs_lane]
set solvers [macros_of srs_solver]
proc macro_box {name} {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
lassign [macro_box [lindex $lanes 0]] - - - strip_y
lassign [macro_box [lindex $lanes 1]] - - column_x0
lassign [macro_box [lindex $lanes 2]] column_x1
set band_top [expr {$strip_y + int($slice_band * $dbu)}]

set slices {}
foreach name [concat $lanes $solvers] {
    lassign [macro_box $name] x0 y0 x1 y1
    if {$name in $solvers} {
        set x0 $column_x0
        set x1 $column_x1
    }
    dict set slices $name [list $x0 $y1 $x1 $band_top]
}

# ----------------------------------------------------------------------------
# Moves
# ----------------------------------------------------------------------------
# A cell that lies beside its band moves over the mean of its partition
# pins. Moved to the band's nearest edge instead, the registers that the
# placer had pulled towards the centre column piled up at the east end of
# u_lane0's band: 542 registers on 53% of 30 x 15 um there, and three
# quarters of the detailed router's markers (signoff_1).
set owner {}
set pins_x {}
dict for {name box} $slices {
    dict for {cell xs} [facing_cells [$block findInst $name]] {
        dict lappend owner [$cell getName] $name
        foreach pin_x $xs { dict lappend pins_x [$cell getName] $pin_x }
    }
}
dict for {name box} $slices {
    lassign $box x0 y0 x1 y1
    set members 0
    set moved 0
    dict for {cell partitions} $owner {
        if {[lsort -unique $partitions] ne [list $name]} continue
        set inst [$block findInst $cell]
        incr members
        lassign [$inst getLocation] x y
        set master [$inst getMaster]
        set width [$master getWidth]
        set new_x $x
        if {$x < $x0 || $x > $x1 - $width} {
            set xs [dict get $pins_x $cell]
            set new_x [expr {int([tcl::mathop::+ {*}$xs] / double([llength $xs])) - $width / 2}]
        }
        set new_x [expr {min(max($new_x, $x0), $x1 - $width)}]
        set new_y [expr {min(max($y, $y0), $y1 - [$master getHeight])}]
        if {$new_x != $x || $new_y != $y} {
            $inst setLocation $new_x $new_y
            incr moved
        }
    }
    puts "strip slice $name: $members cells, $moved moved into the band"
}
