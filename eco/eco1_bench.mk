ECO1_BENCH_DIR = $(ECO1_DIR)/bench
ECO1_BENCH_BINARY = $(ECO1_BENCH_DIR)/obj_dir/Vvdec_tb
ECO1_RTL_NAMES = $(notdir $(wildcard $(VDEC_ROOT)/rtl/*.sv))
ECO1_BENCH_FILES = $(ECO1_SRC)/model/vdec_model_pkg.sv $(addprefix $(ECO1_SRC)/rtl/,$(ECO1_RTL_NAMES)) \
	$(ECO1_SRC)/tb/vdec_tb.sv

# same tool command and kit files as the frozen bench; $(1) is the output directory, $(2) the sources
ECO1_VERILATE = verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps +define+FUNCTIONAL \
	--top-module vdec_tb --Mdir $(1)/obj_dir -o Vvdec_tb $(BENCH_KIT_FILES) $(2) > $(1)/build.log 2>&1 \
	|| { tail -40 $(1)/build.log; exit 1; }

.PHONY: eco1-bench eco1-model-selftest eco1-bench-unpatched eco1-faults

$(ECO1_BENCH_BINARY): $(ECO1_SRC)/.applied
	mkdir -p $(ECO1_BENCH_DIR)
	$(call ECO1_VERILATE,$(ECO1_BENCH_DIR),$(ECO1_BENCH_FILES))

# the pass rule of the frozen bench, with no run excused
eco1-bench: $(ECO1_BENCH_BINARY)
	@failed=0; total=0; \
	for run in $(BENCH_RUNS); do \
		log=$(ECO1_BENCH_DIR)/$$run.log; \
		start=$$(date +%s%N); \
		$(ECO1_BENCH_BINARY) +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
		ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
		total=$$(( total + ms )); \
		if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q -e '%Error' -e 'BENCH FAIL' $$log; then \
			result=pass; \
		else \
			result=FAIL; failed=$$(( failed + 1 )); \
		fi; \
		printf '%-18s %6d ms  %s\n' $$run $$ms "$$result"; \
		grep '^FIGURE' $$log | sed 's/^/    /'; \
	done; \
	grep '^- vector threshold cover' $(ECO1_BENCH_DIR)/mixed_fields.log; \
	echo "all runs: $$total ms"; \
	[ $$failed -eq 0 ]

# the self-test takes the ECO's expected strengths from its own patch, because tests/ is not part of
# the patched copy
ECO1_SELFTEST_DIR = $(ECO1_DIR)/bench-selftest

eco1-model-selftest: $(ECO1_SRC)/.applied
	rm -rf $(ECO1_SELFTEST_DIR)
	mkdir -p $(ECO1_SELFTEST_DIR)/tests
	cp $(VDEC_ROOT)/tests/model_selftest.sv $(ECO1_SELFTEST_DIR)/tests/
	if [ -f $(VDEC_ROOT)/eco/eco1/selftest.patch ]; then \
		patch -d $(ECO1_SELFTEST_DIR) -p1 --no-backup-if-mismatch -s < $(VDEC_ROOT)/eco/eco1/selftest.patch \
			|| { echo "eco1-model-selftest: selftest.patch did not apply"; exit 1; }; \
	fi
	verilator --binary --timing -Wno-fatal -j 4 --Mdir $(ECO1_SELFTEST_DIR)/obj_dir --top-module vdec_model_selftest \
		$(ECO1_SRC)/model/vdec_model_pkg.sv $(ECO1_SELFTEST_DIR)/tests/model_selftest.sv \
		> $(ECO1_SELFTEST_DIR)/build.log 2>&1 || { tail -20 $(ECO1_SELFTEST_DIR)/build.log; exit 1; }
	$(ECO1_SELFTEST_DIR)/obj_dir/Vvdec_model_selftest > $(ECO1_SELFTEST_DIR)/run.log 2>&1; \
		grep -v "^- " $(ECO1_SELFTEST_DIR)/run.log | tail -2
	test "$$(grep -v "^- " $(ECO1_SELFTEST_DIR)/run.log | tail -n 1)" = "BENCH PASS"

# A design that misses the ECO must fail the vector threshold case of mixed_fields, which is the
# first field of that run. Only this run is simulated, and any other failure does not count.
ECO1_CATCH = 'ERROR mixed_fields: .*vector threshold, '

ECO1_UNPATCHED_DIR = $(ECO1_DIR)/bench-unpatched
ECO1_UNPATCHED_RTL = $(VDEC_ROOT)/rtl

$(ECO1_UNPATCHED_DIR)/obj_dir/Vvdec_tb: $(ECO1_SRC)/.applied
	mkdir -p $(ECO1_UNPATCHED_DIR)
	$(call ECO1_VERILATE,$(ECO1_UNPATCHED_DIR),$(ECO1_SRC)/model/vdec_model_pkg.sv \
		$(addprefix $(ECO1_UNPATCHED_RTL)/,$(ECO1_RTL_NAMES)) $(ECO1_SRC)/tb/vdec_tb.sv)

eco1-bench-unpatched: $(ECO1_UNPATCHED_DIR)/obj_dir/Vvdec_tb
	@log=$(ECO1_UNPATCHED_DIR)/mixed_fields.log; \
	$< +test=mixed_fields +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	if grep -q 'BENCH FAIL' $$log && grep -m 3 $(ECO1_CATCH) $$log; then \
		echo "eco1-bench-unpatched: $(ECO1_UNPATCHED_RTL) fails the vector threshold case"; \
	else \
		echo "eco1-bench-unpatched: $(ECO1_UNPATCHED_RTL) was not caught by the vector threshold case"; \
		grep -m 5 -e ERROR -e 'BENCH' $$log; exit 1; \
	fi

# each fault patch names build/eco1/src, so that it applies with -p1 in the project, and here four
# components are stripped to apply it to a copy of the patched sources
ECO1_FAULT_DIR = $(ECO1_DIR)/bench-faults
ECO1_FAULT_PATCHES = $(VDEC_ROOT)/eco/eco1/faults
ECO1_FAULTS = $(basename $(notdir $(wildcard $(ECO1_FAULT_PATCHES)/*.patch)))

$(ECO1_FAULT_DIR)/%/obj_dir/Vvdec_tb: $(ECO1_FAULT_PATCHES)/%.patch $(ECO1_SRC)/.applied
	rm -rf $(ECO1_FAULT_DIR)/$*
	mkdir -p $(ECO1_FAULT_DIR)/$*
	cp -r $(ECO1_SRC) $(ECO1_FAULT_DIR)/$*/src
	patch -d $(ECO1_FAULT_DIR)/$*/src -p4 --no-backup-if-mismatch -s < $< \
		|| { echo "eco1-faults: $< did not apply"; exit 1; }
	$(call ECO1_VERILATE,$(ECO1_FAULT_DIR)/$*,$(ECO1_FAULT_DIR)/$*/src/model/vdec_model_pkg.sv \
		$(addprefix $(ECO1_FAULT_DIR)/$*/src/rtl/,$(ECO1_RTL_NAMES)) $(ECO1_FAULT_DIR)/$*/src/tb/vdec_tb.sv)

eco1-faults: $(foreach fault,$(ECO1_FAULTS),$(ECO1_FAULT_DIR)/$(fault)/obj_dir/Vvdec_tb)
	@test -n "$(ECO1_FAULTS)" || { echo "eco1-faults: no fault patches"; exit 1; }
	@missed=0; \
	for fault in $(ECO1_FAULTS); do \
		log=$(ECO1_FAULT_DIR)/$$fault/mixed_fields.log; \
		$(ECO1_FAULT_DIR)/$$fault/obj_dir/Vvdec_tb +test=mixed_fields +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
		if grep -q 'BENCH FAIL' $$log && grep -q $(ECO1_CATCH) $$log; then \
			echo "$$fault: caught"; \
			grep -m 1 $(ECO1_CATCH) $$log | sed 's/^/    /'; \
		else \
			echo "$$fault: NOT CAUGHT"; missed=$$(( missed + 1 )); \
		fi; \
	done; \
	[ $$missed -eq 0 ]
