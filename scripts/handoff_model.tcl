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

# Clock tree paths
# write_timing_model gives the idle core clock the core tree's latency, because data paths of that clock pass its
# stopped gate and reach the core's clock pins. The paths are timed again here at every register and SRAM clock
# pin from the clock paths alone, whose tags read "clock prop", and the models take these values.
set port_clock {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set port_clock [get_full_name $source] [get_name $clock]
  }
}
set sinks [concat [all_registers -clock_pins] \
  [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ fakeram*" *] -filter "name == clk"]]

# The path iterator only reads arrivals, so a search runs first.
find_timing_paths -path_delay min_max
set latency {}
foreach pin $sinks {
  set vertex [lindex [[sta::find_pin [get_full_name $pin]] vertices] 0]
  foreach edge {rise fall} {
    foreach bound {min max} {
      set paths [$vertex path_iterator $edge $bound]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![string match "*(clock prop)*" [$path tag]]} continue
        set start [$path start_path]
        set source [get_full_name [$start pin]]
        if {![dict exists $port_clock $source]} {
          fail "clock path to [get_full_name $pin] starts at $source, which is not a clock port"
        }
        set value [expr {([$path arrival] - [$start arrival]) * 1e12}]
        set key [list [dict get $port_clock $source] [$start edge] $edge $bound]
        if {![dict exists $latency $key] || ($bound eq "min" && $value < [dict get $latency $key])
            || ($bound eq "max" && $value > [dict get $latency $key])} {
          dict set latency $key $value
        }
      }
      $paths finish
    }
  }
}
set tree $out/model/${library}_clock_tree.txt
set result [open $tree w]
puts $result "# clock port source_edge end_edge bound latency (ps), by scripts/handoff_model.tcl"
foreach key [lsort [dict keys $latency]] {
  lassign $key name source edge bound
  set port [get_full_name [get_property [get_clocks $name] sources]]
  puts $result [format "%s %s %s %s %s %.4f" $name $port [dict get {^ rise v fall} $source] $edge $bound \
    [dict get $latency $key]]
}
close $result
set timed_clocks [lsort -unique [lmap key [dict keys $latency] {lindex $key 0}]]
puts "HANDOFF MODEL $library: clock tree paths of [llength $timed_clocks] clocks at [llength $sinks] clock pins"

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

proc port_arrival {name edge bound} {
  set vertex [lindex [[sta::find_pin $name] vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex $edge $bound]
  if {$path eq "NULL"} {
    fail "no $bound arrival at output $name ($edge)"
  }
  return [expr {[$path arrival] * 1e12}]
}

# A port load that changes after the net's parasitics were reduced is not seen, so the SPEF is read again after
# the loads of each pass are set. Pass 0 has no load on any port, and pass i puts point i of each table there.
set table_size [tcl::mathfunc::max {*}[lmap {name entry} $outputs {llength [lindex $entry 1]}]]
set timing $out/model/${library}_outputs.txt
set result [open $timing w]
puts $result "# port pass load(fF), latest arrival_rise arrival_fall slew_rise slew_fall, then the earliest (ps),\
  by scripts/handoff_model.tcl"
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
  find_timing_paths -to [all_outputs] -unconstrained -path_delay min_max
  foreach {name load} $measured {
    set port [get_ports $name]
    set line [format "%s %d %.4f" $name $pass $load]
    foreach bound {max min} {
      append line [format " %.4f %.4f %.4f %.4f" [port_arrival $name rise $bound] [port_arrival $name fall $bound] \
        [get_property $port slew_${bound}_rise] [get_property $port slew_${bound}_fall]]
    }
    puts $result $line
  }
}
close $result
puts "HANDOFF MODEL $library: [dict size $outputs] outputs timed at [expr {$table_size + 1}] loads"
