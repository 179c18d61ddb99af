# Shift constraints on a placed database: test_mode held at 1 on its loads
#
# OpenSTA passes no edge through a clock gate whose SE is held at 1, which would leave every gated register
# untimed in shift. So test_mode is held at 1 on each of its loads through its buffer tree, except the clock
# gates' SE pins, which are left free. scan_en stays free, as in the shift SDC, so that capture is timed and
# repaired too. Sourced after the shift SDC is read.

proc shift_case_on_loads {} {
  set block [ord::get_db_block]
  foreach port {test_mode} {
    unset_case_analysis [get_ports $port]
    set held 0
    set pending [list [[$block findBTerm $port] getNet]]
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
          lappend pending [[$inst findITerm Y] getNet]
        } elseif {![string match ICG* $master]} {
          set_case_analysis 1 [get_pins "[$inst getName]/[[$term getMTerm] getName]"]
          incr held
        }
      }
    }
    puts "Shift: $port held at 1 on $held pins"
  }
}
