include = "signoff/oxeye_lsr.limits.toml"
design = "design.json"

# clk_full and clk_half come from one PLL, edge-aligned.
related_clocks = [["clk_full", "clk_half"]]

# Pin drivers and loads, and the tester's budgets while shifting
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "scan_in*"
modes = ["full", "half"]
input_pct = [0, 50]

[files]
synth = "build/flow/results/asap7/oxeye_lsr/base/1_2_yosys.v"
odb = "build/flow/results/asap7/oxeye_lsr/base/6_final.odb"
gds = "build/flow/results/asap7/oxeye_lsr/base/6_final.gds"

[[mode]]
name = "full"
sdc = ["constraints/oxeye_lsr_full.sdc"]

[[mode]]
name = "half"
sdc = ["constraints/oxeye_lsr_half.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/oxeye_lsr_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are built after synthesis, and the clock gates that synthesis draws out get test_mode on their test enable then"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between scan flops of different clock trees"

# Resets in test mode: the synchronizers are bypassed from the ports, which the tester drives.
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_rx*_n", "hresetn"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers, so each reset port drives its flops directly under scan_clk"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_rx*_n", "hresetn"]
modes = ["full", "half"]
reason = "each reset is asserted asynchronously into its own reset synchronizer and released on its domain's clock"

[[crossing]]
scheme = "synchroniser"
from = ["clk_sel_half"]
reason = "an outside pin; the clock switch takes it through two flops on each source clock"

[[crossing]]
scheme = "synchroniser"
from = ["*wr_gray*"]
reason = "Gray-coded write pointer of each elastic buffer, one bit changing per write, into a two-flop synchronizer on the core clock"

[[crossing]]
scheme = "qualified"
from = ["*mem*"]
reason = "elastic buffer words, written on the receive clock and read by a core-side select that follows the synchronized Gray pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave*toggle*", "u_regfile*toggle*"]
reason = "AHB request and acknowledge toggles, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave*", "u_regfile*"]
reason = "AHB request and response words, held stable from before a toggle is sent until its acknowledge returns"
