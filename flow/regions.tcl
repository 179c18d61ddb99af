# Clock switch beside the core clock ports
# The ports sit at mid-north over the two log macros. The switch gets a small region right under those macros,
# so that the path from the ports through the muxes to the root stays short and the tree starts at mid-north.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set halo [expr {round($::env(MACRO_HALO_UM) * $dbu)}]

# Lowest edge of the north macros over the middle (macros stand within one track pitch of the core edge,
# flow/macros.tcl)
set under [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$core yMax] - [$box yMax] >= round(0.048 * $dbu)} continue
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

# Pass-through stages in the mid-height band
# The west stage sits near W/3 and the east stage near 2W/3, so the three wire legs of the pass-through
# (port to west stage, west to east stage, east stage to port) are about equal. The global placer diverges
# on a region this size (GPL-0304, it counts the whole design's fixed cells against the region), so each
# stage's flops are set out evenly over a rectangle three times their area that spans the band, and held
# there until the placer is done. pre_resize.tcl releases them for legalization.
set south_top [$core yMin]
set north_bottom [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] - [$core yMin] < round(0.048 * $dbu)} {
    set south_top [expr {max($south_top, [$box yMax] + $halo)}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin] - $halo)}]
  }
}
set band_bottom [expr {[$core yMin] + ($south_top - [$core yMin] + $row_height - 1) / $row_height * $row_height}]
set band_top [expr {[$core yMin] + ($north_bottom - [$core yMin]) / $row_height * $row_height}]
set band_rows [expr {($band_top - $band_bottom) / $row_height}]
set core_width [expr {[$core xMax] - [$core xMin]}]

# Synthesis names the east stage's flops after the output they drive.
foreach {label stage fraction} {west west_stage 1 east pt_out 2} {
  set flops {}
  set flop_area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match "u_passthrough/${stage}*" [$inst getName]] || ![string match *DF* [$master getName]]} continue
    regexp {\[(\d+)\\?\]} [$inst getName] -> bit
    lappend flops [list $bit $inst]
    incr flop_area [expr {[$master getWidth] * [$master getHeight]}]
  }
  if {[llength $flops] != 513} {
    error "regions.tcl: found [llength $flops] flops of u_passthrough/$stage, expected 513"
  }
  set stage_width [expr {round(3.0 * $flop_area / ($band_top - $band_bottom))}]
  set left [expr {[$core xMin] + $fraction * $core_width / 3 - $stage_width / 2}]
  set per_row [expr {int(ceil(double([llength $flops]) / $band_rows))}]
  set index 0
  foreach entry [lsort -integer -index 0 $flops] {
    set inst [lindex $entry 1]
    set row [expr {$index / $per_row}]
    set column [expr {$index % $per_row}]
    $inst setLocation [expr {$left + $column * $stage_width / $per_row}] [expr {$band_bottom + $row * $row_height}]
    $inst setPlacementStatus FIRM
    incr index
  }
  puts [format "Pass-through %s stage: %d flops over %.2f %.2f %.2f %.2f um" $label [llength $flops] \
    [expr {double($left) / $dbu}] [expr {double($band_bottom) / $dbu}] [expr {double($left + $stage_width) / $dbu}] \
    [expr {double($band_top) / $dbu}]]
}
