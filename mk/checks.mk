# Project checks beside the sign-off command

.PHONY: xcheck xcheck-fault

# four-state simulation of the RTL through every reset sequence
xcheck:
	tests/xcheck/run.sh rtl build/xcheck

# remove one reset in a copy of the RTL and expect an unknown output
xcheck-fault:
	rm -rf build/xcheck_fault && mkdir -p build/xcheck_fault
	cp -r rtl build/xcheck_fault/rtl
	cd build/xcheck_fault && patch -s -p1 < $(CURDIR)/tests/xcheck/missing_reset.patch
	if tests/xcheck/run.sh build/xcheck_fault/rtl build/xcheck_fault/out > build/xcheck_fault/xcheck.log 2>&1; then \
		echo "xcheck-fault: the missing reset was not caught"; exit 1; \
	elif grep -m3 "is unknown" build/xcheck_fault/xcheck.log; then \
		echo "xcheck-fault: caught"; \
	else \
		tail -5 build/xcheck_fault/xcheck.log; echo "xcheck-fault: the check failed without reporting an unknown output"; exit 1; \
	fi

# the placed or routed database whose chains are shifted
SCAN_ODB ?= build/flow/place.odb

.PHONY: scan-sim scan-sim-fault

# shift a pattern through every chain of the scanned netlist
scan-sim:
	SCAN_ODB=$(SCAN_ODB) SCAN_BUILD=build/scan tests/scan/run.sh prepare
	SCAN_BUILD=build/scan tests/scan/run.sh simulate

# skip one flop of a chain in a copy of the netlist and expect the shift to fail
scan-sim-fault:
	rm -rf build/scan_fault
	SCAN_ODB=$(SCAN_ODB) SCAN_BUILD=build/scan_fault tests/scan/run.sh prepare
	python3 tests/scan/break_chain.py build/scan_fault/netlist.v build/scan_fault/chains.json build/scan_fault/broken.v
	if SCAN_BUILD=build/scan_fault SCAN_NETLIST=build/scan_fault/broken.v tests/scan/run.sh simulate \
			> build/scan_fault/scan.log 2>&1; then \
		echo "scan-sim-fault: the broken chain was not caught"; exit 1; \
	elif grep "FAIL chain  3," build/scan_fault/scan.log; then \
		echo "scan-sim-fault: caught"; \
	else \
		tail -5 build/scan_fault/scan.log; echo "scan-sim-fault: the simulation failed without a chain mismatch"; exit 1; \
	fi

# the database whose pins the interface document lists
PIN_ODB ?= $(FLOW_BUILD)/final/allium_rxd.odb
PIN_TABLE = PIN_ODB=$(PIN_ODB) $(OPENROAD) -no_init -exit flow/pin_table.tcl

.PHONY: pin-table check-pin-table check-pin-table-fault

# write the pin order of the database into doc/interface.rst
pin-table: $(PIN_ODB)
	PIN_DOC=doc/interface.rst PIN_TABLE_MODE=write $(PIN_TABLE)

# compare the pin order in doc/interface.rst with the database
check-pin-table: $(PIN_ODB)
	PIN_DOC=doc/interface.rst PIN_TABLE_MODE=check $(PIN_TABLE)

# swap two pins in a copy of the document and expect the comparison to fail
check-pin-table-fault: $(PIN_ODB)
	rm -rf build/pin_table_fault && mkdir -p build/pin_table_fault
	sed -e '/^\.\. pin table begin/,/^\.\. pin table end/{s/``tmr_clk``/``swap``/;s/``tmr_rst_n``/``tmr_clk``/;s/``swap``/``tmr_rst_n``/}' \
		doc/interface.rst > build/pin_table_fault/interface.rst
	if PIN_DOC=build/pin_table_fault/interface.rst PIN_TABLE_MODE=check $(PIN_TABLE) \
			> build/pin_table_fault/check.log 2>&1; then \
		echo "check-pin-table-fault: the swapped pins were not caught"; exit 1; \
	elif grep "FAIL, 2 lines differ" build/pin_table_fault/check.log; then \
		grep -A2 "Pin table: line" build/pin_table_fault/check.log; echo "check-pin-table-fault: caught"; \
	else \
		tail -5 build/pin_table_fault/check.log; echo "check-pin-table-fault: the check failed without the two swapped lines"; exit 1; \
	fi

