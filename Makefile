# SIGN-OFF LEVEL
# occ is the released 1.0 GHz grade of the block and occ_1200 its 1.2 GHz grade.
# Both build from the same checkout, each in a folder of its own.
LEVEL ?= occ
LEVELS := occ occ_1200

# occ_l2 is the two-lane derivative on an outline of its own, and occ_lp the
# power revision of the 1.0 GHz grade on the released outline.
DERIVATIVES := occ_l2 occ_lp
ifeq ($(LEVEL),occ_l2)
LANES := 2
endif

include tools/tools.mk
include flow/occ.mk
include flow/own_checks.mk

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

# Spare cells go in after global placement, so that they sit among the logic
# they may serve, and before the scan stitch and the tree, which take their flops.
$(RESULTS)/4_1_spares.sums: $(RESULTS)/4_1_global_place.odb $(SDC_FILES) flow/spares.tcl $(FLOW_COMMON)
$(RESULTS)/4_1_spares.odb: $(RESULTS)/4_1_spares.sums
	$(call run_stage,spares,4_1_spares)

# The stage's map of clusters to units, which the metal change reads.
$(REPORTS)/spare_sites.rpt: $(RESULTS)/4_1_spares.odb ;

$(RESULTS)/4_2_scan_stitch.sums: $(RESULTS)/4_1_spares.odb $(SDC_FILES) flow/scan_stitch.tcl $(FLOW_COMMON)
$(RESULTS)/4_2_scan_stitch.odb $(RESULTS)/4_2_scan_stitch.v &: $(RESULTS)/4_2_scan_stitch.sums
	$(call run_stage,scan_stitch,4_2_scan_stitch)

$(RESULTS)/5_place.sums: $(RESULTS)/4_2_scan_stitch.odb $(SDC_FILES) flow/place.tcl $(FLOW_COMMON)
$(RESULTS)/5_place.odb $(RESULTS)/5_place.def &: $(RESULTS)/5_place.sums
	$(call run_stage,place,5_place)

floorplan: $(RESULTS)/2_2_scan_swap.odb
pdn: $(RESULTS)/3_pdn.odb
place-ci: $(RESULTS)/4_2_scan_stitch.odb
place: $(RESULTS)/5_place.def

# CLOCK TREE
$(RESULTS)/6_cts.sums: $(RESULTS)/5_place.odb $(SDC_FILES) flow/cts.tcl $(FLOW_COMMON)
$(RESULTS)/6_cts.odb: $(RESULTS)/6_cts.sums
	$(call run_stage,cts,6_cts)

# ROUTING
$(RESULTS)/8_route.sums: $(RESULTS)/6_cts.odb $(SDC_FILES) flow/route.tcl $(FLOW_COMMON)
$(RESULTS)/7_grt.odb $(RESULTS)/8_route.odb &: $(RESULTS)/8_route.sums
	$(call run_stage,route,8_route)

# FINISH
FINAL_FILES := $(addprefix $(RESULTS)/,9_final.odb final.def final.v final.sdc final.spef)

$(RESULTS)/9_final.sums: $(RESULTS)/8_route.odb $(SDC_FILES) flow/finish.tcl $(FLOW_COMMON)
$(FINAL_FILES) &: $(RESULTS)/9_final.sums
	$(call run_stage,finish,9_final)

# GDS
PYTHON_EXE ?= python3

$(RESULTS)/final_gds.sums: $(RESULTS)/final.def flow/gds.py
$(RESULTS)/final.gds: $(RESULTS)/final_gds.sums
	@mkdir -p $(LOGS)
	$(PYTHON_EXE) flow/gds.py --def $(RESULTS)/final.def --top $(DESIGN) --out $@ > $(LOGS)/gds.log 2>&1 \
		|| { tail -n 30 $(LOGS)/gds.log; exit 1; }

# HAND-OFF VIEWS
# The abstract and an SDC for each mode, all written from the sign-off's
# constraints. The timing models are written at hand-off, from the parasitics
# that sign-off extracted (flow/handoff.mk).
VIEWS := $(RESULTS)/views
VIEW_SCENES := ss ff
VIEW_MODES := func shift
VIEW_FILES := $(addprefix $(VIEWS)/$(DESIGN),.lef .v $(foreach mode,$(VIEW_MODES),_$(mode).sdc))
VIEW_SCRIPTS := flow/views.tcl scripts/abstract_view.py

