# Blaine-VDEC: RTL, bench, flow and sign-off

NUM_CORES ?= 8
SIGNOFF ?= signoff

include tb/bench.mk
include flow/flow.mk
include tb/netlist.mk
include tb/isolation.mk
include tb/bist.mk
include flow/reports.mk
include flow/handoff.mk

.PHONY: ci ci-rtl ci-layout test lint model-selftest function mutants mutant-equivalence mutant-equivalence-cases \
	ofmt-length-proof ofmt-length-proof-cases early early-core early-top design-files design-files-check design-files-cases

test: ci

# the landing check: the RTL checks beside the partition's synthesis and
# placement, then the checks of the placed partition, their bad cases and the
# early sign-off of each level. Placement is the longest path, so it starts
# first.
ci:
	$(MAKE) --no-print-directory -j 6 --output-sync=target ci-layout ci-rtl

ci-rtl: lint design-files-check design-files-cases model-selftest bench function mutants signoff-summary-cases sram-test-mode scan-tb-rtl antenna-strict-cases

# the checks after placement run four at a time, since each takes a thread
ci-layout: core-place
	$(MAKE) --no-print-directory -j 4 --output-sync=target core-check core-check-floorplan core-check-cases block-diodes-cases core-timing early

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-SPECIFYIGN +define+FUNCTIONAL --timescale 1ns/1ps \
		--top-module vdec tests/lint.vlt $(BENCH_KIT_FILES) $(filter rtl/%,$(BENCH_FILES))
	@echo "lint: clean"

# the reference model against the hand-worked cases of the specification
model-selftest:
	mkdir -p build/model
	verilator --binary --timing -Wno-fatal -j 4 --Mdir build/model/obj_dir --top-module vdec_model_selftest \
		model/vdec_model_pkg.sv tests/model_selftest.sv > build/model/build.log 2>&1 \
		|| { tail -20 build/model/build.log; exit 1; }
	build/model/obj_dir/Vvdec_model_selftest > build/model/run.log 2>&1; grep -v "^- " build/model/run.log | tail -2
	test "$$(grep -v "^- " build/model/run.log | tail -n 1)" = "BENCH PASS"

# coverage joins the function checks from RTL freeze on
function:
	$(SIGNOFF) run signoff/vdec.toml --only lock,design,bench,coverage --out build/signoff/ci-function

mutants: mutant-equivalence mutant-equivalence-cases ofmt-length-proof ofmt-length-proof-cases
	$(SIGNOFF) run signoff/vdec.toml --only mutants --out build/signoff/ci-mutants

# the filter mutant that the sign-off proof leaves undecided, compared over
# every operand set; the bad case is a constant that does change the delta
mutant-equivalence:
	python3 scripts/mutant_equivalence.py

mutant-equivalence-cases:
	@if python3 scripts/mutant_equivalence.py --constant 12; then \
		echo "mutant-equivalence-cases: a changed rounding constant passed"; exit 1; fi
	@echo "mutant-equivalence-cases: the changed constant was caught"

# survivor 17 of release 1.2's draw, which no test can catch, proved to change
# no output of vdec_ofmt for the filter's message lengths; the bad case lets
# fs_beats take any value
ofmt-length-proof:
	python3 scripts/ofmt_length_proof.py

ofmt-length-proof-cases:
	@mkdir -p build
	@python3 scripts/ofmt_length_proof.py --free-beats > build/ofmt-length-cases.log 2>&1; \
		status=$$?; cat build/ofmt-length-cases.log; \
		if [ $$status -eq 0 ]; then echo "ofmt-length-proof-cases: free message lengths passed"; exit 1; fi; \
		if [ "$$(grep -c 'FAIL: assert (beats\[0\] == beats\[1\])' build/ofmt-length-cases.log)" != 3 ]; then \
			echo "ofmt-length-proof-cases: the proofs did not fail on sts_pix_beats"; exit 1; fi
	@echo "ofmt-length-proof-cases: free message lengths change sts_pix_beats"

early: early-core early-top

early-core: core-place
	$(SIGNOFF) run signoff/vdec_core.toml --early $(CORE_RESULTS)/3_place.odb --out build/signoff/ci-early-core

# the strip's netlist, with u_core from the views of the placed partition
early-top: top-netlist
	$(SIGNOFF) run signoff/vdec.toml --early $(TOP_SYNTH_NETLIST) -D core_variant=base --out build/signoff/ci-early-top

