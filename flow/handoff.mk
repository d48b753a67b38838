# HAND-OFF
# A revision is handed off only from a sign-off run and own checks that passed
# and read the same GDS, DEF and netlist as are handed, with sign-off's own
# extraction as its SPEF and views that pass both view checks.
HANDOFF ?= build/handoff
MODELS ?= $(HANDOFF)/models
SIGNOFF_RUNS ?= build/signoff
SIGNOFF_REPORTS := report.json ir/VDD.log ir/VSS.log \
	$(foreach mode,func shift,$(foreach corner,SS FF TT,$(foreach check,setup hold,timing/$(mode)/$(corner)/$(check).rpt)))

# BASE REVISION
BASE_HANDOFF := $(HANDOFF)/$(LEVEL)
$(BASE_HANDOFF).sums $(BASE_HANDOFF)/MANIFEST: REVISION_RESULTS := $(RESULTS)
$(BASE_HANDOFF).sums $(BASE_HANDOFF)/MANIFEST: REVISION_VIEWS := $(VIEWS)
$(BASE_HANDOFF).sums $(BASE_HANDOFF)/MANIFEST: REVISION_SIGNOFF := $(SIGNOFF_RUNS)/$(LEVEL)
$(BASE_HANDOFF).sums $(BASE_HANDOFF)/MANIFEST: REVISION_SPARES := $(REPORTS)/spares.rpt
$(BASE_HANDOFF).sums: $(VIEW_FILES) $(RESULTS)/final.gds $(RESULTS)/final.def $(MODELS)/$(LEVEL)/models.txt
$(MODELS)/$(LEVEL).sums $(MODELS)/$(LEVEL)/%: REVISION_ENV = $(FLOW_ENV)
$(MODELS)/$(LEVEL).sums $(MODELS)/$(LEVEL)/%: REVISION_RESULTS := $(RESULTS)

# ECO REVISION
ECO_HANDOFF := $(HANDOFF)/$(ECO_LEVEL)
$(ECO_HANDOFF).sums $(ECO_HANDOFF)/MANIFEST: REVISION_RESULTS := $(ECO_RESULTS)
$(ECO_HANDOFF).sums $(ECO_HANDOFF)/MANIFEST: REVISION_VIEWS := $(ECO_VIEWS)
$(ECO_HANDOFF).sums $(ECO_HANDOFF)/MANIFEST: REVISION_SIGNOFF := $(SIGNOFF_RUNS)/$(ECO_LEVEL)
$(ECO_HANDOFF).sums: $(ECO_VIEW_FILES) $(ECO_RESULTS)/final.gds $(ECO_RESULTS)/final.def \
	$(MODELS)/$(ECO_LEVEL)/models.txt
$(MODELS)/$(ECO_LEVEL).sums $(MODELS)/$(ECO_LEVEL)/%: REVISION_ENV = $(ECO_ENV)
$(MODELS)/$(ECO_LEVEL).sums $(MODELS)/$(ECO_LEVEL)/%: REVISION_RESULTS := $(ECO_RESULTS)

# METAL REVISIONS
define metal_handoff
$$(HANDOFF)/$(1).sums $$(HANDOFF)/$(1)/MANIFEST: REVISION_RESULTS := $$($(1)_RESULTS)
$$(HANDOFF)/$(1).sums $$(HANDOFF)/$(1)/MANIFEST: REVISION_VIEWS := $$($(1)_RESULTS)/views
$$(HANDOFF)/$(1).sums $$(HANDOFF)/$(1)/MANIFEST: REVISION_SIGNOFF := $$(SIGNOFF_RUNS)/$(1)
$$(HANDOFF)/$(1).sums: $$($(1)_VIEW_FILES) $$($(1)_RESULTS)/final.gds $$($(1)_RESULTS)/final.def \
	$$(MODELS)/$(1)/models.txt
$$(MODELS)/$(1).sums $$(MODELS)/$(1)/%: REVISION_ENV = $$(call METAL_ROUTE_ENV,$$($(1)_RESULTS))
$$(MODELS)/$(1).sums $$(MODELS)/$(1)/%: REVISION_RESULTS := $$($(1)_RESULTS)
endef

