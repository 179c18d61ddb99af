# Hand-off views of the final database and their read-back check, included by the Makefile
#   make handoff [FLOW_WORK=build/flow_v5] [HANDOFF_DIR=...]
#   make check-handoff-bad

PYTHON_EXE ?= python3
FLOW_WORK ?= build/flow
FLOW_RESULTS ?= $(FLOW_WORK)/results/asap7/oxeye_lsr/base
FLOW_HOME ?= /opt/orfs/flow

HANDOFF_DIR ?= build/handoff
HANDOFF_BAD_DIR ?= $(HANDOFF_DIR)-bad
HANDOFF_ODB ?= $(FLOW_RESULTS)/6_final.odb
HANDOFF_GDS ?= $(FLOW_RESULTS)/6_final.gds

# Two sessions of two threads at a time, each under 2.5 GB
HANDOFF_JOBS = 2
HANDOFF_OPENROAD = openroad -exit -no_splash -threads 2

HANDOFF_MODES = full half shift
HANDOFF_MODEL_MODES = full half
HANDOFF_CORNERS = slow fast
HANDOFF_PROCESSES = ss ff

HANDOFF_SPEF = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/spef/oxeye_lsr_$(corner).spef)
HANDOFF_SDC = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/sdc/oxeye_lsr_$(mode).sdc)
HANDOFF_MODEL_SDC = $(foreach mode,$(HANDOFF_MODEL_MODES),$(HANDOFF_DIR)/lib/oxeye_lsr_$(mode)_model.sdc) \
  $(HANDOFF_DIR)/lib/oxeye_lsr_drivers.sdc
HANDOFF_TRANSITIONS = $(foreach process,$(HANDOFF_PROCESSES),$(HANDOFF_DIR)/lib/oxeye_lsr_$(process)_transitions.sdc)
HANDOFF_PORTS = $(foreach process,$(HANDOFF_PROCESSES),$(HANDOFF_DIR)/model/oxeye_lsr_$(process)_ports.txt)
HANDOFF_LATE_LIBS = $(foreach mode,$(HANDOFF_MODEL_MODES),$(foreach process,$(HANDOFF_PROCESSES),\
  $(HANDOFF_DIR)/lib/oxeye_lsr_$(mode)_$(process).lib))
HANDOFF_EARLY_LIBS = $(HANDOFF_LATE_LIBS:.lib=_early.lib)
HANDOFF_LIBS = $(HANDOFF_LATE_LIBS) $(HANDOFF_EARLY_LIBS)
HANDOFF_NETLISTS = $(HANDOFF_DIR)/verilog/oxeye_lsr.v $(HANDOFF_DIR)/verilog/oxeye_lsr_physical.v
HANDOFF_VIEWS = $(HANDOFF_DIR)/gds/oxeye_lsr.gds $(HANDOFF_DIR)/lef/oxeye_lsr.lef $(HANDOFF_NETLISTS) $(HANDOFF_SPEF) \
  $(HANDOFF_SDC) $(HANDOFF_LIBS)

# $(call handoff_session,log name,environment,script): the session's HANDOFF lines, or the end of its log
handoff_session = echo "openroad $(strip $(3)), log $(HANDOFF_DIR)/logs/$(1).log"; mkdir -p $(HANDOFF_DIR)/logs; \
  if $(2) $(HANDOFF_OPENROAD) $(3) > $(HANDOFF_DIR)/logs/$(1).log 2>&1; then grep "^HANDOFF" $(HANDOFF_DIR)/logs/$(1).log; \
  else tail -n 20 $(HANDOFF_DIR)/logs/$(1).log; echo "HANDOFF FAIL $(1), see $(HANDOFF_DIR)/logs/$(1).log"; exit 1; fi

handoff_corner = $(if $(filter ss,$(1)),slow,$(if $(filter ff,$(1)),fast,$(error no corner for process $(1))))

.PHONY: handoff handoff-views check-handoff handoff-check-run check-handoff-bad

handoff:
	rm -rf $(HANDOFF_DIR)
	$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) handoff-views
	$(MAKE) --no-print-directory check-handoff

