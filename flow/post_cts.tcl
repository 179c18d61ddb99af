# After the tree

# SRAMs onto the register tree
# Each SRAM clock pin joins the tree two levels above the leaf nearest to it, below its former net. The SRAMs
# then clock about two buffers ahead of their flops, which covers part of their 50 ps input hold. Their inputs
# come straight from flops, so the setup they give up is spare.
set sram_levels 2
set block [ord::get_db_block]
foreach entry $::sram_clock_pins {
  lassign $entry name root
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y

  set best ""
  set best_distance inf
  set pending [list [$block findNet $root]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} {
        continue
      }
      set master [[[$sink getInst] getMaster] getName]
      if {[string match BUF* $master]} {
        set next [[$sink getInst] findITerm Y]
        if {[$next getNet] ne "NULL"} {
          lappend pending [$next getNet]
        }
      } elseif {[string match SDF* $master] || [string match DFF* $master]} {
        incr registers
      }
    }
    if {$registers == 0} {
      continue
    }
    set driver [$net getFirstOutput]
    lassign [$driver getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register leaf below $root for $name"
  }
  set leaf [$best getName]
  for {set level 0} {$level < $sram_levels} {incr level} {
    set upper [[[[$best getFirstOutput] getInst] findITerm A] getNet]
    if {[$upper getName] eq $root} {
      break
    }
    set best $upper
  }
  $pin connect $best
  puts "SRAM $name clock on [$best getName], above $leaf [format %.1f [expr {$best_distance / double([$block getDbUnitsPerMicron])}]] um away"
}
estimate_parasitics -placement

# Port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(OXEYE_SDC)

repair_timing_helper
detailed_placement
