# After design repair

set_case_analysis 0 [get_ports test_mode]

foreach port {test_mode scan_en} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  puts "$port drives [llength [$net getITerms]] pins after repair"
}
