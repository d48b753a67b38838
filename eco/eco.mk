# ECO PATHS
# Each grade takes the tie-break ECO on its own routed base, by one script that
# reads the grade's choices from the settings.
ifeq ($(LEVEL),occ_1200)
ECO_LEVEL := occ_eco_1200
ECO_RESULTS := build/eco_1200
else
ECO_LEVEL := occ_eco
ECO_RESULTS := build/eco
endif
# The derivatives have the tie-break designed in, so no ECO revision.
ifneq ($(filter $(LEVEL),$(DERIVATIVES)),)
ECO_LEVELS :=
else
ECO_LEVELS := $(ECO_LEVEL)
endif
ECO_SCRIPT := eco/eco.tcl
ECO_REPORTS := $(ECO_RESULTS)/reports
ECO_LOGS := $(ECO_RESULTS)/logs
ECO_SOURCE := $(ECO_RESULTS)/source
ECO_DESIGN := designs/$(ECO_LEVEL).json
ECO_PATCHES := eco/tie_previous.patch eco/tie_previous_tests.patch
ECO_ENV := RESULTS_DIR=$(ECO_RESULTS) REPORTS_DIR=$(ECO_REPORTS) BASE_RESULTS_DIR=$(RESULTS) \
	SDC_FILE=$(SDC_FILE) SCAN_ENABLE_FREE=$(SCAN_ENABLE_FREE) GRADE_SETTINGS=$(GRADE_SETTINGS)

