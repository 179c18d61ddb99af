# Release 1.4 functional change on release 1.3's spare cells (LINKn_CTRL.LOG_HOLD and ID 0x4F4C_5302)
#
# Usage: ECO_START_ODB=6_final.odb ECO_MAPPED_ODB=mapped.odb ECO_WORK=dir \
#   openroad -exit -no_splash -threads 4 flow/eco_map.tcl
# Writes the mapped database, ECO_WORK/changed_nets.txt (every net whose pins changed, to be routed again) and
# ECO_WORK/used_spares.txt (every spare cell that the change uses, with its instance name after the change).
#
# The change touches only connections. No cell is added, removed, moved or resized, and no repair runs. Each spare
# cell named below leaves its island's tie net on the inputs that it uses, and keeps the rest tied. The flops keep
# their scan enable and scan input tied, so they stay out of the chains.
#
# The equivalence check compares every register's next state with the patched RTL's netlist for all register
# values, reachable or not. The register file's decoded registers are one-hot after synthesis (selected[0] is ID,
# selected[6] is LINKn_CTRL, state[2] executes an access), and a decode of our own would differ from synthesis
# where several of their bits are set. So the new logic is taken from the release 1.3 netlist's own terms:
# LOG_HOLD[n] loads in exactly the cycles in which arm[n] loads, which arm[n]'s next state shows, and the read
# of bit 1 joins the read multiplexer where its other terms join.
#
# Every register of the change sits within 45 um of the register file at mid-north, so the logic uses the shared
# island there and the four islands around it, one flop an island:
#
#   island     at (um)        flop arrival SS/FF (ps)   holds
#   shared_0   155.4 122.0    360.0 / 237.7              shared enable, reset, write data, read of bit 1
#   band_3     135.5  97.2    352.5 / 229.2              LOG_HOLD of link 0 (word_valid of link 0 at 130.6 125.3)
#   link1_5    135.2 132.8    366.6 / 243.2              LOG_HOLD of link 1 (word_valid of link 1 at 136.4 123.7),
#                                                        buffer of the enable for the west
#   link2_4    174.9 132.6    348.4 / 226.3              LOG_HOLD of link 2 (word_valid of link 2 at 173.4 119.6),
#                                                        buffer of the enable for the east
#   band_4     173.9  97.2    335.5 / 214.7              LOG_HOLD of link 3 (word_valid of link 3 at 168.4 116.9)
#
# The shortest new paths are each LOG_HOLD flop's own loop (QN through the multiplexer and the reset NOR back to
# D), so hold at FF rests on the flop's clock-to-output, not on the leaves' skew.

proc fail {message} {
  puts "ECO MAP FAIL $message"
  exit 1
}

foreach name {ECO_START_ODB ECO_MAPPED_ODB ECO_WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {![file exists $::env(ECO_START_ODB)]} {
  fail "no start database $::env(ECO_START_ODB)"
}
file mkdir $::env(ECO_WORK)

read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]
set changed_nets {}
set used_spares {}
set renamed {}

# New nets are named eco_*. Any other name must be an existing net, whose brackets the database escapes.
proc net_of {name} {
  if {[string match eco_* $name]} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $::block $name]
      $net setSigType SIGNAL
    }
    return $net
  }
  set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  if {$net eq "NULL"} {
    fail "no net $name"
  }
  return $net
}

proc mark_changed {net} {
  if {[lsearch -exact $::changed_nets [$net getName]] < 0} {
    lappend ::changed_nets [$net getName]
  }
}

# Move one pin to a net. A dont_touch net is opened for the edit and closed again.
proc move_pin {inst_name pin net_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    fail "no instance $inst_name"
  }
  set term [$inst findITerm $pin]
  if {$term eq "NULL"} {
    fail "$inst_name has no pin $pin"
  }
  set new [net_of $net_name]
  set old [$term getNet]
  if {$old ne "NULL"} {
    if {$old eq $new} {
      fail "$inst_name/$pin is already on $net_name"
    }
    set old_touch [$old isDoNotTouch]
    $old setDoNotTouch 0
    $term disconnect
    $old setDoNotTouch $old_touch
    mark_changed $old
  }
  set new_touch [$new isDoNotTouch]
  $new setDoNotTouch 0
  $term connect $new
  $new setDoNotTouch $new_touch
  mark_changed $new
}