design-files:
	python3 scripts/design_files.py

# design.json must list what rtl/ and make bench hold; the bad case is a copy
# whose bench.mk has one run more
DESIGN_CASE_DIR = build/design-files-cases
design-files-check:
	python3 scripts/design_files.py --check

design-files-cases:
	@rm -rf $(DESIGN_CASE_DIR) && mkdir -p $(DESIGN_CASE_DIR)/tb
	@cp -r scripts rtl designs design.json $(DESIGN_CASE_DIR)/
	@sed 's/^BENCH_RUNS = /BENCH_RUNS = extra_run /' tb/bench.mk > $(DESIGN_CASE_DIR)/tb/bench.mk
	@if python3 $(DESIGN_CASE_DIR)/scripts/design_files.py --check > $(DESIGN_CASE_DIR)/check.log 2>&1; then \
		echo "design-files-cases: a bench run missing from design.json passed"; exit 1; fi
	@grep 'design.json.*differ' $(DESIGN_CASE_DIR)/check.log \
		|| { cat $(DESIGN_CASE_DIR)/check.log; echo "design-files-cases: the check did not name design.json"; exit 1; }

# The whole hand-off from a clean checkout: the partition from synthesis to
# GDS and repaired after routing by its ECO stage, the top built on its
# views, the sign-off of both levels and the project's own checks of the
# final netlists. It takes hours, so it runs outside CI. In each set of levels, the partition's sign-off runs beside the
# top's views, layout and the project's checks of the final netlists; the
# top's sign-off follows, since it reads the partition's report, which the
# partition's run empties first. The netlists and cell models that several
# checks read are written once, ahead of them. Every step runs, each with
# its log in $(SIGNOFF_STEP_DIR), and the target fails at the end if any of
# them failed.
SIGNOFF_STEP_DIR = $(VDEC_ROOT)/build/signoff/steps
SIGNOFF_TOP_STEPS = scan-shift isolation bist flat-timing clock-report upf-check wells-check top-check-grid block-diodes antenna-strict
SIGNOFF_STEPS = core-signoff top-chain $(SIGNOFF_TOP_STEPS) top-signoff
SIGNOFF_SHARED = $(SCAN_NETLISTS) $(BIST_CELLS) $(ISOLATION_DIR)/sg13g2_stdcell.v $(ISOLATION_DATA) $(ISOLATION_GENERATOR)
signoff_step = { start=$$(date +%s); $(MAKE) --no-print-directory $(1) > $(SIGNOFF_STEP_DIR)/$(2).log 2>&1; \
	status=$$?; echo $$status > $(SIGNOFF_STEP_DIR)/$(2).rc; \
	echo "signoff: $(2) ended with status $$status after $$(( ($$(date +%s) - start) / 60 )) min"; }

# the configurations that signoff-levels signs off
CORE_SIGNOFF = vdec_core
TOP_SIGNOFF = vdec
CORE_SIGNOFF_NAME = vdec_core
TOP_SIGNOFF_NAME = vdec
TOP_CHAIN = core-abstract top-finish

.PHONY: signoff base-partition signoff-levels core-signoff top-signoff bist top-chain signoff-core-level signoff-top-level $(addprefix signoff-step-,$(SIGNOFF_TOP_STEPS))
signoff: base-partition
	$(MAKE) --no-print-directory signoff-levels

# the partition: GDS, the repair stage and its variant's GDS
base-partition:
	$(MAKE) --no-print-directory core-finish
	$(MAKE) --no-print-directory core-eco
	$(MAKE) --no-print-directory core-eco-gds

# from the repaired partition on: a run restarts here when only the views,
# the top or the checks changed
signoff-levels:
	@rm -rf $(SIGNOFF_STEP_DIR)
	@mkdir -p $(SIGNOFF_STEP_DIR)
	@$(MAKE) --no-print-directory -j 2 signoff-core-level signoff-top-level
	@if [ "$$(cat $(SIGNOFF_STEP_DIR)/top-chain.rc)" = 0 ]; then \
		$(call signoff_step,top-signoff,top-signoff); fi
	@for step in $(SIGNOFF_STEPS); do \
		test -f $(SIGNOFF_STEP_DIR)/$$step.log && { echo "== $$step"; tail -n 3 $(SIGNOFF_STEP_DIR)/$$step.log; }; \
	done; true
	@$(SIGNOFF_SUMMARY) $(SIGNOFF_STEP_DIR)

