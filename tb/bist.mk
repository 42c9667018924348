BIST_DIR ?= build/bist
BIST_TIMEOUT ?= 1800

BIST_NETLISTS = $(NETLIST_DIR)/vdec_core.v $(NETLIST_DIR)/vdec.v
BIST_CELLS = $(BIST_DIR)/sg13g2_stdcell.v

.PHONY: bist-netlist bist-netlist-cases bist-netlist-run

$(BIST_CELLS): $(ISOLATION_CELLS)/sg13g2_stdcell.v scripts/sim_cells.sh
	scripts/sim_cells.sh $< $@ || { echo "bist-netlist: FAIL, no cell models for Icarus"; exit 1; }

# one BIST run on the netlists in $(1), with its build, log and VCD in $(2)
define bist_run
	@for file in $(1)/vdec.v $(1)/vdec_core.v; do \
		test -s $$file || { echo "bist-netlist: FAIL, no netlist $$file"; exit 1; }; \
	done
	@rm -rf $(2)
	@mkdir -p $(2)
	@python3 scripts/bist_taps.py --core $(1)/vdec_core.v --out $(2)/bist_taps.vh \
		|| { echo "bist-netlist: FAIL, the memories of the partition were not found"; exit 1; }
	@iverilog -g2012 -gspecify -DFUNCTIONAL -Wno-timescale -s vdec_bist_tb -I $(2) -o $(2)/bist.vvp \
		tb/bist_tb.v $(1)/vdec.v $(1)/vdec_core.v $(BIST_CELLS) $(ISOLATION_KIT_FILES) > $(2)/compile.log 2>&1 \
		|| { tail -20 $(2)/compile.log; echo "bist-netlist: FAIL, the netlists do not compile"; exit 1; }
	@start=$$(date +%s); \
	timeout $(BIST_TIMEOUT) vvp -n $(2)/bist.vvp +vcd=$(2)/bist.vcd > $(2)/bist.log 2>&1; \
	status=$$?; \
	grep '^bist-netlist' $(2)/bist.log | grep -v -x -e 'bist-netlist: PASS' -e 'bist-netlist: FAIL' | head -80; \
	echo "bist-netlist: simulation took $$(( $$(date +%s) - start )) s, log in $(2)/bist.log"; \
	if [ $$status -eq 124 ]; then echo "bist-netlist: FAIL, timed out after $(BIST_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -eq 0 ] && [ "$$(grep '^bist-netlist' $(2)/bist.log | tail -n 1)" = "bist-netlist: PASS" ] \
		&& ! grep -q 'FAIL' $(2)/bist.log; then \
		echo "bist-netlist: PASS"; \
	else \
		echo "bist-netlist: FAIL"; exit 1; \
	fi
endef

bist-netlist: $(BIST_NETLISTS) $(BIST_CELLS)
	$(call bist_run,$(NETLIST_DIR),$(BIST_DIR)/run)

bist-netlist-run: $(BIST_CELLS)
	$(call bist_run,$(BIST_RUN_NETLISTS),$(BIST_RUN_DIR))

# The first case ties A_BIST_EN of UR2 to 0 and must fail on UR2 alone. The second drives
# A_BIST_EN of TB1 from its A_BIST_MEN, so that the enable changes next to an access. The third
# selects all three groups for the whole run and must exceed five active macros.
BIST_CASE_DIR = $(BIST_DIR)/cases

define bist_case
	@if $(MAKE) --no-print-directory bist-netlist-run BIST_RUN_NETLISTS=$(abspath $(BIST_CASE_DIR)/$(1)) \
		BIST_RUN_DIR=$(BIST_CASE_DIR)/$(1)/run > $(BIST_CASE_DIR)/$(1).log 2>&1; then \
		cat $(BIST_CASE_DIR)/$(1).log; echo "bist-netlist-cases: $(1) passed"; exit 1; fi
	@grep -q '^bist-netlist: FAIL$$' $(BIST_CASE_DIR)/$(1).log \
		|| { tail -5 $(BIST_CASE_DIR)/$(1).log; echo "bist-netlist-cases: $(1) did not run to a verdict"; exit 1; }
endef