$(foreach level,$(METAL_LEVELS),$(eval $(call metal_handoff,$(level))))

# TIMING MODELS
# The models are written from the parasitics that sign-off extracted from the
# judged layout, and handed with them. Each is held to the flat timing of the
# handed netlist under the chip's port constraints (flow/chip_ports.sdc), and
# that flat timing to the sign-off report under the sign-off constraints. Both
# sides are timed by OpenSTA, as sign-off times: the router's timer picked
# another reference register for occ_lp's port delays at FF and missed the
# sign-off setup slack by 8.7 ps.
MODEL_THREADS ?= 4
VIEW_TRANSITION := 20
VIEW_LARGE_LOAD := 20
MODEL_SCRIPTS := flow/views.tcl flow/model_timing.tcl flow/chip_ports.sdc scripts/model_check.py \
	scripts/abstract_view.py $(TIMER_SETUP)
CORE_PERIOD = $(shell python3 -c 'import json, sys; print("%g" % round(1000 * [clock["period_ns"] for clock in json.load(open(sys.argv[1]))["clocks"] if clock["port"] == "clk_core"][0], 4))' $(DESIGN_FILE))
TIMING_RUNS := flat_SS flat_FF model_SS model_FF signoff_SS_func signoff_FF_func signoff_SS_shift signoff_FF_shift

# The kit's clock gates pass their clock edge under a condition on ENA and SE,
# which OpenSTA reads as no edge at all once SE is held at 1, as in shift
# mode, and the gated registers then go untimed. The flat timing reads copies
# of the sequential libraries without that condition on the gated clock.
GATE_LIBERTY := $(MODELS)/liberty
GATE_LIBRARIES := $(foreach flavor,LVT RVT SLVT,$(foreach corner,SS FF,\
	$(GATE_LIBERTY)/asap7sc7p5t_SEQ_$(flavor)_$(corner)_nldm_220123.lib))

# Both grades' metal builds may write them at once, so each writes a file of
# its own and renames it.
$(GATE_LIBERTY)/%.lib: flow/handoff.mk
	@mkdir -p $(@D)
	awk '/^ *pin *\(/ { gated = ($$0 ~ /GCLK/) } /timing \(\) \{/ { arc = 1 } /internal_power|leakage_power/ { arc = 0 } \
		gated && arc && /when : "\(ENA\) \+ \(!ENA \* SE\)";/ { removed++; next } { print } \
		END { if (removed == 0) exit 1 }' $(FLOW_HOME)/platforms/asap7/lib/NLDM/$*.lib > $@.$$$$.new \
		&& mv $@.$$$$.new $@ || { rm -f $@.$$$$.new; echo "handoff: no conditional clock-gate arc in $*.lib"; exit 1; }

$(MODELS)/%: PNR_THREADS := $(MODEL_THREADS)
$(MODELS)/%.sums $(MODELS)/%: REVISION_SIGNOFF = $(SIGNOFF_RUNS)/$*

