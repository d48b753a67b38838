# LAYOUT PATHS
DESIGN := occ
RESULTS := build/$(DESIGN)
REPORTS := $(RESULTS)/reports
LOGS := $(RESULTS)/logs
SDC_FILE := constraints/occ_func.sdc
SDC_FILES := $(wildcard constraints/*.sdc)
FLOW_COMMON := flow/common.tcl flow/settings.tcl

# The flow leaves scan_en free so that the shift paths get hold repair too.
SCAN_ENABLE_FREE ?= 1
FLOW_ENV := RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(REPORTS) SYNTH_NETLIST=$(SYNTH_NETLIST) \
	SDC_FILE=$(SDC_FILE) SCAN_ENABLE_FREE=$(SCAN_ENABLE_FREE)

# PICTURES
OPENROAD ?= openroad
