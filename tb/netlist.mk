SCAN_DIR ?= $(abspath build/scan)
SCAN_SEED ?= 1

SCAN_NETLISTS = $(NETLIST_DIR)/vdec_core.v $(NETLIST_DIR)/vdec.v
SCAN_SHIFT = PDK_ROOT=$(PDK_ROOT) SCAN_SEED=$(SCAN_SEED) scripts/scan_shift.sh

.PHONY: scan-shift scan-shift-cases

# written from the databases in CORE_WORK and TOP_WORK when missing
$(SCAN_NETLISTS) &:
	$(MAKE) --no-print-directory netlists

# random data through all ten chains at once in test mode, once with both
# resets high and once with hresetn asserted (the clk chains must pass)
scan-shift: $(SCAN_NETLISTS)
	@$(SCAN_SHIFT) $(NETLIST_DIR)/vdec_core.v $(NETLIST_DIR)/vdec.v $(SCAN_DIR)/shift

# The bad partition netlist has the inputs of chains 2 and 6 swapped and
# chain 5 open at its input. The simulation must fail on exactly these three
# chains, with unknown bits on chain 5.
SCAN_CASE_DIR = $(SCAN_DIR)/cases

scan-shift-cases: $(SCAN_NETLISTS)
	@rm -rf $(SCAN_CASE_DIR)
	@mkdir -p $(SCAN_CASE_DIR)
	@sed -f tests/cases/broken_scan_inputs.sed $(NETLIST_DIR)/vdec_core.v > $(SCAN_CASE_DIR)/vdec_core.v
	@if cmp -s $(NETLIST_DIR)/vdec_core.v $(SCAN_CASE_DIR)/vdec_core.v; then \
		echo "scan-shift-cases: the bad case changed nothing in the partition netlist"; exit 1; fi
	@$(SCAN_SHIFT) $(SCAN_CASE_DIR)/vdec_core.v $(NETLIST_DIR)/vdec.v $(SCAN_CASE_DIR) > $(SCAN_CASE_DIR)/shift.log 2>&1; \
		status=$$?; cat $(SCAN_CASE_DIR)/shift.log; \
		if [ $$status -ne 1 ]; then \
			echo "scan-shift-cases: the simulation passed the broken chains or could not run"; exit 1; fi
	@test "$$(sed -n 's/^reset_high: //p' $(SCAN_CASE_DIR)/shift.log | grep -E '^chain [0-9]+: .*FAIL' | cut -d: -f1 | tr '\n' ' ')" = "chain 2 chain 5 chain 6 " \
		|| { echo "scan-shift-cases: the failing chains are not exactly 2, 5 and 6"; exit 1; }
	@grep -q -E '^reset_high: chain 5: .*FAIL: ([0-9]+) wrong \(\1 unknown\)' $(SCAN_CASE_DIR)/shift.log \
		|| { echo "scan-shift-cases: the open input of chain 5 did not show as unknown bits"; exit 1; }
	@echo "scan-shift-cases: the broken chains were named"
