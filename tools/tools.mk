# SYNTHESIS
LANES ?= 4
SYNTH_THREADS ?= 8
SYNTH_DIR ?= build/$(LEVEL)/synth
SYNTH_NETLIST ?= $(SYNTH_DIR)/occ.v
DESIGN_FILE ?= $(if $(filter occ,$(LEVEL)),design.json,designs/$(LEVEL).json)
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')

SYNTH_SDC ?= constraints/$(LEVEL)_func.sdc
SYNTH_COMMAND = gatesyn tools/synth.tcl $(SYNTH_DIR) $(LANES) $(SYNTH_THREADS) $(SYNTH_SDC)

# Synthesis reruns when the content of the RTL, the constraints, the script or
# the command changes, never for a newer date alone, like the layout stages.
$(SYNTH_DIR)/synth.sums: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(RTL_FILES) $(wildcard constraints/*.sdc) tools/synth.tcl; echo '$(SYNTH_COMMAND)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.sums
	$(SYNTH_COMMAND) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-4]|PROOF-001|SDC-00' $(SYNTH_DIR)/synth.log || true
	@cat $(SYNTH_DIR)/vt.txt

synth: $(SYNTH_NETLIST)

# LAYOUT
# The layout stages in flow/ are plain OpenROAD Tcl and run under this command.
PNR_THREADS ?= 8
PNR ?= laypnr -exit -no_splash -threads $(PNR_THREADS)

# Timer settings of the router's own for the sessions that write the hand-off
# models, which must time as sign-off does.
TIMER_SETUP ?= tools/timer.tcl

# EQUIVALENCE
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_DIR ?= build/$(LEVEL)/eqcheck/synth
EQUIV_BUDGET ?= 3600

eqcheck: $(EQUIV_NETLIST)
	python3 tools/eqcheck/prove.py --netlist $(EQUIV_NETLIST) --work $(EQUIV_DIR) --lanes $(LANES) \
		--stages $(SYNTH_DIR)/stages --threads $(SYNTH_THREADS) --budget $(EQUIV_BUDGET) $(RTL_FILES)

.PHONY: synth eqcheck

# The stitched netlist of the placed design, proved against the RTL with scan held off.
PLACED_NETLIST ?= build/$(LEVEL)/4_2_scan_stitch.v

equiv-placed: $(PLACED_NETLIST)
	$(MAKE) eqcheck EQUIV_NETLIST=$(PLACED_NETLIST) EQUIV_DIR=build/$(LEVEL)/eqcheck/placed

.PHONY: equiv-placed
