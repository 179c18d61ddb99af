# Core outline from the synthesized netlist: standard cells after scan plus macros at the starting utilization

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Flops grow into their scan twins after floorplan (scan_swap.tcl).
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[regexp {^DFF([HL])QNx\d+_ASAP7_75t_(\w+)$} [$master getName] -> edge flavour]} {
    set twin [$db findMaster SDF${edge}x1_ASAP7_75t_$flavour]
    set scan_area [expr {$scan_area + [master_area $twin] - [master_area $master]}]
    incr flops
  }
}

# A 2:1 core, width on a 1.08 um step so that the four link columns and the rows stay on the site grid.
set utilization $::env(START_UTILIZATION)
set aspect $::env(CORE_ASPECT)
set step 1.08
set needed [expr {($cell_area + $scan_area + $macro_area) / $utilization}]
set width [expr {ceil(sqrt($needed * $aspect) / $step) * $step}]
set margin $::env(CORE_MARGIN_UM)

# The outline is held from RTL freeze: a netlist that has grown since then keeps the widest core whose die fits
# the frozen area, and its utilization rises above the start value (the floorplan check bounds it).
proc die_of {width aspect margin} {
  return [expr {(2 * $margin + $width) * (2 * $margin + $width / $aspect)}]
}
while {[die_of $width $aspect $margin] > $::env(DIE_AREA_LIMIT_UM2) && $width > $step} {
  set width [expr {$width - $step}]
}
set height [expr {$width / $aspect}]

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]

set die_area [expr {(2 * $margin + $width) * (2 * $margin + $height)}]
if {$die_area > $::env(DIE_AREA_LIMIT_UM2)} {
  error [format "floorplan_size.tcl: die of %.0f um2 exceeds the frozen outline's %s um2" $die_area $::env(DIE_AREA_LIMIT_UM2)]
}

set report [open $::env(REPORTS_DIR)/2_floorplan_size.txt w]
puts $report [format "standard cells   %10.1f um2" $cell_area]
puts $report [format "scan growth      %10.1f um2 (%d flops)" $scan_area $flops]
puts $report [format "macros           %10.1f um2" $macro_area]
puts $report [format "core             %10.3f x %.3f um" $width $height]
puts $report [format "utilization      %10.2f %%" [expr {100.0 * ($cell_area + $scan_area + $macro_area) / ($width * $height)}]]
close $report
puts "Core $width x $height um for [format %.1f $cell_area] + [format %.1f $scan_area] + [format %.1f $macro_area] um2"
