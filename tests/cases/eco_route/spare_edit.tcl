# Test edit on spare island link1_2 of release 1.3's final database
#   SPARE_EDIT_IN=6_final.odb SPARE_EDIT_OUT=edited.odb SPARE_EDIT_NETS=changed.txt \
#     openroad -exit -no_splash -threads 6 tests/cases/eco_route/spare_edit.tcl

proc edit_fail {message} {
  puts "SPARE EDIT FAIL $message"
  exit 1
}

foreach name {SPARE_EDIT_IN SPARE_EDIT_OUT SPARE_EDIT_NETS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    edit_fail "$name is not set"
  }
}
read_db $::env(SPARE_EDIT_IN)
set block [ord::get_db_block]

proc find_term {name} {
  set term [$::block findITerm $name]
  if {$term eq "NULL"} {
    edit_fail "no pin $name"
  }
  return $term
}

# A buffer takes u_link0/u_eb/_0253_, a logic net 1 um east of the island with wires on M2 and M3 only. The
# buffer drives a NAND2, whose other input stays tied low, and the NAND2 drives an inverter with its output open.
set island link1_2
set tie [$block findNet spare_${island}_low]
set logic [$block findNet u_link0/u_eb/_0253_]
if {$tie eq "NULL" || $logic eq "NULL"} {
  edit_fail "no net spare_${island}_low or u_link0/u_eb/_0253_"
}
set buffer_input [find_term spare_${island}_buf0/A]
set nand_input [find_term spare_${island}_nand0/A]
set inverter_input [find_term spare_${island}_inv0/A]
foreach term [list $buffer_input $nand_input $inverter_input] {
  if {[$term getNet] ne $tie} {
    edit_fail "[$term getName] is not on the tie net"
  }
}

# OpenROAD refuses to disconnect a pin of a dont_touch net, so the tie net and the used cells are opened for
# the edit and kept again afterwards.
set used {}
foreach term [list $buffer_input $nand_input $inverter_input] {
  lappend used [$term getInst]
}
$tie setDoNotTouch 0
foreach inst $used {
  $inst setDoNotTouch 0
}

$buffer_input disconnect
$buffer_input connect $logic

set buffer_out [odb::dbNet_create $block eco_test_buffer_out]
[find_term spare_${island}_buf0/Y] connect $buffer_out
$nand_input disconnect
$nand_input connect $buffer_out

set nand_out [odb::dbNet_create $block eco_test_nand_out]
[find_term spare_${island}_nand0/Y] connect $nand_out
$inverter_input disconnect
$inverter_input connect $nand_out

$tie setDoNotTouch 1
foreach inst $used {
  $inst setDoNotTouch 1
}

# The tie net loses three pins, so its stubs to them must go: it is a changed net like the three others.
set changed [list [$logic getName] [$tie getName] [$buffer_out getName] [$nand_out getName]]
set stream [open $::env(SPARE_EDIT_NETS) w]
puts $stream [join $changed "\n"]
close $stream
write_db $::env(SPARE_EDIT_OUT)
puts "SPARE EDIT [llength $changed] changed nets: [join $changed {, }]"
