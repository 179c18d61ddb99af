# Oxeye-LSR build

FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3

# Implementation flow
FLOW_WORK ?= build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/oxeye_lsr/base
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/oxeye_lsr/base
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/oxeye_lsr/base

# The platform overwrites DONT_USE_CELLS, so it is given here. DFFHQx4 and DFFLQx4 have no scan twin.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(abspath $(FLOW_WORK)) \
  DONT_USE_CELLS='$(DONT_USE_CELLS)' \
  $(if $(RTL_FILES),RTL_FILES='$(RTL_FILES)')

.PHONY: synth floorplan place cts route final flow-ci check-floorplan

synth:
	$(ORFS) synth
	$(PYTHON_EXE) scripts/cells_per_module.py $(FLOW_RESULTS)/1_2_yosys.v > $(FLOW_REPORTS)/synth_cells_per_module.txt

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

# Clock trees and routing (not part of CI)
# The tree stage's database gets the test-mode root balance and shift hold repair in a session of its own,
# since the shift constraints cannot be read over the functional ones.
cts: place
	$(ORFS) cts
	$(MAKE) --no-print-directory $(FLOW_RESULTS)/4_2_shift_hold.odb

$(FLOW_RESULTS)/4_2_shift_hold.odb: $(FLOW_RESULTS)/4_1_cts.odb flow/shift_hold.tcl flow/shift_case.tcl \
  constraints/oxeye_lsr_shift.sdc
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold
	test -s $@
	cp $@ $(FLOW_RESULTS)/4_cts.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/functional_sdc.tcl RUN_LOG_NAME_STEM=4_3_functional_sdc

route: cts
	$(ORFS) route

# After routing come the post-route ECO, which routes the whole design again, the slew swap, the clock switch
# trim and the hold fix, in that order. The trim is the last stage that changes a switch net, so that the switch
# pairs keep the wires that it measured: the hold fix routes only the nets of the registers that it delays, and
# ORFS finish writes the final views without changing a wire (make check-switch-wires). A stage that does not pass
# leaves the database of the stage before it in 5_route.odb, and the own checks judge the result.
final: route
	$(MAKE) --no-print-directory $(FLOW_RESULTS)/5_4_route_eco.odb || \
	  echo "ROUTE ECO did not finish: the routed database goes on without it ($(FLOW_LOGS)/5_4_*.log)"
	$(MAKE) --no-print-directory $(FLOW_RESULTS)/5_5_slew_swap.odb || \
	  echo "SLEW SWAP did not finish: the routed database goes on without it ($(FLOW_LOGS)/5_5_*.log)"
	$(MAKE) --no-print-directory $(FLOW_RESULTS)/5_6_switch_trim.odb || \
	  echo "SWITCH TRIM did not pass: the routed database goes on untrimmed ($(FLOW_WORK)/switch_trim/switch_trim.log)"
	$(MAKE) --no-print-directory $(FLOW_RESULTS)/5_7_hold_fix.odb || \
	  echo "HOLD FIX did not pass: the routed database goes on without it ($(FLOW_LOGS)/5_7_*.log)"
	$(ORFS) finish
	$(PYTHON_EXE) scripts/base_reuse.py record --results $(FLOW_RESULTS) --record $(FLOW_WORK)/base_inputs.json

# A build folder from an earlier checkout: where every stage input has the content recorded with it, the inputs
# are dated back so that make keeps its stages (scripts/base_reuse.py). Run before make signoff.
.PHONY: base-reuse
base-reuse:
	$(PYTHON_EXE) scripts/base_reuse.py settle --record $(FLOW_WORK)/base_inputs.json

# Post-route ECO (flow/route_eco.tcl): extraction of the routed design, repair of hold, setup and
# slew in shift, full and half in a session each, detailed routing of the whole design on its guides, and a
# report of every mode on a new extraction. The hold margin covers the difference between the flow's extraction
# and sign-off's. What the ECO's routing still takes from hold is given back by the hold touch-up after it.
ROUTE_ECO_MODES = shift full half
ROUTE_ECO_WORK = $(FLOW_WORK)/route_eco
route_eco = ROUTE_ECO_STEP=$(1) ROUTE_ECO_HOLD_MARGIN=5 $(2) \
  $(ORFS) $(4) run RUN_SCRIPT=$(CURDIR)/flow/route_eco.tcl RUN_LOG_NAME_STEM=$(3)

