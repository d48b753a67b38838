# TIMING OF THE METAL CHANGE
# Every net that the change touches is timed on the routed start, on the
# patched database before routing (the start's extraction for kept wiring,
# estimates for the new branches only) and on the routed revision with
# sign-off's extraction, at the slow corner with the level's constraints in
# both modes, with the register-port crossings into the flag and the two
# read-hold flops. The table before routing is part of each metal revision's
# build; the table with the sign-off column is written once sign-off has run.
METAL_TIMING_SCRIPTS := eco/metal_estimate.tcl eco/metal_timing.tcl scripts/metal_parasitics.py \
	scripts/metal_timing_table.py
METAL_TIMING_THREADS ?= 4

# Arguments: level, results folder, start folder, mode, side, netlist, SPEF.
# The patched and routed sides read the start's endpoints.
define metal_timing_run
$(2)/timing/$(5)_$(4).tsv: $(6) $(7) $$(GATE_LIBRARIES) $(2)/reports/metal_spares.rpt $(2)/metal_nets.txt \
	$$(SDC_FILES) $$(METAL_TIMING_SCRIPTS) flow/settings.tcl $(if $(filter-out start,$(5)),$(2)/timing/start_$(4).tsv)
	@mkdir -p $$(@D)
	rm -f $$@.crossing_*.rpt
	TIMING_KIND=$(5) TIMING_MODE=$(4) TIMING_LIBERTY_DIR=$$(GATE_LIBERTY) TIMING_NETLIST=$(6) TIMING_SPEF=$(7) \
		TIMING_START=$(2)/timing/start_$(4).tsv TIMING_CROSSINGS=$$@ \
		TIMING_SDC=constraints/$$(LEVEL)_$(4).sdc TIMING_OUT=$$@.new TIMING_NETS=$(2)/metal_nets.txt \
		TIMING_FLAG=$$$$(awk '$$$$1 == "flag" {print $$$$2}' $(2)/reports/metal_spares.rpt) \
		RESULTS_DIR=$(2) REPORTS_DIR=$(2)/reports $$(STA) -threads $$(METAL_TIMING_THREADS) eco/metal_timing.tcl \
		> $$@.log 2>&1 || { tail -n 30 $$@.log; exit 1; }
	mv $$@.new $$@
endef

define metal_timing
$(2)/timing/patched.v $(2)/timing/estimate.spef $(2)/timing/pins.tsv &: $(2)/8_metal_patched.def \
	eco/metal_estimate.tcl $$(FLOW_COMMON)
	@mkdir -p $(2)/timing
	METAL_TIMING_DIR=$(2)/timing $$(call METAL_ROUTE_ENV,$(2)) $$(PNR) eco/metal_estimate.tcl \
		> $(2)/logs/metal_estimate.log 2>&1 || { tail -n 30 $(2)/logs/metal_estimate.log; exit 1; }

$(2)/timing/patched.spef $(2)/timing/branches.tsv &: $(3)/final.spef $(2)/timing/estimate.spef \
	$(2)/timing/pins.tsv scripts/metal_parasitics.py
	python3 scripts/metal_parasitics.py --start $(3)/final.spef --estimate $(2)/timing/estimate.spef \
		--pins $(2)/timing/pins.tsv --rc $$(FLOW_HOME)/platforms/asap7/setRC.tcl \
		--out $(2)/timing/patched.spef --branches $(2)/timing/branches.tsv

$$(foreach mode,func shift,$$(eval $$(call metal_timing_run,$(1),$(2),$(3),$$(mode),start,$(3)/final.v,$(3)/final.spef)))
$$(foreach mode,func shift,$$(eval $$(call metal_timing_run,$(1),$(2),$(3),$$(mode),patched,$(2)/timing/patched.v,$(2)/timing/patched.spef)))
$$(foreach mode,func shift,$$(eval $$(call metal_timing_run,$(1),$(2),$(3),$$(mode),routed,$(2)/final.v,$$(SIGNOFF_RUNS)/$(1)/parasitics/SS.spef)))

$(2)/reports/metal_timing_before.rpt: $(foreach side,start patched,$(foreach mode,func shift,$(2)/timing/$(side)_$(mode).tsv)) \
	scripts/metal_timing_table.py
	python3 scripts/metal_timing_table.py --level $(1) --start $(2)/timing/start_func.tsv $(2)/timing/start_shift.tsv \
		--patched $(2)/timing/patched_func.tsv $(2)/timing/patched_shift.tsv --out $$@.new
	mv $$@.new $$@

$(2)/reports/metal_timing.rpt: $(foreach side,start patched routed,$(foreach mode,func shift,$(2)/timing/$(side)_$(mode).tsv)) \
	scripts/metal_timing_table.py
	python3 scripts/metal_timing_table.py --level $(1) --start $(2)/timing/start_func.tsv $(2)/timing/start_shift.tsv \
		--patched $(2)/timing/patched_func.tsv $(2)/timing/patched_shift.tsv \
		--routed $(2)/timing/routed_func.tsv $(2)/timing/routed_shift.tsv --out $$@.new
	mv $$@.new $$@

$(1): $(2)/reports/metal_timing_before.rpt
$(1)-timing: $(2)/reports/metal_timing.rpt

.PHONY: $(1)-timing
endef

$(foreach level,$(METAL_LEVELS),$(eval $(call metal_timing,$(level),$($(level)_RESULTS),$($(level)_START))))

# The tables with sign-off's column for every metal revision of both grades,
# once make signoff has run.
metal-timing-level: $(foreach level,$(METAL_LEVELS),$(level)-timing)

metal-timing:
	for level in $(LEVELS); do $(MAKE) --no-print-directory metal-timing-level LEVEL=$$level || exit 1; done

.PHONY: metal-timing metal-timing-level
