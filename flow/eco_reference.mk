# Tape-out reference of release 1.3 and the per-layer comparison of layouts, included by the Makefile
#   make check-tapeout-reference [TAPEOUT_GDS=...] [TAPEOUT_DEF=...]
#   make check-tapeout-reference-bad
#   make check-gds-layers-bad
#   make tapeout-reference REFERENCE_RESULTS=<results folder of run r19>

PYTHON_EXE ?= python3

TAPEOUT_REFERENCE = eco/tapeout_reference.json
TAPEOUT_GDS ?= build/flow/results/asap7/oxeye_lsr/base/6_final.gds
TAPEOUT_DEF ?= build/flow/results/asap7/oxeye_lsr/base/6_final.def
TAPEOUT_BAD_DIR ?= build/tapeout_reference_bad

GDS_LAYERS_CASES = tests/cases/gds_layers
GDS_LAYERS_BAD_DIR ?= build/gds_layers_bad

.PHONY: tapeout-reference check-tapeout-reference check-tapeout-reference-bad check-gds-layers-bad

# The reference is written once, from the final files of run r19 in the build folder of its clean clone.
REFERENCE_SOURCE ?= release 1.3, run r19: make signoff of commit 85e76d8 in a clean clone, build/flow/results/asap7/oxeye_lsr/base
tapeout-reference:
	@test -n "$(REFERENCE_RESULTS)" || { echo "tapeout-reference: give REFERENCE_RESULTS, the results folder of run r19"; exit 1; }
	mkdir -p $(dir $(TAPEOUT_REFERENCE))
	$(PYTHON_EXE) scripts/gds_layers.py reference --gds $(REFERENCE_RESULTS)/6_final.gds --def $(REFERENCE_RESULTS)/6_final.def \
	  --files $(addprefix $(REFERENCE_RESULTS)/6_final.,gds def odb v spef) --source "$(REFERENCE_SOURCE)" \
	  > $(TAPEOUT_REFERENCE).tmp
	mv $(TAPEOUT_REFERENCE).tmp $(TAPEOUT_REFERENCE)

# A rebuilt release 1.3 must give r19's layers and DEF. The GDS's own checksum is only printed, since the header
# carries the date of writing.
check-tapeout-reference:
	@status=0; \
	$(PYTHON_EXE) scripts/gds_layers.py compare $(TAPEOUT_REFERENCE) $(TAPEOUT_GDS) || status=1; \
	$(PYTHON_EXE) scripts/def_digest.py compare $(TAPEOUT_REFERENCE) $(TAPEOUT_DEF) || status=1; \
	if [ $$status -eq 0 ]; then echo "TAPEOUT REFERENCE PASS"; else echo "TAPEOUT REFERENCE FAIL"; fi; \
	exit $$status

# $(call expect_failure,directory,case,command,words that the failure must print)
expect_failure = if $(3) > $(1)/$(2).txt; then cat $(1)/$(2).txt; echo "BAD CASE NOT REJECTED: $(2)"; exit 1; fi; \
  cat $(1)/$(2).txt; grep -q "$(4)" $(1)/$(2).txt || { echo "BAD CASE REJECTED FOR ANOTHER REASON: $(2)"; exit 1; }