# each level is judged by the verdict line of its sign-off run, since the
# command exits 0 on SIGNOFF OPEN; every other step by its exit status
SIGNOFF_SUMMARY = python3 $(VDEC_ROOT)/scripts/signoff_summary.py \
	--level core-signoff=$(CORE_SIGNOFF_NAME) --level top-signoff=$(TOP_SIGNOFF_NAME) \
	$(addprefix --step ,top-chain $(SIGNOFF_TOP_STEPS))

# the summary on step folders laid out from tests/cases/signoff_summary: it
# passes both levels at SIGNOFF PASS and fails an OPEN verdict and a log
# without a verdict line, each with every exit status 0
SUMMARY_CASE_DIR = $(VDEC_ROOT)/build/signoff/summary-cases
.PHONY: signoff-summary-cases
signoff-summary-cases:
	@rm -rf $(SUMMARY_CASE_DIR)
	@for case in pass open none; do \
		dir=$(SUMMARY_CASE_DIR)/$$case; mkdir -p $$dir; \
		for step in $(SIGNOFF_STEPS); do echo 0 > $$dir/$$step.rc; echo "$$step ended" > $$dir/$$step.log; done; \
		cp tests/cases/signoff_summary/core_pass.txt $$dir/core-signoff.log || exit 1; \
		cp tests/cases/signoff_summary/top_$$case.txt $$dir/top-signoff.log || exit 1; \
	done
	$(SIGNOFF_SUMMARY) $(SUMMARY_CASE_DIR)/pass > $(SUMMARY_CASE_DIR)/pass.log \
		|| { cat $(SUMMARY_CASE_DIR)/pass.log; echo "signoff-summary-cases: two SIGNOFF PASS verdicts failed"; exit 1; }
	@for case in open none; do \
		if $(SIGNOFF_SUMMARY) $(SUMMARY_CASE_DIR)/$$case > $(SUMMARY_CASE_DIR)/$$case.log; then \
			cat $(SUMMARY_CASE_DIR)/$$case.log; echo "signoff-summary-cases: the $$case case passed"; exit 1; fi; \
		grep -q '^signoff: failed: top-signoff$$' $(SUMMARY_CASE_DIR)/$$case.log \
			|| { cat $(SUMMARY_CASE_DIR)/$$case.log; echo "signoff-summary-cases: the $$case case did not name top-signoff"; exit 1; }; \
		echo "signoff-summary-cases: the $$case case failed, naming top-signoff"; \
	done

signoff-core-level:
	@$(call signoff_step,core-signoff,core-signoff)

# the top's steps start only once its layout and the shared inputs are there;
# a step that was not started has no status and counts as failed
signoff-top-level:
	@$(call signoff_step,top-chain,top-chain)
	@if [ "$$(cat $(SIGNOFF_STEP_DIR)/top-chain.rc)" = 0 ]; then \
		$(MAKE) --no-print-directory -j 7 $(addprefix signoff-step-,$(SIGNOFF_TOP_STEPS)); fi

$(addprefix signoff-step-,$(SIGNOFF_TOP_STEPS)): signoff-step-%:
	@$(call signoff_step,$*,$*)

# the views first, then the top's layout from them, then the inputs that
# several checks share
top-chain:
	@for target in $(TOP_CHAIN); do $(MAKE) --no-print-directory -j 1 $$target || exit 1; done
	$(MAKE) --no-print-directory signoff-shared

.PHONY: signoff-shared
signoff-shared: $(SIGNOFF_SHARED)

# bist-power reads the run of bist-netlist, so the two run in one make
bist: bist-netlist bist-power

# the whole runs write their figures to runs/signoff.csv. Each runs at a
# fixed thread count, since a run repeats exactly only at a fixed count. The
# top's runs one tool at a time: its mutant draw's equivalence proofs run
# under a fixed processor-time limit, which one proof has met only with the
# machine to itself. The partition runs at four, beside the top's views,
# layout and checks.
SIGNOFF_CORE_JOBS = 4
SIGNOFF_TOP_JOBS = 1
core-signoff:
	$(SIGNOFF) run signoff/$(CORE_SIGNOFF).toml -j $(SIGNOFF_CORE_JOBS) --record --out build/signoff/$(CORE_SIGNOFF_NAME)

top-signoff:
	$(SIGNOFF) run signoff/$(TOP_SIGNOFF).toml -j $(SIGNOFF_TOP_JOBS) --record --out build/signoff/$(TOP_SIGNOFF_NAME)
