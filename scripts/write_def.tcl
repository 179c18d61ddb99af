# DEF of a database: DEF_ODB=x.odb DEF_OUT=x.def openroad -exit -no_splash scripts/write_def.tcl
foreach name {DEF_ODB DEF_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "WRITE DEF FAIL $name is not set"
    exit 1
  }
}
read_db $::env(DEF_ODB)
write_def $::env(DEF_OUT)
