# Spare cells for metal-only changes, placed between design repair and legalization

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($::env(MACRO_HALO_UM) * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    error "spares.tcl: the database already holds spare cells ([$inst getName])"
  }
}

# Mix of one island: kind and master of each cell
# The library has no 2:1 mux, so AO22 stands in for it, with a spare inverter giving the inverted select.
set island_mix {
  inv INVx2 inv INVx2 inv INVx2
  buf BUFx2 buf BUFx2
  nand NAND2x1 nand NAND2x1 nand NAND2x1
  nor NOR2x1 nor NOR2x1 nor NOR2x1
  aoi AOI21x1 aoi AOI22x1
  oai OAI21x1 oai OAI22x1
  mux AO22x1 mux AO22x1
  xor XOR2x1 xor XOR2x1
  flop SDFHx1
}

# Macros by edge
set south_top [$core yMin]
set north_bottom [$core yMax]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$box yMin] - [$core yMin] < round(0.048 * $dbu)} {
    set south_top [expr {max($south_top, [$box yMax] + $halo)}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin] - $halo)}]
  }
}
if {[llength $macros] != 16 || $north_bottom - $south_top < 10 * $dbu} {
  error "spares.tcl: [llength $macros] macros, band $south_top to $north_bottom"
}

# Link channels: each column's rows between its west and east macros
set columns 4
set column_width [expr {([$core xMax] - [$core xMin]) / $columns}]
for {set link 0} {$link < $columns} {incr link} {
  set west [expr {[$core xMin] + $link * $column_width}]
  set middle [expr {$west + $column_width / 2}]
  set left $west
  set right [expr {$west + $column_width}]
  foreach box $macros {
    lassign $box x0 y0 x1 y1
    if {$x1 <= $west || $x0 >= $west + $column_width} continue
    if {($x0 + $x1) / 2 < $middle} {
      set left [expr {max($left, $x1 + $halo)}]
    } else {
      set right [expr {min($right, $x0 - $halo)}]
    }
  }
  set channel($link) [list $left $right]
}

# Shared logic under the two log macros at mid-north, between the channels of links 1 and 2
set shared_left [lindex $channel(1) 1]
set shared_right [lindex $channel(2) 0]
set shared_top [$core yMax]
foreach box $macros {
  lassign $box x0 y0 x1 y1
  if {$x1 <= $shared_left || $x0 >= $shared_right || $y0 < $north_bottom} continue
  set shared_top [expr {min($shared_top, $y0 - $halo)}]
}
if {$shared_right - $shared_left < 10 * $dbu || $shared_top - $north_bottom < 5 * $dbu} {
  error "spares.tcl: no shared rows at mid-north ($shared_left $north_bottom $shared_right $shared_top)"
}

# Island sites
# A square lattice whose pitch is at most 30 um times the square root of 2 leaves no point of the core farther
# than 30 um from a lattice point. A point in the band gives a band island, any other a channel island, moved
# into the channel where it lies over a macro. The shared logic gets one island more at its centre.
set reach [expr {30.0 * $dbu}]
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set lattice_columns [expr {int(ceil($core_width / ($reach * sqrt(2))))}]
set lattice_rows [expr {int(ceil($core_height / ($reach * sqrt(2))))}]
set islands {}
for {set row 0} {$row < $lattice_rows} {incr row} {
  set y [expr {[$core yMin] + round(($row + 0.5) * $core_height / $lattice_rows)}]
  for {set column 0} {$column < $lattice_columns} {incr column} {
    set x [expr {[$core xMin] + round(($column + 0.5) * $core_width / $lattice_columns)}]
    set link [expr {min($columns - 1, ($x - [$core xMin]) / $column_width)}]
    if {$y > $south_top && $y < $north_bottom} {
      lappend islands [list band $x $y [$core xMin] $south_top [$core xMax] $north_bottom]
    } else {
      lassign $channel($link) left right
      lappend islands [list link$link $x $y $left [$core yMin] $right [$core yMax]]
    }
  }
}
lappend islands [list shared [expr {($shared_left + $shared_right) / 2}] [expr {($north_bottom + $shared_top) / 2}] \
  $shared_left $north_bottom $shared_right $shared_top]

