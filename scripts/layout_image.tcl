# Layout picture of a stage's database, written as PNG. Run inside openroad -gui under ORFS's `run` target:
# LAYOUT_ODB names the database, LAYOUT_PNG the picture.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(LAYOUT_ODB) [file rootname $::env(LAYOUT_ODB)].sdc

proc draw {} {
  gui::clear_highlights -1
  gui::clear_selections
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true

  # one colour a link, shared logic left plain
  set colours {0 1 2 3}
  foreach link {0 1 2 3} colour $colours {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match "u_link${link}/*" [$inst getName]]} {
        gui::highlight_inst [$inst getName] $colour
      }
    }
  }
  # spare cells on request (LAYOUT_SPARES=1)
  if {[info exists ::env(LAYOUT_SPARES)] && $::env(LAYOUT_SPARES)} {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match spare_* [$inst getName]]} {
        gui::highlight_inst [$inst getName] 4
      }
    }
  }
  # spare cells that an ECO uses, from its list (LAYOUT_USED_SPARES=file, the name after the ECO last on a line)
  if {[info exists ::env(LAYOUT_USED_SPARES)] && $::env(LAYOUT_USED_SPARES) ne ""} {
    set stream [open $::env(LAYOUT_USED_SPARES)]
    foreach line [split [string trim [read $stream]] "\n"] {
      set name [lindex [regexp -all -inline {\S+} $line] end]
      set inst [[ord::get_db_block] findInst $name]
      if {$inst eq "NULL"} {
        error "layout_image: no instance $name"
      }
      gui::highlight_inst [$inst getName] 5
    }
    close $stream
  }
  set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
  save_image -resolution [expr {$height / 600.0}] $::env(LAYOUT_PNG)
}

if {[gui::enabled]} { draw } else { gui::show "draw" false }
