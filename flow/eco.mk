# Release 1.4: the metal-only change of flow/eco_map.tcl on release 1.3's final database, its routing, views and
# sign-off. Release 1.3's own stages are untouched, and everything of the change lives under build/eco.
#   make eco            the mapped, timed and routed database, with its views and layer comparison
#   make eco-signoff    the ECO's sign-off, own checks and mode power (make signoff runs it after release 1.3's)

BASE_RESULTS = build/flow/results/asap7/oxeye_lsr/base
ECO_DIR = build/eco
ECO_FLOW = $(ECO_DIR)/flow
ECO_RESULTS = $(ECO_FLOW)/results/asap7/oxeye_lsr/base
ECO_WORK = $(ECO_DIR)/work
ECO_REPORTS = $(ECO_DIR)/reports
ECO_THREADS = 6
ECO_SIGNOFF_OUT ?= build/signoff/oxeye_lsr_eco

# Before routing, a changed net's slew from placement must leave a quarter of the limit for extraction
ECO_SLEW_BOUND_PS = 240

.PHONY: eco eco-signoff eco-synth eco-timing-routed

eco: $(ECO_RESULTS)/6_final.odb $(ECO_WORK)/layers.txt $(ECO_WORK)/drc_windows.txt $(ECO_WORK)/timing_routed.txt eco-synth

# Reference netlist: the patched RTL through the unchanged synthesis script
eco-synth: eco-src
	$(MAKE) --no-print-directory $(ECO_RESULTS)/1_2_yosys.v

