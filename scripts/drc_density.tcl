# ============================================================================
# drc_density.tcl : router markers binned over a level's layout
# ============================================================================

source scripts/flow_common.tcl
read_db $build_dir/results/$::env(DRC_STAGE).odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set reports $::env(DRC_REPORTS)
set image   $::env(DRC_IMAGE)
set bin     [expr {[info exists ::env(DRC_BIN)] ? $::env(DRC_BIN) : 5.0}]
# Boxes to total, as "name x0 x1 y0 y1 ..." in um
set regions [expr {[info exists ::env(DRC_REGIONS)] ? $::env(DRC_REGIONS) : {}}]
set scale   3

set die    [$block getDieArea]
set width  [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set columns [expr {int(ceil($width / $bin))}]
set rows    [expr {int(ceil($height / $bin))}]

# ----------------------------------------------------------------------------
# Markers
# ----------------------------------------------------------------------------
# Every marker of the router's report is one type line, one sources line and
# one box line. A line of any other form stops the script.
proc read_markers {path} {
    set markers {}
    set file [open $path]
    set type ""
    while {[gets $file line] >= 0} {
        if {[regexp {^violation type: (.+)$} $line -> type]} continue
        if {[regexp {^\s+srcs:} $line]} continue
        if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
                $line -> x0 y0 x1 y1 layer]} {
            if {$type eq ""} { error "$path: box without a type: $line" }
            lappend markers [list $type $layer [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
            set type ""
            continue
        }
        if {[string trim $line] ne ""} { error "$path: unread line: $line" }
    }
    close $file
    return $markers
}

set panels {}
set most 0
foreach path $reports {
    if {![file exists $path]} { error "no report $path" }
    set markers [read_markers $path]
    set counts [dict create]
    set kinds  [dict create]
    foreach marker $markers {
        lassign $marker type layer x y
        set key [list [expr {min($columns - 1, int($x / $bin))}] [expr {min($rows - 1, int($y / $bin))}]]
        dict incr counts $key
        dict incr kinds "$type $layer"
    }
    dict for {key count} $counts { set most [expr {max($most, $count)}] }
    lappend panels [list $path $markers $counts $kinds]
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
foreach panel $panels {
    lassign $panel path markers counts kinds
    puts "report [file tail $path]: [llength $markers] markers in [dict size $counts] bins of $bin um"
    set fullest [lrange [lsort -integer -decreasing -stride 2 -index 1 $counts] 0 19]
    foreach {key count} $fullest {
        lassign $key column row
        puts [format "  bin x %6.1f y %6.1f  %5d" [expr {$column * $bin}] [expr {$row * $bin}] $count]
    }
    foreach {name x0 x1 y0 y1} $regions {
        set total 0
        foreach marker $markers {
            lassign $marker type layer x y
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { incr total }
        }
        puts [format "  region %-12s x %6.1f-%6.1f y %6.1f-%6.1f  %5d" $name $x0 $x1 $y0 $y1 $total]
    }
    foreach {kind count} [lsort -integer -decreasing -stride 2 -index 1 $kinds] {
        puts [format "  %-34s %5d" $kind $count]
    }
}

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# Colour by the square root of the count, white through yellow to dark red,
# on one scale for every panel. Macros are grey.
proc heat {count most} {
    if {$count == 0} { return {255 255 255} }
    set level [expr {sqrt(double($count) / $most)}]
    if {$level < 0.5} {
        set blue [expr {int(255 * (1 - 2 * $level))}]
        return [list 255 255 $blue]
    }
    set green [expr {int(255 * 2 * (1 - $level))}]
    set red   [expr {int(255 - 110 * (2 * $level - 1))}]
    return [list $red $green 0]
}

set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

set panel_width  [expr {int(ceil($width * $scale))}]
set panel_height [expr {int(ceil($height * $scale))}]
set gap 12
set image_width [expr {[llength $panels] * ($panel_width + $gap) - $gap}]

# Pixel of a panel as micrometres, one row at a time from the north
set pixels {}
for {set y [expr {$panel_height - 1}]} {$y >= 0} {incr y -1} {
    set line {}
    set um_y [expr {($y + 0.5) / $scale}]
    foreach panel $panels {
        if {[llength $line]} { for {set i 0} {$i < $gap} {incr i} { append line "\xff\xff\xff" } }
        set counts [lindex $panel 2]
        for {set x 0} {$x < $panel_width} {incr x} {
            set um_x [expr {($x + 0.5) / $scale}]
            set colour [heat [expr {[dict exists $counts [list [expr {int($um_x / $bin)}] [expr {int($um_y / $bin)}]]] \
                ? [dict get $counts [list [expr {int($um_x / $bin)}] [expr {int($um_y / $bin)}]]] : 0}] $most]
            foreach box $macro_boxes {
                lassign $box x0 y0 x1 y1
                if {$um_x >= $x0 && $um_x < $x1 && $um_y >= $y0 && $um_y < $y1} {
                    set edge [expr {$um_x - $x0 < 1.0 / $scale || $x1 - $um_x < 1.0 / $scale \
                        || $um_y - $y0 < 1.0 / $scale || $y1 - $um_y < 1.0 / $scale}]
                    set colour [expr {$edge ? {90 90 90} : {200 200 200}}]
                    break
                }
            }
            if {$x == 0 || $x == $panel_width - 1 || $y == 0 || $y == $panel_height - 1} { set colour {0 0 0} }
            append line [binary format c3 $colour]
        }
    }
    append pixels $line
}

set ppm [file rootname $image].ppm
set file [open $ppm wb]
puts -nonewline $file "P6\n$image_width $panel_height\n255\n"
puts -nonewline $file $pixels
close $file
exec convert $ppm $image
file delete $ppm
puts "picture $image: $image_width x $panel_height, darkest bin $most markers"