# Arguments: the session environment, the views folder, the log folder.
# write_abstract_lef blocks every layer in use over the whole die, the pins'
# and the supply straps' layers too, so the pins are cut out of it after.
define write_views
	$(if $(PNR),,$(error tools/tools.mk defines no place-and-route command (PNR)))
	@mkdir -p $(3)
	VIEWS_DIR=$(2) $(1) $(PNR) flow/views.tcl > $(3)/views_abstract.log 2>&1 \
		|| { tail -n 30 $(3)/views_abstract.log; exit 1; }
	python3 scripts/abstract_view.py cut --lef $(2)/$(DESIGN).lef --out $(2)/$(DESIGN).lef
	for mode in $(VIEW_MODES); do \
		VIEW_MODE=$$mode VIEWS_DIR=$(2) $(1) SDC_FILE=constraints/$(LEVEL)_$$mode.sdc $(PNR) flow/views.tcl \
			> $(3)/views_$$mode.log 2>&1 || { tail -n 30 $(3)/views_$$mode.log; exit 1; }; \
	done
endef

$(RESULTS)/views.sums: $(RESULTS)/9_final.odb $(RESULTS)/final.spef $(SDC_FILES) $(VIEW_SCRIPTS) $(FLOW_COMMON)
$(VIEW_FILES) &: $(RESULTS)/views.sums
	$(call write_views,$(FLOW_ENV),$(VIEWS),$(LOGS))

cts: $(RESULTS)/6_cts.odb
route: $(RESULTS)/8_route.odb
final: $(RESULTS)/final.def $(RESULTS)/final.gds
views: $(VIEW_FILES)

# PICTURE
$(REPORTS)/5_place.png: $(RESULTS)/5_place.def flow/picture.tcl flow/settings.tcl
	@mkdir -p $(REPORTS)
	QT_QPA_PLATFORM=offscreen $(FLOW_ENV) PICTURE_DEF=$< PICTURE_PNG=$@ \
		$(OPENROAD) -no_splash -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1 \
		|| { tail -n 30 $(LOGS)/picture.log; exit 1; }
	@test -s $@

picture: $(REPORTS)/5_place.png

$(REPORTS)/final.png: $(RESULTS)/final.def flow/picture.tcl flow/settings.tcl
	@mkdir -p $(REPORTS)
	QT_QPA_PLATFORM=offscreen $(FLOW_ENV) PICTURE_DEF=$< PICTURE_PNG=$@ \
		$(OPENROAD) -no_splash -exit flow/picture.tcl > $(LOGS)/picture_final.log 2>&1 \
		|| { tail -n 30 $(LOGS)/picture_final.log; exit 1; }
	@test -s $@

# The finished layout with its spare cells marked in blue.
$(REPORTS)/final_spares.png: $(RESULTS)/final.def flow/picture.tcl flow/settings.tcl
	@mkdir -p $(REPORTS)
	QT_QPA_PLATFORM=offscreen $(FLOW_ENV) PICTURE_DEF=$< PICTURE_PNG=$(REPORTS)/final_plain.png \
		PICTURE_MARKS=$(REPORTS)/final_spares.marks PICTURE_MARK='$(SPARE_MARK)' \
		$(OPENROAD) -no_splash -exit flow/picture.tcl > $(LOGS)/picture_spares.log 2>&1 \
		|| { tail -n 30 $(LOGS)/picture_spares.log; exit 1; }
	@test -s $(REPORTS)/final_spares.marks
	convert $(REPORTS)/final_plain.png -fill 'rgba(0,80,255,0.35)' -stroke blue -strokewidth 2 \
		-draw "$$(cat $(REPORTS)/final_spares.marks)" $@

picture-final: $(REPORTS)/final.png $(REPORTS)/final_spares.png

# SPARE REPORT
# Clusters, their cells and distances, and each spare flop's clock branch and chain.
$(REPORTS)/spares.rpt: $(RESULTS)/9_final.odb flow/spare_report.tcl
	$(FLOW_ENV) $(PNR) flow/spare_report.tcl > $(LOGS)/spare_report.log 2>&1 \
		|| { tail -n 30 $(LOGS)/spare_report.log; exit 1; }
	@head -n 1 $@

