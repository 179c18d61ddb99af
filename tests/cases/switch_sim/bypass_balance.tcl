# The balancing gate is bypassed in memory after the database is read. u_restore then takes combined_n straight
# from u_combine, and the rise and fall difference of u_gate_full is no longer cancelled.

set block [ord::get_db_block]
set gate [$block findInst u_clock_switch/u_gate_balance/u_icg]
set restore_input [$block findITerm u_clock_switch/u_restore/A]
if {$gate eq "NULL" || $restore_input eq "NULL"} {
  puts "SWITCH DCD FAIL the balancing gate or u_restore is not in the database"
  exit 1
}

set combined_n [[$gate findITerm CLK] getNet]
$restore_input disconnect
$restore_input connect $combined_n
odb::dbInst_destroy $gate
puts "Edit: balancing gate removed, u_restore/A on [$combined_n getName]"
