# Own checks on the routed database of the release 1.4 ECO, included by the Makefile
#   make -k -j3 eco-own-checks       every check of own-checks on the ECO's database
#   make eco-mode-power              after the ECO's sign-off, whose parasitics and activity it reads
#   make eco-scan-shift, eco-switch-sim, ...   one check alone
#   make eco-xcheck                  four-state run of the patched RTL

# ECO and release 1.3
ECO_CHECK_FLOW ?= build/eco/flow
ECO_CHECK_RESULTS ?= $(ECO_CHECK_FLOW)/results/asap7/oxeye_lsr/base
ECO_CHECK_ODB ?= $(ECO_CHECK_RESULTS)/6_final.odb
ECO_CHECK_SPEF ?= $(ECO_CHECK_RESULTS)/6_final.spef
ECO_CHECK_SPARES ?= build/eco/work/used_spares.txt
ECO_CHECK_SOURCES ?= build/eco/src
ECO_CHECK_SIGNOFF ?= build/signoff/oxeye_lsr_eco
ECO_CHECK_REPORTS ?= build/eco/reports
ECO_CHECK_BASE ?= build/flow
ECO_CHECK_BASE_RESULTS ?= $(ECO_CHECK_BASE)/results/asap7/oxeye_lsr/base
ECO_CHECK_BASE_REPORTS ?= $(ECO_CHECK_BASE)/reports/asap7/oxeye_lsr/base

# Settings that point each own check at the ECO. The switch wires are compared with release 1.3's trim, since the
# ECO changes no wire of the switch. The scan chains are release 1.3's, because the spare flops that the ECO uses
# keep their scan pins tied. Benches are compiled from the patched copy of the sources.
ECO_CHECK_SETTINGS = \
  SWITCH_WIRES_ODB=$(ECO_CHECK_BASE_RESULTS)/5_6_switch_trim.odb SWITCH_WIRES_DEF=$(ECO_CHECK_RESULTS)/6_final.def \
  SWITCH_WIRES_WORK=$(ECO_CHECK_REPORTS)/switch_wires \
  CLOCK_ODB=$(ECO_CHECK_ODB) CLOCK_SPEF=$(ECO_CHECK_SPEF) CLOCK_REPORT_WORK=$(ECO_CHECK_REPORTS)/clock \
  FLOORPLAN_ODB=$(ECO_CHECK_ODB) FLOORPLAN_START_ODB=$(ECO_CHECK_BASE_RESULTS)/2_1_floorplan.odb \
  FLOORPLAN_CHAINS=$(ECO_CHECK_BASE_REPORTS)/scan_chains.txt FLOORPLAN_USED_SPARES=$(ECO_CHECK_SPARES) \
  SLVT_ODB=$(ECO_CHECK_ODB) \
  GRAY_SKEW_ODB=$(ECO_CHECK_ODB) GRAY_SKEW_SPEF=$(ECO_CHECK_SPEF) GRAY_SKEW_WORK=$(ECO_CHECK_REPORTS)/gray_skew \
  ODB=$(ECO_CHECK_ODB) SPEF=$(ECO_CHECK_SPEF) CHAINS=$(ECO_CHECK_BASE_REPORTS)/scan_chains.txt \
  TB_DIR=$(ECO_CHECK_SOURCES)/tb \
  SCAN_SHIFT_WORK=$(ECO_CHECK_REPORTS)/scan_shift SWITCH_SIM_WORK=$(ECO_CHECK_REPORTS)/switch_sim \
  SWITCH_OFFSET_WORK=$(ECO_CHECK_REPORTS)/switch_offset SWITCH_BLOCK_WORK=$(ECO_CHECK_REPORTS)/switch_block \
  MODE_POWER_ODB=$(ECO_CHECK_ODB) MODE_POWER_CHAINS=$(ECO_CHECK_BASE_REPORTS)/scan_chains.txt \
  MODE_POWER_SIGNOFF=$(ECO_CHECK_SIGNOFF) MODE_POWER_WORK=$(ECO_CHECK_REPORTS)/mode_power

ECO_CHECKS = check-switch-wires clock-report check-floorplan check-slvt gray-skew-all scan-shift switch-sim \
  switch-offset switch-sim-block
ECO_CHECK_TARGETS = $(addprefix eco-,$(ECO_CHECKS) mode-power)
.PHONY: eco-own-checks eco-xcheck $(ECO_CHECK_TARGETS)

eco-own-checks: $(addprefix eco-,$(ECO_CHECKS))

$(ECO_CHECK_TARGETS): eco-%:
	@mkdir -p $(ECO_CHECK_REPORTS)
	@$(MAKE) --no-print-directory $* $(ECO_CHECK_SETTINGS)

# Four-state run of the patched RTL
eco-xcheck:
	bash scripts/run_xcheck.sh --source $(ECO_CHECK_SOURCES) --out $(ECO_CHECK_REPORTS)/xcheck
