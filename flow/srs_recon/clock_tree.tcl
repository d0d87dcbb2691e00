# ============================================================================
# clock_tree.tcl : top clock trunk and tree along the strip
# ============================================================================
# The stock builder spans the 630 um strip with an H-tree whose long
# branches are then buffered by wire repair with whatever buffer fits, and
# the group delays sit below that: the 2,467 ungated registers spread by
# 100 ps at SS on the global route of recon_route_8. Here the upper tree is
# drawn by hand from one buffer and one pitch, so that every leaf sees the
# same stages, and the builder only clusters the sinks below each leaf.

set tree_pitch  35.0
set leaf_count  16

set core         [$block getCoreArea]
set strip_bottom [expr {[$core yMin] + int([lindex [macro_size srs_lane] 1] * $dbu)}]
set strip_middle [expr {($strip_bottom + [$core yMax]) / 2}]
set trunk_y      [expr {$strip_bottom + int(6.0 * $dbu)}]
set pitch        [expr {int($tree_pitch * $dbu)}]
set buffer_master [[ord::get_db] findMaster $clock_buffer]

# Names of the hand-drawn buffers, which later steps leave in place
set fixed_clock_insts {}

proc tree_buffer {name input x y} {
    global block buffer_master fixed_clock_insts
    set inst [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    lappend fixed_clock_insts $name
    return $net
}

# Repeaters at equal spacing from x0 to x1, ending in a buffer at x1
proc tree_line {name input x0 x1 y} {
    global pitch
    set stages [expr {max(1, int(ceil(abs($x1 - $x0) / double($pitch))))}]
    set net $input
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set x [expr {$x0 + ($x1 - $x0) * $stage / double($stages)}]
        set suffix [expr {$stage == $stages ? "" : "_repeater_$stage"}]
        set net [tree_buffer $name$suffix $net $x $y]
    }
    return $net
}

# ----------------------------------------------------------------------------
# Sinks of the core clock
# ----------------------------------------------------------------------------
set clock_net [[$block findBTerm clk] getNet]
set gates {}
set registers {}
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend gates [$iterm getInst]
    } else {
        lappend registers $iterm
    }
}

proc iterm_x {iterm} {
    lassign [$iterm getAvgXY] found x y
    return $x
}

proc gated_sinks {gate} {
    set sinks {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} { lappend sinks $iterm }
    }
    return $sinks
}

set xs [lmap iterm $registers {iterm_x $iterm}]
foreach gate $gates {
    foreach iterm [gated_sinks $gate] { lappend xs [iterm_x $iterm] }
}
set tree_left  [tcl::mathfunc::min {*}$xs]
set tree_right [tcl::mathfunc::max {*}$xs]
set leaf_width [expr {($tree_right - $tree_left) / double($leaf_count)}]

proc leaf_of {x} {
    global tree_left leaf_width leaf_count
    return [expr {min($leaf_count - 1, max(0, int(($x - $tree_left) / $leaf_width)))}]
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------
# The trunk runs east from the clock port just above the partitions' clock
# pins, and carries the earliest arrivals: the partitions' feeds tap it.
set tree_centre [expr {($tree_left + $tree_right) / 2.0}]
set trunk_end $tree_centre
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![string match fakeram* [[$inst getMaster] getName]]} {
        lassign [[$inst findITerm clk] getAvgXY] found x y
        set trunk_end [expr {max($trunk_end, $x)}]
    }
}
$clock_net setSigType CLOCK
foreach iterm [$clock_net getITerms] { $iterm disconnect }
set port_x [[[lindex [[$block findBTerm clk] getBPins] 0] getBBox] xMax]
set trunk_stages [expr {int(ceil(($trunk_end - $port_x) / double($pitch)))}]
set net $clock_net
set root_feed ""
for {set stage 1} {$stage <= $trunk_stages} {incr stage} {
    set x [expr {$port_x + $stage * $pitch}]
    set net [tree_buffer clock_trunk_$stage $net $x $trunk_y]
    if {$root_feed eq "" && $x + $pitch / 2 >= $tree_centre} { set root_feed $net }
}

