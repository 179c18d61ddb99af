# Netlist and extracted parasitics of the ECO's routed database, as the flow's final report writes them
#
# Usage: ECO_VIEWS_ODB=6_final.odb ECO_VIEWS_OUT=dir/6_final openroad -exit -no_splash -threads 4 flow/eco_views.tcl

proc fail {message} {
  puts "ECO VIEWS FAIL $message"
  exit 1
}

foreach name {ECO_VIEWS_ODB ECO_VIEWS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {![file exists $::env(ECO_VIEWS_ODB)]} {
  fail "no database $::env(ECO_VIEWS_ODB)"
}
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set rules $flow_home/platforms/asap7/rcx_patterns.rules
if {![file exists $rules]} {
  fail "no extraction rules $rules"
}

set ::env(PLATFORM_DIR) $flow_home/platforms/asap7
set root [file normalize [file join [file dirname [info script]] ..]]
source $root/scripts/corner_libraries.tcl
foreach library [corner_libraries slow] {
  read_liberty $library
}
read_db $::env(ECO_VIEWS_ODB)

# Physical-only cells are left out of the netlist by the rule of the flow's final report: a physical master type,
# or neither a Liberty cell nor a signal pin.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    set type [$master getType]
    if {$type in {COVER COVER_BUMP RING PAD_SPACER CORE_FEEDTHROUGH CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} ||
        [string match ENDCAP* $type] ||
        (![llength [get_lib_cells -quiet */[$master getName]]] && !$signal)} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(ECO_VIEWS_OUT).v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $::env(ECO_VIEWS_OUT).spef
puts "ECO VIEWS PASS"