# One spare cell: its output net and its inputs' nets. Only tied spares of the named island may be used.
proc spare {island kind output inputs} {
  set name spare_${island}_$kind
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    fail "no spare cell $name"
  }
  set low spare_${island}_low
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getName] eq "CLK" || ![$term isInputSignal]} continue
    if {[$term getNet] ne "NULL" && [[$term getNet] getName] ne $low} {
      fail "$name is not a free spare: [[$term getMTerm] getName] is on [[$term getNet] getName]"
    }
  }
  $inst setDoNotTouch 0
  foreach {pin net} $inputs {
    move_pin $name $pin $net
  }
  set output_pin [expr {[string match flop* $kind] ? "QN" : "Y"}]
  move_pin $name $output_pin $output
  if {![string match flop* $kind]} {
    $inst setDoNotTouch 1
  }
  lappend ::used_spares $name
}

# A used spare flop takes the name that synthesis of the patched RTL gives its register, so that the equivalence
# check pairs the two. Cell, place and clock leaf stay as they are.
proc rename_register {spare name} {
  set inst [$::block findInst $spare]
  if {$inst eq "NULL" || [$::block findInst $name] ne "NULL" || ![$inst rename $name]} {
    fail "cannot rename $spare to $name"
  }
  dict set ::renamed $spare $name
}


# Shared enable, reset and write data
# eco_ctrl_partial = selected[6] & !_2162_
spare shared_0 nor0 eco_ctrl_partial {A u_regfile/_0278_ B u_regfile/_2162_}
spare shared_0 inv0 eco_ctrl_partial_n {A eco_ctrl_partial}
# eco_ctrl_write = selected[6] & !_2162_ & !_2221_, the part of !Y that the four arm registers share
spare shared_0 nor1 eco_ctrl_write {A eco_ctrl_partial_n B u_regfile/_2221_}
# The NOR2x1 would drive all four islands (about 78 um of wire, 293 ps of slew at SS from placement), so it drives
# one buffer for the two western islands and one for the two eastern ones.
spare link1_5 buf0 eco_ctrl_write_west {A eco_ctrl_write}
spare link2_4 buf0 eco_ctrl_write_east {A eco_ctrl_write}
# eco_reset = rst_core, buffered once for the four LOG_HOLD flops
spare shared_0 buf0 eco_reset {A rst_core}
# eco_write_data_n = !access_wdata[1], buffered off the bridge flop's QN
spare shared_0 buf1 eco_write_data_n {A u_ahb_bridge/_139_}

# LOG_HOLD of each link
# arm[n]'s next state is !rst & P & (access_wdata[0] | Y), with P = selected[6] & X | arm[n] and
# Y = !selected[6] | _2162_ | _2221_ | Z, so arm[n] loads in the cycles of P & !Y, and LOG_HOLD[n] loads in the
# same ones. As !Y holds selected[6], P & !Y = (X | arm[n]) & !Y. X, Z and arm[n]'s QN are nets of the register
# file's own cells. The nets of P and of arm[n] itself are not taken: re-routed, their new wires came within the
# corner spacing of neighbours at their drivers, and arm[n] runs out to its link.
# eco_arm<n> = arm[n], from the flop's QN
# eco_hold_path_n<n> = !(X | arm[n]) (the AOI21 with paired inputs is a NOR2)
# eco_hold_select<n> = (X | arm[n]) & !Z
# eco_hold_enable_n<n> = !(P & !Y), eco_hold_enable<n> its inverse
# eco_hold_next_n<n> = eco_hold_enable<n> ? !access_wdata[1] : !log_hold<n>
# eco_hold_next<n> = !rst_core & !eco_hold_next_n<n>, the flop's D
# eco_log_hold_n<n> = the flop's QN, eco_log_hold<n> = log_hold<n>
# eco_event_n<n> = !(|viol_class of link n), eco_event_logged<n> = |viol_class & !log_hold<n>, which takes the
# place of the OR of the classes on the AND gate in front of word_valid (its other input stays the reset)
# Release 1.3 routed an M2 wire of u_regfile/_2104_ across the unused output of link1_5's nand0, which leaves that
# output without access, so link 1's enable takes nand2.
foreach {link island x arm_n z side enable_nand event_gate} {
  0 band_3  u_regfile/_2315_ u_regfile/_0160_ u_regfile/_2317_ west nand0 u_link0/u_log/_572_
  1 link1_5 u_regfile/_2310_ u_regfile/_0161_ u_regfile/_2312_ west nand2 u_link1/u_log/_572_
  2 link2_4 u_regfile/_2308_ u_regfile/_0162_ u_regfile/_2304_ east nand0 u_link2/u_log/_572_
  3 band_4  u_regfile/_2606_ u_regfile/_0025_ u_regfile/_2426_ east nand0 u_link3/u_log/_572_
} {
  set event [[[$block findInst $event_gate] findITerm B] getNet]
  if {$event eq "NULL" || [$event getName] ne "u_link$link/u_log/_289_"} {
    fail "$event_gate/B is not on u_link$link/u_log/_289_"
  }
  spare $island inv0 eco_arm$link [list A $arm_n]
  spare $island aoi0 eco_hold_path_n$link [list A1 $x A2 $x B eco_arm$link]
  spare $island nor0 eco_hold_select$link [list A eco_hold_path_n$link B $z]
  spare $island $enable_nand eco_hold_enable_n$link [list A eco_hold_select$link B eco_ctrl_write_$side]
  spare $island inv1 eco_hold_enable$link [list A eco_hold_enable_n$link]
  spare $island mux0 eco_hold_next_n$link [list A1 eco_hold_enable$link A2 eco_write_data_n \
    B1 eco_hold_enable_n$link B2 eco_log_hold_n$link]
  spare $island nor1 eco_hold_next$link [list A eco_hold_next_n$link B eco_reset]
  spare $island flop0 eco_log_hold_n$link [list D eco_hold_next$link]
  rename_register spare_${island}_flop0 [format {u_regfile/log_hold\[%d\]$_SDFFE_PP0P_} $link]
  spare $island inv2 eco_log_hold$link [list A eco_log_hold_n$link]
  # The NAND with its inputs joined serves as the inverter, since the island's three are in use.
  spare $island nand1 eco_event_n$link [list A u_link$link/u_log/_289_ B u_link$link/u_log/_289_]
  spare $island nor2 eco_event_logged$link [list A eco_event_n$link B eco_log_hold$link]
  move_pin $event_gate B eco_event_logged$link
}