$(ECO_RESULTS)/%.sums: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(PNR) $(ECO_ENV)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# PATCHED SOURCES
# The ECO revision is the committed sources with the patches applied to a copy,
# so that the base stays buildable from the same checkout.
ECO_SOURCE_INPUTS := $(sort $(wildcard rtl/*.sv tb/*.sv tb/*/*.v tests/*.f tests/*.sh tests/unit/* tests/cases/*.hex)) design.json

$(ECO_RESULTS)/source.sums: $(ECO_PATCHES) $(ECO_SOURCE_INPUTS)
$(ECO_SOURCE)/rtl/occ.sv: $(ECO_RESULTS)/source.sums
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb tests design.json $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SOURCE) < $$patch; done
	grep -q 'REVISION = 4.d1' $(ECO_SOURCE)/rtl/occ_regs.sv || { rm -f $@; exit 1; }

ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')

eco-source: $(ECO_SOURCE)/rtl/occ.sv

# SYNTHESIS OF THE PATCHED RTL
# Sign-off proves the ECO layout against this netlist. The layout itself is
# never built from it, because a new synthesis maps the whole block afresh.
ECO_SYNTH_NETLIST := $(ECO_RESULTS)/synth/occ.v

# The synthesis make below decides by the content of the patched sources, so
# it is always called. Inside it this rule must not stand, or it would call
# itself again.
ifneq ($(SYNTH_NETLIST),$(ECO_SYNTH_NETLIST))
$(ECO_SYNTH_NETLIST): $(ECO_SOURCE)/rtl/occ.sv FORCE
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_RESULTS)/synth SYNTH_NETLIST=$@ RTL_FILES="$(ECO_RTL_FILES)"
endif

eco-synth: $(ECO_SYNTH_NETLIST)

# ECO ON THE ROUTED BASE
$(ECO_RESULTS)/8_route.sums: $(RESULTS)/9_final.odb $(SDC_FILES) $(ECO_SCRIPT) $(FLOW_COMMON)
$(ECO_RESULTS)/7_grt.odb $(ECO_RESULTS)/8_route.odb $(ECO_REPORTS)/scan_chains.rpt &: $(ECO_RESULTS)/8_route.sums
	$(if $(PNR),,$(error tools/tools.mk defines no place-and-route command (PNR)))
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	$(ECO_ENV) $(PNR) $(ECO_SCRIPT) > $(ECO_LOGS)/8_route.log 2>&1 || { tail -n 30 $(ECO_LOGS)/8_route.log; exit 1; }
	@grep -E '^eco' $(ECO_LOGS)/8_route.log

# FINISH
ECO_FINAL_FILES := $(addprefix $(ECO_RESULTS)/,9_final.odb final.def final.v final.sdc final.spef)

$(ECO_RESULTS)/9_final.sums: $(ECO_RESULTS)/8_route.odb $(SDC_FILES) flow/finish.tcl $(FLOW_COMMON)
$(ECO_FINAL_FILES) &: $(ECO_RESULTS)/9_final.sums
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	$(ECO_ENV) $(PNR) flow/finish.tcl > $(ECO_LOGS)/9_final.log 2>&1 || { tail -n 30 $(ECO_LOGS)/9_final.log; exit 1; }

# GDS
$(ECO_RESULTS)/final_gds.sums: $(ECO_RESULTS)/final.def flow/gds.py
$(ECO_RESULTS)/final.gds: $(ECO_RESULTS)/final_gds.sums
	@mkdir -p $(ECO_LOGS)
	$(PYTHON_EXE) flow/gds.py --def $(ECO_RESULTS)/final.def --top $(DESIGN) --out $@ > $(ECO_LOGS)/gds.log 2>&1 \
		|| { tail -n 30 $(ECO_LOGS)/gds.log; exit 1; }

# HAND-OFF VIEWS
# The same sessions as the base's, on the ECO database.
ECO_VIEWS := $(ECO_RESULTS)/views
ECO_VIEW_FILES := $(addprefix $(ECO_VIEWS)/$(DESIGN),.lef .v $(foreach mode,$(VIEW_MODES),_$(mode).sdc))

$(ECO_RESULTS)/views.sums: $(ECO_RESULTS)/9_final.odb $(ECO_RESULTS)/final.spef $(SDC_FILES) $(VIEW_SCRIPTS) \
	$(FLOW_COMMON)
$(ECO_VIEW_FILES) &: $(ECO_RESULTS)/views.sums
	$(call write_views,$(ECO_ENV),$(ECO_VIEWS),$(ECO_LOGS))

eco: $(ECO_RESULTS)/final.def $(ECO_RESULTS)/final.gds $(ECO_VIEW_FILES)

# CHECKS
# The unit and top-level benches of the patched copy, run by the simulator hook
# from the copy's own root.
ECO_UNIT_BENCHES := regs relax ingest top_smoke

eco-test: $(ECO_SOURCE)/rtl/occ.sv
	failed=0; \
	for bench in $(ECO_UNIT_BENCHES); do \
		SIMULATE=$(CURDIR)/tools/simulate $(ECO_SOURCE)/tests/unit/run_$$bench.sh || failed=1; \
	done; \
	SIMULATE=$(CURDIR)/tools/simulate $(ECO_SOURCE)/tests/run_bench.sh || failed=1; \
	exit $$failed

ECO_OWN_CHECKS_DIR ?= $(ECO_RESULTS)/own_checks

eco-own-checks:
	python3 scripts/own_checks/run_all.py --out $(ECO_OWN_CHECKS_DIR) --jobs $(OWN_CHECKS_JOBS) \
		--settings flow/settings.tcl --sdc $(SDC_FILE) --netlist $(ECO_RESULTS)/final.v \
		--spef $(ECO_RESULTS)/final.spef --layout $(ECO_RESULTS)/final.def --floorplan $(RESULTS)/2_2_scan_swap.def \
		--chains $(ECO_REPORTS)/scan_chains.rpt --sta "$(STA)" $(addprefix --model ,$(SIMULATION_MODELS))

eco-signoff: $(ECO_FINAL_FILES) $(ECO_RESULTS)/final.gds $(ECO_SYNTH_NETLIST)
	signoff run signoff/$(ECO_LEVEL).toml -j 8 --out build/signoff/$(ECO_LEVEL)

.PHONY: eco-source eco-synth eco eco-test eco-own-checks eco-signoff

# PICTURE
# The routed ECO layout with its new cells marked in red.
ECO_MARK := eco_* *tie_labels* regs.tie_previous*

$(ECO_REPORTS)/final.png: $(ECO_RESULTS)/final.def flow/picture.tcl flow/settings.tcl
	@mkdir -p $(ECO_REPORTS) $(ECO_LOGS)
	QT_QPA_PLATFORM=offscreen $(ECO_ENV) PICTURE_DEF=$< PICTURE_PNG=$(ECO_REPORTS)/final_plain.png \
		PICTURE_MARKS=$(ECO_REPORTS)/final.marks PICTURE_MARK='$(ECO_MARK)' \
		$(OPENROAD) -no_splash -exit flow/picture.tcl > $(ECO_LOGS)/picture_final.log 2>&1 \
		|| { tail -n 30 $(ECO_LOGS)/picture_final.log; exit 1; }
	@test -s $(ECO_REPORTS)/final.marks
	convert $(ECO_REPORTS)/final_plain.png -fill 'rgba(255,0,0,0.35)' -stroke red -strokewidth 3 \
		-draw "$$(cat $(ECO_REPORTS)/final.marks)" $@

eco-picture: $(ECO_REPORTS)/final.png

.PHONY: eco-picture