# The ECO's detailed routing passes over the whole die like the main routing, and nothing else runs beside it,
# so it takes 12 threads (about 35 GB). Should it stop on a pin without access point (DRT-1231), the route step
# writes a database without that net's wires for the next of at most three attempts.
ROUTE_ECO_ROUTE_CORES = 12

# The repair sessions write a database of their own, so that a stop in the long routing step restarts there.
ROUTE_ECO_REPAIRED = $(ROUTE_ECO_WORK)/repaired.odb
$(ROUTE_ECO_REPAIRED): $(FLOW_RESULTS)/5_3_fillcell.odb flow/route_eco.tcl flow/mode_timing.tcl flow/shift_case.tcl \
  flow/clock_leaf_move.tcl flow/tree_balance.tcl \
  constraints/oxeye_lsr_full.sdc constraints/oxeye_lsr_half.sdc constraints/oxeye_lsr_shift.sdc
	rm -rf $(ROUTE_ECO_WORK) && mkdir -p $(ROUTE_ECO_WORK)
	rm -f $(FLOW_LOGS)/5_4_*.log
	in=$(abspath $<); \
	spef=$(abspath $(ROUTE_ECO_WORK))/routed.spef; \
	$(call route_eco,extract,ROUTE_ECO_IN=$$in ROUTE_ECO_SPEF=$$spef,5_4_0_eco_extract) || exit 1; \
	for mode in $(ROUTE_ECO_MODES); do \
	  out=$(abspath $(ROUTE_ECO_WORK))/repair_$$mode.odb; \
	  $(call route_eco,repair,ROUTE_ECO_IN=$$in ROUTE_ECO_OUT=$$out ROUTE_ECO_SPEF=$$spef ROUTE_ECO_MODE=$$mode,5_4_1_eco_$$mode) \
	    || exit 1; \
	  in=$$out; \
	done; \
	cp $$in $@.tmp
	mv $@.tmp $@

$(FLOW_RESULTS)/5_4_route_eco.odb: $(ROUTE_ECO_REPAIRED)
	rm -f $(FLOW_LOGS)/5_4_2_*.log $(FLOW_LOGS)/5_4_3_*.log $(FLOW_LOGS)/5_4_4_*.log $(ROUTE_ECO_WORK)/route_retry*.odb
	in=$(abspath $<); \
	spef=$(abspath $(ROUTE_ECO_WORK))/routed.spef; \
	for attempt in 1 2 3; do \
	  retry=$(abspath $(ROUTE_ECO_WORK))/route_retry$$attempt.odb; \
	  $(call route_eco,route,ROUTE_ECO_IN=$$in ROUTE_ECO_OUT=$(abspath $@).tmp ROUTE_ECO_RETRY=$$retry \
	    ROUTE_ECO_LOG=$(abspath $(FLOW_LOGS))/5_4_2_eco_route$$attempt.log,5_4_2_eco_route$$attempt,NUM_CORES=$(ROUTE_ECO_ROUTE_CORES)) \
	    && break; \
	  test $$attempt -lt 3 && test -s $$retry || exit 1; \
	  in=$$retry; \
	done; \
	$(call route_eco,extract,ROUTE_ECO_IN=$(abspath $@).tmp ROUTE_ECO_SPEF=$$spef.eco,5_4_3_eco_extract) || exit 1; \
	for mode in $(ROUTE_ECO_MODES); do \
	  $(call route_eco,report,ROUTE_ECO_IN=$(abspath $@).tmp ROUTE_ECO_SPEF=$$spef.eco ROUTE_ECO_MODE=$$mode,5_4_4_eco_report_$$mode) \
	    || exit 1; \
	done
	grep -h -A4 "^Route ECO" $(FLOW_LOGS)/5_4_*.log > $(FLOW_REPORTS)/5_4_route_eco.txt
	mv $@.tmp $@
	cp $@ $(FLOW_RESULTS)/5_route.odb