handoff-views: $(HANDOFF_VIEWS)
	@ls -l $(HANDOFF_VIEWS)

# Layout, abstract and netlists
$(HANDOFF_DIR)/gds/oxeye_lsr.gds: $(HANDOFF_GDS)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/lef/oxeye_lsr.lef $(HANDOFF_NETLISTS) &: $(HANDOFF_ODB)
	@$(call handoff_session,views,HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_OUT=$(HANDOFF_DIR),scripts/handoff_views.tcl)

# Parasitics and constraints
$(HANDOFF_DIR)/spef/oxeye_lsr_%.spef: $(HANDOFF_ODB)
	@$(call handoff_session,spef_$*,HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_CORNER=$* HANDOFF_OUT=$(HANDOFF_DIR),scripts/handoff_spef.tcl)

$(HANDOFF_DIR)/sdc/oxeye_lsr_%.sdc: constraints/oxeye_lsr_%.sdc $(HANDOFF_ODB) $(HANDOFF_SPEF)
	@$(call handoff_session,sdc_$*,HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_MODE=$* HANDOFF_OUT=$(HANDOFF_DIR),scripts/handoff_sdc.tcl)

# Timing models, written without the input drivers and with the transitions that they give
$(HANDOFF_MODEL_SDC) &: $(foreach mode,$(HANDOFF_MODEL_MODES),$(HANDOFF_DIR)/sdc/oxeye_lsr_$(mode).sdc)
	$(PYTHON_EXE) scripts/handoff_model_sdc.py --sdc $(HANDOFF_DIR)/sdc --out $(HANDOFF_DIR)/lib --modes $(HANDOFF_MODEL_MODES)

$(HANDOFF_DIR)/lib/oxeye_lsr_%_transitions.sdc $(HANDOFF_DIR)/model/oxeye_lsr_%_ports.txt: \
  $(HANDOFF_DIR)/lib/oxeye_lsr_drivers.sdc $(HANDOFF_SPEF)
	@$(call handoff_session,transitions_$*,HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_CORNER=$(call handoff_corner,$*) \
	  HANDOFF_OUT=$(HANDOFF_DIR),scripts/handoff_transitions.tcl)

# The session also times every output at its table's loads, earliest and latest, and the clock tree paths. The
# late model (setup) and the early one (hold) are rewritten from that.
$(HANDOFF_LATE_LIBS): $(HANDOFF_DIR)/lib/oxeye_lsr_%.lib: $(HANDOFF_MODEL_SDC) $(HANDOFF_TRANSITIONS) $(HANDOFF_PORTS) \
  $(HANDOFF_SPEF)
	@$(call handoff_session,model_$*,HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_MODE=$(word 1,$(subst _, ,$*)) \
	  HANDOFF_CORNER=$(call handoff_corner,$(word 2,$(subst _, ,$*))) HANDOFF_OUT=$(HANDOFF_DIR),scripts/handoff_model.tcl)
	$(PYTHON_EXE) scripts/handoff_output_tables.py --model $(HANDOFF_DIR)/model/oxeye_lsr_$*.lib \
	  --timing $(HANDOFF_DIR)/model/oxeye_lsr_$*_outputs.txt --clock-tree $(HANDOFF_DIR)/model/oxeye_lsr_$*_clock_tree.txt \
	  --ports $(HANDOFF_DIR)/model/oxeye_lsr_$(word 2,$(subst _, ,$*))_ports.txt \
	  --out $@ --early-out $(HANDOFF_DIR)/lib/oxeye_lsr_$*_early.lib

$(HANDOFF_EARLY_LIBS): $(HANDOFF_DIR)/lib/oxeye_lsr_%_early.lib: $(HANDOFF_DIR)/lib/oxeye_lsr_%.lib
	@test -f $@ || { echo "HANDOFF FAIL no $@ beside $<"; exit 1; }