bist-netlist-cases: $(BIST_NETLISTS) $(BIST_CELLS)
	@rm -rf $(BIST_CASE_DIR)
	@mkdir -p $(BIST_CASE_DIR)/enable_tied $(BIST_CASE_DIR)/enable_late $(BIST_CASE_DIR)/all_groups
	@for case in enable_tied enable_late all_groups; do cp $(NETLIST_DIR)/vdec.v $(BIST_CASE_DIR)/$$case/vdec.v; done

	@python3 tests/cases/bist_macro_pin.py --netlist $(NETLIST_DIR)/vdec_core.v --macro UR2 --pin A_BIST_EN \
		--to "1'b0" --out $(BIST_CASE_DIR)/enable_tied/vdec_core.v
	$(call bist_case,enable_tied)
	@test "$$(grep -E '^bist-netlist: [A-Z0-9]+ group .*: FAIL$$' $(BIST_CASE_DIR)/enable_tied.log | cut -d' ' -f2 | tr '\n' ' ')" = "UR2 " \
		|| { grep '^bist-netlist: ' $(BIST_CASE_DIR)/enable_tied.log | head -30; \
			echo "bist-netlist-cases: the tied enable did not fail on UR2 alone"; exit 1; }
	@grep -E '^bist-netlist: (UR2 .*FAIL|FAIL, UR2 A_BIST_EN rose 0)' $(BIST_CASE_DIR)/enable_tied.log

	@python3 tests/cases/bist_macro_pin.py --netlist $(NETLIST_DIR)/vdec_core.v --macro TB1 --pin A_BIST_EN \
		--to A_BIST_MEN --out $(BIST_CASE_DIR)/enable_late/vdec_core.v
	$(call bist_case,enable_late)
	@grep -m 2 -E '^bist-netlist: FAIL cycle [0-9]+: TB1 A_BIST_EN .* with an access in the cycle' $(BIST_CASE_DIR)/enable_late.log \
		|| { echo "bist-netlist-cases: the enable next to an access was not caught on TB1"; exit 1; }

	@python3 tests/cases/bist_all_groups.py --netlist $(NETLIST_DIR)/vdec_core.v --out $(BIST_CASE_DIR)/all_groups/vdec_core.v
	$(call bist_case,all_groups)
	@grep -E '^bist-netlist: (FAIL cycle [0-9]+: 14 macros enabled|at most 14 macros)' $(BIST_CASE_DIR)/all_groups.log \
		|| { echo "bist-netlist-cases: all groups at once were not caught"; exit 1; }
	@echo "bist-netlist-cases: the three bad netlists were caught"

# activity of the workload: the isolation bench runs a field of bi-predicted macroblocks against
# the model, and a second root dumps the partition's nets between its messages
BIST_WORKLOAD_DIR = $(BIST_DIR)/workload
BIST_WORKLOAD_DATA = $(BIST_WORKLOAD_DIR)/data

.PHONY: bist-workload bist-power bist-power-cases

bist-workload: $(BIST_NETLISTS) $(BIST_CELLS) $(ISOLATION_GENERATOR)
	@rm -rf $(BIST_WORKLOAD_DIR)
	@mkdir -p $(BIST_WORKLOAD_DATA)
	@$(ISOLATION_GENERATOR) +out=$(BIST_WORKLOAD_DATA) +seed=$(ISOLATION_SEED) +workload > $(BIST_WORKLOAD_DIR)/generator.log 2>&1 \
		|| { tail -5 $(BIST_WORKLOAD_DIR)/generator.log; echo "workload: FAIL, no traffic"; exit 1; }
	@grep '^isolation data: before' $(BIST_WORKLOAD_DIR)/generator.log
	@python3 scripts/isolation_taps.py --core $(NETLIST_DIR)/vdec_core.v --top $(NETLIST_DIR)/vdec.v \
		--cells $(BIST_CELLS) --out $(BIST_WORKLOAD_DIR)/isolation_taps.vh
	@iverilog -g2012 -gspecify -DFUNCTIONAL -Wno-timescale -s vdec_isolation_tb -s vdec_workload_activity \
		-I $(BIST_WORKLOAD_DIR) -o $(BIST_WORKLOAD_DIR)/workload.vvp tb/isolation_tb.v tb/workload_activity.v \
		$(BIST_NETLISTS) $(BIST_CELLS) $(ISOLATION_KIT_FILES) > $(BIST_WORKLOAD_DIR)/compile.log 2>&1 \
		|| { tail -20 $(BIST_WORKLOAD_DIR)/compile.log; echo "workload: FAIL, the netlists do not compile"; exit 1; }
	@start=$$(date +%s); \
	timeout $(BIST_TIMEOUT) vvp -n $(BIST_WORKLOAD_DIR)/workload.vvp +data=$(abspath $(BIST_WORKLOAD_DATA)) \
		+vcd=$(BIST_WORKLOAD_DIR)/workload.vcd > $(BIST_WORKLOAD_DIR)/workload.log 2>&1; \
	status=$$?; \
	grep -E '^(workload|isolation)' $(BIST_WORKLOAD_DIR)/workload.log | grep -v -x -e 'workload: PASS' | head -40; \
	echo "workload: simulation took $$(( $$(date +%s) - start )) s, log in $(BIST_WORKLOAD_DIR)/workload.log"; \
	if [ $$status -eq 124 ]; then echo "workload: FAIL, timed out after $(BIST_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -eq 0 ] && [ "$$(grep -E '^(workload|isolation)' $(BIST_WORKLOAD_DIR)/workload.log | tail -n 1)" = "workload: PASS" ] \
		&& ! grep -q 'FAIL' $(BIST_WORKLOAD_DIR)/workload.log; then \
		echo "workload: PASS"; \
	else \
		echo "workload: FAIL"; exit 1; \
	fi