# Slew touch-up (flow/slew_swap.tcl) on the ECO's routed database: the driver of a pin over its slew limit takes
# a faster threshold voltage of the same footprint, in a session per mode on a new extraction; placement and
# routing stay as they are (r14: one scan-enable pin 0.2 ps over after the ECO's routing).
# The hold touch-up works to 2 ps in the flow's extraction, which read the last miss of r18 0.05 ps above the
# sign-off (-0.49 against -0.54 ps at FF), and takes cells with 30 ps of setup slack or more through them.
# The setup touch-up works to 5 ps, since the flow read r23's one setup miss 0.13 ps above the sign-off
# (-8.19 against -8.32 ps at SS in full), and takes cells with 30 ps of hold slack or more through them. A last
# session in shift, the mode that ran first, checks the setup swaps of full and half against its own hold.
SLEW_SWAP_WORK = $(FLOW_WORK)/slew_swap
SLEW_SWAP_HOLD_MARGIN = 2
SLEW_SWAP_HOLD_SETUP = 30
SLEW_SWAP_SETUP_MARGIN = 5
SLEW_SWAP_SETUP_HOLD = 30
SLEW_SWAP_SESSIONS = $(ROUTE_ECO_MODES) shift_check
$(FLOW_RESULTS)/5_5_slew_swap.odb: $(FLOW_RESULTS)/5_4_route_eco.odb flow/slew_swap.tcl flow/mode_timing.tcl flow/route_eco.tcl \
  flow/shift_case.tcl constraints/oxeye_lsr_full.sdc constraints/oxeye_lsr_half.sdc constraints/oxeye_lsr_shift.sdc
	rm -rf $(SLEW_SWAP_WORK) && mkdir -p $(SLEW_SWAP_WORK)
	rm -f $(FLOW_LOGS)/5_5_*.log
	in=$(abspath $<); spef=$(abspath $(SLEW_SWAP_WORK))/routed.spef; \
	$(call route_eco,extract,ROUTE_ECO_IN=$$in ROUTE_ECO_SPEF=$$spef,5_5_0_swap_extract) || exit 1; \
	for session in $(SLEW_SWAP_SESSIONS); do \
	  mode=$${session%_check}; check=$$(test $$session = $$mode || echo 1); \
	  out=$(abspath $(SLEW_SWAP_WORK))/swap_$$session.odb; \
	  SLEW_SWAP_IN=$$in SLEW_SWAP_OUT=$$out SLEW_SWAP_SPEF=$$spef SLEW_SWAP_MODE=$$mode SLEW_SWAP_CHECK=$$check \
	    SLEW_SWAP_HOLD_MARGIN=$(SLEW_SWAP_HOLD_MARGIN) SLEW_SWAP_HOLD_SETUP=$(SLEW_SWAP_HOLD_SETUP) \
	    SLEW_SWAP_SETUP_MARGIN=$(SLEW_SWAP_SETUP_MARGIN) SLEW_SWAP_SETUP_HOLD=$(SLEW_SWAP_SETUP_HOLD) \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/slew_swap.tcl RUN_LOG_NAME_STEM=5_5_1_swap_$$session || exit 1; \
	  in=$$out; \
	done; \
	cp $$in $@.tmp
	grep -h "^Slew swap\|^Hold swap\|^Setup swap" $(addprefix $(FLOW_LOGS)/5_5_1_swap_,$(addsuffix .log,$(SLEW_SWAP_SESSIONS))) \
	  > $(FLOW_REPORTS)/5_5_slew_swap.txt
	mv $@.tmp $@
	cp $@ $(FLOW_RESULTS)/5_route.odb

