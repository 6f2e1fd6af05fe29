# The output unit is fenced into a box at the east edge, at the top of the pin band where the level pins
# stand (flow/pins.tcl), so that level_ready and the output register reach their pins over short wires.
# Wirelength-driven placement had put the unit 250 um from those pins (run 17). The region is exclusive,
# so repair buffers on the unit's nets are placed just outside it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]

set cells {}
set area 0.0
foreach inst [$block getInsts] {
  if {[string match u_out/* [$inst getName]]} {
    lappend cells $inst
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
}
if {[llength $cells] == 0} {
  utl::error FLW 933 "no cell of the output unit found"
}

# three times the unit's area with its scan flops, 24 um wide on whole rows and sites, which leaves room
# for resizing inside the box
set sram_height [[[ord::get_db] findMaster fakeram_256x128] getHeight]
set band_top [expr {[$core yMax] - $sram_height - 4 * $dbu}]
set high [expr {[$core yMin] + ($band_top - [$core yMin]) / $row_height * $row_height}]
set sites [expr {int(ceil(24.0 * $dbu / $site_width))}]
set west [expr {[$core xMax] - $sites * $site_width}]
set rows [expr {int(ceil(3.0 * $area / ($sites * $site_width) / $row_height))}]
set low [expr {$high - $rows * $row_height}]

set region [odb::dbRegion_create $block output_unit]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $west $low [$core xMax] $high
set group [odb::dbGroup_create $region output_unit]
foreach inst $cells {
  $group addInst $inst
  $region addInst $inst
}
utl::info FLW 932 [format "output unit: %d cells, %.1f um2, fenced in %.2f x %.2f um at (%.2f, %.2f) um" \
  [llength $cells] [expr {$area / $dbu / $dbu}] [expr {double([$core xMax] - $west) / $dbu}] \
  [expr {double($high - $low) / $dbu}] [expr {double($west) / $dbu}] [expr {double($low) / $dbu}]]
