# Copy of a placed database with a chain of hold buffers ahead of one Gray pointer bit (link 2, bit 1)

foreach name {LENGTHEN_INPUT LENGTHEN_OUTPUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "lengthen_bit: $name is not set"
    exit 1
  }
}
read_db $::env(LENGTHEN_INPUT)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
set sink [$block findInst {u_link2/u_eb/u_wr_gray_sync/stage1\[1\]$_DFF_P_}]
if {$master eq "NULL" || $sink eq "NULL"} {
  puts "lengthen_bit: no HB4xp67 master or no first-stage flop of link 2, bit 1"
  exit 1
}

# Ten buffers add about 1.1 ns at SS. They are placed on the sink flop, so the added delay is the cells' alone.
set data [$sink findITerm D]
set net [$data getNet]
$data disconnect
lassign [$sink getLocation] x y
set stages 10
for {set stage 0} {$stage < $stages} {incr stage} {
  set buffer [odb::dbInst_create $block $master gray_skew_delay$stage]
  set output [odb::dbNet_create $block gray_skew_delay_net$stage]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net $output
}
$data connect $net

write_db $::env(LENGTHEN_OUTPUT)
puts "lengthen_bit: $stages HB4xp67 cells ahead of [$sink getName]/D in $::env(LENGTHEN_OUTPUT)"