# Clock switch trim (flow/switch_trim.tcl) on the slew swap's database, the last stage that changes wires
$(FLOW_RESULTS)/5_6_switch_trim.odb: $(FLOW_RESULTS)/5_5_slew_swap.odb flow/switch_trim.tcl flow/switch_trim.mk \
  flow/global_route.tcl flow/set_rc.tcl scripts/corner_libraries.tcl constraints/oxeye_lsr_full.sdc
	$(MAKE) --no-print-directory -f flow/switch_trim.mk switch-trim ODB=$< TRIMMED=$@ \
	  SWITCH_TRIM_WORK=$(FLOW_WORK)/switch_trim
	test -s $@
	cp $@ $(FLOW_RESULTS)/5_route.odb

# Hold fix (flow/hold_fix.tcl) on the trim's database: a delay cell before each register input whose hold slack
# in shift is under HOLD_FIX_MARGIN ps at either corner in the flow's extraction (the slew swap's hold margin),
# sized up to a placement estimate of HOLD_FIX_TARGET ps (the post-route ECO's hold margin), then the changed nets
# routed alone with every other net held (flow/eco_route.tcl, up to M7, as the main routing), and every mode
# judged on a new extraction: the stage fails, and the trim's database goes on, if any mode has negative slack
# or a limit violation. The routing takes 8 threads.
HOLD_FIX_WORK = $(FLOW_WORK)/hold_fix
HOLD_FIX_MARGIN = 2
HOLD_FIX_TARGET = 5
HOLD_FIX_THREADS = 8
HOLD_FIX_TOP_LAYER = M7
# The router does not apply corner spacing against the held nets' special wires, which the checker then finds;
# each such marker becomes a blockage, widened by this much, for the next of at most three attempts.
HOLD_FIX_BLOCKAGE_UM = 0.02
hold_fix = HOLD_FIX_STEP=$(1) $(2) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/hold_fix.tcl RUN_LOG_NAME_STEM=$(3)
$(FLOW_RESULTS)/5_7_hold_fix.odb: $(FLOW_RESULTS)/5_6_switch_trim.odb flow/hold_fix.tcl flow/eco_route.tcl \
  flow/route_eco.tcl flow/mode_timing.tcl flow/shift_case.tcl scripts/check_held_wires.py \
  constraints/oxeye_lsr_full.sdc constraints/oxeye_lsr_half.sdc constraints/oxeye_lsr_shift.sdc
	rm -rf $(HOLD_FIX_WORK) && mkdir -p $(HOLD_FIX_WORK)/route
	rm -f $(FLOW_LOGS)/5_7_*.log
	work=$(abspath $(HOLD_FIX_WORK)); \
	$(call route_eco,extract,ROUTE_ECO_IN=$(abspath $<) ROUTE_ECO_SPEF=$$work/trimmed.spef,5_7_0_fix_extract) || exit 1; \
	$(call hold_fix,edit,HOLD_FIX_IN=$(abspath $<) HOLD_FIX_SPEF=$$work/trimmed.spef HOLD_FIX_WORK=$$work \
	  HOLD_FIX_MARGIN=$(HOLD_FIX_MARGIN) HOLD_FIX_TARGET=$(HOLD_FIX_TARGET),5_7_1_fix_edit) || exit 1; \
	if test -f $$work/nothing.txt; then \
	  cp $(abspath $<) $$work/route/routed.odb; \
	else \
	for attempt in 1 2 3; do \
	  rm -f $$work/route/new_markers.txt; \
	  ECO_ROUTE_ODB=$$work/edited.odb ECO_ROUTE_NETS=$$work/changed_nets.txt ECO_ROUTE_REFERENCE=$$work/edited.def \
	    ECO_ROUTE_OUT=$$work/route/routed.odb ECO_ROUTE_WORK=$$work/route ECO_ROUTE_BLOCKAGES=$$work/route/blockages.txt \
	    ECO_ROUTE_TOP_LAYER=$(HOLD_FIX_TOP_LAYER) ECO_ROUTE_GDS=0 \
	    openroad -exit -no_splash -threads $(HOLD_FIX_THREADS) flow/eco_route.tcl \
	    > $(abspath $(FLOW_LOGS))/5_7_2_fix_route$$attempt.log 2>&1 && break; \
	  tail -n 12 $(FLOW_LOGS)/5_7_2_fix_route$$attempt.log; \
	  test $$attempt -lt 3 && test -s $$work/route/new_markers.txt || exit 1; \
	  awk '{printf "%s %.3f %.3f %.3f %.3f\n", $$1, $$2 - $(HOLD_FIX_BLOCKAGE_UM), $$3 - $(HOLD_FIX_BLOCKAGE_UM), \
	    $$4 + $(HOLD_FIX_BLOCKAGE_UM), $$5 + $(HOLD_FIX_BLOCKAGE_UM)}' $$work/route/new_markers.txt >> $$work/route/blockages.txt; \
	done; \
	$(call route_eco,extract,ROUTE_ECO_IN=$$work/route/routed.odb ROUTE_ECO_SPEF=$$work/fixed.spef,5_7_3_fix_extract) \
	  || exit 1; \
	for mode in $(ROUTE_ECO_MODES); do \
	  $(call hold_fix,report,HOLD_FIX_IN=$$work/route/routed.odb HOLD_FIX_SPEF=$$work/fixed.spef HOLD_FIX_MODE=$$mode,5_7_4_fix_report_$$mode) \
	    || exit 1; \
	done; \
	fi
	grep -h "^Hold fix\|^ECO route\|^HELD WIRES\|^ECO ROUTE PASS" $(FLOW_LOGS)/5_7_*.log > $(FLOW_REPORTS)/5_7_hold_fix.txt
	cp $(HOLD_FIX_WORK)/route/routed.odb $@
	cp $@ $(FLOW_RESULTS)/5_route.odb

