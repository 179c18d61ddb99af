# Gate-level clock switch run of the whole block with SDF at SS and FF, included by the Makefile
#   make switch-sim-block [ODB=...] [HALF_OFFSET=ps]
#   make switch-sim-block-offset [ODB=...]
#   make switch-sim-block-late-stop [ODB=...]
#   make switch-sim-block-unbalanced [ODB=...]

ODB ?= build/flow/results/asap7/oxeye_lsr/base/6_final.odb
SWITCH_BLOCK_WORK ?= build/switch_block
TB_DIR ?= tb

.PHONY: switch-sim-block switch-sim-block-offset switch-sim-block-late-stop switch-sim-block-unbalanced

switch-sim-block:
	bash scripts/switch_block.sh --tb-dir $(TB_DIR) $(if $(HALF_OFFSET),--half-offset $(HALF_OFFSET)) --out $(SWITCH_BLOCK_WORK) $(ODB)

# clk_half moved against clk_full at the pins to each end of its tolerance (HALF_OFFSET_EARLY and
# HALF_OFFSET_LATE of flow/switch_sim.mk)
switch-sim-block-offset:
	bash scripts/switch_block.sh --tb-dir $(TB_DIR) --half-offset $(HALF_OFFSET_EARLY) --out $(SWITCH_BLOCK_WORK)-early $(ODB)
	bash scripts/switch_block.sh --tb-dir $(TB_DIR) --half-offset $(HALF_OFFSET_LATE) --out $(SWITCH_BLOCK_WORK)-late $(ODB)

# The peers stop four slots after the select change instead of three before it, against the switch procedure.
# The run must flag violations, so this target passes only when it fails that way.
switch-sim-block-late-stop:
	bash scripts/switch_block.sh --tb-dir $(TB_DIR) --late-stop --expect violations --corners slow --out $(SWITCH_BLOCK_WORK)-late-stop $(ODB)

# One NAND of the FULL test mux is 3 ps slower on its rising output. The pulse check must fail, so this target
# passes only when it does.
switch-sim-block-unbalanced:
	bash scripts/switch_block.sh --tb-dir $(TB_DIR) --sdf-edit tests/cases/switch_block/unbalance_nand.py --expect pulses --corners slow \
	  --out $(SWITCH_BLOCK_WORK)-unbalanced $(ODB)
