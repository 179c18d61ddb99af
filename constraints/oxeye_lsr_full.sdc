# Oxeye-LSR, FULL mode: the core runs on clk_full (ps, fF)

set mode full
set core_source clk_full
set core_period 941.176
set rx_period 941.176

set constraints [expr {[info exists ::env(PROJECT_ROOT)] ? "$::env(PROJECT_ROOT)/constraints" : "constraints"}]
source $constraints/oxeye_lsr_functional.tcl
