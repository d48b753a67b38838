# METAL-ONLY CHANGE
# TILE_DROPPED is added in metal to all four shipping revisions, both of each
# grade, by one script, each from its own routed layout. The grade's choices
# come from its settings.
METAL_PATCHES := eco/tile_dropped.patch eco/tile_dropped_tests.patch
METAL_SCRIPTS := eco/metal.tcl eco/metal_route.tcl eco/metal_load.tcl scripts/splice_nets.py
# The 1.2 GHz grade's choices for the change are settings of their own.
METAL_SETTINGS := $(if $(filter occ_1200,$(LEVEL)),flow/settings_1200_metal.tcl)
METAL_ROUTE_ENV = RESULTS_DIR=$(1) REPORTS_DIR=$(1)/reports SDC_FILE=$(SDC_FILE) \
	SCAN_ENABLE_FREE=$(SCAN_ENABLE_FREE) GRADE_SETTINGS=$(GRADE_SETTINGS)$(if $(METAL_SETTINGS), METAL_SETTINGS=$(METAL_SETTINGS))

# Arguments: level, results folder, start folder, patches ahead of the change.
define metal_revision
$(1)_RESULTS := $(2)
$(1)_START := $(3)
$(1)_DESIGN := designs/$(1).json

$(2)/%.sums: FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $$(filter-out FORCE,$$^); echo '$$(PNR) $$(call METAL_ROUTE_ENV,$(2))'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi

# PATCHED SOURCES
$(2)/source.sums: $(4) $$(METAL_PATCHES) $$(ECO_SOURCE_INPUTS)
$(2)/source/rtl/occ.sv: $(2)/source.sums
	rm -rf $(2)/source
	mkdir -p $(2)/source
	cp -r rtl tb tests design.json $(2)/source/
	for patch in $(4) $$(METAL_PATCHES); do patch -p1 -s -d $(2)/source < $$$$patch; done
	grep -q 'FEATURE_TILE_DROPPED' $(2)/source/rtl/occ_regs.sv || { rm -f $$@; exit 1; }

# SYNTHESIS OF THE PATCHED RTL
# Sign-off proves the metal revision against this netlist.
ifneq ($$(SYNTH_NETLIST),$(2)/synth/occ.v)
$(2)/synth/occ.v: $(2)/source/rtl/occ.sv FORCE
	$$(MAKE) --no-print-directory synth SYNTH_DIR=$(2)/synth SYNTH_NETLIST=$$@ \
		RTL_FILES="$$$$(python3 -c 'import json; print(" ".join(json.load(open("$$($(1)_DESIGN)"))["files"]))')"
endif

# CHANGE ON THE ROUTED START
$(2)/8_metal.sums: $(3)/9_final.odb $$(SDC_FILES) $$(METAL_SCRIPTS) $$(FLOW_COMMON) $$(METAL_SETTINGS) \
	$$(REPORTS)/spare_sites.rpt
$(2)/8_metal_patched.def $(2)/metal_nets.txt $(2)/metal_cells.txt $(2)/metal_wires.txt $(2)/8_route.odb &: $(2)/8_metal.sums
	@mkdir -p $(2)/logs $(2)/reports
	$$(call METAL_ROUTE_ENV,$(2)) METAL_MODE=change METAL_START=$(3)/9_final.odb \
		METAL_SPARE_SITES=$$(REPORTS)/spare_sites.rpt $$(PNR) eco/metal.tcl \
		> $(2)/logs/8_metal.log 2>&1 || { tail -n 30 $(2)/logs/8_metal.log; exit 1; }
	@grep -E '^metal' $(2)/logs/8_metal.log
	$$(call METAL_ROUTE_ENV,$(2)) $$(PNR) eco/metal_route.tcl > $(2)/logs/8_metal_route.log 2>&1 \
		|| { tail -n 30 $(2)/logs/8_metal_route.log; exit 1; }
	@grep -E '^metal' $(2)/logs/8_metal_route.log
	python3 scripts/splice_nets.py --patched $(2)/8_metal_patched.def --routed $(2)/8_metal_routed.def \
		--nets $(2)/metal_nets.txt --out $(2)/8_route.def
	$$(call METAL_ROUTE_ENV,$(2)) $$(PNR) eco/metal_load.tcl > $(2)/logs/8_metal_load.log 2>&1 \
		|| { tail -n 30 $(2)/logs/8_metal_load.log; exit 1; }
	cp $(3)/reports/scan_chains.rpt $(2)/reports/scan_chains.rpt

# FINISH
$(2)/9_final.sums: $(2)/8_route.odb $$(SDC_FILES) flow/finish.tcl $$(FLOW_COMMON)
$(2)/9_final.odb $(2)/final.def $(2)/final.v $(2)/final.sdc $(2)/final.spef &: $(2)/9_final.sums
	$$(call METAL_ROUTE_ENV,$(2)) $$(PNR) flow/finish.tcl > $(2)/logs/9_final.log 2>&1 \
		|| { tail -n 30 $(2)/logs/9_final.log; exit 1; }

$(2)/final_gds.sums: $(2)/final.def flow/gds.py
$(2)/final.gds: $(2)/final_gds.sums
	$$(PYTHON_EXE) flow/gds.py --def $(2)/final.def --top $$(DESIGN) --out $$@ > $(2)/logs/gds.log 2>&1 \
		|| { tail -n 30 $(2)/logs/gds.log; exit 1; }