# Switch nets and cells of the final DEF against the trim's database, which must be the same
SWITCH_WIRES_ODB ?= $(FLOW_RESULTS)/5_6_switch_trim.odb
SWITCH_WIRES_DEF ?= $(FLOW_RESULTS)/6_final.def
SWITCH_WIRES_WORK ?= build/switch_wires
.PHONY: check-switch-wires check-switch-wires-bad
check-switch-wires:
	@mkdir -p $(SWITCH_WIRES_WORK)
	DEF_ODB=$(SWITCH_WIRES_ODB) DEF_OUT=$(SWITCH_WIRES_WORK)/trimmed.def \
	  openroad -exit -no_splash -threads 4 scripts/write_def.tcl > $(SWITCH_WIRES_WORK)/write_def.log 2>&1
	$(PYTHON_EXE) scripts/check_switch_wires.py --trimmed $(SWITCH_WIRES_WORK)/trimmed.def --final $(SWITCH_WIRES_DEF)

# A copy of the final DEF loses one via of the gated FULL clock, so this target must fail.
check-switch-wires-bad:
	@mkdir -p $(SWITCH_WIRES_WORK)-bad
	DEF_ODB=$(SWITCH_WIRES_ODB) DEF_OUT=$(SWITCH_WIRES_WORK)-bad/trimmed.def \
	  openroad -exit -no_splash -threads 4 scripts/write_def.tcl > $(SWITCH_WIRES_WORK)-bad/write_def.log 2>&1
	$(PYTHON_EXE) tests/cases/switch_trim/drop_via.py $(SWITCH_WIRES_DEF) $(SWITCH_WIRES_WORK)-bad/final.def
	$(PYTHON_EXE) scripts/check_switch_wires.py --trimmed $(SWITCH_WIRES_WORK)-bad/trimmed.def \
	  --final $(SWITCH_WIRES_WORK)-bad/final.def

# CI places the design (global, then detailed placement) and checks it.
flow-ci: floorplan
	$(ORFS) place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/flow_checks.tcl RUN_LOG_NAME_STEM=flow_checks
	$(PYTHON_EXE) scripts/flow_health.py $(FLOW_LOGS)

