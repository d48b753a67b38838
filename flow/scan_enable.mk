# SCAN ENABLE TIMING
# The paths from scan_en in shift mode on every level that the last make
# signoff judged, with that run's parasitics, at SS and FF. make
# scan-enable-before times the same layouts with the constraints folder of an
# earlier commit (SCAN_ENABLE_BEFORE).
SCAN_ENABLE_OUT ?= build/scan_enable
SCAN_ENABLE_BEFORE ?= 24b3d15
SCAN_ENABLE_SCRIPTS := scripts/scan_enable_table.py flow/scan_enable_timing.tcl flow/settings.tcl

define scan_enable_run
	python3 scripts/scan_enable_table.py --configs $(RELEASE_CONFIGS) --constraints $(1) \
		--liberty-dir $(GATE_LIBERTY) --sta "$(STA)" --jobs 4 --out-dir $(2) --table $(2)/table.rst \
		--title "$(3)"
endef

scan-enable-timing: $(GATE_LIBRARIES) $(SCAN_ENABLE_SCRIPTS)
	$(call scan_enable_run,constraints,$(SCAN_ENABLE_OUT)/now,the committed constraints)

scan-enable-before: $(GATE_LIBRARIES) $(SCAN_ENABLE_SCRIPTS)
	rm -rf $(SCAN_ENABLE_OUT)/constraints_$(SCAN_ENABLE_BEFORE)
	mkdir -p $(SCAN_ENABLE_OUT)/constraints_$(SCAN_ENABLE_BEFORE)
	git archive $(SCAN_ENABLE_BEFORE) constraints | tar -x -C $(SCAN_ENABLE_OUT)/constraints_$(SCAN_ENABLE_BEFORE)
	$(call scan_enable_run,$(SCAN_ENABLE_OUT)/constraints_$(SCAN_ENABLE_BEFORE)/constraints,$(SCAN_ENABLE_OUT)/before,the constraints of commit $(SCAN_ENABLE_BEFORE))

.PHONY: scan-enable-timing scan-enable-before
