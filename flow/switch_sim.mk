# Clock switch simulation and duty-cycle distortion at SS and FF
#   make -f flow/switch_sim.mk switch-sim [ODB=...] [SPEF=...]
#   make -f flow/switch_sim.mk switch-sim-bad [ODB=...]

FLOW_RESULTS ?= build/flow/results/asap7/oxeye_lsr/base
ODB ?= $(FLOW_RESULTS)/6_final.odb
SPEF ?= $(wildcard $(ODB:.odb=.spef))
SWITCH_SIM_WORK ?= build/switch_sim

.PHONY: switch-sim switch-sim-bad

switch-sim:
	bash scripts/switch_sim.sh $(if $(SPEF),--spef $(SPEF)) --out $(SWITCH_SIM_WORK) $(ODB)

# Same run with the balancing gate bypassed in memory. It must end in SWITCH SIM FAIL, so this target fails.
# The edit changes nets that a SPEF would not match, so parasitics are estimated from placement.
switch-sim-bad:
	bash scripts/switch_sim.sh --edit tests/cases/switch_sim/bypass_balance.tcl --out $(SWITCH_SIM_WORK)-bad $(ODB)
