# Liberty files of one corner: the three Vt flavours of the kit's cells and the SRAMs. The calling script
# defines fail, and PLATFORM_DIR is set.

proc corner_libraries {corner} {
  if {$corner ni {slow fast}} {
    fail "corner '$corner' is neither slow nor fast"
  }
  set process [dict get {slow SS fast FF} $corner]
  set libraries {}
  foreach vt {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      set found [glob -nocomplain $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_${date}.lib*]
      if {[llength $found] != 1} {
        fail "expected one $group $vt $process library, found [llength $found]"
      }
      lappend libraries [lindex $found 0]
    }
  }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
    lappend libraries $::env(PLATFORM_DIR)/lib/NLDM/$macro.lib
  }
  return $libraries
}