# ----------------------------------------------------------------------------
# Tree over the leaves
# ----------------------------------------------------------------------------
# Every branch of a level has the same length and the same number of
# repeaters. The root hangs on the trunk near the middle; the group balance
# later delays it as a whole until the partitions' feeds can lead it.
set root_net [tree_buffer clock_tree_root $root_feed $tree_centre $strip_middle]
set clock_tree_root       clock_tree_root
set clock_tree_root_clock clk
set leaf_nets {}

proc tree_branch {input centre width level} {
    global leaf_width leaf_nets strip_middle
    if {$width <= $leaf_width * 1.5} {
        lappend leaf_nets $input
        return
    }
    foreach side {0 1} {
        set child [expr {$centre + ($side ? 0.25 : -0.25) * $width}]
        set net [tree_line clock_tree_${level}_[llength $::tree_nodes($level)] $input $centre $child $strip_middle]
        lappend ::tree_nodes($level) $net
        tree_branch $net $child [expr {$width / 2.0}] [expr {$level + 1}]
    }
}
for {set depth 1} {$depth <= 8} {incr depth} { set tree_nodes($depth) {} }
tree_branch $root_net $tree_centre [expr {$tree_right - $tree_left}] 1
if {[llength $leaf_nets] != $leaf_count} {
    error "clock tree has [llength $leaf_nets] leaves, expected $leaf_count"
}

# ----------------------------------------------------------------------------
# Clock gates by leaf
# ----------------------------------------------------------------------------
# A gate whose registers lie under several leaves is cloned once for each
# further leaf, so that no gated net runs along the strip.
set gate_nets {}
set cloned 0
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
    set by_leaf {}
    foreach iterm [gated_sinks $gate] { dict lappend by_leaf [leaf_of [iterm_x $iterm]] $iterm }
    set leaves [lsort -integer [dict keys $by_leaf]]
    set home [lindex $leaves 0]
    foreach leaf $leaves {
        if {[llength [dict get $by_leaf $leaf]] > [llength [dict get $by_leaf $home]]} { set home $leaf }
    }
    foreach leaf $leaves {
        set sinks [dict get $by_leaf $leaf]
        if {$leaf == $home} {
            set inst $gate
        } else {
            incr cloned
            set inst [odb::dbInst_create $block [$gate getMaster] [$gate getName]_leaf$leaf]
            foreach pin {ENA SE} {
                [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block [[[$gate findITerm GCLK] getNet] getName]_leaf$leaf]
            $net setSigType CLOCK
            [$inst findITerm GCLK] connect $net
            foreach iterm $sinks {
                $iterm disconnect
                $iterm connect $net
            }
        }
        set sum_x 0
        set sum_y 0
        foreach iterm $sinks {
            lassign [$iterm getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
        }
        $inst setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
        $inst setPlacementStatus PLACED
        [$inst findITerm CLK] connect [lindex $leaf_nets $leaf]
        lappend gate_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
puts "clock tree: $trunk_stages trunk stages, [llength $leaf_nets] leaves, [llength $gates] gates, $cloned clones"

# ----------------------------------------------------------------------------
# Registers onto their leaves
# ----------------------------------------------------------------------------
foreach iterm $registers {
    $iterm connect [lindex $leaf_nets [leaf_of [iterm_x $iterm]]]
}

# ----------------------------------------------------------------------------
# Leaf trees
# ----------------------------------------------------------------------------
set hclk_net [[$block findBTerm hclk] getNet]
# The builder splits the list at spaces, so escaped names go in unbraced.
set leaf_names [lmap net $leaf_nets {$net getName}]
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer -sink_clustering_enable \
    -clk_nets [join [concat $leaf_names $gate_nets [list [$hclk_net getName]]] " "]
