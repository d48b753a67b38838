# OWN CHECKS
# The checks read the finished layout as it stands and fail on a missing file,
# so that this target never starts a layout run of its own.
OWN_CHECKS_DIR ?= $(RESULTS)/own_checks
OWN_CHECKS_JOBS ?= 4
STA ?= sta -no_splash -exit
# The power revision's bank clocks are gated, so its bank model arms its
# order check by time rather than by its own clock edges.
BANK_MODEL := $(if $(filter occ_lp,$(LEVEL)),tb/macros_gated/fakeram_256x64.v,tb/macros/fakeram_256x64.v)
SIMULATION_MODELS := tb/cells/ICGx2_ASAP7_75t_L.v $(BANK_MODEL) tb/macros/fakeram7_2048x39.v \
	tb/macros/fakeregfile_64x64.v $(if $(filter occ_lp,$(LEVEL)),tb/cells/ICGx4_ASAP7_75t_L.v)

own-checks:
	python3 scripts/own_checks/run_all.py --out $(OWN_CHECKS_DIR) --jobs $(OWN_CHECKS_JOBS) \
		--settings $(OWN_SETTINGS) --sdc $(SDC_FILE) --netlist $(RESULTS)/final.v \
		--spef $(RESULTS)/final.spef --layout $(RESULTS)/final.def --floorplan $(RESULTS)/2_2_scan_swap.def \
		--chains $(REPORTS)/scan_chains.rpt --sta "$(STA)" $(addprefix --model ,$(SIMULATION_MODELS))

.PHONY: own-checks

# POWER BY PART
# The specification's SRAM power: eight 256x64 banks at 2.5 mW, the 2048x39 at
# 3.0 mW and two register files at 1.5 mW each, as the limits give them.
SPECIFIED_SRAM_MW := 26.0

power-parts:
	python3 scripts/power_parts.py build/signoff/$(or $(CONFIG),$(LEVEL)) --specified-mw $(SPECIFIED_SRAM_MW)

.PHONY: power-parts