spare-report: $(REPORTS)/spares.rpt

# CHECKS
check-floorplan: $(RESULTS)/2_2_scan_swap.def $(RESULTS)/5_place.def
	python3 scripts/check_floorplan.py --settings flow/settings.tcl $(addprefix --settings ,$(GRADE_SETTINGS)) \
		--start $(RESULTS)/2_2_scan_swap.def $(RESULTS)/5_place.def

signoff-function:
	signoff run signoff/$(LEVEL).toml -j 8 --only lock,design,bench,coverage,mutants --out build/signoff/function_$(LEVEL)

signoff-early: $(RESULTS)/5_place.def
	signoff run signoff/$(LEVEL).toml -j 8 --early $(RESULTS)/5_place.def --out build/signoff/early_$(LEVEL)

# The own checks run even when the sign-off command fails, and either failure
# fails the target. RECORD=1 writes the figures of every run to runs/signoff.csv.
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS := -j $(SIGNOFF_JOBS) $(if $(filter 1,$(RECORD)),--record)

# Everything that the grade's sign-off runs and own checks read.
signoff-build:
	$(MAKE) --no-print-directory final views picture-final spare-report $(SYNTH_NETLIST)
	$(if $(ECO_LEVELS),$(MAKE) --no-print-directory eco eco-synth eco-picture)
	$(foreach level,$(METAL_LEVELS),$(MAKE) --no-print-directory $(level) $(level)-picture $($(level)_RESULTS)/synth/occ.v;)

# One sign-off run and its own checks: the grade, the configuration and the
# own checks' target.
signoff-one:
	status=0; \
	signoff run signoff/$(CONFIG).toml $(SIGNOFF_FLAGS) --out build/signoff/$(CONFIG) || status=1; \
	$(MAKE) --no-print-directory $(CHECKS) || status=1; \
	exit $$status

SIGNOFF_RUNS_LIST := occ:occ:own-checks occ_1200:occ_1200:own-checks occ:occ_eco:eco-own-checks \
	occ_1200:occ_eco_1200:eco-own-checks occ:occ_metal:occ_metal-own-checks occ:occ_eco_metal:occ_eco_metal-own-checks \
	occ_1200:occ_metal_1200:occ_metal_1200-own-checks occ_1200:occ_eco_metal_1200:occ_eco_metal_1200-own-checks \
	occ_l2:occ_l2:own-checks occ_lp:occ_lp:own-checks

# The grades and derivatives build side by side. The 1.2 GHz grade's and the
# power revision's sign-offs compare their pins and outline with the released
# base, so everything is built before any sign-off starts. Two sign-off runs
# together overflow the machine's memory, so every run of SIGNOFF_RUNS_LIST
# goes after the one before.
signoff:
	mkdir -p build/signoff
	status=0; pids=; \
	for level in $(LEVELS) $(DERIVATIVES); do \
		$(MAKE) --no-print-directory signoff-build LEVEL=$$level > build/signoff/build_$$level.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	if [ $$status != 0 ]; then tail -n 30 build/signoff/build_*.log; exit 1; fi; \
	for run in $(SIGNOFF_RUNS_LIST); do \
		set -- $$(echo $$run | tr : ' '); \
		$(MAKE) --no-print-directory signoff-one LEVEL=$$1 CONFIG=$$2 CHECKS=$$3 > build/signoff/make_$$2.log 2>&1 || status=1; \
	done; \
	grep -h -E '^SIGNOFF' build/signoff/make_*.log || true; \
	exit $$status

# RELEASE RUNS
# The release bars on the layouts that the last make signoff judged, each in a
# folder of its own so that the recorded runs stay for the hand-off.
RELEASE_CONFIGS ?= $(foreach run,$(SIGNOFF_RUNS_LIST),$(word 2,$(subst :, ,$(run))))

signoff-release:
	status=0; \
	for config in $(RELEASE_CONFIGS); do \
		signoff run signoff/$$config.toml -j $(SIGNOFF_JOBS) --release --out build/signoff/release_$$config \
			> build/signoff/release_$$config.log 2>&1 || status=1; \
		tail -n 1 build/signoff/release_$$config.log; \
	done; \
	exit $$status

test:
	python3 scripts/run_tests.py