# HAND-OFF VIEWS
$(1)_VIEW_FILES := $$(addprefix $(2)/views/$$(DESIGN),.lef .v $$(foreach mode,$$(VIEW_MODES),_$$(mode).sdc))

$(2)/views.sums: $(2)/9_final.odb $(2)/final.spef $$(SDC_FILES) $$(VIEW_SCRIPTS) $$(FLOW_COMMON)
$$($(1)_VIEW_FILES) &: $(2)/views.sums
	$$(call write_views,$$(call METAL_ROUTE_ENV,$(2)),$(2)/views,$(2)/logs)

# LAYOUT REPORTS
# Only the changed nets may differ from the start, net by net, and only the
# mask layers of their wiring.
$(2)/reports/wiring.rpt: $(2)/final.def $(3)/final.def $(2)/metal_nets.txt scripts/wiring_diff.py
	python3 scripts/wiring_diff.py --base $(3)/final.def --revision $(2)/final.def \
		--expect $(2)/metal_nets.txt --report $$@.new
	mv $$@.new $$@

$(2)/reports/masks.rpt: $(2)/final.gds $(3)/final.gds scripts/mask_layers.py
	$$(PYTHON_EXE) scripts/mask_layers.py --base $(3)/final.gds --revision $(2)/final.gds > $$@.new
	mv $$@.new $$@

$(1): $(2)/final.def $(2)/final.gds $$($(1)_VIEW_FILES) $(2)/reports/wiring.rpt $(2)/reports/masks.rpt

.PHONY: $(1)
endef

ifeq ($(LEVEL),occ)
METAL_LEVELS := occ_metal occ_eco_metal
$(eval $(call metal_revision,occ_metal,build/metal,$(RESULTS),))
$(eval $(call metal_revision,occ_eco_metal,build/eco_metal,$(ECO_RESULTS),$(ECO_PATCHES)))
else ifeq ($(LEVEL),occ_1200)
METAL_LEVELS := occ_metal_1200 occ_eco_metal_1200
$(eval $(call metal_revision,occ_metal_1200,build/metal_1200,$(RESULTS),))
$(eval $(call metal_revision,occ_eco_metal_1200,build/eco_metal_1200,$(ECO_RESULTS),$(ECO_PATCHES)))
else
METAL_LEVELS :=
endif

metal: $(METAL_LEVELS)

.PHONY: metal

# PICTURES
# The metal revision with the spares that it uses in red and its rewired nets
# in yellow.
define metal_picture
$(2)/reports/final.png: $(2)/final.def $(2)/metal_wires.txt flow/picture.tcl flow/settings.tcl
	QT_QPA_PLATFORM=offscreen $$(call METAL_ROUTE_ENV,$(2)) PICTURE_DEF=$(2)/final.def \
		PICTURE_PNG=$(2)/reports/final_plain.png PICTURE_MARKS=$(2)/reports/final.marks \
		PICTURE_MARK_FILE=$(2)/metal_cells.txt PICTURE_WIRES=$(2)/metal_wires.txt \
		PICTURE_WIRE_MARKS=$(2)/reports/final_nets.marks \
		$$(OPENROAD) -no_splash -exit flow/picture.tcl > $(2)/logs/picture_final.log 2>&1 \
		|| { tail -n 30 $(2)/logs/picture_final.log; exit 1; }
	@test -s $(2)/reports/final.marks
	@test -s $(2)/reports/final_nets.marks
	convert $(2)/reports/final_plain.png -fill none -stroke yellow -strokewidth 2 \
		-draw "$$$$(cat $(2)/reports/final_nets.marks)" \
		-fill 'rgba(255,0,0,0.35)' -stroke red -strokewidth 3 -draw "$$$$(cat $(2)/reports/final.marks)" $$@

$(1)-picture: $(2)/reports/final.png

.PHONY: $(1)-picture
endef

$(foreach level,$(METAL_LEVELS),$(eval $(call metal_picture,$(level),$($(level)_RESULTS))))

# OWN CHECKS
define metal_checks
$(1)-own-checks:
	python3 scripts/own_checks/run_all.py --out $(2)/own_checks --jobs $$(OWN_CHECKS_JOBS) \
		--settings flow/settings.tcl --sdc $$(SDC_FILE) --netlist $(2)/final.v \
		--spef $(2)/final.spef --layout $(2)/final.def --floorplan $$(RESULTS)/2_2_scan_swap.def \
		--chains $(2)/reports/scan_chains.rpt --sta "$$(STA)" $$(addprefix --model ,$$(SIMULATION_MODELS))

.PHONY: $(1)-own-checks
endef

$(foreach level,$(METAL_LEVELS),$(eval $(call metal_checks,$(level),$($(level)_RESULTS))))

# SPARE TRIAL
# The change mapped onto the spares of the placed base, before the base is
# routed, to size the clusters.
$(REPORTS)/trial/metal_spares.rpt: $(RESULTS)/5_place.odb eco/metal.tcl $(FLOW_COMMON)
	@mkdir -p $(@D)
	RESULTS_DIR=$(@D) REPORTS_DIR=$(@D) SDC_FILE=$(SDC_FILE) GRADE_SETTINGS=$(GRADE_SETTINGS) METAL_MODE=trial \
		METAL_START=$< $(PNR) eco/metal.tcl > $(LOGS)/spare_trial.log 2>&1 || { tail -n 30 $(LOGS)/spare_trial.log; exit 1; }
	@grep -E '^metal' $(LOGS)/spare_trial.log

spare-trial: $(REPORTS)/trial/metal_spares.rpt

.PHONY: spare-trial
