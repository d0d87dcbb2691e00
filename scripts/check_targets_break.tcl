# ============================================================================
# check_targets_break.tcl : faulty inputs for the target check
# ============================================================================
# Writes the input database with hold buffers worth 11% of its cell area,
# 35% of its cells, hold buffers included, swapped to SLVT and one wide
# net's driver shrunk to BUFx2, the level's constraints with a clock-path slew limit of 60 ps, and
# IR reports of all three levels whose lane and top drops add up to 3.3% on
# VDD. Against its input, the database is also a faulty change order.

source scripts/flow_common.tcl
read_kit_views 0
read_db $::env(FLOW_BREAK_IN)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

proc master_area {master} {
    global dbu
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set cells {}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    lappend cells $inst
    set cell_area [expr {$cell_area + [master_area $master]}]
}

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------
# The buffers stand unconnected at the core's corner; only their names,
# masters and area are read.
set buffer [$db findMaster BUFx2_ASAP7_75t_R]
set core [$block getCoreArea]
set added 0
set hold_area 0.0
while {$hold_area < 0.11 * ($cell_area + $hold_area)} {
    set inst [odb::dbInst_create $block $buffer hold[expr {900000 + $added}]]
    $inst setLocation [$core xMin] [$core yMin]
    $inst setPlacementStatus PLACED
    set hold_area [expr {$hold_area + [master_area $buffer]}]
    lappend cells $inst
    incr added
}
puts [format "break: %d hold buffers, %.1f um2 over %.1f um2 of cells" $added $hold_area $cell_area]

# ----------------------------------------------------------------------------
# Threshold voltages
# ----------------------------------------------------------------------------
set target [expr {int(0.35 * [llength $cells]) + 1}]
set slvt 0
foreach inst $cells {
    if {[regexp {_SL$} [[$inst getMaster] getName]]} { incr slvt }
}
foreach inst $cells {
    if {$slvt >= $target} break
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem]} continue
    set twin [$db findMaster ${stem}SL]
    if {$twin eq "NULL"} continue
    $inst swapMaster $twin
    incr slvt
}
puts [format "break: %d of %d cells are SLVT" $slvt [llength $cells]]

# ----------------------------------------------------------------------------
# Weak driver
# ----------------------------------------------------------------------------
# The data net with the most loads gets the smallest buffer as its driver,
# in place of its own buffer or, before repair has buffered it, ahead of
# its loads. Nets into clock pins and scan nets are left out, since the
# check reads slew on data pins in functional mode.
set widest ""
set widest_net ""
set loads 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [string match *scan* [$net getName]]} continue
    set driver ""
    set count 0
    set clocked 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            set clocked 1
        } else {
            incr count
        }
    }
    if {$clocked || $driver eq ""} continue
    if {$count > $loads} {
        set widest $driver
        set widest_net $net
        set loads $count
    }
}
if {$widest eq ""} { utl::error FLOW 910 "break: no driven signal net found" }
if {![regexp {^BUFx} [[$widest getMaster] getName]]} {
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] break_buffer]
    set buffered [odb::dbNet_create $block break_buffer_net]
    foreach iterm [$widest_net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $buffered
        }
    }
    [$buffer findITerm A] connect $widest_net
    [$buffer findITerm Y] connect $buffered
    $buffer setLocation {*}[$widest getLocation]
    $buffer setPlacementStatus PLACED
    set widest $buffer
}
$widest swapMaster [$db findMaster BUFx2_ASAP7_75t_R]
puts [format "break: %s drives %d loads as BUFx2" [$widest getName] $loads]

write_db $::env(FLOW_BREAK_OUT)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
set broken_dir [file dirname $::env(FLOW_BREAK_OUT)]
set source [open flow/sdc/$level.sdc]
set text [read $source]
close $source
set sdc [open $broken_dir/$level.sdc w]
puts $sdc $text
puts $sdc "set_max_transition 60 -clock_path \[all_clocks\]"
close $sdc

# ----------------------------------------------------------------------------
# IR reports
# ----------------------------------------------------------------------------
# Only the fields that the target check reads, in sign-off's layout
set drops {
    srs_lane   {VDD 0.90 VSS 0.80}
    srs_solver {VDD 0.70 VSS 0.60}
    srs_recon  {VDD 2.40 VSS 1.90}
}
dict for {name rails} $drops {
    file mkdir $broken_dir/signoff/$name
    set items {}
    dict for {rail share} $rails {
        lappend items [format {{"name": "drop/%s", "status": "pass", "text": "%.2f %% (at most 5), %.1f mV at u_cell (1, 1)"}} \
            $rail $share [expr {$share * 7.0}]]
    }
    set json [open $broken_dir/signoff/$name/report.json w]
    puts $json [format {{"name": "%s", "top": "%s", "verdict": "FAIL", "checks": {"ir": {"status": "pass", "items": [%s]}}}} \
        $name $name [join $items {, }]]
    close $json
}
puts "break: constraints and IR reports under $broken_dir"
