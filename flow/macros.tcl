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

# Halo around each macro, kept free of standard cells
set halo [expr {round($::env(MACRO_HALO_UM) * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    odb::dbBox_create $inst $halo $halo $halo $halo
  }
}
