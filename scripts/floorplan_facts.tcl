# Facts of a placed database for check_floorplan.py, written as JSON: outline, macros, pins, cells, spares

set input $::env(FACTS_ODB)
set output $::env(FACTS_JSON)
read_db $input
set block [ord::get_db_block]
set ::dbu [expr {double([$block getDbUnitsPerMicron])}]

proc um {value} {
  return [format %.4f [expr {$value / $::dbu}]]
}

proc quote {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc box {rect} {
  return "\[[um [$rect xMin]], [um [$rect yMin]], [um [$rect xMax]], [um [$rect yMax]]\]"
}

set json [open $output w]
puts $json "\{"
puts $json "\"die\": [box [$block getDieArea]],"
puts $json "\"core\": [box [$block getCoreArea]],"

set entries {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set halo [$inst getHalo]
  set halo_text [expr {$halo eq "NULL" ? "null" : [box $halo]}]
  lappend entries "\{\"name\": [quote [$inst getName]], \"master\": [quote [$master getName]], \"orient\": \"[$inst getOrient]\", \"status\": \"[$inst getPlacementStatus]\", \"box\": [box [$inst getBBox]], \"halo\": $halo_text\}"
}
puts $json "\"macros\": \[\n[join $entries ",\n"]\n\],"

set entries {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set shapes {}
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      lappend shapes "\{\"layer\": \"[[$shape getTechLayer] getName]\", \"box\": [box $shape]\}"
    }
  }
  lappend entries "\{\"name\": [quote [$bterm getName]], \"shapes\": \[[join $shapes ", "]\]\}"
}
puts $json "\"pins\": \[\n[join $entries ",\n"]\n\],"

set entries {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / $::dbu / $::dbu}]
  lappend entries "\[[quote [$inst getName]], [quote [$master getName]], [format %.5f $area], [box [$inst getBBox]]\]"
}
puts $json "\"cells\": \[\n[join $entries ",\n"]\n\],"

# Spare cells: dont_touch, the master and net on each input pin, and the net and load count of each output
# FACTS_SPARES names spare cells that an ECO renamed, which count as spares too.
set renamed [expr {[info exists ::env(FACTS_SPARES)] ? $::env(FACTS_SPARES) : ""}]
set entries {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] && [string map {\\ {}} [$inst getName]] ni $renamed} continue
  set drivers {}
  set outputs {}
  foreach term [$inst getITerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set net [$term getNet]
    set net_name [expr {$net eq "NULL" ? "null" : [quote [$net getName]]}]
    set pin [quote [[$term getMTerm] getName]]
    if {[$term isInputSignal]} {
      set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
      set source [expr {$driver eq "NULL" ? "null" : [quote [[[$driver getInst] getMaster] getName]]}]
      lappend drivers "\[$pin, $source, $net_name\]"
    } elseif {[$term isOutputSignal]} {
      set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      lappend outputs "\[$pin, $net_name, $loads\]"
    }
  }
  set dont_touch [expr {[$inst isDoNotTouch] ? "true" : "false"}]
  lappend entries "\{\"name\": [quote [$inst getName]], \"dont_touch\": $dont_touch, \"inputs\": \[[join $drivers ", "]\], \"outputs\": \[[join $outputs ", "]\]\}"
}
puts $json "\"spares\": \[\n[join $entries ",\n"]\n\],"

# Tie nets of the spare islands
set entries {}
foreach net [$block getNets] {
  if {![string match spare_*_low [$net getName]]} continue
  set dont_touch [expr {[$net isDoNotTouch] ? "true" : "false"}]
  lappend entries "\[[quote [$net getName]], $dont_touch\]"
}
puts $json "\"tie_nets\": \[\n[join $entries ",\n"]\n\]"
puts $json "\}"
close $json
