include tools/tools.mk
include flow/occ.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := all

all: place picture check-floorplan

# STAGE INPUTS
# A stage reruns when the content of its inputs or its command changes, and
# never for a newer date alone. Each stage waits on a file of input sums, which
# is rewritten only when a sum differs.
FORCE:

$(RESULTS)/%.sums: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(PNR) $(FLOW_ENV)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

define run_stage
	$(if $(PNR),,$(error tools/tools.mk defines no place-and-route command (PNR)))
	@mkdir -p $(LOGS) $(REPORTS)
	$(FLOW_ENV) $(PNR) flow/$(1).tcl > $(LOGS)/$(2).log 2>&1 || { tail -n 30 $(LOGS)/$(2).log; exit 1; }
endef

# FLOORPLAN
$(RESULTS)/2_1_floorplan.sums: $(SYNTH_NETLIST) $(SDC_FILES) flow/floorplan.tcl $(FLOW_COMMON)
$(RESULTS)/2_1_floorplan.odb: $(RESULTS)/2_1_floorplan.sums
	$(call run_stage,floorplan,2_1_floorplan)

$(RESULTS)/2_2_scan_swap.sums: $(RESULTS)/2_1_floorplan.odb $(SDC_FILES) flow/scan_swap.tcl $(FLOW_COMMON)
$(RESULTS)/2_2_scan_swap.odb $(RESULTS)/2_2_scan_swap.def &: $(RESULTS)/2_2_scan_swap.sums
	$(call run_stage,scan_swap,2_2_scan_swap)

# POWER GRID
$(RESULTS)/3_pdn.sums: $(RESULTS)/2_2_scan_swap.odb $(SDC_FILES) flow/pdn.tcl $(FLOW_COMMON)
$(RESULTS)/3_pdn.odb $(RESULTS)/3_pdn.def &: $(RESULTS)/3_pdn.sums
	$(call run_stage,pdn,3_pdn)

# PLACEMENT
$(RESULTS)/4_1_global_place.sums: $(RESULTS)/3_pdn.odb $(SDC_FILES) flow/global_place.tcl $(FLOW_COMMON)
$(RESULTS)/4_1_global_place.odb: $(RESULTS)/4_1_global_place.sums
	$(call run_stage,global_place,4_1_global_place)

$(RESULTS)/4_2_scan_stitch.sums: $(RESULTS)/4_1_global_place.odb $(SDC_FILES) flow/scan_stitch.tcl $(FLOW_COMMON)
$(RESULTS)/4_2_scan_stitch.odb $(RESULTS)/4_2_scan_stitch.v &: $(RESULTS)/4_2_scan_stitch.sums
	$(call run_stage,scan_stitch,4_2_scan_stitch)

$(RESULTS)/5_place.sums: $(RESULTS)/4_2_scan_stitch.odb $(SDC_FILES) flow/place.tcl $(FLOW_COMMON)
$(RESULTS)/5_place.odb $(RESULTS)/5_place.def &: $(RESULTS)/5_place.sums
	$(call run_stage,place,5_place)

floorplan: $(RESULTS)/2_2_scan_swap.odb
pdn: $(RESULTS)/3_pdn.odb
place-ci: $(RESULTS)/4_2_scan_stitch.odb
place: $(RESULTS)/5_place.def

# PICTURE
$(REPORTS)/5_place.png: $(RESULTS)/5_place.def flow/picture.tcl flow/settings.tcl
	@mkdir -p $(REPORTS)
	QT_QPA_PLATFORM=offscreen $(FLOW_ENV) PICTURE_DEF=$< PICTURE_PNG=$@ \
		$(OPENROAD) -no_splash -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1 \
		|| { tail -n 30 $(LOGS)/picture.log; exit 1; }
	@test -s $@

picture: $(REPORTS)/5_place.png

# CHECKS
check-floorplan: $(RESULTS)/2_2_scan_swap.def $(RESULTS)/5_place.def
	python3 scripts/check_floorplan.py --settings flow/settings.tcl \
		--start $(RESULTS)/2_2_scan_swap.def $(RESULTS)/5_place.def

signoff-function:
	signoff run signoff/$(DESIGN).toml -j 8 --only lock,design,bench,mutants --out build/signoff/function

signoff-early: $(RESULTS)/5_place.def
	signoff run signoff/$(DESIGN).toml -j 8 --early $(RESULTS)/5_place.def --out build/signoff/early

test:
	python3 scripts/run_tests.py

.PHONY: all FORCE floorplan pdn place-ci place picture check-floorplan signoff-function \
	signoff-early test