# power of the highest BIST group against the workload, on the placed partition of the netlists'
# stage at the typical corner (BIST_POWER_CORNER=slow for the slow one)
BIST_POWER_CORNER ?= typ
BIST_POWER_JOBS ?= 3
BIST_POWER_DIR = $(BIST_DIR)/power
BIST_POWER_SUFFIX = $(if $(filter slow,$(BIST_POWER_CORNER)),slow_1p08V_125C,typ_1p20V_25C)
BIST_POWER_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(BIST_POWER_SUFFIX).lib \
	$(foreach size,256x64 256x48 256x32,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_$(BIST_POWER_SUFFIX).lib)
BIST_POWER = python3 scripts/bist_power.py --workload-log $(BIST_WORKLOAD_DIR)/workload.log \
	--workload-vcd $(BIST_WORKLOAD_DIR)/workload.vcd --netlist $(NETLIST_DIR)/vdec_core.v \
	--models $(BIST_CELLS) $(foreach model,$(filter %_c2_bm_bist.v,$(ISOLATION_KIT_FILES)),--models $(model)) \
	--odb $(call core_results,$(NETLIST_STAGE))/$(NETLIST_STAGE).odb --sdc $(VDEC_ROOT)/constraints/vdec_core.sdc \
	--rc $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl --libs $(BIST_POWER_LIBS) --corner $(BIST_POWER_CORNER) \
	--openroad $(OPENROAD) --jobs $(BIST_POWER_JOBS)

bist-power: bist-netlist bist-workload
	@$(BIST_POWER) --bist-log $(BIST_DIR)/run/bist.log --bist-vcd $(BIST_DIR)/run/bist.vcd --out $(BIST_POWER_DIR)

# The run of the third netlist case, with every memory in March C- at once, must exceed the
# workload. With the two sides swapped, the comparison must pass.
bist-power-cases: bist-netlist-cases bist-workload
	@$(BIST_POWER) --bist-log $(BIST_CASE_DIR)/all_groups/run/bist.log --bist-vcd $(BIST_CASE_DIR)/all_groups/run/bist.vcd \
		--out $(BIST_CASE_DIR)/power > $(BIST_CASE_DIR)/power.log 2>&1; \
		status=$$?; cat $(BIST_CASE_DIR)/power.log; \
		if [ $$status -ne 1 ]; then echo "bist-power-cases: the comparison passed all groups at once or could not run"; exit 1; fi
	@$(BIST_POWER) --bist-log $(BIST_CASE_DIR)/all_groups/run/bist.log --bist-vcd $(BIST_CASE_DIR)/all_groups/run/bist.vcd \
		--out $(BIST_CASE_DIR)/power_swapped --swap > $(BIST_CASE_DIR)/power_swapped.log 2>&1; \
		status=$$?; grep -E 'ratio|PASS|FAIL|could not' $(BIST_CASE_DIR)/power_swapped.log; \
		if [ $$status -ne 0 ]; then echo "bist-power-cases: the swapped comparison did not pass"; exit 1; fi
	@echo "bist-power-cases: all groups at once draw more than the workload, and the swapped sides pass"
