# Own checks of the SLVT share and the Gray pointer skew

.PHONY: check-slvt check-gray-skew

# SLVT share of the final database, or of a netlist given as SLVT_NETLIST
SLVT_ODB ?= $(FLOW_RESULTS)/6_final.odb
SLVT_NETLIST ?=

check-slvt:
	$(PYTHON_EXE) scripts/check_slvt_share.py $(if $(SLVT_NETLIST),$(SLVT_NETLIST),--odb $(SLVT_ODB))

# Gray pointer skew, one mode and one corner a run. The database's own SPEF (6_final.spef beside 6_final.odb) is
# read where the flow has written one, else parasitics are estimated from placement.
GRAY_SKEW_ODB ?= $(FLOW_RESULTS)/6_final.odb
GRAY_SKEW_SPEF ?= $(wildcard $(basename $(GRAY_SKEW_ODB)).spef)
GRAY_SKEW_MODE ?= full
GRAY_SKEW_CORNER ?= slow

check-gray-skew:
	GRAY_SKEW_ODB=$(GRAY_SKEW_ODB) GRAY_SKEW_SPEF=$(GRAY_SKEW_SPEF) GRAY_SKEW_MODE=$(GRAY_SKEW_MODE) \
	  GRAY_SKEW_CORNER=$(GRAY_SKEW_CORNER) openroad -exit -no_splash -threads 4 scripts/gray_skew.tcl
