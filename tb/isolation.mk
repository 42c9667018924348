PDK_ROOT ?= /opt/pdk
NETLIST_DIR ?= build/netlist/6_final
ISOLATION_DIR ?= build/isolation
ISOLATION_SEED ?= 1
ISOLATION_TIMEOUT ?= 900
ISOLATION_MODEL ?= model/vdec_model_pkg.sv

ISOLATION_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
ISOLATION_SRAMS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
ISOLATION_KIT_FILES = \
	$(ISOLATION_CELLS)/sg13g2_udp.v \
	$(ISOLATION_SRAMS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(ISOLATION_SRAMS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(ISOLATION_SRAMS)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
	$(ISOLATION_SRAMS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v

ISOLATION_NETLISTS = $(NETLIST_DIR)/vdec_core.v $(NETLIST_DIR)/vdec.v
ISOLATION_DATA_DIR = $(ISOLATION_DIR)/data/seed_$(ISOLATION_SEED)
ISOLATION_DATA = $(ISOLATION_DATA_DIR)/after_counts.hex
ISOLATION_GENERATOR = $(ISOLATION_DIR)/generator/Vvdec_isolation_data

# one netlist pair: NETLIST_DIR holds vdec.v and vdec_core.v, RUN_DIR takes the build and the log
ISOLATION_RUN = $(MAKE) --no-print-directory -f tb/isolation.mk isolation-run \
	PDK_ROOT=$(PDK_ROOT) ISOLATION_DIR=$(ISOLATION_DIR) ISOLATION_SEED=$(ISOLATION_SEED) \
	ISOLATION_TIMEOUT=$(ISOLATION_TIMEOUT)

.PHONY: isolation isolation-cases isolation-data isolation-run

isolation-data: $(ISOLATION_DATA)

$(ISOLATION_GENERATOR): $(ISOLATION_MODEL) tb/isolation_data.sv
	mkdir -p $(ISOLATION_DIR)
	verilator --binary -Wno-fatal -j 4 --Mdir $(ISOLATION_DIR)/generator --top-module vdec_isolation_data \
		$(ISOLATION_MODEL) tb/isolation_data.sv > $(ISOLATION_DIR)/generator.log 2>&1 \
		|| { tail -20 $(ISOLATION_DIR)/generator.log; exit 1; }

$(ISOLATION_DATA): $(ISOLATION_GENERATOR)
	rm -rf $(ISOLATION_DATA_DIR)
	mkdir -p $(ISOLATION_DATA_DIR)
	$(ISOLATION_GENERATOR) +out=$(ISOLATION_DATA_DIR) +seed=$(ISOLATION_SEED) > $(ISOLATION_DATA_DIR)/generator.log 2>&1 \
		|| { tail -5 $(ISOLATION_DATA_DIR)/generator.log; rm -f $@; exit 1; }
	grep '^isolation data' $(ISOLATION_DATA_DIR)/generator.log

$(ISOLATION_DIR)/sg13g2_stdcell.v: $(ISOLATION_CELLS)/sg13g2_stdcell.v scripts/sim_cells.sh
	scripts/sim_cells.sh $< $@ || { echo "isolation: FAIL, no cell models for Icarus"; exit 1; }

isolation: $(ISOLATION_NETLISTS) $(ISOLATION_DATA) $(ISOLATION_DIR)/sg13g2_stdcell.v
	@$(ISOLATION_RUN) NETLIST_DIR=$(abspath $(NETLIST_DIR)) RUN_DIR=$(ISOLATION_DIR)/run

isolation-run:
	@for file in $(NETLIST_DIR)/vdec.v $(NETLIST_DIR)/vdec_core.v; do \
		test -s $$file || { echo "isolation: FAIL, no netlist $$file"; exit 1; }; \
	done
	@rm -rf $(RUN_DIR)
	@mkdir -p $(RUN_DIR)
	@python3 scripts/isolation_taps.py --core $(NETLIST_DIR)/vdec_core.v --top $(NETLIST_DIR)/vdec.v \
		--cells $(ISOLATION_DIR)/sg13g2_stdcell.v --out $(RUN_DIR)/isolation_taps.vh
	@iverilog -g2012 -gspecify -DFUNCTIONAL -Wno-timescale -s vdec_isolation_tb -I $(RUN_DIR) -o $(RUN_DIR)/isolation.vvp \
		tb/isolation_tb.v $(NETLIST_DIR)/vdec.v $(NETLIST_DIR)/vdec_core.v $(ISOLATION_DIR)/sg13g2_stdcell.v \
		$(ISOLATION_KIT_FILES) > $(RUN_DIR)/compile.log 2>&1 \
		|| { tail -20 $(RUN_DIR)/compile.log; echo "isolation: FAIL, the netlists do not compile"; exit 1; }
	@start=$$(date +%s); \
	timeout $(ISOLATION_TIMEOUT) vvp -n $(RUN_DIR)/isolation.vvp +data=$(ISOLATION_DATA_DIR) > $(RUN_DIR)/isolation.log 2>&1; \
	status=$$?; \
	grep '^isolation' $(RUN_DIR)/isolation.log | grep -v -x -e 'isolation: PASS' -e 'isolation: FAIL' | head -60; \
	echo "isolation: simulation took $$(( $$(date +%s) - start )) s, log in $(RUN_DIR)/isolation.log"; \
	if [ $$status -eq 124 ]; then echo "isolation: FAIL, timed out after $(ISOLATION_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -eq 0 ] && [ "$$(grep '^isolation' $(RUN_DIR)/isolation.log | tail -n 1)" = "isolation: PASS" ] \
		&& ! grep -q 'FAIL' $(RUN_DIR)/isolation.log; then \
		echo "isolation: PASS"; \
	else \
		echo "isolation: FAIL"; exit 1; \
	fi

# The strip with one clamp gate replaced by a buffer must fail: on an output port the failure
# names the port, and on the field toggle into the crossing it names the strip flop that takes X.
ISOLATION_CASE_DIR = $(ISOLATION_DIR)/cases
ISOLATION_CASE = $(ISOLATION_RUN) NETLIST_DIR=$(abspath $(ISOLATION_CASE_DIR)/netlist)

isolation-cases: $(ISOLATION_NETLISTS) $(ISOLATION_DATA) $(ISOLATION_DIR)/sg13g2_stdcell.v
	@rm -rf $(ISOLATION_CASE_DIR)
	@mkdir -p $(ISOLATION_CASE_DIR)/netlist
	@cp $(NETLIST_DIR)/vdec_core.v $(ISOLATION_CASE_DIR)/netlist/vdec_core.v

	@python3 tests/cases/clamp_bypass.py --netlist $(NETLIST_DIR)/vdec.v --net 'pix_data[77]' \
		--out $(ISOLATION_CASE_DIR)/netlist/vdec.v
	@if $(ISOLATION_CASE) RUN_DIR=$(ISOLATION_CASE_DIR)/pix_data > $(ISOLATION_CASE_DIR)/pix_data.log 2>&1; then \
		echo "isolation-cases: the simulation passed a bypassed clamp on pix_data[77]"; exit 1; fi
	@grep -F 'pix_data[77] is x while the partition is off' $(ISOLATION_CASE_DIR)/pix_data.log | head -2 | grep . \
		|| { echo "isolation-cases: the failure does not name pix_data[77]"; exit 1; }

	@python3 tests/cases/clamp_bypass.py --netlist $(NETLIST_DIR)/vdec.v --net sts_field_toggle \
		--out $(ISOLATION_CASE_DIR)/netlist/vdec.v
	@if $(ISOLATION_CASE) RUN_DIR=$(ISOLATION_CASE_DIR)/field_toggle > $(ISOLATION_CASE_DIR)/field_toggle.log 2>&1; then \
		echo "isolation-cases: the simulation passed a bypassed clamp on sts_field_toggle"; exit 1; fi
	@grep 'FAIL cycle .*strip flop .*u_cdc.* is x while the partition is off' $(ISOLATION_CASE_DIR)/field_toggle.log \
		| head -2 | grep . || { echo "isolation-cases: the failure does not name a flop of the crossing"; exit 1; }

	@rm -rf $(ISOLATION_CASE_DIR)/netlist
	@echo "isolation-cases: both bypassed clamps were caught"
