# Scan shift simulation through every chain (Icarus), included by the Makefile

PYTHON_EXE ?= python3
ODB ?= build/flow/results/asap7/oxeye_lsr/base/6_final.odb
CHAINS ?= build/flow/reports/asap7/oxeye_lsr/base/scan_chains.txt
SCAN_SHIFT_WORK ?= build/scan_shift
TB_DIR ?= tb

.PHONY: scan-shift scan-shift-bad

scan-shift:
	$(PYTHON_EXE) scripts/scan_shift.py --tb-dir $(TB_DIR) --odb $(ODB) --chains $(CHAINS) --out $(SCAN_SHIFT_WORK)

# One scan flop is cut out of its chain in a copy of the netlist, so this target must fail.
scan-shift-bad:
	$(PYTHON_EXE) scripts/scan_shift.py --tb-dir $(TB_DIR) --odb $(ODB) --chains $(CHAINS) --out $(SCAN_SHIFT_WORK)-bad \
	  --edit tests/cases/scan_shift/break_chain.py
