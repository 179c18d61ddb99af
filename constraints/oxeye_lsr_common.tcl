# Oxeye-LSR constraint helpers and the environment shared by every mode (ps, fF)

set ::oxeye_constraints [file dirname [file normalize [info script]]]

# Setup uncertainty is 3% of the period, rounded up to 0.01 ps; hold is 8 ps.
proc setup_margin {period} {
  return [expr {ceil($period * 3.0) / 100.0}]
}

proc share {fraction period} {
  return [expr {ceil($fraction * $period * 100.0) / 100.0}]
}

# Output pin of the single kit cell named *u_root under scope, leaving out the names in skip.
proc root_pin {scope {skip {}}} {
  set found {}
  foreach cell [get_cells -quiet ${scope}*u_root] {
    set name [get_full_name $cell]
    set inside 0
    foreach other $skip {
      if {[string match *${other}* $name]} { set inside 1 }
    }
    if {!$inside} { lappend found $cell }
  }
  if {[llength $found] != 1} {
    error "root_pin: expected one u_root cell under $scope, found [llength $found]"
  }
  return [get_pins -of_objects [lindex $found 0] -filter "direction == output"]
}

proc core_root_pin {} {
  return [root_pin u_clock_switch {u_full_mux u_half_mux}]
}

# Output of the clock gate cell named name inside the clock switch
proc switch_gate_pin {name} {
  set found {}
  foreach cell [get_cells -quiet u_clock_switch*${name}*] {
    if {[string match ICG* [get_property $cell ref_name]]} { lappend found $cell }
  }
  if {[llength $found] != 1} {
    error "switch_gate_pin: expected one clock gate $name in u_clock_switch, found [llength $found]"
  }
  return [get_pins -of_objects [lindex $found 0] -filter "direction == output"]
}

# Port groups
set pcs_outputs     [get_ports {pcs_tx*_valid pcs_tx*_flit[*]}]
set fabric_inputs   [get_ports {fab_tx*_valid fab_tx*_flit[*]}]
set fabric_outputs  [get_ports {fab_rx*_valid fab_rx*_flit[*]}]
set ckpt_inputs     [get_ports {ckpt_mark ckpt_rewind_valid ckpt_rewind_epoch[*]}]
set ckpt_outputs    [get_ports {ckpt_viol_valid[*] ckpt_viol_class[*] ckpt_viol_epoch[*] ckpt_replay_busy}]
set ahb_inputs      [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hmastlock ahb_hready ahb_hwdata[*]}]
set ahb_outputs     [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set async_inputs    [get_ports {clk_sel_half rst_core_n rst_rx0_n rst_rx1_n rst_rx2_n rst_rx3_n hresetn}]
