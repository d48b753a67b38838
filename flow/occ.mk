# LAYOUT PATHS
DESIGN := occ
RESULTS := build/$(LEVEL)
REPORTS := $(RESULTS)/reports
LOGS := $(RESULTS)/logs
SDC_FILE := constraints/$(LEVEL)_func.sdc
SDC_FILES := $(wildcard constraints/*.sdc)

# SPEED GRADE
# The 1.2 GHz grade reads its own settings after the released ones, and runs
# with one thread fewer so that both grades can build side by side.
GRADE_SETTINGS :=
GRADE_INPUTS :=
ifeq ($(LEVEL),occ_1200)
GRADE_SETTINGS := flow/settings_1200.tcl
GRADE_INPUTS := flow/pins_released.tcl
PNR_THREADS := 7
endif
FLOW_COMMON := flow/common.tcl flow/settings.tcl $(GRADE_SETTINGS) $(GRADE_INPUTS)

# The flow leaves scan_en free so that the shift paths get hold repair too.
SCAN_ENABLE_FREE ?= 1
FLOW_ENV := RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(REPORTS) SYNTH_NETLIST=$(SYNTH_NETLIST) \
	SDC_FILE=$(SDC_FILE) SCAN_ENABLE_FREE=$(SCAN_ENABLE_FREE) GRADE_SETTINGS=$(GRADE_SETTINGS)

# PICTURES
OPENROAD ?= openroad

# CONE SLACK
# The worst setup slack of each cone that limits the clock, at placement and
# on the finished layout, for the speed grade's run record.
CONE_SDC ?= $(SDC_FILE)

$(REPORTS)/cones_%.txt: $(RESULTS)/%.odb flow/cone_report.tcl
	$(FLOW_ENV) SDC_FILE=$(CONE_SDC) CONE_STAGE=$* CONE_REPORT=$@ $(PNR) flow/cone_report.tcl > $(LOGS)/cones_$*.log 2>&1 \
		|| { tail -n 30 $(LOGS)/cones_$*.log; exit 1; }
	@cat $@

# SPARE CELLS
# The pattern of the spare cells' names, as flow/settings.tcl gives their prefix.
SPARE_MARK := spare_*
