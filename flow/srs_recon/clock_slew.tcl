# ============================================================================
# clock_slew.tcl : top clock drivers sized for slew
# ============================================================================
# Procedures shared by the tree stage (tree_finish.tcl) and the
# global-route stage (route_finish.tcl).
#
# The balance hangs up to 17 delay buffers on one leaf net, and such nets
# read up to 67 ps at TT on the global route of recon_route_9, over the
# 60 ps that sign-off allows on clock pins. At SS the same pins read about
# 1.18 times their TT slew, so a driver whose clock pins pass 65 ps at SS
# is made one size larger in each round, and a BUFx24 split in two. With
# sizing alone, 4 pins still passed 60 ps at TT (recon_route_10, build 6),
# all on one BUFx24 with 17 delay buffers along u_strip1.
set clock_slew_limit 65.0
set larger_buffer {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# A split adds a BUFx24 input to the net above it, which a clock gate
# (ICGx1) then drives: clock gates take the next size up as buffers do.
foreach {from to} {ICGx1 ICGx2 ICGx2 ICGx3 ICGx3 ICGx4 ICGx4 ICGx5} {
    foreach flavour {R L SL} {
        dict set larger_buffer ${from}_ASAP7_75t_$flavour ${to}_ASAP7_75t_$flavour
    }
}

proc slow_clock_drivers {limit} {
    set_max_transition $limit [current_design]
    tee -variable text -quiet [list report_check_types -max_slew -violators -scenes slow]
    set drivers {}
    foreach {line pin slew} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $text] {
        set object [sta::find_pin $pin]
        if {$object in {"" NULL} || ![sta::is_clock $object]} continue
        set iterm [sta::sta_to_db_pin $object]
        if {$iterm eq "NULL" || $iterm eq ""} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { dict set drivers [[$other getInst] getName] 1 }
        }
    }
    return [dict keys $drivers]
}

# A BUFx24 that is still slow drives loads spread along the strip: its
# loads are split at their median across the wider side, and a copy of
# the buffer drives one half from the centre of that half.
proc split_clock_net {inst} {
    global block
    set loads {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $iterm $x $y]
    }
    if {[llength $loads] < 2} { return 0 }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $loads]
    set half [lrange $sorted [expr {[llength $sorted] / 2}] end]
    set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_split]
    set net [odb::dbNet_create $block [$inst getName]_split_net]
    $net setSigType CLOCK
    [$copy findITerm A] connect [[$inst findITerm A] getNet]
    [$copy findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach load $half {
        lassign $load iterm x y
        $iterm disconnect
        $iterm connect $net
        incr sum_x $x
        incr sum_y $y
    }
    $copy setLocation [expr {$sum_x / [llength $half]}] [expr {$sum_y / [llength $half]}]
    $copy setPlacementStatus PLACED
    return 1
}

# Rounds of sizing and splitting on incremental routes, each written to
# the report channel, until no driver is slow or the rounds run out. The
# drivers named in the dictionary fixed (the hand-drawn trunk) stay as
# they are. Returns the number of drivers changed, and the number still
# slow after the last round.
proc size_clock_drivers {limit rounds file fixed} {
    global block larger_buffer
    set changed 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set resized 0
        set split 0
        global_route -start_incremental
        foreach name [slow_clock_drivers $limit] {
            set inst [$block findInst $name]
            if {[dict exists $fixed $name]} continue
            set master [[$inst getMaster] getName]
            if {[dict exists $larger_buffer $master]} {
                $inst swapMaster [[ord::get_db] findMaster [dict get $larger_buffer $master]]
                incr resized
            } elseif {$master eq "BUFx24_ASAP7_75t_L" && ![string match *_split $name] \
                    && [$block findInst ${name}_split] eq "NULL"} {
                incr split [split_clock_net $inst]
            }
        }
        puts $file "slew round $round: $resized clock drivers made larger, $split nets split"
        incr changed [expr {$resized + $split}]
        set_placement_padding -global -left 1 -right 1
        detailed_placement -max_displacement {70 70}
        global_route -end_incremental -allow_congestion
        estimate_parasitics -global_routing
        if {!$resized && !$split} break
    }
    set slow [llength [slow_clock_drivers $limit]]
    set_max_transition 160 [current_design]
    return [list $changed $slow]
}
