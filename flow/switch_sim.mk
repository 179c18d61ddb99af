# Clock switch simulation and duty-cycle distortion at SS and FF
#   make -f flow/switch_sim.mk switch-sim [ODB=...] [SPEF=...] [HALF_OFFSET=ps]
#   make -f flow/switch_sim.mk switch-sim-bad [ODB=...]
# clk_half against clk_full at the pins, at both ends of its tolerance and well beyond
#   make -f flow/switch_sim.mk switch-offset [ODB=...] [SPEF=...]
#   make -f flow/switch_sim.mk switch-offset-beyond [ODB=...] [SPEF=...]
#   make -f flow/switch_sim.mk switch-sim-offset [ODB=...] [SPEF=...]

FLOW_RESULTS ?= build/flow/results/asap7/oxeye_lsr/base
ODB ?= $(FLOW_RESULTS)/6_final.odb
SPEF ?= $(wildcard $(ODB:.odb=.spef))
SWITCH_SIM_WORK ?= build/switch_sim
TB_DIR ?= tb
SWITCH_OFFSET_WORK ?= build/switch_offset
SWITCH_OFFSET_JOBS ?= 2
HALF_OFFSET ?=

# Offsets of clk_half in ps, positive when late: the stated tolerance, and a bad input well beyond what the
# switch's own flops allow at FF (-15 and +25 ps in r16)
HALF_OFFSET_EARLY ?= -10
HALF_OFFSET_LATE ?= 10
HALF_OFFSET_BEYOND ?= -40 40

.PHONY: switch-sim switch-sim-bad switch-offset switch-offset-beyond switch-sim-offset

switch-sim:
	bash scripts/switch_sim.sh --tb-dir $(TB_DIR) $(if $(SPEF),--spef $(SPEF)) $(if $(HALF_OFFSET),--half-offset $(HALF_OFFSET)) \
	  --out $(SWITCH_SIM_WORK) $(ODB)

# Same run with the balancing gate bypassed in memory. It must end in SWITCH SIM FAIL, so this target fails.
# The edit changes nets that a SPEF would not match, so parasitics are estimated from placement.
switch-sim-bad:
	bash scripts/switch_sim.sh --tb-dir $(TB_DIR) --edit tests/cases/switch_sim/bypass_balance.tcl --out $(SWITCH_SIM_WORK)-bad $(ODB)

# FULL and HALF timing with the offset as source latency of clk_half
switch-offset:
	bash scripts/switch_offset.sh --offsets "$(HALF_OFFSET_EARLY) $(HALF_OFFSET_LATE)" $(if $(SPEF),--spef $(SPEF)) \
	  --jobs $(SWITCH_OFFSET_JOBS) --out $(SWITCH_OFFSET_WORK) $(ODB)

# Beyond the switch flops' hold slack the run must fail, so this target passes only when it does.
switch-offset-beyond:
	bash scripts/switch_offset.sh --offsets "$(HALF_OFFSET_BEYOND)" --expect fail $(if $(SPEF),--spef $(SPEF)) \
	  --jobs $(SWITCH_OFFSET_JOBS) --out $(SWITCH_OFFSET_WORK)-beyond $(ODB)

switch-sim-offset:
	bash scripts/switch_sim.sh --tb-dir $(TB_DIR) $(if $(SPEF),--spef $(SPEF)) --half-offset $(HALF_OFFSET_EARLY) \
	  --out $(SWITCH_SIM_WORK)-early $(ODB)
	bash scripts/switch_sim.sh --tb-dir $(TB_DIR) $(if $(SPEF),--spef $(SPEF)) --half-offset $(HALF_OFFSET_LATE) \
	  --out $(SWITCH_SIM_WORK)-late $(ODB)