# Floorplan and scan plan on the placed database. An ECO's database gives its list of used spare cells.
FLOORPLAN_ODB ?= $(FLOW_RESULTS)/3_place.odb
FLOORPLAN_START_ODB ?= $(FLOW_RESULTS)/2_1_floorplan.odb
FLOORPLAN_CHAINS ?= $(FLOW_REPORTS)/scan_chains.txt
FLOORPLAN_USED_SPARES ?=
check-floorplan:
	$(PYTHON_EXE) scripts/check_floorplan.py --odb $(FLOORPLAN_ODB) --start-odb $(FLOORPLAN_START_ODB) \
	  --chains $(FLOORPLAN_CHAINS) --config flow/config.mk \
	  $(if $(FLOORPLAN_USED_SPARES),--used-spares $(FLOORPLAN_USED_SPARES))

# Models, vectors and simulation checks
.PHONY: model vectors bench xcheck layout-image

# The Murphi models run outside CI; rumur comes from Debian's package of that name.
model:
	@command -v rumur >/dev/null || { echo "rumur is not installed (Debian package rumur)"; exit 1; }
	$(MAKE) -C model model

vectors:
	$(PYTHON_EXE) model/gen_vectors.py

bench:
	signoff run signoff/oxeye_lsr.toml --only lock,design,bench --out build/signoff-bench

xcheck:
	bash scripts/run_xcheck.sh

# Picture of a stage's database: make layout-image STAGE=3_place PNG=runs/images/x.png
STAGE ?= 3_place
PNG ?= build/layout.png
layout-image:
	LAYOUT_ODB=$(STAGE).odb LAYOUT_PNG=$(abspath $(PNG)) QT_QPA_PLATFORM=offscreen \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/layout_image.tcl RUN_LOG_NAME_STEM=layout_image OPENROAD_CMD="openroad -exit"

# Clock insertion delay and skew of the routed design, each mode at each corner, one corner a session
CLOCK_ODB ?= $(FLOW_RESULTS)/6_final.odb
CLOCK_SPEF ?= $(FLOW_RESULTS)/6_final.spef
CLOCK_REPORT_WORK ?= build/reports
.PHONY: clock-report
clock-report:
	@mkdir -p $(CLOCK_REPORT_WORK)
	status=0; for mode in full half shift; do for corner in slow fast; do \
	  CLOCK_REPORT_ODB=$(CLOCK_ODB) CLOCK_REPORT_SPEF=$(CLOCK_SPEF) CLOCK_REPORT_MODE=$$mode CLOCK_REPORT_CORNER=$$corner \
	    openroad -exit -no_splash -threads 4 scripts/clock_report.tcl > $(CLOCK_REPORT_WORK)/clock_$${mode}_$${corner}.log 2>&1 || status=1; \
	  grep -E "^(clk_core|rx_clk|hclk|scan_clk|CLOCK REPORT)" $(CLOCK_REPORT_WORK)/clock_$${mode}_$${corner}.log; \
	done; done; exit $$status

# The report must reject a copy of the database with one register's clock pin delayed through four buffers
# (tests/cases/clock_report): in full the core domain's skew goes over its limit, and in shift the delayed pin
# must be the latest scan_clk sink.
CLOCK_BAD_ODB = $(CLOCK_REPORT_WORK)/clock_report_bad.odb
CLOCK_BAD_SINK = u_link2/u_eb/u_wr_gray_sync/stage1\[1\]
.PHONY: clock-report-bad
clock-report-bad:
	@mkdir -p $(CLOCK_REPORT_WORK)
	DELAY_INPUT=$(CLOCK_ODB) DELAY_OUTPUT=$(CLOCK_BAD_ODB) \
	  openroad -exit -no_splash -no_init -threads 4 tests/cases/clock_report/delay_clock_pin.tcl \
	  > $(CLOCK_REPORT_WORK)/clock_report_bad_copy.log 2>&1 || { tail -n 5 $(CLOCK_REPORT_WORK)/clock_report_bad_copy.log; exit 1; }
	status=0; for mode in full shift; do \
	  if CLOCK_REPORT_ODB=$(CLOCK_BAD_ODB) CLOCK_REPORT_MODE=$$mode CLOCK_REPORT_CORNER=slow \
	    openroad -exit -no_splash -threads 4 scripts/clock_report.tcl > $(CLOCK_REPORT_WORK)/clock_report_bad_$$mode.log 2>&1; then \
	    echo "CLOCK REPORT BAD INPUT PASSED in $$mode"; status=1; fi; \
	  grep -E "^(clk_core|scan_clk|CLOCK REPORT)" $(CLOCK_REPORT_WORK)/clock_report_bad_$$mode.log; \
	done; \
	grep -q "CLOCK REPORT OVER clk_core skew" $(CLOCK_REPORT_WORK)/clock_report_bad_full.log || status=1; \
	grep -E "^scan_clk +[0-9]" $(CLOCK_REPORT_WORK)/clock_report_bad_shift.log | grep -q "$(CLOCK_BAD_SINK)" || \
	  { echo "CLOCK REPORT BAD INPUT: the delayed pin is not the latest scan_clk sink"; status=1; }; \
	exit $$status

