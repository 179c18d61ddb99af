# Oxeye-LSR, HALF mode: the core runs on clk_half (ps, fF)

set mode half
set core_source clk_half
set core_period 1882.352
set rx_period 1882.352

set constraints [expr {[info exists ::env(PROJECT_ROOT)] ? "$::env(PROJECT_ROOT)/constraints" : "constraints"}]
source $constraints/oxeye_lsr_functional.tcl
