# Copy of a built database with four hold buffers ahead of one register's clock pin (link 2's Gray
# synchronizer, bit 1), which must take the shift domain over its skew limit

foreach name {DELAY_INPUT DELAY_OUTPUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "delay_clock_pin: $name is not set"
    exit 1
  }
}
read_db $::env(DELAY_INPUT)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
set sink [$block findInst {u_link2/u_eb/u_wr_gray_sync/stage1\[1\]$_DFF_P_}]
if {$master eq "NULL" || $sink eq "NULL"} {
  puts "delay_clock_pin: no HB4xp67 master or no first-stage flop of link 2, bit 1"
  exit 1
}

# The buffers sit on the flop, so the added delay is the cells' alone.
set clock_pin [$sink findITerm CLK]
set net [$clock_pin getNet]
if {$net eq "NULL"} {
  puts "delay_clock_pin: [$sink getName] has no clock net"
  exit 1
}
$clock_pin disconnect
lassign [$sink getLocation] x y
set stages 4
for {set stage 0} {$stage < $stages} {incr stage} {
  set buffer [odb::dbInst_create $block $master clock_report_delay$stage]
  set output [odb::dbNet_create $block clock_report_delay_net$stage]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net $output
}
$clock_pin connect $net

write_db $::env(DELAY_OUTPUT)
puts "delay_clock_pin: $stages HB4xp67 cells ahead of [$sink getName]/CLK in $::env(DELAY_OUTPUT)"
