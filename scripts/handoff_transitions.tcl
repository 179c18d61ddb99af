# Transition at every input port under the hand-off drivers at one corner, for writing the Liberty models
#
#   HANDOFF_ODB=.../6_final.odb HANDOFF_CORNER=slow HANDOFF_OUT=build/handoff \
#     openroad -exit -no_splash -threads 2 scripts/handoff_transitions.tcl

proc fail {message} {
  puts "HANDOFF FAIL transitions: $message"
  exit 1
}

set handoff_variables {HANDOFF_ODB HANDOFF_CORNER HANDOFF_OUT}
source [file join [file dirname [info script]] handoff_common.tcl]
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)
if {[catch {dict get {slow ss fast ff} $corner} process]} {
  fail "corner '$corner' is neither slow nor fast"
}

if {[catch {
  foreach library [corner_libraries $corner] {
    read_liberty $library
  }
  read_db [need $::env(HANDOFF_ODB)]
  read_spef [need $out/spef/oxeye_lsr_$corner.spef]
} message]} {
  fail "reading the design at $corner: $message"
}
set drivers $out/lib/oxeye_lsr_drivers.sdc
read_constraints $drivers

# The models take each port's transition but not the driver's delay, which belongs to the top level.
set transitions $out/lib/oxeye_lsr_${process}_transitions.sdc
set output [open $transitions w]
puts $output "# Input transitions (ps) under [file tail $drivers] at $corner, written by scripts/handoff_transitions.tcl"
set count 0
foreach port [lsort [lmap input [all_inputs] {get_full_name $input}]] {
  foreach edge {rise fall} {
    set slew [get_property [get_ports $port] slew_max_$edge]
    if {![string is double -strict $slew] || $slew <= 0 || $slew > 1e4} {
      fail "transition of $port ($edge) is not a number: $slew"
    }
    puts $output [format "set_input_transition -%s %.3f \[get_ports {%s}\]" $edge $slew $port]
  }
  incr count
}
close $output
puts "HANDOFF TRANSITIONS $corner: $count ports"

# Pi model of each input's net
# A Liberty pin holds one lumped capacitance, while the wire's resistance shields part of the net from the
# driver. The early model gives each input only the near capacitance of the net's pi model, so that hold at the
# top never sees a slower driver than the netlist does.
set ports $out/model/oxeye_lsr_${process}_ports.txt
file mkdir [file dirname $ports]
set output [open $ports w]
puts $output "# port near_capacitance(fF) resistance(ohm) far_capacitance(fF) at $corner,\
  by scripts/handoff_transitions.tcl"
set unread 0
foreach port [lsort [lmap input [all_inputs] {get_full_name $input}]] {
  set net [get_nets -quiet $port]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
    puts $output "$port 0.0000 0.00 0.0000"
    incr unread
    continue
  }
  set near ""
  set far ""
  set resistance ""
  foreach edge {rise fall} {
    set model [sta::find_pi_elmore [sta::find_pin $port] $edge max]
    if {[llength $model] != 3} {
      fail "no pi model of input $port ($edge)"
    }
    lassign $model edge_near edge_resistance edge_far
    if {$near eq "" || $edge_near < $near} {
      set near $edge_near
    }
    if {$far eq "" || $edge_far > $far} {
      set far $edge_far
      set resistance $edge_resistance
    }
  }
  puts $output [format "%s %.4f %.2f %.4f" $port [expr {$near * 1e15}] $resistance [expr {$far * 1e15}]]
}
close $output
puts "HANDOFF TRANSITIONS $corner: pi models of [expr {$count - $unread}] inputs, $unread inputs without a load"