# Hold buffers and delay cells of the final database by what they delay, first by their worst hold path in FULL,
# then those without one there (test paths only) in SHIFT
.PHONY: hold-classes
hold-classes:
	@mkdir -p build/reports
	HOLD_CLASSES_ODB=$(CLOCK_ODB) HOLD_CLASSES_SPEF=$(CLOCK_SPEF) HOLD_CLASSES_REST=$(abspath build/reports/hold_classes_rest.txt) \
	  openroad -exit -no_splash -threads 4 scripts/hold_buffer_classes.tcl > build/reports/hold_classes_full.log 2>&1
	HOLD_CLASSES_ODB=$(CLOCK_ODB) HOLD_CLASSES_SPEF=$(CLOCK_SPEF) HOLD_CLASSES_MODE=shift \
	  HOLD_CLASSES_ONLY=$(abspath build/reports/hold_classes_rest.txt) HOLD_CLASSES_LIST=$(abspath build/reports/hold_classes.txt) \
	  openroad -exit -no_splash -threads 4 scripts/hold_buffer_classes.tcl > build/reports/hold_classes_shift.log 2>&1
	grep -A16 "^Hold buffers:" build/reports/hold_classes_shift.log

# Whole sign-off from a clean checkout: the flow to GDS, the command in every mode and corner, and the
# project's own checks. Every part runs; the target fails if any of them failed.
SIGNOFF_OUT ?= build/signoff/oxeye_lsr
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv (a release's closing run).
SIGNOFF_FLAGS ?=
.PHONY: signoff own-checks
# The command and the own checks run side by side (about 8 and 5 threads). The power of each mode follows,
# since it reads the sign-off's parasitics and workload activity.
signoff: final
	@mkdir -p build/reports
	status=0; \
	signoff run signoff/oxeye_lsr.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) > build/reports/signoff.log 2>&1 & command=$$!; \
	$(MAKE) --no-print-directory -k -j3 own-checks > build/reports/own_checks.log 2>&1 || status=1; \
	wait $$command || status=1; \
	$(MAKE) --no-print-directory mode-power > build/reports/mode_power.log 2>&1 || status=1; \
	cat build/reports/signoff.log build/reports/own_checks.log build/reports/mode_power.log; \
	exit $$status

own-checks: check-switch-wires clock-report clock-report-bad check-floorplan check-slvt gray-skew-all scan-shift switch-sim switch-offset switch-sim-block

.PHONY: gray-skew-all
GRAY_SKEW_WORK ?= build/reports
gray-skew-all:
	@mkdir -p $(GRAY_SKEW_WORK)
	status=0; for mode in full half; do for corner in slow fast; do \
	  $(MAKE) --no-print-directory check-gray-skew GRAY_SKEW_MODE=$$mode GRAY_SKEW_CORNER=$$corner \
	    > $(GRAY_SKEW_WORK)/gray_skew_$${mode}_$${corner}.log 2>&1 || status=1; \
	  tail -n 2 $(GRAY_SKEW_WORK)/gray_skew_$${mode}_$${corner}.log; \
	done; done; exit $$status

include flow/checks.mk
include flow/scan_shift.mk
include flow/switch_sim.mk
include flow/handoff.mk
include flow/switch_block.mk
include flow/power.mk
include flow/repairs.mk
