# Clock switch beside the core clock ports
# The ports sit at mid-north over the two log macros. The switch gets a small region right under those macros,
# so that the path from the ports through the muxes to the root stays short and the tree starts at mid-north.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set halo [expr {round($::env(MACRO_HALO_UM) * $dbu)}]

# Lowest edge of the north macros over the middle
set under [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMax] != [$core yMax]} continue
  if {[$box xMax] + $halo < $middle - 20 * $dbu || [$box xMin] - $halo > $middle + 20 * $dbu} continue
  set under [expr {min($under, [$box yMin] - $halo)}]
}

# Ten rows by 8.64 um, about twice the switch's cell area
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set width [expr {round(8.64 * $dbu)}]
set top [expr {[$core yMin] + ($under - [$core yMin]) / $row_height * $row_height}]
set bottom [expr {$top - 10 * $row_height}]
set left [expr {$middle - $width / 2}]

if {$bottom < [$core yMin] || $top > [$core yMax] || $top > [$core yMax] - 10 * $dbu} {
  error "regions.tcl: switch region $bottom to $top falls outside the rows under the north macros"
}

set region [odb::dbRegion_create $block clock_switch]
odb::dbBox_create $region $left $bottom [expr {$left + $width}] $top
set group [odb::dbGroup_create $region clock_switch]
set members 0
foreach inst [$block getInsts] {
  if {![string match u_clock_switch/* [$inst getName]]} continue
  $group addInst $inst
  incr members
}
if {$members < 20} {
  error "regions.tcl: only $members cells found under u_clock_switch"
}
puts [format "Clock switch region %.2f %.2f %.2f %.2f um, %d cells" [expr {double($left) / $dbu}] \
  [expr {double($bottom) / $dbu}] [expr {double($left + $width) / $dbu}] [expr {double($top) / $dbu}] $members]
