# Scan flops: every DFFHQN and DFFLQN becomes its SDFH or SDFL twin with SE on scan_en.
# Until scan_stitch.tcl builds the chains, SI shares the D net, so either select gives the same data.

set block [ord::get_db_block]
set db [ord::get_db]

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_swap.tcl: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

set scan_enable [port_net scan_en]
set test_mode [port_net test_mode]

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFF([HL])QNx\d+_ASAP7_75t_(\w+)$} [$master getName] -> edge flavour]} continue
  set twin [$db findMaster SDF${edge}x1_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
  }
  [$flop findITerm SI] connect [dict get $nets D]
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}

# Clock gates that synthesis drew out have SE tied low; test mode opens them.
# Gates named in the RTL (u_*) keep their own connection.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[regexp {(^|\W)u_\w+$} [$inst getName]]} continue
  set enable [$inst findITerm SE]
  set net [$enable getNet]
  if {$net eq "NULL" || $net eq $test_mode} continue
  set tie [$net getFirstOutput]
  if {$tie eq "NULL" || ![string match TIELO* [[[$tie getInst] getMaster] getName]]} continue
  $enable disconnect
  $enable connect $test_mode
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy [$tie getInst]
    odb::dbNet_destroy $net
  }
  incr gates
}

set left {}
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} { lappend left "[$inst getName] ([[$inst getMaster] getName])" }
}
puts "Scan: $swapped flops swapped, $gates clock gates on test_mode, [llength $left] flops without a scan twin"
foreach entry $left { puts "  $entry" }
