# Pin regions by group and edge: PCS under their link column, fabric and scan over it,
# shared ports at mid-north, the pass-through west to east

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set left [expr {double([$core xMin]) / $dbu}]
set bottom [expr {double([$core yMin]) / $dbu}]
set top [expr {double([$core yMax]) / $dbu}]
set column [expr {double([$core xMax] - [$core xMin]) / $dbu / 4}]

# Channel between a column's two macros; the SRAMs are all 16.72 um wide.
set macro_width [expr {double([[[ord::get_db] findMaster fakeram_256x128] getWidth]) / $dbu}]
set clearance [expr {$macro_width + $::env(MACRO_HALO_UM)}]

proc span {from to} {
  return [format "%.3f-%.3f" $from $to]
}

foreach link {0 1 2 3} {
  set west [expr {$left + $link * $column + $clearance}]
  set east [expr {$left + ($link + 1) * $column - $clearance}]
  set first [expr {4 * $link}]
  set last [expr {4 * $link + 3}]

  set south_pins [list rx_clk$link rst_rx${link}_n pcs_rx${link}_valid pcs_rx${link}_flit* pcs_tx${link}_valid pcs_tx${link}_flit*]
  set_io_pin_constraint -pin_names [get_ports $south_pins] -region bottom:[span $west $east]

  set north_pins [list fab_rx${link}_valid fab_rx${link}_flit* fab_tx${link}_valid fab_tx${link}_flit*]
  for {set chain $first} {$chain <= $last} {incr chain} {
    lappend north_pins scan_in\[$chain\] scan_out\[$chain\]
  }
  set_io_pin_constraint -pin_names [get_ports $north_pins] -region top:[span $west $east]
}

# Mid-north, over the two log macros
set middle [expr {$left + 2 * $column}]
set shared_pins {clk_full clk_half clk_sel_half rst_core_n hclk hresetn scan_clk scan_en test_mode ckpt_* ahb_*}
set_io_pin_constraint -pin_names [get_ports $shared_pins] -region top:[span [expr {$middle - $macro_width}] [expr {$middle + $macro_width}]]

# Pass-through
set_io_pin_constraint -pin_names [get_ports pt_in*] -region left:[span $bottom $top]
set_io_pin_constraint -pin_names [get_ports pt_out*] -region right:[span $bottom $top]
