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
ifeq ($(LEVEL),occ_l2)
GRADE_SETTINGS := flow/settings_l2.tcl
GRADE_INPUTS := flow/route_hold.tcl
PNR_THREADS := 7
endif
ifeq ($(LEVEL),occ_lp)
GRADE_SETTINGS := flow/settings_lp.tcl
GRADE_INPUTS := flow/pins_released.tcl flow/route_hold.tcl
PNR_THREADS := 7
endif
FLOW_COMMON := flow/common.tcl flow/settings.tcl $(GRADE_SETTINGS) $(GRADE_INPUTS)

# The own checks read the derivatives' settings after the released ones.
comma := ,
OWN_SETTINGS := flow/settings.tcl$(if $(filter occ_l2 occ_lp,$(LEVEL)),$(comma)$(GRADE_SETTINGS))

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

# HOLD CELLS
# The finished layout's hold cells by unit and cause, beside the released
# base's, and the ends whose hold slack changed most from global route to the
# extracted layout.
$(REPORTS)/hold_cells.rpt: $(RESULTS)/final.v build/occ/final.v scripts/hold_buffers.py
	python3 scripts/hold_buffers.py occ=build/occ/final.v $(if $(filter-out occ,$(LEVEL)),$(LEVEL)=$(RESULTS)/final.v) > $@.new
	mv $@.new $@
	@cat $@

HOLD_LIMIT ?= 25

$(REPORTS)/hold_ends_%.tsv: $(RESULTS)/%.odb flow/hold_ends.tcl
	$(FLOW_ENV) HOLD_STAGE=$* HOLD_LIMIT=$(HOLD_LIMIT) HOLD_REPORT=$@ $(PNR) flow/hold_ends.tcl > $(LOGS)/hold_ends_$*.log 2>&1 \
		|| { tail -n 30 $(LOGS)/hold_ends_$*.log; exit 1; }

$(REPORTS)/hold_loss.rpt: $(REPORTS)/hold_ends_7_grt.tsv $(REPORTS)/hold_ends_9_final.tsv scripts/hold_loss.py
	python3 scripts/hold_loss.py --before $(word 1,$^) --after $(word 2,$^) > $@.new
	mv $@.new $@
	@cat $@

hold-report: $(REPORTS)/hold_cells.rpt $(REPORTS)/hold_loss.rpt

.PHONY: hold-report
