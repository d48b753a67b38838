# DERIVATIVE LEVELS
# occ_l2 is the released RTL at LANES 2 with both approved changes designed
# in, and occ_lp the released RTL at LANES 4 with both changes and the SRAM
# clock gates. Their sources are the committed ones with the patches applied
# to a copy, so that the released sources stay as they are.
CHANGE_PATCHES := eco/tie_previous.patch eco/tie_previous_tests.patch eco/tile_dropped.patch \
	eco/tile_dropped_tests.patch

ifeq ($(LEVEL),occ_l2)
DERIVATIVE_PATCHES := $(CHANGE_PATCHES) eco/occ_l2_tests.patch
DERIVATIVE_LANES := 2
DERIVATIVE_MARK := FEATURE_TILE_DROPPED
endif
ifeq ($(LEVEL),occ_lp)
DERIVATIVE_PATCHES := $(CHANGE_PATCHES) eco/sram_clock_gates.patch eco/register_clock_gates.patch eco/occ_lp_tests.patch
DERIVATIVE_LANES := 4
DERIVATIVE_MARK := occ_clock_gate clock_gate
endif

DERIVATIVE_RESULTS := build/$(LEVEL)
DERIVATIVE_SOURCE := $(DERIVATIVE_RESULTS)/source

ifneq ($(filter $(LEVEL),$(DERIVATIVES)),)
$(DERIVATIVE_RESULTS)/source.sums: FORCE $(DERIVATIVE_PATCHES) $(ECO_SOURCE_INPUTS) designs/$(LEVEL).json \
	flow/derivative.mk
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(DERIVATIVE_SOURCE)/rtl/occ.sv: $(DERIVATIVE_RESULTS)/source.sums
	rm -rf $(DERIVATIVE_SOURCE)
	mkdir -p $(DERIVATIVE_SOURCE)
	cp -r rtl tb tests design.json $(DERIVATIVE_SOURCE)/
	for patch in $(DERIVATIVE_PATCHES); do patch -p1 -s -d $(DERIVATIVE_SOURCE) < $$patch; done
	cp designs/$(LEVEL).json $(DERIVATIVE_SOURCE)/design.json
	sed -i 's/^  parameter int LANES = 4$$/  parameter int LANES = $(DERIVATIVE_LANES)/' $@
	grep -q '^  parameter int LANES = $(DERIVATIVE_LANES)$$' $@ || { rm -f $@; exit 1; }
	grep -q 'FEATURE_TILE_DROPPED' $(DERIVATIVE_SOURCE)/rtl/occ_regs.sv || { rm -f $@; exit 1; }
	grep -q 'REVISION = 4.d1' $(DERIVATIVE_SOURCE)/rtl/occ_regs.sv || { rm -f $@; exit 1; }
	grep -rq '$(DERIVATIVE_MARK)' $(DERIVATIVE_SOURCE)/rtl || { rm -f $@; exit 1; }

$(SYNTH_DIR)/synth.sums: $(DERIVATIVE_SOURCE)/rtl/occ.sv
endif

derivative-source: $(DERIVATIVE_SOURCE)/rtl/occ.sv

# The unit benches and the top bench of the copy, run from the copy's root.
# The copy's design.json is the level's, so the top bench takes its runs.
DERIVATIVE_UNIT_BENCHES := regs relax ingest top_smoke

derivative-test: $(DERIVATIVE_SOURCE)/rtl/occ.sv
	failed=0; \
	for bench in $(DERIVATIVE_UNIT_BENCHES); do \
		SIMULATE=$(CURDIR)/tools/simulate $(DERIVATIVE_SOURCE)/tests/unit/run_$$bench.sh || failed=1; \
	done; \
	SIMULATE=$(CURDIR)/tools/simulate $(DERIVATIVE_SOURCE)/tests/run_bench.sh || failed=1; \
	exit $$failed

.PHONY: derivative-source derivative-test
