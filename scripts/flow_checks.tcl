# Checks on the placed design in the flow's own session: endpoints, macros and supplies.
# Run by 'make flow-ci' through ORFS's run target; flow_health.py reads the log.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(OXEYE_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [[[ord::get_db] getTech] getManufacturingGrid]

proc verdict {name failures} {
  if {$failures == 0} {
    puts "FLOW CHECK PASS $name"
  } else {
    puts "FLOW CHECK FAIL $name: $failures"
  }
}

# Unconstrained endpoints and unclocked registers, read from the log by flow_health.py
puts "FLOW CHECK SETUP BEGIN"
check_setup -verbose
puts "FLOW CHECK SETUP END"

# Macros: placed and fixed, on the grid, inside the core, clear of each other
set failures 0
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { puts "  macro $name is [$inst getPlacementStatus]"; incr failures }
  if {[$box xMin] % $grid || [$box yMin] % $grid} { puts "  macro $name is off the manufacturing grid"; incr failures }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "  macro $name lies outside the core"; incr failures
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "  macro $name overlaps [$other getName]"; incr failures
    }
  }
  lappend macros $inst
}
if {[llength $macros] != 16} { puts "  [llength $macros] macros, expected 16"; incr failures }
verdict macros $failures

# Legal placement of every instance
if {[catch {check_placement -verbose} message]} {
  puts "  $message"
  verdict placement 1
} else {
  verdict placement 0
}

# Supplies: every supply pin on a net, and each supply net joined up
set failures 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      if {$failures < 10} { puts "  [$inst getName]/[[$iterm getMTerm] getName] has no supply net" }
      incr failures
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "  $net: $message"
    incr failures
  }
}
verdict supplies $failures

puts "FLOW CHECKS DONE"