# One M6 box one track higher, and one cell one site further east, must each fail the reference; the same DEF
# with its components and nets in reverse order and a comment line must pass.
check-tapeout-reference-bad:
	rm -rf $(TAPEOUT_BAD_DIR) && mkdir -p $(TAPEOUT_BAD_DIR)
	$(PYTHON_EXE) $(GDS_LAYERS_CASES)/move_m6_shape.py $(TAPEOUT_GDS) $(TAPEOUT_BAD_DIR)/moved_m6.gds
	$(call expect_failure,$(TAPEOUT_BAD_DIR),moved_m6,\
	  $(PYTHON_EXE) scripts/gds_layers.py compare $(TAPEOUT_REFERENCE) $(TAPEOUT_BAD_DIR)/moved_m6.gds,^changed M6 (60/0))
	test "$$(grep -c '^changed ' $(TAPEOUT_BAD_DIR)/moved_m6.txt)" = 1
	$(PYTHON_EXE) $(GDS_LAYERS_CASES)/edit_def.py move $(TAPEOUT_DEF) $(TAPEOUT_BAD_DIR)/moved_cell.def
	$(call expect_failure,$(TAPEOUT_BAD_DIR),moved_cell,\
	  $(PYTHON_EXE) scripts/def_digest.py compare $(TAPEOUT_REFERENCE) $(TAPEOUT_BAD_DIR)/moved_cell.def,^differs COMPONENTS)
	$(call expect_failure,$(TAPEOUT_BAD_DIR),missing,\
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-tapeout-reference TAPEOUT_GDS=$(TAPEOUT_BAD_DIR)/none.gds,no file)
	$(PYTHON_EXE) $(GDS_LAYERS_CASES)/edit_def.py reorder $(TAPEOUT_DEF) $(TAPEOUT_BAD_DIR)/reordered.def
	$(PYTHON_EXE) scripts/def_digest.py compare $(TAPEOUT_REFERENCE) $(TAPEOUT_BAD_DIR)/reordered.def
	@echo "TAPEOUT REFERENCE BAD CASES REJECTED"

# Small layouts: the same layout flattened must pass; one moved M6 wire must be found on M6 alone, in the three
# windows that it crosses, against the GDS and against its digest; a foreign layer, a cut-off file and a missing
# file must fail.
check-gds-layers-bad:
	rm -rf $(GDS_LAYERS_BAD_DIR) && mkdir -p $(GDS_LAYERS_BAD_DIR)
	$(PYTHON_EXE) $(GDS_LAYERS_CASES)/make_cases.py $(GDS_LAYERS_BAD_DIR)
	$(PYTHON_EXE) scripts/gds_layers.py compare $(GDS_LAYERS_BAD_DIR)/reference.gds $(GDS_LAYERS_BAD_DIR)/flattened.gds
	$(PYTHON_EXE) scripts/gds_layers.py digest $(GDS_LAYERS_BAD_DIR)/reference.gds > $(GDS_LAYERS_BAD_DIR)/reference.json
	$(call expect_failure,$(GDS_LAYERS_BAD_DIR),moved_m6,\
	  $(PYTHON_EXE) scripts/gds_layers.py compare $(GDS_LAYERS_BAD_DIR)/reference.gds $(GDS_LAYERS_BAD_DIR)/moved_m6.gds,^changed M6 (60/0))
	test "$$(grep -c '^changed ' $(GDS_LAYERS_BAD_DIR)/moved_m6.txt)" = 1
	grep -q "windows (0,1) (1,1) (2,1)$$" $(GDS_LAYERS_BAD_DIR)/moved_m6.txt
	$(call expect_failure,$(GDS_LAYERS_BAD_DIR),moved_m6_digest,\
	  $(PYTHON_EXE) scripts/gds_layers.py compare $(GDS_LAYERS_BAD_DIR)/reference.json $(GDS_LAYERS_BAD_DIR)/moved_m6.gds,^changed M6 (60/0))
	test "$$(grep -c '^changed ' $(GDS_LAYERS_BAD_DIR)/moved_m6_digest.txt)" = 1
	$(call expect_failure,$(GDS_LAYERS_BAD_DIR),foreign_layer,\
	  $(PYTHON_EXE) scripts/gds_layers.py compare $(GDS_LAYERS_BAD_DIR)/reference.gds $(GDS_LAYERS_BAD_DIR)/foreign_layer.gds,does not have: 63/0)
	$(call expect_failure,$(GDS_LAYERS_BAD_DIR),truncated,\
	  $(PYTHON_EXE) scripts/gds_layers.py digest $(GDS_LAYERS_BAD_DIR)/truncated.gds,cannot read)
	$(call expect_failure,$(GDS_LAYERS_BAD_DIR),missing,\
	  $(PYTHON_EXE) scripts/gds_layers.py digest $(GDS_LAYERS_BAD_DIR)/none.gds,no file)
	@echo "GDS LAYERS BAD CASES REJECTED"
