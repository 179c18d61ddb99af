include = ["signoff/oxeye_lsr.limits.toml", "signoff/oxeye_lsr.common.toml"]
design = "design.json"

[files]
synth = "build/flow/results/asap7/oxeye_lsr/base/1_2_yosys.v"
odb = "build/flow/results/asap7/oxeye_lsr/base/6_final.odb"
gds = "build/flow/results/asap7/oxeye_lsr/base/6_final.gds"
