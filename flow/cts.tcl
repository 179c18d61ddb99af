# Before the tree

# SRAM clock pins off the core net
# The builder would give the SRAMs a macro tree of their own, clocked well apart from the registers. Each pin
# is hung on the register tree in post_cts.tcl.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "SRAM [$inst getName] has no clock net"
  }
  lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
  $pin disconnect
}
puts "Disconnected [llength $::sram_clock_pins] SRAM clock pins"
