# Port timing of the hand-off netlist or of its Liberty model, for the sampled ports of one mode at one corner
#
#   HANDOFF_SIDE=netlist|model HANDOFF_MODE=full HANDOFF_CORNER=slow HANDOFF_OUT=build/handoff \
#     HANDOFF_CHECK=build/handoff/check openroad -exit -no_splash -threads 2 scripts/handoff_timing.tcl
# HANDOFF_LIB and HANDOFF_EARLY_LIB replace the hand-off's late and early model (tests/cases/handoff). Each
# sampled port gets a zero port delay on its clock, and the session writes the worst setup and hold slack of its
# paths on that clock.

proc fail {message} {
  puts "HANDOFF FAIL timing: $message"
  exit 1
}

set handoff_variables {HANDOFF_SIDE HANDOFF_MODE HANDOFF_CORNER HANDOFF_OUT HANDOFF_CHECK}
source [file join [file dirname [info script]] handoff_common.tcl]
set side $::env(HANDOFF_SIDE)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)
set check $::env(HANDOFF_CHECK)
if {$side ni {netlist model}} {
  fail "side '$side' is neither netlist nor model"
}
if {[catch {dict get {slow ss fast ff} $corner} process]} {
  fail "corner '$corner' is neither slow nor fast"
}
set samples [need $check/samples_$mode.txt]

# Design at one corner
# The netlist side reads the flat netlist with its SPEF and the model constraints. The model side reads the
# block's LEF and Liberty model under a wrapper, with the commands of the same file that refer to ports.
if {[catch {
  if {$side eq "netlist"} {
    read_netlist $corner $out/verilog/oxeye_lsr.v
    read_spef [need $out/spef/oxeye_lsr_$corner.spef]
  } else {
    set model $out/lib/oxeye_lsr_${mode}_$process.lib
    if {[info exists ::env(HANDOFF_LIB)] && $::env(HANDOFF_LIB) ne ""} {
      set model $::env(HANDOFF_LIB)
    }
    set early_model $out/lib/oxeye_lsr_${mode}_${process}_early.lib
    if {[info exists ::env(HANDOFF_EARLY_LIB)] && $::env(HANDOFF_EARLY_LIB) ne ""} {
      set early_model $::env(HANDOFF_EARLY_LIB)
    }
    read_lef [need $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef]
    read_lef [need $out/lef/oxeye_lsr.lef]
    foreach library [corner_libraries $corner] {
      read_liberty $library
    }

    # The late model times setup and the early one hold, as a chip-level session reads them.
    read_liberty -max [need $model]
    read_liberty -min [need $early_model]
    read_verilog [need $check/wrapper.v]
    link_design oxeye_lsr_top
  }
} message]} {
  fail "reading the $side at $corner: $message"
}
if {$side eq "netlist"} {
  read_constraints $out/lib/oxeye_lsr_${mode}_model.sdc
} else {
  read_constraints $check/wrapper_$mode.sdc
}
read_constraints $out/lib/oxeye_lsr_${process}_transitions.sdc

# Every driver with a load must have parasitics, or the comparison would rest on wire guesses. Drivers without
# a load are left out (clock tree dummy loads, unread ports).
if {$side eq "netlist"} {
  report_parasitic_annotation -report_unannotated > $check/annotation_${mode}_$corner.txt
  set source [open $check/annotation_${mode}_$corner.txt]
  set unannotated 0
  set loaded 0
  foreach line [split [read $source] \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
      incr unannotated $count
      continue
    }
    set name [string trim $line]
    if {$name eq ""} continue
    if {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } elseif {[get_pins -quiet $name] ne ""} {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    } else {
      fail "unannotated driver $name is neither a port nor a pin"
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      puts "HANDOFF unannotated driver with loads: $name"
      incr loaded
    }
  }
  close $source
  if {$loaded} {
    fail "$loaded drivers with loads have no parasitics"
  }
  puts "HANDOFF parasitics: $unannotated drivers without parasitics, none of them with a load"
}

# Port delays of the samples
set source [open $samples]
set ports {}
foreach line [split [read $source] \n] {
  if {[string trim $line] eq "" || [string match "#*" $line]} continue
  if {[llength $line] != 3 || [lindex $line 0] ni {input output}} {
    fail "unparsed line in $samples: $line"
  }
  lassign $line direction name clock
  set port [get_ports -quiet $name]
  if {$port eq ""} {
    fail "port $name of the samples is not in the $side"
  }
  if {[get_clocks -quiet $clock] eq ""} {
    fail "clock $clock of the samples is not defined on the $side"
  }
  if {$direction eq "input"} {
    set_input_delay 0 -clock $clock $port
  } else {
    set_output_delay 0 -clock $clock $port
  }
  lappend ports [list $direction $name $clock]
}
close $source
if {[llength $ports] == 0} {
  fail "no samples in $samples"
}

# Worst slack of each sample on its own clock, or none
proc measure {result context ports} {
  foreach sample $ports {
    lassign $sample direction name clock
    foreach {check delay} {setup max hold min} {
      if {$direction eq "input"} {
        set ends [find_timing_paths -from [get_ports $name] -to [get_clocks $clock] -path_delay $delay]
      } else {
        set ends [find_timing_paths -from [get_clocks $clock] -to [get_ports $name] -path_delay $delay]
      }
      if {[llength $ends] == 0} {
        puts $result "$context $direction $name $clock $check none"
        continue
      }
      set slack [get_property [lindex $ends 0] slack]
      if {![string is double -strict $slack]} {
        fail "slack of $name ($check) is not a number: $slack"
      }
      puts $result [format "%s %s %s %s %s %.3f" $context $direction $name $clock $check $slack]
    }
  }
}

# First with the transitions under which the model was written, then with the drivers that gave them. A driver
# cannot be removed again in a session, so the order is fixed.
set result [open $check/${side}_${mode}_$corner.txt w]
puts $result "# $side $mode $corner"
measure $result transitions $ports
read_constraints $out/lib/oxeye_lsr_drivers.sdc
measure $result drivers $ports
close $result
puts "HANDOFF TIMING $side $mode $corner: [llength $ports] ports"
