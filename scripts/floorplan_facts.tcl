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

# Spare cells: dont_touch, and the master that drives each input pin
set entries {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set drivers {}
  foreach term [$inst getITerms] {
    if {![$term isInputSignal]} continue
    set net [$term getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    set source [expr {$driver eq "NULL" ? "null" : [quote [[[$driver getInst] getMaster] getName]]}]
    lappend drivers "\[[quote [[$term getMTerm] getName]], $source\]"
  }
  set dont_touch [expr {[$inst isDoNotTouch] ? "true" : "false"}]
  lappend entries "\{\"name\": [quote [$inst getName]], \"dont_touch\": $dont_touch, \"inputs\": \[[join $drivers ", "]\]\}"
}
puts $json "\"spares\": \[\n[join $entries ",\n"]\n\]"
puts $json "\}"
close $json