$(MODELS)/%.sums: FORCE
	@mkdir -p $(@D)
	@for report in report.json parasitics/SS.spef parasitics/FF.spef parasitics/TT.spef; do \
		test -s $(REVISION_SIGNOFF)/$$report || { echo "handoff: $* has no $(REVISION_SIGNOFF)/$$report, so no model is written"; exit 1; }; \
	done
	@{ sha256sum $(REVISION_SIGNOFF)/report.json $(REVISION_SIGNOFF)/parasitics/SS.spef $(REVISION_RESULTS)/9_final.odb \
		$(REVISION_RESULTS)/final.v $(REVISION_RESULTS)/final.def $(SDC_FILES) $(MODEL_SCRIPTS) $(FLOW_COMMON); \
		echo '$(PNR) $(REVISION_ENV) $(VIEW_TRANSITION) $(VIEW_LARGE_LOAD) $(CORE_PERIOD)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# Sign-off extracts once for all corners, so one SPEF serves both models.
$(MODELS)/%/$(DESIGN)_ss.lib $(MODELS)/%/$(DESIGN)_ff.lib $(MODELS)/%/$(DESIGN).spef $(MODELS)/%/wrapper.v: $(MODELS)/%.sums
	rm -rf $(@D)
	mkdir -p $(@D)
	for corner in FF TT; do \
		cmp -s $(REVISION_SIGNOFF)/parasitics/SS.spef $(REVISION_SIGNOFF)/parasitics/$$corner.spef \
			|| { echo "handoff: sign-off's $$corner parasitics of $* differ from its SS parasitics"; exit 1; }; \
	done
	cp $(REVISION_SIGNOFF)/parasitics/SS.spef $(@D)/$(DESIGN).spef
	for scene in $(VIEW_SCENES); do \
		VIEW_SCENE=$$scene VIEWS_DIR=$(@D) VIEW_SPEF=$(@D)/$(DESIGN).spef VIEW_TRANSITION=$(VIEW_TRANSITION) \
			TIMER_SETUP=$(TIMER_SETUP) $(REVISION_ENV) $(PNR) flow/views.tcl > $(@D)/views_$$scene.log 2>&1 \
			|| { tail -n 30 $(@D)/views_$$scene.log; exit 1; }; \
	done
	python3 scripts/model_check.py wrapper --netlist $(REVISION_RESULTS)/final.v --cell $(DESIGN) --top $(DESIGN)_chip \
		--out $(@D)/wrapper.v

# Arguments: the kind of run and the corner, then the mode of a run with the
# sign-off constraints.
define timing_run
$$(MODELS)/%/timing/$(1)_$(2)$(if $(3),_$(3)).tsv: $$(MODELS)/%/$$(DESIGN)_ss.lib $$(GATE_LIBRARIES)
	@mkdir -p $$(@D)
	$$(REVISION_ENV) TIMING_KIND=$(1) TIMING_CORNER=$(2) TIMING_OUT=$$@ TIMING_LIBERTY_DIR=$$(GATE_LIBERTY) \
		TIMING_NETLIST=$$(if $$(filter model,$(1)),$$(MODELS)/$$*/wrapper.v,$$(REVISION_RESULTS)/final.v) \
		TIMING_TOP=$$(DESIGN)$$(if $$(filter model,$(1)),_chip) TIMING_SPEF=$$(MODELS)/$$*/$$(DESIGN).spef \
		TIMING_MODEL=$$(MODELS)/$$*/$$(DESIGN)_$$(if $$(filter SS,$(2)),ss,ff).lib \
		TIMING_SDC=$$(if $(3),constraints/$$(LEVEL)_$(3).sdc,flow/chip_ports.sdc) TIMING_MODE=$(3) \
		TIMING_PERIOD=$$(CORE_PERIOD) TIMING_TRANSITION=$$(VIEW_TRANSITION) TIMING_LARGE_LOAD=$$(VIEW_LARGE_LOAD) \
		$$(STA) -threads $$(MODEL_THREADS) flow/model_timing.tcl > $$@.log 2>&1 || { tail -n 30 $$@.log; exit 1; }
endef

$(foreach run,$(TIMING_RUNS),$(eval $(call timing_run,$(word 1,$(subst _, ,$(run))),$(word 2,$(subst _, ,$(run))),$(word 3,$(subst _, ,$(run))))))

# The report is kept when the check fails, and the hand-off reads its verdict.
$(MODELS)/%/models.txt: $(foreach run,$(TIMING_RUNS),$(MODELS)/%/timing/$(run).tsv)
	python3 scripts/model_check.py compare --level $* --cell $(DESIGN) --report $(REVISION_SIGNOFF)/report.json \
		--flat-ss $(@D)/timing/flat_SS.tsv --flat-ff $(@D)/timing/flat_FF.tsv \
		--model-ss $(@D)/timing/model_SS.tsv --model-ff $(@D)/timing/model_FF.tsv \
		$(foreach mode,func shift,$(foreach corner,SS FF,--signoff $(mode):$(corner):$(@D)/timing/signoff_$(corner)_$(mode).tsv)) \
		--liberty-ss $(@D)/$(DESIGN)_ss.lib --liberty-ff $(@D)/$(DESIGN)_ff.lib --netlist $(REVISION_RESULTS)/final.v \
		--lef $(REVISION_RESULTS)/views/$(DESIGN).lef --layout $(REVISION_RESULTS)/final.def \
		--transition $(VIEW_TRANSITION) --large-load $(VIEW_LARGE_LOAD) --margins $(@D)/margins.json --out $@

models-level: $(MODELS)/$(LEVEL)/models.txt $(if $(ECO_LEVELS),$(MODELS)/$(ECO_LEVEL)/models.txt) \
	$(foreach level,$(METAL_LEVELS),$(MODELS)/$(level)/models.txt)

# INPUT SUMS
# The sign-off reports and the scan chain report are not made here, so they
# are checked for rather than named as prerequisites.
$(HANDOFF)/%.sums: FORCE
	@mkdir -p $(@D)
	@for report in $(addprefix $(REVISION_SIGNOFF)/,$(SIGNOFF_REPORTS)) $(REVISION_RESULTS)/reports/scan_chains.rpt \
			$(REVISION_RESULTS)/own_checks/results.json $(REVISION_SPARES); do \
		test -s $$report || { rm -rf $(@D)/$*; echo "handoff: $* has no $$report, so it cannot be handed off"; exit 1; }; \
	done
	@{ sha256sum $(filter-out FORCE,$^) $(addprefix $(REVISION_SIGNOFF)/,$(SIGNOFF_REPORTS)) \
		$(REVISION_RESULTS)/reports/scan_chains.rpt $(REVISION_RESULTS)/own_checks/results.json $(REVISION_SPARES) \
		$(REVISION_RESULTS)/9_final.odb $(REVISION_RESULTS)/final.v $(REVISION_RESULTS)/final.spef \
		flow/handoff.mk scripts/handoff_inputs.py; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# SIGN-OFF SUMMARY
# Power on the workload and the clock insertion and skew stand only in the
# run's report.json, so every check's items and figures are listed as text.
define signoff_summary
import json, sys
run = json.load(open(sys.argv[1]))
print("verdict", run["verdict"])
for name, check in run["checks"].items():
    print()
    print(name, check["status"])
    for item in check.get("items", []):
        print("   ", item["name"], item["status"], item["text"])
    for note in check.get("notes", []):
        print("    note:", note)
print()
for name, value in run["figures"].items():
    print(name, value)
endef
export signoff_summary

# FOLDER
# The folder is emptied first, so that a failed check leaves no hand-off of an
# older layout behind.
VIEW_NAMES := $(notdir $(VIEW_FILES))

$(HANDOFF)/%/MANIFEST: $(HANDOFF)/%.sums
	rm -rf $(@D)
	@# The mode SDCs must stand alone and hold what sign-off timed, the level's
	@# core period included.
	@period=$$(python3 -c 'import json, sys; print("%g" % round(1000 * [clock["period_ns"] for clock in json.load(open(sys.argv[1]))["clocks"] if clock["port"] == "clk_core"][0], 4))' $(DESIGN_FILE)); \
	if ! grep -q -E "^create_clock -name clk_core -period $$period(\.0+)? " $(REVISION_VIEWS)/$(DESIGN)_func.sdc; then \
		echo "handoff: $(REVISION_VIEWS)/$(DESIGN)_func.sdc does not clock clk_core at $$period ps"; exit 1; \
	fi
	@if grep -n -E '^\s*source\s' $(REVISION_VIEWS)/$(DESIGN)_*.sdc; then \
		echo "handoff: an SDC in $(REVISION_VIEWS) sources another file"; exit 1; \
	fi
	@grep -q -F 'set_case_analysis 0 [get_ports {scan_en}]' $(REVISION_VIEWS)/$(DESIGN)_func.sdc \
		|| { echo "handoff: $(REVISION_VIEWS)/$(DESIGN)_func.sdc does not hold scan_en at 0"; exit 1; }
	@if sed -e ':join' -e '/\\$$/N' -e 's/\\\n//' -e 't join' $(REVISION_VIEWS)/$(DESIGN)_func.sdc \
			| grep -E '^set_(false_path|multicycle_path|max_delay|min_delay)\b.*\{scan_en\}'; then \
		echo "handoff: $(REVISION_VIEWS)/$(DESIGN)_func.sdc has an exception on scan_en"; exit 1; \
	fi

	mkdir -p $(@D)/reports
	cp $(REVISION_RESULTS)/final.gds $(@D)/$(DESIGN).gds
	cp $(REVISION_RESULTS)/final.def $(@D)/$(DESIGN).def
	cp $(addprefix $(REVISION_VIEWS)/,$(VIEW_NAMES)) $(@D)/
	cp $(addprefix $(MODELS)/$*/$(DESIGN),_ss.lib _ff.lib .spef) $(@D)/

	@# The views are held to the layout: the models to the flat timing of the
	@# handed netlist, and the abstract to the handed DEF.
	cp $(MODELS)/$*/models.txt $(@D)/reports/models.txt
	@head -n 1 $(@D)/reports/models.txt | grep -q -E '^models $*: PASS,' \
		|| { head -n 20 $(@D)/reports/models.txt; rm -rf $(@D); echo "handoff: $* refused, its models differ from the layout"; exit 1; }
	python3 scripts/abstract_view.py check --lef $(@D)/$(DESIGN).lef --layout $(@D)/$(DESIGN).def \
		> $(@D)/reports/abstract.txt || { cat $(@D)/reports/abstract.txt; rm -rf $(@D); \
		echo "handoff: $* refused, its abstract differs from the layout"; exit 1; }
	@cat $(@D)/reports/abstract.txt
	cd $(REVISION_SIGNOFF) && cp --parents $(SIGNOFF_REPORTS) $(abspath $(@D))/reports/
	cp $(REVISION_RESULTS)/reports/scan_chains.rpt $(@D)/reports/
	python3 -c "$$signoff_summary" $(@D)/reports/report.json > $(@D)/reports/signoff.txt
	cp $(REVISION_RESULTS)/own_checks/results.txt $(@D)/reports/own_checks.txt
	$(if $(REVISION_SPARES),cp $(REVISION_SPARES) $(@D)/reports/)

	@# The handed files are held to those that sign-off and the own checks read.
	python3 scripts/handoff_inputs.py --level $* --signoff $(REVISION_SIGNOFF)/report.json \
		--own-checks $(REVISION_RESULTS)/own_checks/results.json \
		$(if $(REVISION_SPARES),--spares $(REVISION_SPARES) --database $(REVISION_RESULTS)/9_final.odb \
			--views-sums $(REVISION_RESULTS)/views.sums) \
		--gds $(REVISION_RESULTS)/final.gds --handed-gds $(@D)/$(DESIGN).gds \
		--layout $(REVISION_RESULTS)/final.def --handed-layout $(@D)/$(DESIGN).def \
		--netlist $(REVISION_RESULTS)/final.v --handed-netlist $(@D)/$(DESIGN).v \
		--spef $(REVISION_RESULTS)/final.spef --handed-spef $(@D)/$(DESIGN).spef \
		--signoff-spef $(REVISION_SIGNOFF)/parasitics/SS.spef \
		> $(@D)/reports/inputs.txt || { cat $(@D)/reports/inputs.txt; rm -rf $(@D); exit 1; }
	@cat $(@D)/reports/inputs.txt
	cd $(@D) && find . -type f ! -name 'MANIFEST*' -printf '%P\n' | LC_ALL=C sort | xargs sha256sum > MANIFEST.new
	mv $(@D)/MANIFEST.new $@

handoff-level: $(BASE_HANDOFF)/MANIFEST $(if $(ECO_LEVELS),$(ECO_HANDOFF)/MANIFEST) $(foreach level,$(METAL_LEVELS),$(HANDOFF)/$(level)/MANIFEST)

HANDOFF_JOBS ?= 4

handoff:
	for level in $(LEVELS) $(DERIVATIVES); do \
		$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff-level LEVEL=$$level || exit 1; \
	done

.PHONY: handoff handoff-level models-level

# The models and their timing stay for the hand-off and its reports.
.PRECIOUS: $(GATE_LIBERTY)/%.lib $(MODELS)/%.sums $(MODELS)/%/$(DESIGN)_ss.lib $(MODELS)/%/$(DESIGN)_ff.lib $(MODELS)/%/$(DESIGN).spef \
	$(MODELS)/%/wrapper.v $(foreach run,$(TIMING_RUNS),$(MODELS)/%/timing/$(run).tsv)

# The variation margin of every port and level for the integration notes.
margins:
	python3 scripts/margin_table.py --models $(MODELS) --commit $$(git rev-parse --short HEAD) --out doc/port_margins.rst

.PHONY: margins

# DROP-IN TIMING
# Each level that replaces a base in the same place of the chip is timed flat
# from its handed netlist and SPEF under the chip's port constraints, first
# with the chip's registers clocked at the level's own mean register arrival,
# from which the budgets count, and then at its base's, as a chip built
# around the base keeps them: the 1.0 GHz revisions and the power revision
# against occ, the 1.2 GHz revisions against occ_1200. The two-lane derivative
# has an outline of its own and no base.
DROPIN := $(HANDOFF)/dropin
DROPIN_LEVELS := occ occ_eco occ_metal occ_eco_metal occ_lp occ_1200 occ_eco_1200 occ_metal_1200 occ_eco_metal_1200
DROPIN_SCRIPTS := flow/dropin_timing.tcl flow/chip_ports.sdc
dropin_base = $(if $(findstring 1200,$(1)),occ_1200,occ)
dropin_design = $(if $(filter occ,$(1)),design.json,designs/$(1).json)

# Arguments: level, corner.
define dropin_run
$(DROPIN)/$(1)_$(2).tsv: $(HANDOFF)/$(1)/$(DESIGN).v $(HANDOFF)/$(1)/$(DESIGN).spef $(GATE_LIBRARIES) \
	$(DROPIN_SCRIPTS) $(call dropin_design,$(1)) \
	$(if $(filter-out $(call dropin_base,$(1)),$(1)),$(DROPIN)/$(call dropin_base,$(1))_$(2).tsv)
	@mkdir -p $$(@D)
	@test -s $(HANDOFF)/$(1)/MANIFEST || { echo "dropin: $(1) has no hand-off"; exit 1; }
	TIMING_CORNER=$(2) TIMING_LIBERTY_DIR=$$(GATE_LIBERTY) TIMING_NETLIST=$(HANDOFF)/$(1)/$$(DESIGN).v \
		TIMING_SPEF=$(HANDOFF)/$(1)/$$(DESIGN).spef TIMING_SDC=flow/chip_ports.sdc TIMING_TRANSITION=$$(VIEW_TRANSITION) \
		TIMING_PERIOD=$$$$(python3 -c 'import json, sys; print("%g" % round(1000 * [clock["period_ns"] for clock in json.load(open(sys.argv[1]))["clocks"] if clock["port"] == "clk_core"][0], 4))' $(call dropin_design,$(1))) \
		TIMING_BASE=$(if $(filter-out $(call dropin_base,$(1)),$(1)),$(DROPIN)/$(call dropin_base,$(1))_$(2).tsv) \
		TIMING_OUT=$$@.new RESULTS_DIR=$(DROPIN) REPORTS_DIR=$(DROPIN) \
		$$(STA) -threads $$(MODEL_THREADS) flow/dropin_timing.tcl > $$@.log 2>&1 || { tail -n 30 $$@.log; exit 1; }
	mv $$@.new $$@
endef

$(foreach level,$(DROPIN_LEVELS),$(foreach corner,SS FF,$(eval $(call dropin_run,$(level),$(corner)))))

# The table for the integration notes, from the hand-off of the last release
# run; make handoff comes first.
dropin: $(foreach level,$(DROPIN_LEVELS),$(foreach corner,SS FF,$(DROPIN)/$(level)_$(corner).tsv)) scripts/dropin_table.py
	python3 scripts/dropin_table.py --dropin $(DROPIN) --levels $(foreach level,$(DROPIN_LEVELS),$(level):$(call dropin_base,$(level))) \
		--commit $$(git rev-parse --short HEAD) --out doc/drop_in.rst

.PHONY: dropin