# Islands
# Each island is a block of three rows around its site, kept inside its region, with one tie cell whose net holds
# every spare input low. Legalization then moves the cells by a few um at most. The flop's clock pin goes to
# the core root instead, so that the tree builder gives it a leaf like any core register: with its clock tied
# it would be an unclocked register, which the flow's own checks reject. The combinational cells, the tie cell
# and its net are dont_touch, so that repair neither sizes, buffers nor removes them. The flop is left free,
# because the tree builder stops on a dont_touch flop (ODB-0370).
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set core_clock [[[$block findInst u_clock_switch/u_core_mux/u_root] findITerm Y] getNet]
if {$core_clock eq "NULL"} {
  error "spares.tcl: the core root u_clock_switch/u_core_mux/u_root drives no net"
}
set spare_cells {}
set island_rows 3
set count_by_region {}
set count_by_kind {}
set labels {}
foreach island $islands {
  lassign $island region x y left bottom right top
  set number [expr {[dict exists $labels $region] ? [dict get $labels $region] : 0}]
  dict set labels $region [expr {$number + 1}]
  set label ${region}_$number

  set cells {}
  set numbers {}
  set width 0
  foreach {kind name} $island_mix {
    set master [$db findMaster ${name}_ASAP7_75t_L]
    if {$master eq "NULL"} {
      error "spares.tcl: no master ${name}_ASAP7_75t_L"
    }
    set index [expr {[dict exists $numbers $kind] ? [dict get $numbers $kind] : 0}]
    dict set numbers $kind [expr {$index + 1}]
    lappend cells [list spare_${label}_$kind$index $kind $master]
    incr width [$master getWidth]
  }
  lappend cells [list spare_${label}_tie0 tie $tie_master]
  incr width [$tie_master getWidth]

  set row_width [expr {$width / $island_rows + 2 * [$tie_master getWidth]}]
  set x0 [expr {max($left, min($right - $row_width, $x - $row_width / 2))}]
  set y0 [expr {max($bottom, min($top - $island_rows * $row_height, $y - $island_rows * $row_height / 2))}]
  set y0 [expr {[$core yMin] + ($y0 - [$core yMin]) / $row_height * $row_height}]

  # The clock switch's free sites are left to its own cells and trim loads (flow/switch_trim.tcl).
  set switch_box [lindex [[[$block findGroup clock_switch] getRegion] getBoundaries] 0]
  if {$x0 < [$switch_box xMax] && $x0 + $row_width > [$switch_box xMin] &&
      $y0 < [$switch_box yMax] && $y0 + $island_rows * $row_height > [$switch_box yMin]} {
    set y0 [expr {[$switch_box yMin] - $island_rows * $row_height}]
  }

  set low [odb::dbNet_create $block spare_${label}_low]
  set at_x $x0
  set at_y $y0
  foreach cell $cells {
    lassign $cell name kind master
    if {$at_x + [$master getWidth] > $x0 + $row_width} {
      set at_x $x0
      incr at_y $row_height
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $at_x $at_y
    $inst setPlacementStatus PLACED
    incr at_x [$master getWidth]
    foreach term [$inst getITerms] {
      if {[$term getSigType] in {POWER GROUND}} continue
      if {$kind eq "flop" && [[$term getMTerm] getName] eq "CLK"} {
        $term connect $core_clock
      } elseif {[$term isInputSignal] || $kind eq "tie"} {
        $term connect $low
      }
    }
    lappend spare_cells [list $inst $kind]
    dict incr count_by_kind $kind
    dict incr count_by_region $region
  }
}

# Supplies first, because global_connect passes over dont_touch cells
global_connect
foreach entry $spare_cells {
  lassign $entry inst kind
  if {$kind ne "flop"} {
    $inst setDoNotTouch 1
  }
}
foreach island_net [$block getNets] {
  if {[string match spare_*_low [$island_net getName]]} {
    $island_net setDoNotTouch 1
  }
}

puts "Spares: [llength $islands] islands on a $lattice_columns by $lattice_rows lattice and one shared, [llength $spare_cells] cells"
puts "Spares by kind: $count_by_kind"
puts "Spares by region: $count_by_region"
