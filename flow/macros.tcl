# SRAM placement: two retention macros on the south edge and the context and log macros on the
# north edge of each link column, pins facing the column's centre

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set column [expr {([$core xMax] - [$core xMin]) / 4}]

# fakeram pins sit on the macro's west edge: R0 faces them west, MY east.
proc sram_spot {master side link} {
  upvar core core column column
  set west_edge [expr {[$core xMin] + $link * $column}]
  if {$side eq "west"} {
    return [list $west_edge MY]
  }
  return [list [expr {$west_edge + $column - [$master getWidth]}] R0]
}

set placed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {![regexp {u_link(\d)\W.*u_(ctx|log|ret)_ram(\d?)\W.*u_macro$} $name -> link kind number]} {
    error "macros.tcl: no place for macro $name"
  }
  set height [[$inst getMaster] getHeight]
  if {$kind eq "ret"} {
    set side [expr {$number == 0 ? "west" : "east"}]
    set y [$core yMin]
  } else {
    # Context west in links 0 and 1, east in 2 and 3, so the two log macros meet at mid-north.
    set context_side [expr {$link < 2 ? "west" : "east"}]
    set side [expr {($kind eq "ctx") == ($context_side eq "west") ? "west" : "east"}]
    set y [expr {[$core yMax] - $height}]
  }
  lassign [sram_spot [$inst getMaster] $side $link] x orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  incr placed
}
if {$placed != 16} {
  error "macros.tcl: placed $placed macros, expected 16"
}

# Pins on the routing tracks
# The fakeram pins are 24 nm squares on M4, and placed on the rows the log macro's pin centres sat 12 nm off
# the M4 tracks and 14 nm off the M5 tracks. The router then reached each pin by a jog or a via at the edge,
# and neighbouring pins' jogs collided (r09: 1,611 router markers, nearly all at the log macros' pin edges).
# Each macro moves by less than one track pitch, into the core and towards its pins, so that its pins' centres
# lie on the M4 tracks and on the M5 tracks.
proc track_shift {center origin step low_room high_room} {
  set down [expr {($center - $origin) % $step}]
  if {$down == 0} {
    return 0
  }
  set up [expr {$step - $down}]
  if {($up <= $down || $down > $low_room) && $up <= $high_room} {
    return $up
  }
  if {$down <= $low_room} {
    return [expr {-$down}]
  }
  error "macros.tcl: no room to put a pin on its track"
}
set tech [ord::get_db_tech]
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
set m5_grid [$block findTrackGrid [$tech findLayer M5]]
lassign [$m4_grid getGridPatternY 0] m4_origin m4_count m4_step
lassign [$m5_grid getGridPatternX 0] m5_origin m5_count m5_step
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin ""
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND}} continue
    set pin $term
    break
  }
  set pin_box [$pin getBBox]
  set box [$inst getBBox]
  # Across a column boundary the macros abut, so a macro moves in x only towards its pins, into its channel.
  if {[$inst getOrient] eq "R0"} {
    set room [list $m5_step 0]
  } else {
    set room [list 0 $m5_step]
  }
  set dx [track_shift [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] $m5_origin $m5_step {*}$room]
  set dy [track_shift [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}] $m4_origin $m4_step \
    [expr {[$box yMin] - [$core yMin]}] [expr {[$core yMax] - [$box yMax]}]]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
  $inst setPlacementStatus FIRM
  set off_track 0
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND}} continue
    set pin_box [$term getBBox]
    if {(([$pin_box yMin] + [$pin_box yMax]) / 2 - $m4_origin) % $m4_step != 0} {
      incr off_track
    }
  }
  puts [format "Macro %s moved %+d nm in x and %+d nm in y onto the tracks, %d pins off the M4 tracks" \
    [$inst getName] $dx $dy $off_track]
}

# Pin channels
# Every pin of a macro is on one side edge (M4). The pin side gets a channel with one M5 track for each pin
# along any 21.6 um of edge, so that escapes can turn up at staggered places instead of stacking vias at the
# edge. The channel's rows are cut here, before the tap cells go in. A hard placement blockage or a deep halo
# in its place both stalled the global placer (GPL-0304 and GPL-0305).
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set channels {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set pins 0
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      incr pins
    }
  }
  set edge [expr {double([$master getHeight]) / $dbu}]
  set tracks [expr {ceil($pins * 21.6 / $edge)}]
  set depth [expr {int(ceil($tracks * 0.048 * $dbu / $site_width)) * $site_width}]
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    lappend channels [list [expr {[$box xMin] - $depth}] [$box yMin] [$box xMin] [$box yMax]]
  } else {
    lappend channels [list [$box xMax] [$box yMin] [expr {[$box xMax] + $depth}] [$box yMax]]
  }
  puts [format "Macro %s: %d pins, pin-side channel %.3f um" [$inst getName] $pins [expr {double($depth) / $dbu}]]
}

foreach channel $channels {
  lassign $channel x_low y_low x_high y_high
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] <= $x_low || [$row_box xMin] >= $x_high || [$row_box yMax] <= $y_low || [$row_box yMin] >= $y_high} continue
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set y [$row_box yMin]
    set origin [$row_box xMin]
    set start [expr {$origin + int(ceil(double($x_high - $origin) / $site_width)) * $site_width}]
    set pieces [list [list $origin $x_low] [list $start [$row_box xMax]]]
    odb::dbRow_destroy $row
    set part 0
    foreach piece $pieces {
      lassign $piece left right
      set sites [expr {($right - $left) / $site_width}]
      if {$sites < 1} continue
      odb::dbRow_create $block ${name}_$part $site $left $y $orient HORIZONTAL $sites $site_width
      incr part
    }
  }
}

# Halo around each macro, kept free of standard cells
set halo [expr {round($::env(MACRO_HALO_UM) * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    odb::dbBox_create $inst $halo $halo $halo $halo
  }
}
