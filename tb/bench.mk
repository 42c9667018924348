PDK_ROOT ?= /opt/pdk
BENCH_DIR ?= build/bench
BENCH_PERIOD_NS ?= 7.142

BENCH_SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

BENCH_KIT_FILES = \
	$(BENCH_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(BENCH_SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(BENCH_SRAM_MODELS)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
	$(BENCH_SRAM_MODELS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(BENCH_CELL_MODELS)/sg13g2_udp.v \
	$(BENCH_CELL_MODELS)/sg13g2_stdcell.v

BENCH_FILES = model/vdec_model_pkg.sv $(wildcard rtl/*.sv) tb/vdec_tb.sv

BENCH_RUNS = workload backpressure mixed_fields field_end decoder_reset fabric_reset \
	soft_reset_tile soft_reset_links registers mbist power_sequence arithmetic

BENCH_BINARY = $(BENCH_DIR)/obj_dir/Vvdec_tb

.PHONY: bench bench-build

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_FILES)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps +define+FUNCTIONAL \
		--top-module vdec_tb --Mdir $(BENCH_DIR)/obj_dir -o Vvdec_tb \
		$(BENCH_KIT_FILES) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
		|| { tail -40 $(BENCH_DIR)/build.log; exit 1; }

# a run passes when the last line of its own output is BENCH PASS and no error was printed,
# and a failing run that signoff/pending lists is reported without failing the target
bench: $(BENCH_BINARY)
	@failed=0; total=0; \
	for run in $(BENCH_RUNS); do \
		log=$(BENCH_DIR)/$$run.log; \
		start=$$(date +%s%N); \
		$(BENCH_BINARY) +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
		ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
		total=$$(( total + ms )); \
		pending=no; \
		grep -q "^vdec:bench:test=$$run[[:space:]]" signoff/pending 2>/dev/null && pending=yes; \
		if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q -e '%Error' -e 'BENCH FAIL' $$log; then \
			result=pass; \
			[ $$pending = yes ] && result="pass (listed in signoff/pending)"; \
		elif [ $$pending = yes ]; then \
			result="fail (pending)"; \
		else \
			result=FAIL; failed=$$(( failed + 1 )); \
		fi; \
		printf '%-18s %6d ms  %s\n' $$run $$ms "$$result"; \
		grep '^FIGURE' $$log | sed 's/^/    /'; \
	done; \
	echo "all runs: $$total ms"; \
	[ $$failed -eq 0 ]

# Every macro of the RTL keeps a word written before a shift in test mode, in which the BIST
# controller's registers hold group 3'b111 and its enables at 1 for a cycle, and none sees A_BIST_EN,
# A_BIST_MEN or A_MEN high meanwhile
SRAM_TEST_DIR ?= build/sram-test-mode
SRAM_TEST_FILES = $(BENCH_KIT_FILES) $(filter rtl/%,$(BENCH_FILES)) tests/bist_test_mode_tb.sv

.PHONY: sram-test-mode

sram-test-mode:
	@mkdir -p $(SRAM_TEST_DIR)
	@verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps +define+FUNCTIONAL -Itests/scan_rtl_taps \
		--top-module vdec_bist_test_mode_tb --Mdir $(SRAM_TEST_DIR)/obj_dir -o Vbist_test_mode \
		$(SRAM_TEST_FILES) > $(SRAM_TEST_DIR)/build.log 2>&1 \
		|| { tail -20 $(SRAM_TEST_DIR)/build.log; echo "sram-test-mode: FAIL, the test does not build"; exit 1; }
	@$(SRAM_TEST_DIR)/obj_dir/Vbist_test_mode > $(SRAM_TEST_DIR)/run.log 2>&1; \
		grep '^sram-test-mode' $(SRAM_TEST_DIR)/run.log
	@test "$$(grep '^sram-test-mode' $(SRAM_TEST_DIR)/run.log | tail -n 1)" = "sram-test-mode: PASS"

# The scan testbench elaborated with the macro pins of the RTL, as scan-shift
# builds it with those of the partition netlist.
.PHONY: scan-tb-rtl

scan-tb-rtl:
	verilator --lint-only --timing -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
		-Itests/scan_rtl_taps --timescale 1ns/1ps --top-module vdec_scan_tb $(BENCH_KIT_FILES) \
		$(filter rtl/%,$(BENCH_FILES)) tb/vdec_scan_tb.sv
	@echo "scan-tb-rtl: the scan testbench elaborates with the macro pins of the RTL"
