# Instances per master of a database, for check_slvt_share.py

if {![info exists ::env(MASTERS_ODB)] || ![file exists $::env(MASTERS_ODB)]} {
  puts "cell_masters: no database given in MASTERS_ODB"
  exit 1
}
read_db $::env(MASTERS_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "cell_masters: $::env(MASTERS_ODB) holds no block"
  exit 1
}

set counts [dict create]
set total 0
foreach inst [$block getInsts] {
  dict incr counts [[$inst getMaster] getName]
  incr total
}
dict for {master number} $counts {
  puts "MASTER $master $number"
}
puts "MASTERS END $total"
