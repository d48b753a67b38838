# POWER REVISION ORDER FAULT
# The fault swaps each pair of words in the first row of the cost banks' first load after the
# first reset, in the writes and in the reads, so that only the order of the accesses at the banks
# shows it. It is planted in a copy of the project, whose occ_lp source is built as usual. Its
# bench must fail every run at the first write of bank 0 with the gated bank model, and pass every
# run with the locked model, whose check is still counting the gated clock's edges then.
LP_FAULT := build/lp_fault
LP_FAULT_PATCH := tests/faults/occ_lp_first_load_order.patch
LP_FAULT_FIRST_ERROR := cost_banks.banks[0].memory.memory: write at address 1 after a read

lp-fault:
	rm -rf $(LP_FAULT)
	mkdir -p $(LP_FAULT)/project

	@# faulty copy of the project and its occ_lp source
	git ls-files --cached --others --exclude-standard | tar -cf - -T - | tar -xf - -C $(LP_FAULT)/project
	patch -p1 -d $(LP_FAULT)/project < $(LP_FAULT_PATCH)
	$(MAKE) --no-print-directory -s -C $(LP_FAULT)/project derivative-source LEVEL=occ_lp
	cp -r $(LP_FAULT)/project/build/occ_lp/source $(LP_FAULT)/fault
	cp -r $(LP_FAULT)/project/build/occ_lp/source $(LP_FAULT)/fault_locked_model
	patch -R -p1 -s -d $(LP_FAULT)/fault_locked_model < eco/occ_lp_tests.patch
	grep -q -x 'tb/macros/fakeram_256x64.v' $(LP_FAULT)/fault_locked_model/tests/bench.f

	@# clean occ_lp source
	$(MAKE) --no-print-directory -s derivative-source LEVEL=occ_lp
	cp -r build/occ_lp/source $(LP_FAULT)/clean
	rm -rf $(LP_FAULT)/clean/build
	grep -q -x 'tb/macros_gated/fakeram_256x64.v' $(LP_FAULT)/clean/tests/bench.f

	@echo "(a) clean, gated bank model: every run must pass"
	SIMULATE=$(CURDIR)/tools/simulate $(LP_FAULT)/clean/tests/run_bench.sh

	@echo "(b) fault, gated bank model: every run must fail at the first load"
	SIMULATE=$(CURDIR)/tools/simulate $(LP_FAULT)/fault/tests/run_bench.sh > $(LP_FAULT)/fault.txt || true
	cat $(LP_FAULT)/fault.txt
	grep -q '^0 passed, [1-9][0-9]* failed$$' $(LP_FAULT)/fault.txt
	for log in $(LP_FAULT)/fault/build/bench_four_state/*.log; do \
		first=$$(grep -m 1 -i error $$log); \
		echo "$$(basename $$log): $$first"; \
		echo "$$first" | grep -q -F 'tb/macros_gated/fakeram_256x64.v' || exit 1; \
		echo "$$first" | grep -q -F '$(LP_FAULT_FIRST_ERROR)' || exit 1; \
	done

	@echo "(c) fault, locked bank model: every run passes, so the function is kept"
	SIMULATE=$(CURDIR)/tools/simulate $(LP_FAULT)/fault_locked_model/tests/run_bench.sh

.PHONY: lp-fault
