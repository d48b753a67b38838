# HAND-OFF
# A revision is handed off only from a sign-off run and own checks that passed
# and read the same GDS, DEF, netlist and SPEF as are handed.
HANDOFF ?= build/handoff
SIGNOFF_RUNS ?= build/signoff
SIGNOFF_REPORTS := report.json ir/VDD.log ir/VSS.log \
	$(foreach mode,func shift,$(foreach corner,SS FF TT,$(foreach check,setup hold,timing/$(mode)/$(corner)/$(check).rpt)))

# BASE REVISION
BASE_HANDOFF := $(HANDOFF)/$(LEVEL)
$(BASE_HANDOFF).sums $(BASE_HANDOFF)/MANIFEST: REVISION_RESULTS := $(RESULTS)
$(BASE_HANDOFF).sums $(BASE_HANDOFF)/MANIFEST: REVISION_VIEWS := $(VIEWS)
$(BASE_HANDOFF).sums $(BASE_HANDOFF)/MANIFEST: REVISION_SIGNOFF := $(SIGNOFF_RUNS)/$(LEVEL)
$(BASE_HANDOFF).sums $(BASE_HANDOFF)/MANIFEST: REVISION_SPARES := $(REPORTS)/spares.rpt
$(BASE_HANDOFF).sums: $(VIEW_FILES) $(RESULTS)/final.gds $(RESULTS)/final.def

# ECO REVISION
ECO_HANDOFF := $(HANDOFF)/$(ECO_LEVEL)
$(ECO_HANDOFF).sums $(ECO_HANDOFF)/MANIFEST: REVISION_RESULTS := $(ECO_RESULTS)
$(ECO_HANDOFF).sums $(ECO_HANDOFF)/MANIFEST: REVISION_VIEWS := $(ECO_VIEWS)
$(ECO_HANDOFF).sums $(ECO_HANDOFF)/MANIFEST: REVISION_SIGNOFF := $(SIGNOFF_RUNS)/$(ECO_LEVEL)
$(ECO_HANDOFF).sums: $(ECO_VIEW_FILES) $(ECO_RESULTS)/final.gds $(ECO_RESULTS)/final.def

# METAL REVISIONS
define metal_handoff
$$(HANDOFF)/$(1).sums $$(HANDOFF)/$(1)/MANIFEST: REVISION_RESULTS := $$($(1)_RESULTS)
$$(HANDOFF)/$(1).sums $$(HANDOFF)/$(1)/MANIFEST: REVISION_VIEWS := $$($(1)_RESULTS)/views
$$(HANDOFF)/$(1).sums $$(HANDOFF)/$(1)/MANIFEST: REVISION_SIGNOFF := $$(SIGNOFF_RUNS)/$(1)
$$(HANDOFF)/$(1).sums: $$($(1)_VIEW_FILES) $$($(1)_RESULTS)/final.gds $$($(1)_RESULTS)/final.def
endef

$(foreach level,$(METAL_LEVELS),$(eval $(call metal_handoff,$(level))))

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
		> $(@D)/reports/inputs.txt || { cat $(@D)/reports/inputs.txt; rm -rf $(@D); exit 1; }
	@cat $(@D)/reports/inputs.txt
	cd $(@D) && find . -type f ! -name 'MANIFEST*' -printf '%P\n' | LC_ALL=C sort | xargs sha256sum > MANIFEST.new
	mv $(@D)/MANIFEST.new $@

handoff-level: $(BASE_HANDOFF)/MANIFEST $(if $(ECO_LEVELS),$(ECO_HANDOFF)/MANIFEST) $(foreach level,$(METAL_LEVELS),$(HANDOFF)/$(level)/MANIFEST)

handoff:
	for level in $(LEVELS) $(DERIVATIVES); do $(MAKE) --no-print-directory handoff-level LEVEL=$$level || exit 1; done

.PHONY: handoff handoff-level