# Read-back check
# Every part runs again on each call. The timing comparison needs at least 10 inputs and 10 outputs a model with
# a setup and a hold path each.
HANDOFF_CHECK = $(HANDOFF_DIR)/check
HANDOFF_RESULTS = $(foreach side,netlist model,$(foreach mode,$(HANDOFF_MODEL_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF_CHECK)/$(side)_$(mode)_$(corner).txt)))
HANDOFF_SAMPLES = $(foreach mode,$(HANDOFF_MODEL_MODES),$(HANDOFF_CHECK)/samples_$(mode).txt)
HANDOFF_WRAPPER = $(HANDOFF_CHECK)/wrapper.v $(foreach mode,$(HANDOFF_MODEL_MODES),$(HANDOFF_CHECK)/wrapper_$(mode).sdc)

check-handoff:
	rm -rf $(HANDOFF_CHECK) $(HANDOFF_DIR)/logs/check_*
	$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) handoff-check-run

handoff-check-run: $(HANDOFF_CHECK)/views.txt $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CHECK)/sdc_$(mode).txt) \
  $(HANDOFF_CHECK)/timing.txt
	@echo "HANDOFF CHECK PASS: views, constraints of $(HANDOFF_MODES), models of $(HANDOFF_MODEL_MODES) at $(HANDOFF_PROCESSES)"

