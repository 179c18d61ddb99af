# Liberty timing model of the block for one mode at one corner
#
#   HANDOFF_ODB=.../6_final.odb HANDOFF_MODE=full HANDOFF_CORNER=slow HANDOFF_OUT=build/handoff \
#     openroad -exit -no_splash -threads 2 scripts/handoff_model.tcl

proc fail {message} {
  puts "HANDOFF FAIL model: $message"
  exit 1
}

set handoff_variables {HANDOFF_ODB HANDOFF_MODE HANDOFF_CORNER HANDOFF_OUT}
source [file join [file dirname [info script]] handoff_common.tcl]
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)
if {$mode ni {full half}} {
  fail "mode '$mode' has no timing model"
}
if {[catch {dict get {slow ss fast ff} $corner} process]} {
  fail "corner '$corner' is neither slow nor fast"
}

# Design at one corner
# With a second corner loaded, the fast model would take the slow delays and hide hold misses.
if {[catch {
  foreach library [corner_libraries $corner] {
    read_liberty $library
  }
  read_db [need $::env(HANDOFF_ODB)]
  read_spef [need $out/spef/oxeye_lsr_$corner.spef]
} message]} {
  fail "reading the design at $corner: $message"
}
if {[llength [sta::scenes]] != 1} {
  fail "[llength [sta::scenes]] corners loaded"
}

# Constraints without drivers, and the transitions that the drivers give at this corner
read_constraints $out/lib/oxeye_lsr_${mode}_model.sdc
read_constraints $out/lib/oxeye_lsr_${process}_transitions.sdc

# Propagated clocks put each clock port's insertion delay into the arcs.
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    fail "clock [get_name $clock] is not propagated"
  }
}

set library oxeye_lsr_${mode}_$process
set model $out/model/$library.lib
file mkdir [file dirname $model]
write_timing_model -library_name $library -cell_name oxeye_lsr $model
puts "HANDOFF MODEL $library: [file size $model] bytes"

# Output loads of the model
# write_timing_model makes each output's load table from the last cell's own table, as if the load sat on the
# cell's pin, so the resistance of the wire to the port is left out. Every output is timed again here with each
# load of its table on the port, and scripts/handoff_output_tables.py rewrites the tables from the result.
set source [open $model]
set pin ""
set outputs {}
foreach line [split [read $source] \n] {
  if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> name]} {
    set pin $name
    set direction ""
    set capacitance ""
  } elseif {$pin ne "" && [regexp {^\s*direction : (\w+);} $line -> direction]} {
  } elseif {$pin ne "" && [regexp {^\s*capacitance : (\S+);} $line -> capacitance]} {
  } elseif {$pin ne "" && $direction eq "output" && [regexp {^\s*index_1\("([^"]*)"\)} $line -> axis]} {
    dict set outputs $pin [list $capacitance [lmap value [split $axis ,] {string trim $value}]]
    set pin ""
  }
}
close $source
if {[dict size $outputs] == 0} {
  fail "no output table in $model"
}

proc port_arrival {name edge} {
  set vertex [lindex [[sta::find_pin $name] vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex $edge max]
  if {$path eq "NULL"} {
    fail "no arrival at output $name ($edge)"
  }
  return [expr {[$path arrival] * 1e12}]
}

# A port load that changes after the net's parasitics were reduced is not seen, so the SPEF is read again after
# the loads of each pass are set. Pass 0 has no load on any port, and pass i puts point i of each table there.
set table_size [tcl::mathfunc::max {*}[lmap {name entry} $outputs {llength [lindex $entry 1]}]]
set timing $out/model/${library}_outputs.txt
set result [open $timing w]
puts $result "# port pass load(fF) arrival_rise arrival_fall slew_rise slew_fall (ps), by scripts/handoff_model.tcl"
for {set pass 0} {$pass <= $table_size} {incr pass} {
  set measured {}
  dict for {name entry} $outputs {
    lassign $entry capacitance axis
    set load 0.0
    if {$pass > 0 && $pass <= [llength $axis] && [lindex $axis [expr {$pass - 1}]] > $capacitance} {
      set load [expr {[lindex $axis [expr {$pass - 1}]] - $capacitance}]
    }
    if {$pass == 0 || $load > 0} {
      lappend measured $name $load
    }
    set_load -pin_load $load [get_ports $name]
  }
  read_spef [need $out/spef/oxeye_lsr_$corner.spef]
  find_timing_paths -to [all_outputs] -unconstrained -path_delay max
  foreach {name load} $measured {
    set port [get_ports $name]
    puts $result [format "%s %d %.4f %.4f %.4f %.4f %.4f" $name $pass $load [port_arrival $name rise] \
      [port_arrival $name fall] [get_property $port slew_max_rise] [get_property $port slew_max_fall]]
  }
}
close $result
puts "HANDOFF MODEL $library: [dict size $outputs] outputs timed at [expr {$table_size + 1}] loads"
