# Setup timing of a placed database at the slow corner, for run records: worst slack and TNS with and without the
# scan shift paths, and the worst functional endpoints. Run under ORFS's `run` target with PLACE_ODB set.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PLACE_ODB) [file rootname $::env(PLACE_ODB)].sdc
estimate_parasitics -placement

puts "all paths"
report_wns
report_tns

# Scan data inputs are timed here only to show what the shift paths cost; the functional figure leaves them out.
set_false_path -to [get_pins -hierarchical */SI]
puts "functional paths (scan data inputs left out)"
report_wns
report_tns
report_checks -path_delay max -group_path_count 25 -endpoint_path_count 1 -format end -corner slow
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} -digits 1 -corner slow

# Cells by kind, for the size target
set counts [dict create all 0 std 0 macro 0 physical 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  dict incr counts all
  if {[$master isBlock]} {
    dict incr counts macro
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    dict incr counts physical
  } else {
    dict incr counts std
  }
}
puts "placed instances: [dict get $counts all], standard cells [dict get $counts std], macros [dict get $counts macro], taps and endcaps [dict get $counts physical]"
report_design_area