# Read of LOG_HOLD and ID at bit 1
# eco_link0_selected = (link == 0), from the register file's !(link == 0)
spare shared_0 inv1 eco_link0_selected {A u_regfile/_2172_}
# eco_hold_read_12 = log_hold1 & link == 1 | log_hold2 & link == 2
spare shared_0 mux0 eco_hold_read_12 {A1 eco_log_hold1 A2 u_regfile/_2193_ B1 eco_log_hold2 B2 u_regfile/_2187_}
# eco_hold_read_30 = log_hold3 & link == 3 | log_hold0 & link == 0
spare shared_0 mux1 eco_hold_read_30 {A1 eco_log_hold3 A2 u_regfile/_2605_ B1 eco_log_hold0 B2 eco_link0_selected}
# eco_hold_read_n = !log_hold[link]
spare shared_0 nor2 eco_hold_read_n {A eco_hold_read_12 B eco_hold_read_30}
# eco_bit1_set = selected[0] | selected[6] & log_hold[link], the new terms of read_value[1]
spare shared_0 oai0 eco_bit1_set {A1 u_regfile/_0278_ A2 eco_hold_read_n B u_regfile/_0284_}
# access_rdata[1] loads read_value[1] through AO221 _4478_ as net8220 & _2057_, where net8220 is the load of a
# register read and _2057_ the OR of read_value[1]'s terms, so the new terms join that OR:
# eco_bit1_value = _2057_ | eco_bit1_set (the AOI22 with paired inputs is a NOR2)
spare shared_0 aoi1 eco_bit1_value_n {A1 u_regfile/_2057_ A2 u_regfile/_2057_ B1 eco_bit1_set B2 eco_bit1_set}
spare shared_0 inv2 eco_bit1_value {A eco_bit1_value_n}
move_pin u_regfile/_4478_ A2 eco_bit1_value

# ID at bit 0
# read_value[0] has selected[0] as one of the negated selects of AND4 _4523_, whose product drops the registers
# that read a constant 1 at bit 0. Its B input moves from !selected[0] (net9488) to the net on its A input
# (!selected[8]), which takes ID out of that product and changes nothing else.
move_pin u_regfile/_4523_ B u_regfile/_0277_

# Results
set stream [open $::env(ECO_WORK)/changed_nets.txt w]
puts $stream [join [lsort $changed_nets] "\n"]
close $stream
set stream [open $::env(ECO_WORK)/used_spares.txt w]
foreach name [lsort $used_spares] {
  puts $stream "$name [expr {[dict exists $renamed $name] ? [dict get $renamed $name] : $name}]"
}
close $stream
write_db $::env(ECO_MAPPED_ODB)
puts "ECO map: [llength $used_spares] spare cells used, [llength $changed_nets] nets changed"
puts "ECO MAP PASS"
