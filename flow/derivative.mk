# TWO-LANE DERIVATIVE
# occ_l2 is the released RTL at LANES 2 with both approved changes designed
# in. Its sources are the committed ones with the change patches and the lane
# count applied to a copy, so that the released sources stay as they are.
DERIVATIVE_RESULTS := build/occ_l2
DERIVATIVE_SOURCE := $(DERIVATIVE_RESULTS)/source
DERIVATIVE_PATCHES := eco/tie_previous.patch eco/tie_previous_tests.patch eco/tile_dropped.patch \
	eco/tile_dropped_tests.patch eco/occ_l2_tests.patch

$(DERIVATIVE_RESULTS)/source.sums: FORCE $(DERIVATIVE_PATCHES) $(ECO_SOURCE_INPUTS) designs/occ_l2.json \
	flow/derivative.mk
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(DERIVATIVE_SOURCE)/rtl/occ.sv: $(DERIVATIVE_RESULTS)/source.sums
	rm -rf $(DERIVATIVE_SOURCE)
	mkdir -p $(DERIVATIVE_SOURCE)
	cp -r rtl tb tests design.json $(DERIVATIVE_SOURCE)/
	for patch in $(DERIVATIVE_PATCHES); do patch -p1 -s -d $(DERIVATIVE_SOURCE) < $$patch; done
	cp designs/occ_l2.json $(DERIVATIVE_SOURCE)/design.json
	sed -i 's/^  parameter int LANES = 4$$/  parameter int LANES = 2/' $@
	grep -q '^  parameter int LANES = 2$$' $@ || { rm -f $@; exit 1; }
	grep -q 'FEATURE_TILE_DROPPED' $(DERIVATIVE_SOURCE)/rtl/occ_regs.sv || { rm -f $@; exit 1; }
	grep -q 'REVISION = 4.d1' $(DERIVATIVE_SOURCE)/rtl/occ_regs.sv || { rm -f $@; exit 1; }

derivative-source: $(DERIVATIVE_SOURCE)/rtl/occ.sv

ifeq ($(LEVEL),occ_l2)
$(SYNTH_DIR)/synth.sums: $(DERIVATIVE_SOURCE)/rtl/occ.sv
endif

# The unit benches and the top bench of the copy, run from the copy's root.
# The copy's design.json is the derivative's, so the top bench takes its runs.
DERIVATIVE_UNIT_BENCHES := regs relax ingest top_smoke

derivative-test: $(DERIVATIVE_SOURCE)/rtl/occ.sv
	failed=0; \
	for bench in $(DERIVATIVE_UNIT_BENCHES); do \
		SIMULATE=$(CURDIR)/tools/simulate $(DERIVATIVE_SOURCE)/tests/unit/run_$$bench.sh || failed=1; \
	done; \
	SIMULATE=$(CURDIR)/tools/simulate $(DERIVATIVE_SOURCE)/tests/run_bench.sh || failed=1; \
	exit $$failed

.PHONY: derivative-source derivative-test
