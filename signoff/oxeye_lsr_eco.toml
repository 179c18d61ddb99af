# Release 1.4, the metal-only change of release 1.3 for the specification, section "Release 1.4: log hold".
# Its sources are the patched copy that make eco-src writes, and its database is the ECO's (flow/eco.mk).
include = ["signoff/oxeye_lsr.limits.toml", "signoff/oxeye_lsr.common.toml"]
design = "build/eco/src/design.json"

[files]
synth = "build/eco/flow/results/asap7/oxeye_lsr/base/1_2_yosys.v"
odb = "build/eco/flow/results/asap7/oxeye_lsr/base/6_final.odb"
gds = "build/eco/flow/results/asap7/oxeye_lsr/base/6_final.gds"

# The start is release 1.3's final database as its tape-out reference shows it. Only M1 to M5 and V1 to V4 may
# change.
[frozen]
start = "build/flow/results/asap7/oxeye_lsr/base/6_final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8", "V9"]
except = ["spare_band_3_flop0", "spare_band_4_flop0", "spare_link1_5_flop0", "spare_link2_4_flop0", "u_regfile.log_hold*"]
reason = "the four spare flops that hold LOG_HOLD take the names that synthesis of the patched RTL gives those registers, so that the equivalence check pairs them; each keeps its cell, place and clock leaf, so the clock tree lists it once under each name"

# The frozen check counts cells by name, so the four renamed spare flops count as four removed and four added,
# although no cell is added, removed or moved (base_layers holds every cell's master and place).
[[goal]]
figure = "cells_added"
max = 4

[[goal]]
figure = "cells_removed"
max = 4

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The change's own nets: the 92 of flow/eco_map.tcl's changed_nets.txt, routed again and no other.
[[goal]]
figure = "nets_rerouted"
min = 92
max = 92
