# Oxeye-LSR in ASAP7, OpenROAD-flow-scripts settings by stage

export PLATFORM         = asap7
export DESIGN_NAME      = oxeye_lsr
export DESIGN_NICKNAME  = oxeye_lsr

export PROJECT_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR                = $(PROJECT_ROOT)/flow
MACRO_NAMES             = fakeram_256x128 fakeram_256x64 fakeram7_128x64

# Every stage takes 12 threads, and the checks beside it the rest of the 15 cores.
export NUM_CORES        = 12

# Sources and constraints
# The RTL list comes from design.json, package first.
ifeq ($(origin RTL_FILES),undefined)
RTL_FILES              := $(shell $(PYTHON_EXE) -c "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/design.json'))['files']))")
endif
export VERILOG_FILES    = $(addprefix $(PROJECT_ROOT)/,$(RTL_FILES))
export SDC_FILE         = $(PROJECT_ROOT)/constraints/oxeye_lsr_full.sdc
export OXEYE_SDC        = $(SDC_FILE)
export OXEYE_SCAN_FREE  = 1

# Macros
export ADDITIONAL_LEFS  = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS  = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# Libraries and corners
# LVT comes first, so flops, ties and clock buffers are LVT.
export ASAP7_USE_VT     = LVT RVT SLVT
export CORNER           = WC
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/set_rc.tcl

# Synthesis
export SYNTH_SCRIPT            = $(FLOW_DIR)/synth.tcl
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =
export ABC_CLOCK_PERIOD_IN_PS  = 941
export CLOCK_GATE_CELL         = ICGx1_ASAP7_75t_R
export CLOCK_GATE_MIN_FLOPS    = 4

# Floorplan
# The core is sized by floorplan_size.tcl, not by CORE_UTILIZATION.
export START_UTILIZATION  = 0.52
export DIE_AREA_LIMIT_UM2 = 48373
export CORE_ASPECT        = 2
export CORE_MARGIN_UM     = 1.08
export PRE_FLOORPLAN_TCL  = $(FLOW_DIR)/floorplan_size.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS     = $(FLOW_DIR)/pins.tcl
export IO_PLACER_H        = M4 M6
export IO_PLACER_V        = M5 M7
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_HALO_UM      = 1.08
export MACRO_ROWS_HALO_X  = $(MACRO_HALO_UM)
export MACRO_ROWS_HALO_Y  = $(MACRO_HALO_UM)
export PDN_TCL            = $(FLOW_DIR)/pdn.tcl

# Placement
export PLACE_DENSITY          = 0.60
# Repair leaves a margin under the Liberty slew and capacitance limits: in r05 routed wires took 31 clock-gate
# enables and 15 scan-enable pins up to 6% past the limits that the placement estimate had met.
export SLEW_MARGIN            = 15
export CAP_MARGIN             = 15
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/regions.tcl
export PRE_RESIZE_TCL         = $(FLOW_DIR)/pre_resize.tcl
export POST_RESIZE_TCL        = $(FLOW_DIR)/post_resize.tcl
# Spare cells join after design repair, so that they take no part in it (flow/spares.tcl).
export PRE_DETAIL_PLACE_TCL   = $(FLOW_DIR)/spares.tcl
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/supplies.tcl
export SCAN_CHAINS            = 16

# Clock tree and repair
# SRAM clock pins leave the core net before the tree and join it after (cts.tcl, post_cts.tcl). Port budgets
# follow the built tree, so timing is repaired only after the SDC is read again.
export PRE_CTS_TCL            = $(FLOW_DIR)/cts.tcl
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
# A 20 ps margin found 18,756 endpoints to repair after the tree, most of them scan hops, against 4,022 at 5 ps.
export HOLD_SLACK_MARGIN      = 5
export SETUP_SLACK_MARGIN     = 10

# Routing
export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7
export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/global_route.tcl
# Resistance-aware global routing keeps the core clock trunk's long nets on M6 and M7. Without it r24 routed the
# west half of the trunk (clknet_trunk_root_west) on M4 and M5: about 60 ps of wire delay and 200 ps of slew at
# SS, 120 ps of extra latency on the west port registers and a hold repair of 1,526 pass-through inputs that then
# missed setup. On r24's tree database this mode put all six trunk nets on M6 and M7.
export ENABLE_RESISTANCE_AWARE = 1
# Detailed routing stops after six passes. In r05 the count fell from 25,265 to 2,071 by then and only by about
# 40 a pass after, all of it at the pin edges of the four log macros, which need wider pin channels.
export DETAILED_ROUTE_END_ITERATION = 5

# Final
# The fakeram macros have no layout, so the GDS keeps them as empty cells.
export GDS_ALLOW_EMPTY        = fakeram.*