# the database whose supply straps the integration notes list
# The grid is built at the floorplan stage and no later stage changes it, so any stage's database serves.
SUPPLY_ODB ?= $(FLOW_BUILD)/final/allium_rxd.odb
SUPPLY_TABLE = SUPPLY_ODB=$(SUPPLY_ODB) $(OPENROAD) -no_init -exit flow/supply_table.tcl

.PHONY: supply-table check-supply-table check-supply-table-fault

# write the supply straps of the database into doc/integration.rst
supply-table: $(SUPPLY_ODB)
	SUPPLY_DOC=doc/integration.rst SUPPLY_TABLE_MODE=write $(SUPPLY_TABLE)

# compare the supply straps in doc/integration.rst with the database
check-supply-table: $(SUPPLY_ODB)
	SUPPLY_DOC=doc/integration.rst SUPPLY_TABLE_MODE=check $(SUPPLY_TABLE)

# halve every strap pitch in a copy of the document and expect the comparison to fail
SUPPLY_FAULT_BUILD ?= build/supply_table_fault
check-supply-table-fault: $(SUPPLY_ODB)
	rm -rf $(SUPPLY_FAULT_BUILD) && mkdir -p $(SUPPLY_FAULT_BUILD)
	sed -e '/^\.\. supply table begin/,/^\.\. supply table end/s/^     - 14\.400$$/     - 7.200/' \
		doc/integration.rst > $(SUPPLY_FAULT_BUILD)/integration.rst
	if SUPPLY_DOC=$(SUPPLY_FAULT_BUILD)/integration.rst SUPPLY_TABLE_MODE=check $(SUPPLY_TABLE) \
			> $(SUPPLY_FAULT_BUILD)/check.log 2>&1; then \
		echo "check-supply-table-fault: the changed pitches were not caught"; exit 1; \
	elif grep "FAIL, 4 lines differ" $(SUPPLY_FAULT_BUILD)/check.log; then \
		grep -A2 "Supply table: line" $(SUPPLY_FAULT_BUILD)/check.log; echo "check-supply-table-fault: caught"; \
	else \
		tail -5 $(SUPPLY_FAULT_BUILD)/check.log; echo "check-supply-table-fault: the check failed without the four changed lines"; exit 1; \
	fi

.PHONY: prove-mutants prove-mutants-fault

# a surviving mutant that changes no output: bit 2 of the constant 4'hF in the restart candidate's same_free, per queue
MUTANT_28 = --file rtl/rxd_alloc_candidate.sv --module rxd_alloc_candidate --line 126 --old "due_full[q] ? 4'hF"

# prove each queue's mutant equal to the original at every output
prove-mutants:
	rm -rf build/prove_mutants
	for q in 0 1 2; do \
		python3 tests/mutants/equal_outputs.py $(MUTANT_28) --new "due_full[q] ? ((q == $$q) ? 4'hB : 4'hF)" \
			--out build/prove_mutants/28_q$$q || exit 1; \
	done

# let queue 0 see every group free, which changes its pick, and expect a counterexample
prove-mutants-fault:
	rm -rf build/prove_mutants_fault
	if python3 tests/mutants/equal_outputs.py $(MUTANT_28) --new "due_full[q] ? 4'hF : (q == 0) ? 4'hF" \
			--out build/prove_mutants_fault > build/prove_mutants_fault.log 2>&1; then \
		cat build/prove_mutants_fault.log; echo "prove-mutants-fault: the changed pick was proved equal"; exit 1; \
	elif grep "failed assertion" build/prove_mutants_fault.log; then \
		echo "prove-mutants-fault: caught"; \
	else \
		tail -5 build/prove_mutants_fault.log; echo "prove-mutants-fault: the proof failed without a counterexample"; exit 1; \
	fi