.PHONY: all FORCE floorplan pdn place-ci place picture check-floorplan signoff-function \
	signoff-early test

.PHONY: cts route final views picture-final spare-report signoff signoff-build signoff-one signoff-release drc-seeds
include eco/eco.mk
include eco/metal.mk
include flow/derivative.mk
include flow/handoff.mk
include eco/metal_timing.mk
include flow/scan_enable.mk
include flow/faults.mk

# RUN EXCERPTS
# Short excerpts of both revisions' last whole sign-off runs for runs/signoff/.
excerpts-level:
	python3 scripts/signoff_excerpts.py --run build/signoff/$(LEVEL) --own-checks $(OWN_CHECKS_DIR) \
		--name $(LEVEL) --commit $$(git rev-parse --short HEAD) --out runs/signoff
	$(foreach level,$(ECO_LEVELS),python3 scripts/signoff_excerpts.py --run build/signoff/$(level) \
		--own-checks $(ECO_OWN_CHECKS_DIR) --name $(level) --commit $$(git rev-parse --short HEAD) --out runs/signoff;)
	$(foreach level,$(METAL_LEVELS),python3 scripts/signoff_excerpts.py --run build/signoff/$(level) \
		--own-checks $($(level)_RESULTS)/own_checks --name $(level) --commit $$(git rev-parse --short HEAD) \
		--out runs/signoff;)

excerpts:
	for level in $(LEVELS) $(DERIVATIVES); do $(MAKE) --no-print-directory excerpts-level LEVEL=$$level || exit 1; done

.PHONY: excerpts excerpts-level

# RUN PICTURES
# Small copies of the finished layouts for runs/: each base with its spares
# marked, each ECO with its new cells, and each metal revision, at twice the
# size, with the spares that it uses and its rewired nets.
RUN_PICTURE_SIZE := 260x520

runs-pictures-level:
	convert $(REPORTS)/final_spares.png -resize $(RUN_PICTURE_SIZE) -colors 256 \
		runs/layout$(subst occ,,$(LEVEL)).png
	$(if $(ECO_LEVELS),convert $(ECO_REPORTS)/final.png -resize $(RUN_PICTURE_SIZE) -colors 256 \
		runs/layout_eco$(subst occ,,$(LEVEL)).png)
	$(foreach level,$(METAL_LEVELS),convert $($(level)_RESULTS)/reports/final.png -resize 520x1040 -colors 256 \
		runs/layout$(subst occ,,$(level)).png;)

runs-pictures:
	for level in $(LEVELS) $(DERIVATIVES); do $(MAKE) --no-print-directory runs-pictures-level LEVEL=$$level || exit 1; done

.PHONY: runs-pictures runs-pictures-level

# WIDER DRC
# The sign-off's DRC check covers a drawn fifth of the die's 10 um windows.
# Each further seed draws others in a run of its own, and the window count adds
# up the die's share that all runs of a revision covered.
DRC_SEEDS ?= 11 12 13 14
DRC_JOBS ?= 7
DRC_LEVELS := $(LEVEL) $(ECO_LEVELS) $(METAL_LEVELS)
DRC_RUNS := $(foreach config,$(DRC_LEVELS),$(foreach seed,$(DRC_SEEDS),build/signoff/drc_$(config)_s$(seed)/report.json))

# Arguments: level, its GDS.
define drc_seed_runs
build/signoff/drc_$(1)_s%/report.json: $(2)
	signoff run signoff/$(1).toml -j $$(DRC_JOBS) --only drc --seed $$* --out $$(@D)
endef

$(eval $(call drc_seed_runs,$(LEVEL),$(RESULTS)/final.gds))
$(foreach level,$(ECO_LEVELS),$(eval $(call drc_seed_runs,$(level),$(ECO_RESULTS)/final.gds)))
$(foreach level,$(METAL_LEVELS),$(eval $(call drc_seed_runs,$(level),$($(level)_RESULTS)/final.gds)))

drc-seeds: $(DRC_RUNS)
	status=0; \
	for config in $(DRC_LEVELS); do \
		$(PYTHON_EXE) scripts/drc_windows.py build/signoff/$$config \
			$(foreach seed,$(DRC_SEEDS),build/signoff/drc_$${config}_s$(seed)) || status=1; \
	done; \
	exit $$status