$(ECO_RESULTS)/1_2_yosys.v: $(wildcard $(ECO_SRC)/rtl/*.sv) $(ECO_SRC)/design.json flow/synth.tcl flow/config.mk
	$(MAKE) --no-print-directory synth FLOW_WORK=$(ECO_FLOW) RTL_FILES='$(ECO_RTL_FILES)'

# The start is release 1.3's final database exactly as signed off, which its tape-out reference shows.
$(ECO_WORK)/reference.txt: $(BASE_RESULTS)/6_final.gds $(BASE_RESULTS)/6_final.def eco/tapeout_reference.json \
  scripts/gds_layers.py scripts/def_digest.py
	@mkdir -p $(ECO_WORK)
	$(MAKE) --no-print-directory check-tapeout-reference TAPEOUT_GDS=$(BASE_RESULTS)/6_final.gds \
	  TAPEOUT_DEF=$(BASE_RESULTS)/6_final.def > $@.tmp 2>&1 || { cat $@.tmp; exit 1; }
	mv $@.tmp $@

$(ECO_WORK)/mapped.odb: $(BASE_RESULTS)/6_final.odb flow/eco_map.tcl $(ECO_WORK)/reference.txt
	ECO_START_ODB=$< ECO_MAPPED_ODB=$@.tmp ECO_WORK=$(ECO_WORK) \
	  openroad -exit -no_splash -threads 4 flow/eco_map.tcl > $(ECO_WORK)/map.log 2>&1 || { tail -n 20 $(ECO_WORK)/map.log; exit 1; }
	tail -n 2 $(ECO_WORK)/map.log
	mv $@.tmp $@

# Timing of the mapped netlist before routing, every mode at both corners, one session each
ECO_MODES = full half shift
ECO_CORNERS = slow fast
eco_timing = ECO_TIMING_ODB=$(1) ECO_TIMING_CELLS=$(ECO_WORK)/used_spares.txt ECO_TIMING_NETS=$(ECO_WORK)/changed_nets.txt \
  ECO_TIMING_MODE=$(2) ECO_TIMING_CORNER=$(3) $(4) \
  timeout 3600 openroad -exit -no_splash -threads 2 flow/eco_timing.tcl > $(ECO_WORK)/$(5)_$(2)_$(3).log 2>&1

$(ECO_WORK)/timing_mapped.txt: $(ECO_WORK)/mapped.odb flow/eco_timing.tcl flow/shift_case.tcl \
  constraints/oxeye_lsr_full.sdc constraints/oxeye_lsr_half.sdc constraints/oxeye_lsr_shift.sdc
	status=0; for mode in $(ECO_MODES); do for corner in $(ECO_CORNERS); do \
	  ( $(call eco_timing,$<,$${mode},$${corner},ECO_TIMING_SLEW_PS=$(ECO_SLEW_BOUND_PS),timing_mapped) ) & \
	done; done; wait; \
	for mode in $(ECO_MODES); do for corner in $(ECO_CORNERS); do \
	  log=$(ECO_WORK)/timing_mapped_$${mode}_$${corner}.log; \
	  echo "$$mode $$corner: $$(grep -h '^ECO timing worst' $$log)"; \
	  grep -q '^ECO TIMING PASS' $$log || { echo "ECO timing failed: $$log"; status=1; }; \
	done; done > $@.tmp; cat $@.tmp; test $$status -eq 0
	mv $@.tmp $@

# Routing of the changed nets alone on M1 to M5, the DEF and GDS, then the netlist and parasitics of the result.
# The router does not apply corner spacing against the held nets' special wires, which the checker then finds.
# Each such marker becomes a blockage, widened by ECO_BLOCKAGE_UM, for the next of at most three attempts.
ECO_BLOCKAGE_UM = 0.02
$(ECO_RESULTS)/6_final.odb: $(ECO_WORK)/mapped.odb $(ECO_WORK)/timing_mapped.txt flow/eco_route.tcl \
  scripts/check_held_wires.py flow/eco_views.tcl
	@mkdir -p $(ECO_RESULTS) $(ECO_WORK)/route
	rm -f $(ECO_WORK)/route/blockages.txt
	for attempt in 1 2 3; do \
	  rm -f $(ECO_WORK)/route/new_markers.txt; \
	  ECO_ROUTE_ODB=$< ECO_ROUTE_NETS=$(ECO_WORK)/changed_nets.txt ECO_ROUTE_REFERENCE=$(BASE_RESULTS)/6_final.def \
	    ECO_ROUTE_OUT=$(abspath $(ECO_WORK))/route/6_final.odb ECO_ROUTE_WORK=$(ECO_WORK)/route \
	    ECO_ROUTE_BLOCKAGES=$(ECO_WORK)/route/blockages.txt ECO_ROUTE_RENAMED=$(ECO_WORK)/used_spares.txt \
	    openroad -exit -no_splash -threads $(ECO_THREADS) flow/eco_route.tcl > $(ECO_WORK)/route$$attempt.log 2>&1 \
	    && break; \
	  tail -n 12 $(ECO_WORK)/route$$attempt.log; \
	  test $$attempt -lt 3 && test -s $(ECO_WORK)/route/new_markers.txt || exit 1; \
	  awk '{printf "%s %.3f %.3f %.3f %.3f\n", $$1, $$2 - $(ECO_BLOCKAGE_UM), $$3 - $(ECO_BLOCKAGE_UM), \
	    $$4 + $(ECO_BLOCKAGE_UM), $$5 + $(ECO_BLOCKAGE_UM)}' $(ECO_WORK)/route/new_markers.txt >> $(ECO_WORK)/route/blockages.txt; \
	done; \
	cp $(ECO_WORK)/route$$attempt.log $(ECO_WORK)/route.log
	grep -i '^ECO route' $(ECO_WORK)/route.log
	ECO_VIEWS_ODB=$(ECO_WORK)/route/6_final.odb ECO_VIEWS_OUT=$(ECO_WORK)/route/6_final \
	  openroad -exit -no_splash -threads 4 flow/eco_views.tcl > $(ECO_WORK)/views.log 2>&1 \
	  || { tail -n 20 $(ECO_WORK)/views.log; exit 1; }
	cp $(ECO_WORK)/route/6_final.def $(ECO_WORK)/route/6_final.gds $(ECO_WORK)/route/6_final.v \
	  $(ECO_WORK)/route/6_final.spef $(ECO_RESULTS)/
	cp $(BASE_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	cp $(ECO_WORK)/route/6_final.odb $@

# Layers of the ECO's GDS against release 1.3's: only M1 to M5 and V1 to V4 may change.
ECO_CHANGED_LAYERS_ALLOWED = M1,M2,M3,M4,M5,V1,V2,V3,V4
$(ECO_WORK)/layers.txt: $(ECO_RESULTS)/6_final.odb scripts/gds_layers.py
	$(PYTHON_EXE) scripts/gds_layers.py compare $(BASE_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.gds \
	  --allow $(ECO_CHANGED_LAYERS_ALLOWED) > $@.tmp || { cat $@.tmp; exit 1; }
	cat $@.tmp
	mv $@.tmp $@

# Timing of the routed database on its own extraction
eco-timing-routed: $(ECO_WORK)/timing_routed.txt
$(ECO_WORK)/timing_routed.txt: $(ECO_RESULTS)/6_final.odb flow/eco_timing.tcl
	status=0; for mode in $(ECO_MODES); do for corner in $(ECO_CORNERS); do \
	  ( $(call eco_timing,$<,$${mode},$${corner},ECO_TIMING_SPEF=$(ECO_RESULTS)/6_final.spef,timing_routed) ) & \
	done; done; wait; \
	for mode in $(ECO_MODES); do for corner in $(ECO_CORNERS); do \
	  log=$(ECO_WORK)/timing_routed_$${mode}_$${corner}.log; \
	  echo "$$mode $$corner: $$(grep -h '^ECO timing worst' $$log)"; \
	  grep -q '^ECO TIMING PASS' $$log || { echo "ECO timing failed: $$log"; status=1; }; \
	done; done > $@.tmp; cat $@.tmp; test $$status -eq 0
	mv $@.tmp $@

# Sign-off of the ECO beside its own checks, then the power of each mode
eco-signoff: eco
	@mkdir -p $(ECO_REPORTS)
	status=0; \
	signoff run signoff/oxeye_lsr_eco.toml --out $(ECO_SIGNOFF_OUT) > $(ECO_REPORTS)/signoff.log 2>&1 & command=$$!; \
	$(MAKE) --no-print-directory -k -j3 eco-own-checks > $(ECO_REPORTS)/own_checks.log 2>&1 || status=1; \
	wait $$command || status=1; \
	$(MAKE) --no-print-directory eco-mode-power > $(ECO_REPORTS)/mode_power.log 2>&1 || status=1; \
	cat $(ECO_REPORTS)/signoff.log $(ECO_REPORTS)/own_checks.log $(ECO_REPORTS)/mode_power.log; \
	exit $$status

# Hand-off views of the ECO's database and their read-back, then its LEF against release 1.3's, which the
# change must leave as it is (same outline, pins and blockages)
ECO_HANDOFF_DIR ?= $(ECO_DIR)/handoff
.PHONY: eco-handoff
eco-handoff:
	$(MAKE) --no-print-directory handoff FLOW_WORK=$(ECO_FLOW) HANDOFF_DIR=$(ECO_HANDOFF_DIR)
	$(MAKE) --no-print-directory build/handoff/lef/oxeye_lsr.lef
	cmp build/handoff/lef/oxeye_lsr.lef $(ECO_HANDOFF_DIR)/lef/oxeye_lsr.lef
	@echo "ECO HANDOFF PASS: views read back, LEF the same as release 1.3's"

# The timing check must fail when a changed net's slew is over its bound: 100 ps is under the mapped netlist's
# worst (169.1 ps at SS in full), so this target fails when the check works.
.PHONY: eco-timing-bad
eco-timing-bad: $(ECO_WORK)/mapped.odb
	$(call eco_timing,$<,full,slow,ECO_TIMING_SLEW_PS=100,timing_bad); \
	status=$$?; grep -h '^ECO timing worst\|^ECO TIMING' $(ECO_WORK)/timing_bad_full_slow.log; exit $$status

# The flow's DRC deck on every window that the change touches, in both releases: a new marker of a rule that
# release 1.3 does not break in those windows fails (scripts/drc_windows.py).
ECO_DRC_DECK = $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc
.PHONY: eco-drc-windows check-drc-windows-bad
eco-drc-windows: $(ECO_WORK)/drc_windows.txt
$(ECO_WORK)/drc_windows.txt: $(ECO_WORK)/layers.txt scripts/drc_windows.py
	$(PYTHON_EXE) scripts/drc_windows.py --old $(BASE_RESULTS)/6_final.gds --new $(ECO_RESULTS)/6_final.gds \
	  --layers $< --deck $(ECO_DRC_DECK) --work $(ECO_WORK)/drc_windows --jobs 6 --python $(PYTHON_EXE) > $@.tmp \
	  || { cat $@.tmp; exit 1; }
	cat $@.tmp
	mv $@.tmp $@

# A 10 nm wide M2 box in window (15,11) must fail the check.
check-drc-windows-bad: $(ECO_WORK)/layers.txt
	@mkdir -p $(ECO_WORK)/drc_windows_bad
	$(PYTHON_EXE) tests/cases/drc_windows/thin_m2.py $(ECO_RESULTS)/6_final.gds $(ECO_WORK)/drc_windows_bad/thin_m2.gds \
	  152.0 112.0
	grep '^  (15,11) at' $< > $(ECO_WORK)/drc_windows_bad/layers.txt
	if $(PYTHON_EXE) scripts/drc_windows.py --old $(BASE_RESULTS)/6_final.gds --new $(ECO_WORK)/drc_windows_bad/thin_m2.gds \
	  --layers $(ECO_WORK)/drc_windows_bad/layers.txt --deck $(ECO_DRC_DECK) --work $(ECO_WORK)/drc_windows_bad \
	  --jobs 1 --python $(PYTHON_EXE) > $(ECO_WORK)/drc_windows_bad/result.txt; then \
	  cat $(ECO_WORK)/drc_windows_bad/result.txt; echo "BAD CASE NOT REJECTED: thin M2"; exit 1; fi
	cat $(ECO_WORK)/drc_windows_bad/result.txt
	grep -q "M2.W.1" $(ECO_WORK)/drc_windows_bad/result.txt
	@echo "DRC WINDOWS BAD CASE REJECTED"
