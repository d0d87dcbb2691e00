# ============================================================================
# flow_break_floorplan.tcl : faulty copy of a placed database
# ============================================================================
# Writes the input database with its first SRAM turned by 90 degrees, its
# first signal port moved to the south edge, a row laid through the second
# SRAM's keep-out and unconnected buffers worth 12% of the core area, for the
# floorplan check's negative test.

source scripts/flow_common.tcl
read_kit_views 0
read_db $::env(FLOW_BREAK_IN)

set block [ord::get_db_block]

# Rotated SRAM
set srams {}
foreach inst [$block getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} { lappend srams $inst }
}
set sram [lindex $srams 0]
lassign [$sram getLocation] x y
$sram setPlacementStatus PLACED
$sram setOrient R90
$sram setLocation $x $y
puts "break: [$sram getName] turned to R90"

# Port on the wrong edge
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set bpin [lindex [$bterm getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set width [$box getDX]
    set height [$box getDY]
    set x0 [$box xMin]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer $x0 [$die yMin] [expr {$x0 + $width}] [expr {[$die yMin] + $height}]
    puts "break: [$bterm getName] moved to the south edge"
    break
}

# Row in a keep-out, one micron below the second SRAM
set dbu [$block getDbUnitsPerMicron]
set first_row [lindex [$block getRows] 0]
set site [$first_row getSite]
set sram_box [[lindex $srams 1] getBBox]
set sites [expr {[$sram_box getDX] / [$site getWidth]}]
odb::dbRow_create $block break_row $site [$sram_box xMin] [expr {[$sram_box yMin] - $dbu}] R0 HORIZONTAL $sites [$site getWidth]
puts "break: break_row laid under [[lindex $srams 1] getName]"

# Extra cell area
set core [$block getCoreArea]
set buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
set buffer_area [expr {double([$buffer getWidth]) * [$buffer getHeight]}]
set count [expr {int(0.12 * [$core dx] * [$core dy] / $buffer_area) + 1}]
for {set index 0} {$index < $count} {incr index} {
    set inst [odb::dbInst_create $block $buffer break_area_$index]
    $inst setLocation [$core xMin] [$core yMin]
    $inst setPlacementStatus PLACED
}
puts "break: $count unconnected [$buffer getName] added"

write_db $::env(FLOW_BREAK_OUT)