$(HANDOFF_CHECK)/views.txt: $(HANDOFF_DIR)/gds/oxeye_lsr.gds $(HANDOFF_DIR)/lef/oxeye_lsr.lef $(HANDOFF_NETLISTS) $(HANDOFF_SPEF)
	mkdir -p $(@D)
	$(PYTHON_EXE) scripts/handoff_check_views.py --lef $(HANDOFF_DIR)/lef/oxeye_lsr.lef --gds $(HANDOFF_DIR)/gds/oxeye_lsr.gds \
	  --layer-map $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --netlist $(HANDOFF_DIR)/verilog/oxeye_lsr.v \
	  --physical-netlist $(HANDOFF_DIR)/verilog/oxeye_lsr_physical.v --spef $(HANDOFF_SPEF) > $@.tmp \
	  || { cat $@.tmp; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@
	cat $@

$(HANDOFF_CHECK)/sdc_%.txt: $(HANDOFF_DIR)/sdc/oxeye_lsr_%.sdc $(HANDOFF_DIR)/verilog/oxeye_lsr.v
	mkdir -p $(@D)
	@$(call handoff_session,check_sdc_$*,HANDOFF_MODE=$* HANDOFF_OUT=$(HANDOFF_DIR) \
	  HANDOFF_CHECK=$(HANDOFF_CHECK),scripts/handoff_check_sdc.tcl)

$(HANDOFF_SAMPLES) $(HANDOFF_WRAPPER) &: $(HANDOFF_SDC) $(HANDOFF_MODEL_SDC) $(HANDOFF_DIR)/verilog/oxeye_lsr.v
	$(PYTHON_EXE) scripts/handoff_check_timing.py prepare --handoff $(HANDOFF_DIR) --netlist $(HANDOFF_DIR)/verilog/oxeye_lsr.v \
	  --check $(HANDOFF_CHECK) --modes $(HANDOFF_MODEL_MODES)

$(HANDOFF_CHECK)/netlist_%.txt: $(HANDOFF_SAMPLES) $(HANDOFF_MODEL_SDC) $(HANDOFF_TRANSITIONS) $(HANDOFF_SPEF) $(HANDOFF_NETLISTS)
	@$(call handoff_session,check_netlist_$*,HANDOFF_SIDE=netlist HANDOFF_MODE=$(word 1,$(subst _, ,$*)) \
	  HANDOFF_CORNER=$(word 2,$(subst _, ,$*)) HANDOFF_OUT=$(HANDOFF_DIR) HANDOFF_CHECK=$(HANDOFF_CHECK),scripts/handoff_timing.tcl)

$(HANDOFF_CHECK)/model_%.txt: $(HANDOFF_SAMPLES) $(HANDOFF_WRAPPER) $(HANDOFF_TRANSITIONS) $(HANDOFF_LIBS) $(HANDOFF_DIR)/lef/oxeye_lsr.lef
	@$(call handoff_session,check_model_$*,HANDOFF_SIDE=model HANDOFF_MODE=$(word 1,$(subst _, ,$*)) \
	  HANDOFF_CORNER=$(word 2,$(subst _, ,$*)) HANDOFF_OUT=$(HANDOFF_DIR) HANDOFF_CHECK=$(HANDOFF_CHECK),scripts/handoff_timing.tcl)

$(HANDOFF_CHECK)/timing.txt: $(HANDOFF_RESULTS)
	$(PYTHON_EXE) scripts/handoff_check_timing.py compare --check $(HANDOFF_CHECK) --modes $(HANDOFF_MODEL_MODES) \
	  --corners $(HANDOFF_CORNERS) --report $@ || { rm -f $@; exit 1; }

# Bad inputs (tests/cases/handoff): a LEF with one pin renamed, a FULL model at SS with one setup arc 10 ps
# longer, the FULL model at SS with the output timing of FF, and an early FULL model at SS that holds the late
# one's timing. The target passes only when each is rejected, for the edit that was made.
HANDOFF_BAD_CASES = tests/cases/handoff

check-handoff-bad: $(HANDOFF_DIR)/gds/oxeye_lsr.gds $(HANDOFF_DIR)/lef/oxeye_lsr.lef $(HANDOFF_NETLISTS) $(HANDOFF_SPEF) \
  $(HANDOFF_DIR)/lib/oxeye_lsr_full_ss.lib $(HANDOFF_DIR)/lib/oxeye_lsr_full_ss_early.lib \
  $(HANDOFF_DIR)/lib/oxeye_lsr_full_ff.lib $(HANDOFF_WRAPPER) \
  $(HANDOFF_CHECK)/netlist_full_slow.txt
	rm -rf $(HANDOFF_BAD_DIR)
	mkdir -p $(HANDOFF_BAD_DIR)/logs
	$(PYTHON_EXE) $(HANDOFF_BAD_CASES)/rename_lef_pin.py $(HANDOFF_DIR)/lef/oxeye_lsr.lef $(HANDOFF_BAD_DIR)/oxeye_lsr.lef
	if $(PYTHON_EXE) scripts/handoff_check_views.py --lef $(HANDOFF_BAD_DIR)/oxeye_lsr.lef --gds $(HANDOFF_DIR)/gds/oxeye_lsr.gds \
	  --layer-map $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --netlist $(HANDOFF_DIR)/verilog/oxeye_lsr.v \
	  --physical-netlist $(HANDOFF_DIR)/verilog/oxeye_lsr_physical.v --spef $(HANDOFF_SPEF) > $(HANDOFF_BAD_DIR)/views.txt; then \
	  cat $(HANDOFF_BAD_DIR)/views.txt; echo "HANDOFF BAD CASE NOT REJECTED: renamed LEF pin"; exit 1; fi
	grep -E "ckpt_mark_b|ckpt_mark " $(HANDOFF_BAD_DIR)/views.txt
	cp $(HANDOFF_CHECK)/samples_full.txt $(HANDOFF_CHECK)/wrapper.v $(HANDOFF_CHECK)/wrapper_full.sdc $(HANDOFF_BAD_DIR)
	$(PYTHON_EXE) $(HANDOFF_BAD_CASES)/shift_liberty_arc.py $(HANDOFF_DIR)/lib/oxeye_lsr_full_ss.lib \
	  $(HANDOFF_BAD_DIR)/samples_full.txt $(HANDOFF_BAD_DIR)/oxeye_lsr_full_ss.lib
	HANDOFF_LIB=$(HANDOFF_BAD_DIR)/oxeye_lsr_full_ss.lib HANDOFF_SIDE=model HANDOFF_MODE=full HANDOFF_CORNER=slow \
	  HANDOFF_OUT=$(HANDOFF_DIR) HANDOFF_CHECK=$(HANDOFF_BAD_DIR) $(HANDOFF_OPENROAD) scripts/handoff_timing.tcl \
	  > $(HANDOFF_BAD_DIR)/logs/model_full_slow.log 2>&1 || { tail -n 20 $(HANDOFF_BAD_DIR)/logs/model_full_slow.log; exit 1; }
	if $(PYTHON_EXE) scripts/handoff_check_timing.py compare --check $(HANDOFF_CHECK) --modes full --corners slow \
	  --model-results $(HANDOFF_BAD_DIR)/model_full_slow.txt --report $(HANDOFF_BAD_DIR)/timing.txt \
	  > $(HANDOFF_BAD_DIR)/timing.log; then \
	  cat $(HANDOFF_BAD_DIR)/timing.log; echo "HANDOFF BAD CASE NOT REJECTED: setup arc 10 ps longer"; exit 1; fi
	grep "OVER" $(HANDOFF_BAD_DIR)/timing.log
	grep -qF "input  $$(awk '$$1 == "input" {print $$2; exit}' $(HANDOFF_BAD_DIR)/samples_full.txt) " $(HANDOFF_BAD_DIR)/timing.log
	if $(PYTHON_EXE) scripts/handoff_output_tables.py --model $(HANDOFF_DIR)/model/oxeye_lsr_full_ss.lib \
	  --timing $(HANDOFF_DIR)/model/oxeye_lsr_full_ff_outputs.txt \
	  --clock-tree $(HANDOFF_DIR)/model/oxeye_lsr_full_ss_clock_tree.txt --ports $(HANDOFF_DIR)/model/oxeye_lsr_ss_ports.txt \
	  --out $(HANDOFF_BAD_DIR)/oxeye_lsr_full_ss_fast_outputs.lib \
	  --early-out $(HANDOFF_BAD_DIR)/oxeye_lsr_full_ss_fast_outputs_early.lib > $(HANDOFF_BAD_DIR)/tables.log 2>&1; then \
	  cat $(HANDOFF_BAD_DIR)/tables.log; echo "HANDOFF BAD CASE NOT REJECTED: output timing of the other corner"; exit 1; fi
	grep "the model gives" $(HANDOFF_BAD_DIR)/tables.log
	mkdir -p $(HANDOFF_BAD_DIR)/late_only
	cp $(HANDOFF_CHECK)/samples_full.txt $(HANDOFF_CHECK)/wrapper.v $(HANDOFF_CHECK)/wrapper_full.sdc $(HANDOFF_BAD_DIR)/late_only
	sed 's/^library (oxeye_lsr_full_ss) {/library (oxeye_lsr_full_ss_early) {/' $(HANDOFF_DIR)/lib/oxeye_lsr_full_ss.lib \
	  > $(HANDOFF_BAD_DIR)/late_only/oxeye_lsr_full_ss_early.lib
	HANDOFF_EARLY_LIB=$(HANDOFF_BAD_DIR)/late_only/oxeye_lsr_full_ss_early.lib HANDOFF_SIDE=model HANDOFF_MODE=full \
	  HANDOFF_CORNER=slow HANDOFF_OUT=$(HANDOFF_DIR) HANDOFF_CHECK=$(HANDOFF_BAD_DIR)/late_only $(HANDOFF_OPENROAD) \
	  scripts/handoff_timing.tcl > $(HANDOFF_BAD_DIR)/logs/late_only_full_slow.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_BAD_DIR)/logs/late_only_full_slow.log; exit 1; }
	if $(PYTHON_EXE) scripts/handoff_check_timing.py compare --check $(HANDOFF_CHECK) --modes full --corners slow \
	  --model-results $(HANDOFF_BAD_DIR)/late_only/model_full_slow.txt --report $(HANDOFF_BAD_DIR)/late_only/timing.txt \
	  > $(HANDOFF_BAD_DIR)/late_only/timing.log; then \
	  cat $(HANDOFF_BAD_DIR)/late_only/timing.log; echo "HANDOFF BAD CASE NOT REJECTED: early model with the late timing"; exit 1; fi
	grep -E "^full +slow +transitions +output .* hold .*OVER" $(HANDOFF_BAD_DIR)/late_only/timing.log
	@echo "HANDOFF BAD CASES REJECTED: renamed LEF pin, setup arc 10 ps longer, output timing of the other corner," \
	  "early model with the late timing"
