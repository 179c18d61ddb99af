# Post-route trim of the clock switch pairs, the last stage on the routed database (make final, 5_6)
#   make -f flow/switch_trim.mk switch-trim [ODB=...] [TRIMMED=...]
#   make -f flow/switch_trim.mk switch-trim-bad [ODB=...]
# The trimmed database gets its extracted SPEF beside it, so 'make switch-sim ODB=<trimmed>' measures it.

FLOW_RESULTS ?= build/flow/results/asap7/oxeye_lsr/base
ODB ?= $(FLOW_RESULTS)/6_final.odb
TRIMMED ?= $(dir $(ODB))6_trim.odb
SWITCH_TRIM_WORK ?= build/switch_trim

.PHONY: switch-trim switch-trim-bad

switch-trim:
	@mkdir -p $(SWITCH_TRIM_WORK)
	SWITCH_TRIM_ODB=$(ODB) SWITCH_TRIM_OUT=$(TRIMMED) SWITCH_TRIM_WORK=$(SWITCH_TRIM_WORK) \
	  timeout 5400 openroad -exit -no_splash -threads 4 flow/switch_trim.tcl > $(SWITCH_TRIM_WORK)/switch_trim.log 2>&1; \
	status=$$?; grep -E '^(Switch pairs|  |Load sens|Round|Checker|SWITCH TRIM)' $(SWITCH_TRIM_WORK)/switch_trim.log; \
	grep -q '^SWITCH TRIM PASS' $(SWITCH_TRIM_WORK)/switch_trim.log && [ $$status -eq 0 ]

# The first NAND of both test muxes is swapped to its RVT twin in memory, about 7 ps of distortion at SS.
# The trim must end in SWITCH TRIM FAIL, so this target fails.
switch-trim-bad:
	@mkdir -p $(SWITCH_TRIM_WORK)-bad
	SWITCH_TRIM_ODB=$(ODB) SWITCH_TRIM_OUT=$(SWITCH_TRIM_WORK)-bad/6_trim_bad.odb SWITCH_TRIM_WORK=$(SWITCH_TRIM_WORK)-bad \
	  SWITCH_TRIM_EDIT=tests/cases/switch_trim/first_stage_rvt.tcl \
	  timeout 5400 openroad -exit -no_splash -threads 4 flow/switch_trim.tcl > $(SWITCH_TRIM_WORK)-bad/switch_trim.log 2>&1; \
	status=$$?; grep -E '^(Edit:|Switch pairs|Round|SWITCH TRIM)' $(SWITCH_TRIM_WORK)-bad/switch_trim.log; \
	grep -q '^SWITCH TRIM PASS' $(SWITCH_TRIM_WORK)-bad/switch_trim.log && [ $$status -eq 0 ]
