# Power by mode and corner on the final database, included by the Makefile
#   make mode-power [MODE_POWER_ODB=...] [MODE_POWER_SIGNOFF=...]
#   make mode-power-bad

MODE_POWER_ODB ?= $(FLOW_RESULTS)/6_final.odb
MODE_POWER_CHAINS ?= $(FLOW_REPORTS)/scan_chains.txt
MODE_POWER_SIGNOFF ?= build/signoff/oxeye_lsr
MODE_POWER_WORK ?= build/mode_power
TB_DIR ?= tb

.PHONY: mode-power mode-power-bad

# The parasitics and the FULL workload's activity are those of the sign-off run on the same database.
mode-power:
	$(PYTHON_EXE) scripts/mode_power.py --odb $(MODE_POWER_ODB) --spef-dir $(MODE_POWER_SIGNOFF)/parasitics \
	  --activity $(MODE_POWER_SIGNOFF)/activity/activity.tcl --chains $(MODE_POWER_CHAINS) --out $(MODE_POWER_WORK) \
	  --tb-dir $(TB_DIR)

# The scan shift VCD of mode-power with every change after the first values dropped, so that SHIFT toggles
# nothing. This target passes only when the measurement fails on the core root's rate.
mode-power-bad:
	$(PYTHON_EXE) tests/cases/power/freeze_vcd.py $(MODE_POWER_WORK)/shift/shift.vcd $(MODE_POWER_WORK)-bad.vcd
	$(PYTHON_EXE) scripts/mode_power.py --odb $(MODE_POWER_ODB) --spef-dir $(MODE_POWER_SIGNOFF)/parasitics \
	  --shift-vcd $(MODE_POWER_WORK)-bad.vcd --modes shift --corners TT --out $(MODE_POWER_WORK)-bad --tb-dir $(TB_DIR) \
	  > $(MODE_POWER_WORK)-bad.log 2>&1; status=$$?; cat $(MODE_POWER_WORK)-bad.log; \
	  test $$status -ne 0 && grep -q '^MODE POWER FAIL the core root toggles 0 times' $(MODE_POWER_WORK)-bad.log
