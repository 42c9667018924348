FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
PDK_ROOT ?= /opt/pdk
OPENROAD ?= openroad
VDEC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# partition
CORE_WORK ?= $(VDEC_ROOT)/build/vdec_core
CORE_RESULTS = $(CORE_WORK)/results/ihp-sg13g2/vdec_core/base

# the partition of record is the variant that core-eco writes from the
# routed base; stages before 6_final come from the base
CORE_VARIANT ?= eco
CORE_FINAL = $(CORE_WORK)/results/ihp-sg13g2/vdec_core/$(CORE_VARIANT)
core_results = $(if $(filter 6_final,$(1)),$(CORE_FINAL),$(CORE_RESULTS))

# ORFS runs serially. Its synthesis rule names 1_2_yosys.v and 1_2_yosys.sdc
# as two targets of one recipe, so a parallel make started yosys twice on the
# same mem.json, and one run read it half written.
CORE_ORFS = $(MAKE) --no-print-directory -j 1 -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(VDEC_ROOT)/flow/vdec_core/config.mk WORK_HOME=$(CORE_WORK) \
	FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES)

# top, with u_core from the views that core-abstract writes
TOP_WORK ?= $(VDEC_ROOT)/build/vdec
TOP_CORE_RESULTS ?= $(CORE_FINAL)
TOP_ORFS = $(MAKE) --no-print-directory -j 1 -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(VDEC_ROOT)/flow/vdec/config.mk WORK_HOME=$(TOP_WORK) \
	FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) CORE_RESULTS=$(TOP_CORE_RESULTS)

STAGES = synth floorplan place cts route finish

.PHONY: $(addprefix core-,$(STAGES)) $(addprefix top-,$(STAGES)) core-abstract

$(addprefix core-,$(STAGES)): core-%:
	$(CORE_ORFS) $*

# one corner a session, so the fast view keeps its own clock-to-output;
# ABSTRACT_SOURCE=3_place or 4_cts with ABSTRACT_VARIANT=base gives the top
# early views, without the clock insertion that only a routed partition has.
# The final views read 6_view, the final database under constraints that
# core-view-sdc writes.
ABSTRACT_VARIANT ?= $(CORE_VARIANT)
ABSTRACT_RESULTS = $(CORE_WORK)/results/ihp-sg13g2/vdec_core/$(ABSTRACT_VARIANT)
VIEW_SOURCE = $(if $(ABSTRACT_SOURCE),$(ABSTRACT_SOURCE),6_view)
core-abstract: $(if $(ABSTRACT_SOURCE),,core-view-sdc)
	$(CORE_ORFS) FLOW_VARIANT=$(ABSTRACT_VARIANT) do-generate_abstract CORNERS=fast ABSTRACT_SOURCE=$(VIEW_SOURCE)
	$(CORE_ORFS) FLOW_VARIANT=$(ABSTRACT_VARIANT) do-generate_abstract CORNERS=typ ABSTRACT_SOURCE=$(VIEW_SOURCE)
	$(CORE_ORFS) FLOW_VARIANT=$(ABSTRACT_VARIANT) do-generate_abstract CORNERS=slow ABSTRACT_SOURCE=$(VIEW_SOURCE)
	$(if $(ABSTRACT_SOURCE),,$(MAKE) --no-print-directory -f $(VDEC_ROOT)/flow/flow.mk core-clock-insertion)

.PHONY: core-view-sdc
core-view-sdc:
	ln -sf 6_final.odb $(ABSTRACT_RESULTS)/6_view.odb
	ln -sf 6_final.spef $(ABSTRACT_RESULTS)/6_view.spef
	VIEW_LIBS="$(CHECK_LIBS)" VIEW_ODB=$(ABSTRACT_RESULTS)/6_final.odb VIEW_SDC=$(ABSTRACT_RESULTS)/6_1_fill.sdc \
	VIEW_OUT=$(ABSTRACT_RESULTS)/6_view.sdc \
		$(OPENROAD) -no_init -exit $(VDEC_ROOT)/flow/scripts/view_sdc.tcl > $(ABSTRACT_RESULTS)/6_view_sdc.log 2>&1 \
		|| { tail -5 $(ABSTRACT_RESULTS)/6_view_sdc.log; exit 1; }
	@grep '^view constraints' $(ABSTRACT_RESULTS)/6_view_sdc.log

# the partition's mean register clock insertion behind its pin, from which
# the top feeds u_core/clk
.PHONY: core-clock-insertion
core-clock-insertion:
	INSERTION_LIBS="$(CHECK_LIBS)" INSERTION_ODB=$(ABSTRACT_RESULTS)/6_final.odb INSERTION_SPEF=$(ABSTRACT_RESULTS)/6_final.spef \
	INSERTION_SDC=$(VDEC_ROOT)/constraints/vdec_core.sdc INSERTION_OUT=$(ABSTRACT_RESULTS)/vdec_core_clock.txt \
		$(OPENROAD) -no_init -exit $(VDEC_ROOT)/flow/scripts/core_clock_insertion.tcl > $(ABSTRACT_RESULTS)/vdec_core_clock.log 2>&1 \
		|| { tail -5 $(ABSTRACT_RESULTS)/vdec_core_clock.log; exit 1; }
	@grep '^core clock insertion' $(ABSTRACT_RESULTS)/vdec_core_clock.log

$(addprefix top-,$(STAGES)): top-%:
	$(TOP_ORFS) $*

# the top's netlist for its early sign-off, with u_core from views of the
# placed partition
TOP_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/vdec/base
TOP_SYNTH_NETLIST = $(TOP_RESULTS)/1_2_yosys.v

.PHONY: core-views top-netlist

core-views: core-place
	$(MAKE) --no-print-directory -f $(VDEC_ROOT)/flow/flow.mk core-abstract ABSTRACT_SOURCE=3_place ABSTRACT_VARIANT=base

top-netlist: core-views
	$(MAKE) --no-print-directory -f $(VDEC_ROOT)/flow/flow.mk top-synth TOP_CORE_RESULTS=$(CORE_RESULTS)

# checks of the placed partition
CHECK_DIR = $(CORE_WORK)/checks
CHECK_ODB ?= $(CORE_RESULTS)/3_place.odb
CHECK_SDC ?= $(VDEC_ROOT)/constraints/vdec_core.sdc
CHECK_MODES = func shift bist flow
CHECK_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach size,256x64 256x48 256x32,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_slow_1p08V_125C.lib)
CHECK_FAILURES = '^Warning:|\[WARNING STA-[0-9]+\] .* not found'
FLOORPLAN_CHECK = $(OPENROAD) -python -exit $(VDEC_ROOT)/scripts/check_floorplan.py \
	--netlist $(CORE_RESULTS)/1_2_yosys.v --config $(VDEC_ROOT)/flow/vdec_core/config.mk \
	--pending $(VDEC_ROOT)/signoff/pending

.PHONY: core-ci core-check core-check-floorplan core-check-cases core-timing core-images

# the partition through placement, then its checks
core-ci: core-place
	$(MAKE) --no-print-directory -f $(VDEC_ROOT)/flow/flow.mk core-check core-check-floorplan core-check-cases core-timing

# placement and congestion pictures of the placed partition
IMAGE_DIR ?= $(VDEC_ROOT)/runs/img
core-images:
	@mkdir -p $(CHECK_DIR) $(IMAGE_DIR)
	$(OPENROAD) -python -exit $(VDEC_ROOT)/scripts/layout_png.py --odb $(CHECK_ODB) --out $(IMAGE_DIR)/vdec_core_place.png
	$(OPENROAD) -python -exit $(VDEC_ROOT)/scripts/layout_png.py --odb $(CHECK_ODB) --units \
		--out $(IMAGE_DIR)/vdec_core_place_units.png
	CONGESTION_ODB=$(CHECK_ODB) CONGESTION_FASTROUTE=$(VDEC_ROOT)/flow/scripts/fastroute.tcl \
	CONGESTION_REPORT=$(CHECK_DIR)/congestion.rpt CONGESTION_CSV=$(CHECK_DIR)/congestion.csv \
	MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -gui -no_init -threads $(NUM_CORES) -exit $(VDEC_ROOT)/flow/scripts/congestion.tcl > $(CHECK_DIR)/congestion.log 2>&1
	$(OPENROAD) -python -exit $(VDEC_ROOT)/scripts/layout_png.py --odb $(CHECK_ODB) \
		--heatmap $(CHECK_DIR)/congestion.csv --out $(IMAGE_DIR)/vdec_core_congestion.png
	@grep -E 'Total|overflow' $(CHECK_DIR)/congestion.log | tail -8

# the routed partition, and the whole block with the partition drawn inside
# the strip's top level
.PHONY: images
images:
	@mkdir -p $(IMAGE_DIR)
	$(OPENROAD) -python -exit $(VDEC_ROOT)/scripts/layout_png.py --odb $(CORE_FINAL)/6_final.odb --out $(IMAGE_DIR)/vdec_core_route.png
	$(OPENROAD) -python -exit $(VDEC_ROOT)/scripts/layout_png.py --odb $(TOP_RESULTS)/6_final.odb \
		--partition $(CORE_FINAL)/6_final.odb --out $(IMAGE_DIR)/vdec_route.png
	$(OPENROAD) -python -exit $(VDEC_ROOT)/scripts/layout_png.py --odb $(TOP_RESULTS)/6_final.odb \
		--partition $(CORE_FINAL)/6_final.odb --diodes --width 2400 --out $(IMAGE_DIR)/vdec_diodes.png

# slow-corner timing after placement, in every mode. The target on clk is
# printed beside the slack and not enforced, because timing is repaired only
# with the clock tree.
TIMING_ODB ?= $(CHECK_ODB)
TIMING_TARGET = -0.36
core-timing:
	@mkdir -p $(CHECK_DIR)
	@for mode in func shift bist; do \
		TIMING_ODB=$(TIMING_ODB) TIMING_SDC=$(CHECK_SDC) TIMING_MODE=$$mode TIMING_LIBS="$(CHECK_LIBS)" \
		TIMING_RC=$(VDEC_ROOT)/flow/scripts/wire_rc.tcl \
			$(OPENROAD) -no_init -exit $(VDEC_ROOT)/flow/scripts/core_timing.tcl > $(CHECK_DIR)/timing_$$mode.log 2>&1 \
			|| { echo "core-timing: $$mode: openroad failed"; exit 1; }; \
		echo "core-timing: $$mode: $$(grep -m1 '^worst slack' $(CHECK_DIR)/timing_$$mode.log), $$(grep -m1 '^tns' $(CHECK_DIR)/timing_$$mode.log)"; \
	done
	@awk '/^worst slack max/ { verdict = ($$4 >= $(TIMING_TARGET)) ? "met" : "missed"; \
		print "core-timing: func: target $(TIMING_TARGET) ns " verdict " (reported only)" }' $(CHECK_DIR)/timing_func.log

# unconstrained endpoints, constraints that match nothing, illegal macros
# and open supply pins, in every mode
core-check:
	@mkdir -p $(CHECK_DIR)
	@for mode in $(CHECK_MODES); do \
		CHECK_ODB=$(CHECK_ODB) CHECK_SDC=$(CHECK_SDC) CHECK_MODE=$$mode CHECK_LIBS="$(CHECK_LIBS)" \
			$(OPENROAD) -no_init -exit $(VDEC_ROOT)/flow/scripts/core_checks.tcl > $(CHECK_DIR)/$$mode.log 2>&1 \
			|| { echo "core-check: $$mode: openroad failed, see $(CHECK_DIR)/$$mode.log"; exit 1; }; \
		if grep -E $(CHECK_FAILURES) $(CHECK_DIR)/$$mode.log; then \
			echo "core-check: $$mode: FAILED"; exit 1; \
		fi; \
		echo "core-check: $$mode: clean"; \
	done

core-check-floorplan:
	$(FLOORPLAN_CHECK) --odb $(CHECK_ODB)

# the top's straps by region, the VSS joins across the gap and the taps of
# the top's sign-off configuration, on the top's final database
TOP_GRID_ODB ?= $(TOP_RESULTS)/6_final.odb
.PHONY: top-check-grid
top-check-grid:
	$(OPENROAD) -python -exit $(VDEC_ROOT)/scripts/check_floorplan.py --odb $(TOP_GRID_ODB) \
		--taps $(VDEC_ROOT)/signoff/vdec.common.toml

# an antenna diode beside each gate at a hardened edge (block_diodes.tcl),
# on the final database of each level
BLOCK_DIODES = $(OPENROAD) -no_init -exit $(VDEC_ROOT)/flow/scripts/block_diodes_check.tcl
.PHONY: block-diodes block-diodes-cases
block-diodes:
	BLOCK_DIODE_ODB=$(CORE_FINAL)/6_final.odb $(BLOCK_DIODES)
	BLOCK_DIODE_ODB=$(TOP_RESULTS)/6_final.odb BLOCK_DIODE_DRIVERS=vdec_core $(BLOCK_DIODES)

# the placed partition has no such diodes yet, since the flow adds them
# after the clock tree: the check must name the bare gates there, pass once
# the same procedure has added and legalized them, and, read as a final
# database, fail on the clock port whose tree is not built
block-diodes-cases:
	@mkdir -p $(CASE_DIR)
	@if BLOCK_DIODE_ODB=$(CHECK_ODB) BLOCK_DIODE_BEFORE_CTS=1 $(BLOCK_DIODES) > $(CASE_DIR)/block_diodes_bare.log 2>&1; then \
		cat $(CASE_DIR)/block_diodes_bare.log; echo "block-diodes-cases: the placed partition passed without diodes"; exit 1; fi
	@grep '^block-diodes: FAIL, [0-9]* of [0-9]* gates without a diode within 80.0 um$$' $(CASE_DIR)/block_diodes_bare.log \
		|| { cat $(CASE_DIR)/block_diodes_bare.log; echo "block-diodes-cases: no count of bare gates"; exit 1; }
	@BLOCK_DIODE_ODB=$(CHECK_ODB) BLOCK_DIODE_BEFORE_CTS=1 BLOCK_DIODE_INSERT=1 $(BLOCK_DIODES) > $(CASE_DIR)/block_diodes_added.log 2>&1 \
		|| { tail -5 $(CASE_DIR)/block_diodes_added.log; echo "block-diodes-cases: the diodes added to the placed partition failed the check"; exit 1; }
	@if BLOCK_DIODE_ODB=$(CHECK_ODB) BLOCK_DIODE_INSERT=1 $(BLOCK_DIODES) > $(CASE_DIR)/block_diodes_unbuilt.log 2>&1; then \
		cat $(CASE_DIR)/block_diodes_unbuilt.log; echo "block-diodes-cases: a clock without its tree passed as final"; exit 1; fi
	@grep '^block-diodes: FAIL, clock ports without a tree: clk$$' $(CASE_DIR)/block_diodes_unbuilt.log \
		|| { cat $(CASE_DIR)/block_diodes_unbuilt.log; echo "block-diodes-cases: the clock without its tree was not named"; exit 1; }
	@grep -h '^block-diodes: \(FAIL\|PASS\|pin to diode\)' $(CASE_DIR)/block_diodes_bare.log $(CASE_DIR)/block_diodes_added.log
	@echo "block-diodes-cases: the bare partition and the clock without its tree were rejected, the partition with diodes added passed"

# every check above must reject each bad case; the bad runs keep their logs
# apart, so the mode logs of the good database stay as they are
CASE_DIR = $(CHECK_DIR)/cases
CASE_CHECK = $(MAKE) --no-print-directory -f $(VDEC_ROOT)/flow/flow.mk core-check CHECK_MODES=func CORE_WORK=$(CORE_WORK)

core-check-cases:
	@rm -rf $(CASE_DIR)
	@mkdir -p $(CASE_DIR)
	@for case in overlapping_macro unaligned_channel open_supply broken_chain; do \
		CASE_INPUT=$(CHECK_ODB) CASE_OUTPUT=$(CASE_DIR)/$$case.odb \
			$(OPENROAD) -no_init -exit $(VDEC_ROOT)/tests/cases/$$case.tcl > $(CASE_DIR)/$${case}_make.log 2>&1 \
			|| { echo "core-check-cases: could not write $$case.odb"; exit 1; }; \
	done

	@if $(FLOORPLAN_CHECK) --odb $(CASE_DIR)/overlapping_macro.odb > $(CASE_DIR)/overlapping_macro_floorplan.log 2>&1; then \
		echo "core-check-cases: check_floorplan.py passed an overlapping macro"; exit 1; fi
	@grep -A3 '^FAIL macros: fixed' $(CASE_DIR)/overlapping_macro_floorplan.log \
		|| { echo "core-check-cases: check_floorplan.py did not name the overlap"; exit 1; }
	@if $(CASE_CHECK) CHECK_ODB=$(CASE_DIR)/overlapping_macro.odb CHECK_DIR=$(CASE_DIR)/overlapping_macro \
		> $(CASE_DIR)/overlapping_macro_check.log 2>&1; then \
		echo "core-check-cases: core-check passed an overlapping macro"; exit 1; fi
	@grep 'overlaps' $(CASE_DIR)/overlapping_macro_check.log \
		|| { echo "core-check-cases: core-check did not name the overlap"; exit 1; }

	@if $(CASE_CHECK) CHECK_ODB=$(CASE_DIR)/open_supply.odb CHECK_DIR=$(CASE_DIR)/open_supply \
		> $(CASE_DIR)/open_supply_check.log 2>&1; then \
		echo "core-check-cases: core-check passed an open supply pin"; exit 1; fi
	@grep 'supply pin .* is unconnected' $(CASE_DIR)/open_supply_check.log \
		|| { echo "core-check-cases: core-check did not name the open supply pin"; exit 1; }

	@if $(FLOORPLAN_CHECK) --odb $(CASE_DIR)/unaligned_channel.odb > $(CASE_DIR)/unaligned_channel_floorplan.log 2>&1; then \
		echo "core-check-cases: check_floorplan.py passed unaligned channels of rows 2 and 3"; exit 1; fi
	@grep 'channel at x .* meets a macro of row 2' $(CASE_DIR)/unaligned_channel_floorplan.log \
		|| { echo "core-check-cases: check_floorplan.py did not name the unaligned channel"; exit 1; }

	@if $(FLOORPLAN_CHECK) --odb $(CASE_DIR)/broken_chain.odb > $(CASE_DIR)/broken_chain_floorplan.log 2>&1; then \
		echo "core-check-cases: check_floorplan.py passed a broken scan chain"; exit 1; fi
	@grep -A3 '^FAIL scan' $(CASE_DIR)/broken_chain_floorplan.log \
		|| { echo "core-check-cases: check_floorplan.py did not name the broken chain"; exit 1; }

	@if $(FLOORPLAN_CHECK) --config $(VDEC_ROOT)/tests/cases/signal_layers.mk --odb $(CHECK_ODB) \
		> $(CASE_DIR)/signal_layers_floorplan.log 2>&1; then \
		echo "core-check-cases: check_floorplan.py passed signals on TopMetal1"; exit 1; fi
	@grep -A2 '^FAIL routing' $(CASE_DIR)/signal_layers_floorplan.log \
		|| { echo "core-check-cases: check_floorplan.py did not name the layer"; exit 1; }

	@if $(CASE_CHECK) CHECK_SDC=$(VDEC_ROOT)/tests/cases/unmatched.sdc CHECK_DIR=$(CASE_DIR)/unmatched \
		> $(CASE_DIR)/unmatched_check.log 2>&1; then \
		echo "core-check-cases: core-check passed an unmatched constraint"; exit 1; fi
	@grep 'not found' $(CASE_DIR)/unmatched_check.log \
		|| { echo "core-check-cases: core-check did not name the unmatched port"; exit 1; }

	@if $(CASE_CHECK) CHECK_SDC=$(VDEC_ROOT)/tests/cases/unconstrained.sdc CHECK_DIR=$(CASE_DIR)/unconstrained \
		> $(CASE_DIR)/unconstrained_check.log 2>&1; then \
		echo "core-check-cases: core-check passed an unconstrained output"; exit 1; fi
	@grep -E 'There (is|are) .* (unconstrained|missing)' $(CASE_DIR)/unconstrained_check.log \
		|| { echo "core-check-cases: core-check did not name the unconstrained endpoints"; exit 1; }

	@rm -f $(CASE_DIR)/*.odb
	@echo "core-check-cases: every bad case was rejected"

# structural netlists of both levels for the netlist simulations, from the
# stage that NETLIST_STAGE names (6_final after routing, 3_place before)
NETLIST_STAGE ?= 6_final
NETLIST_DIR ?= $(VDEC_ROOT)/build/netlist/$(NETLIST_STAGE)

.PHONY: netlists
netlists:
	@mkdir -p $(NETLIST_DIR)
	NETLIST_ODB=$(call core_results,$(NETLIST_STAGE))/$(NETLIST_STAGE).odb NETLIST_OUT=$(NETLIST_DIR)/vdec_core.v \
		$(OPENROAD) -no_init -exit $(VDEC_ROOT)/flow/scripts/write_netlist.tcl > $(NETLIST_DIR)/vdec_core.log 2>&1 \
		|| { tail -5 $(NETLIST_DIR)/vdec_core.log; exit 1; }
	NETLIST_ODB=$(TOP_RESULTS)/$(NETLIST_STAGE).odb NETLIST_OUT=$(NETLIST_DIR)/vdec.v \
		$(OPENROAD) -no_init -exit $(VDEC_ROOT)/flow/scripts/write_netlist.tcl > $(NETLIST_DIR)/vdec.log 2>&1 \
		|| { tail -5 $(NETLIST_DIR)/vdec.log; exit 1; }
	@echo "netlists: $(NETLIST_DIR)/vdec_core.v $(NETLIST_DIR)/vdec.v"

# ECO of the routed partition, written as the stage 6_1_fill of a variant of
# its own: design, setup and hold repair on sign-off's parasitics, legalization
# of the changed cells and incremental routing. Sessions
# of their own extract and report before and after, in func and shift mode.
ECO_VARIANT ?= $(CORE_VARIANT)
ECO_INPUT ?= $(CORE_RESULTS)/6_final.odb
ECO_SDC ?= $(VDEC_ROOT)/constraints/vdec_core.sdc
ECO_RESULTS = $(CORE_WORK)/results/ihp-sg13g2/vdec_core/$(ECO_VARIANT)
ECO_LOGS = $(CORE_WORK)/logs/ihp-sg13g2/vdec_core/$(ECO_VARIANT)
ECO_DIR = $(CORE_WORK)/objects/ihp-sg13g2/vdec_core/$(ECO_VARIANT)/eco
ECO_SLEW_MARGIN ?= 10
ECO_CAP_MARGIN ?= 10
ECO_HOLD_MARGIN ?= 0.05
ECO_SETUP_MARGIN ?= 0.05
ECO_SETUP_ARGS ?=
ECO_HOLD_ARGS ?=
ECO_DONT_USE ?= sg13g2_buf_1
# the flow mode leaves the test inputs free, so one repair covers the paths
# of func, shift and bist
ECO_REPAIR_MODE ?= flow
SRAM_INPUT_BUFFER ?= sg13g2_buf_4
SRAM_INPUT_REACH ?= 300
PORT_BUFFER_REACH ?= 30
LIMIT_BUFFER ?= sg13g2_buf_4
LIMIT_MARGIN ?= 0.05
LIMIT_FANOUT ?= 8
LIMIT_DELAY_LOAD ?= 100
LIMIT_DELAY_SLACK ?= 0.1
CLOCK_PIN_BUFFER ?= sg13g2_buf_16
CLOCK_PIN_SLEW ?= 0.2
ECO_RUN = $(CORE_ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(VDEC_ROOT)/flow/scripts/core_eco.tcl \
	ECO_SDC=$(ECO_SDC) ECO_RCX_RULES=$(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules \
	ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	ECO_SETUP_ARGS="$(ECO_SETUP_ARGS)" ECO_HOLD_ARGS="$(ECO_HOLD_ARGS)" ECO_DONT_USE="$(ECO_DONT_USE)" LIMIT_DONT_USE="$(ECO_DONT_USE)" LIMIT_MACROS=1 \
	SRAM_INPUT_BUFFER=$(SRAM_INPUT_BUFFER) SRAM_INPUT_REACH=$(SRAM_INPUT_REACH) PORT_BUFFER_REACH=$(PORT_BUFFER_REACH) \
	LIMIT_BUFFER=$(LIMIT_BUFFER) LIMIT_MARGIN=$(LIMIT_MARGIN) LIMIT_FANOUT=$(LIMIT_FANOUT) \
	LIMIT_DELAY_LOAD=$(LIMIT_DELAY_LOAD) LIMIT_DELAY_SLACK=$(LIMIT_DELAY_SLACK) \
	CLOCK_PIN_BUFFER=$(CLOCK_PIN_BUFFER) CLOCK_PIN_SLEW=$(CLOCK_PIN_SLEW)

# figures of one database in one mode, for the stage name and mode given
define eco_report
$(ECO_RUN) ECO_STEP=report ECO_MODE=$(2) ECO_ODB=$(3) ECO_SPEF=$(ECO_DIR)/$(1) \
	ECO_FIGURES=$(ECO_DIR)/$(1)_$(2).txt RUN_LOG_NAME_STEM=6_0_eco_$(1)_$(2) > /dev/null \
	|| { echo "core-eco: report $(1), $(2): openroad failed, see $(ECO_LOGS)/6_0_eco_$(1)_$(2).log"; exit 1; }
endef

# A slack that was met must stay met, and one that was missed may not get
# worse. The lines compared are those with five fields (mode, corner, check,
# worst and total slack) of the reports before and after.
ECO_SLACK_CHECK = awk ' \
	FNR == 1 { file++ } \
	file <= 2 && NF == 5 { before[$$1 " " $$2 " " $$3] = $$4 } \
	file <= 2 && NF == 4 { count[$$1 " " $$2 " " $$3] = $$4 } \
	file > 2 && NF == 4 { print "core-eco: " $$1 " " $$2 " " $$3 " violations " count[$$1 " " $$2 " " $$3] " -> " $$4 } \
	file > 2 && NF == 5 { \
		key = $$1 " " $$2 " " $$3; \
		if (!(key in before)) { print "core-eco: no figure before for " key; failed = 1; next } \
		was = before[key] < 0 ? before[key] : 0; now = $$4 < 0 ? $$4 : 0; compared++; \
		print "core-eco: " key " " before[key] " -> " $$4 " ns" (now < was ? ", worse" : ""); \
		if (now < was) failed = 1 } \
	END { if (compared != 8) { print "core-eco: " compared + 0 " of 8 slack figures compared"; failed = 1 } exit failed }'

# A round is clean when every slack of the report after it is met and no
# limit is missed, and gains when a missed slack improves by a picosecond or
# a count of limit misses falls.
ECO_CLEAN = awk 'NF == 5 && $$4 < 0 { dirty = 1 } NF == 4 && $$4 > 0 { dirty = 1 } END { exit dirty }'
ECO_GAIN = awk ' \
	FNR == 1 { file++ } \
	file <= 2 && NF >= 4 { before[$$1 " " $$2 " " $$3] = $$4 } \
	file > 2 && NF == 5 { key = $$1 " " $$2 " " $$3; was = before[key] < 0 ? before[key] : 0; \
		if (($$4 < 0 ? $$4 : 0) > was + 0.001) gained = 1 } \
	file > 2 && NF == 4 { if ($$4 < before[$$1 " " $$2 " " $$3]) gained = 1 } \
	END { exit !gained }'

.PHONY: core-eco core-eco-round core-eco-gds core-eco-cases

# The ECO stage: rounds of core-eco-round, each on the database and the
# extracted parasitics that the round before left, until a round leaves the
# partition clean, gains nothing or fails its own check, and at most
# ECO_ROUNDS. The last round that passed becomes the variant of record. A
# round that fails its check is kept apart, and the stage fails only when
# the first round does.
ECO_ROUNDS ?= 3
ECO_STAGE_DIR = $(CORE_WORK)/objects/ihp-sg13g2/vdec_core/$(ECO_VARIANT)/rounds

core-eco:
	@rm -rf $(ECO_STAGE_DIR)
	@mkdir -p $(ECO_STAGE_DIR)
	@input=$(ECO_INPUT); spef=""; kept=""; \
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
		variant=$(ECO_VARIANT)_r$$round; \
		echo "core-eco: round $$round, $$variant, from $$input"; \
		if ! $(MAKE) --no-print-directory -f $(VDEC_ROOT)/flow/flow.mk core-eco-round ECO_VARIANT=$$variant \
			ECO_INPUT=$$input ECO_BEFORE=$$spef > $(ECO_STAGE_DIR)/round_$$round.log 2>&1; then \
			grep '^core-eco' $(ECO_STAGE_DIR)/round_$$round.log; \
			echo "core-eco: round $$round failed its check and is not kept"; break; \
		fi; \
		grep '^core-eco' $(ECO_STAGE_DIR)/round_$$round.log; \
		kept=$$variant; \
		objects=$(CORE_WORK)/objects/ihp-sg13g2/vdec_core/$$variant/eco; \
		input=$(CORE_WORK)/results/ihp-sg13g2/vdec_core/$$variant/6_1_fill.odb; spef=$$objects; \
		if $(ECO_CLEAN) $$objects/after_func.txt $$objects/after_shift.txt; then \
			echo "core-eco: round $$round left the partition clean"; break; fi; \
		if ! $(ECO_GAIN) $$objects/before_func.txt $$objects/before_shift.txt $$objects/after_func.txt $$objects/after_shift.txt; then \
			echo "core-eco: round $$round gained nothing"; break; fi; \
	done; \
	if [ -z "$$kept" ]; then echo "core-eco: FAIL: the first round failed"; exit 1; fi; \
	mkdir -p $(ECO_RESULTS); \
	cp $(CORE_WORK)/results/ihp-sg13g2/vdec_core/$$kept/6_1_fill.odb $(CORE_WORK)/results/ihp-sg13g2/vdec_core/$$kept/6_1_fill.sdc $(ECO_RESULTS)/; \
	echo "$$kept" > $(ECO_STAGE_DIR)/kept.txt; \
	echo "core-eco: $$kept is the variant $(ECO_VARIANT), in $(ECO_RESULTS)/6_1_fill.odb"

# One round. Its report before reads the SPEFs and figures that the round
# before wrote after itself (ECO_BEFORE), or extracts the input afresh.
ECO_BEFORE ?=
core-eco-round:
	@rm -rf $(ECO_DIR)
	@mkdir -p $(ECO_DIR)
	@if [ -n "$(ECO_BEFORE)" ]; then \
		for name in slow.spef fast.spef func.txt shift.txt; do \
			cp $(ECO_BEFORE)/after_$$name $(ECO_DIR)/before_$$name || exit 1; \
		done; \
	else \
		$(call eco_report,before,func,$(ECO_INPUT)); \
		$(call eco_report,before,shift,$(ECO_INPUT)); \
	fi
	@$(ECO_RUN) ECO_STEP=eco ECO_MODE=$(ECO_REPAIR_MODE) ECO_ODB=$(ECO_INPUT) ECO_SPEF=$(ECO_DIR)/before \
		ECO_FIGURES=$(ECO_DIR)/route.txt RUN_LOG_NAME_STEM=6_0_eco > /dev/null \
		|| { echo "core-eco: openroad failed, see $(ECO_LOGS)/6_0_eco.log"; exit 1; }
	@grep '^eco: ' $(ECO_LOGS)/6_0_eco.log
	@$(call eco_report,after,func,$(ECO_RESULTS)/6_1_fill.odb)
	@$(call eco_report,after,shift,$(ECO_RESULTS)/6_1_fill.odb)
	@sed 's/^/core-eco: /' $(ECO_DIR)/route.txt
	@$(ECO_SLACK_CHECK) $(ECO_DIR)/before_func.txt $(ECO_DIR)/before_shift.txt $(ECO_DIR)/after_func.txt $(ECO_DIR)/after_shift.txt \
		|| { echo "core-eco: FAIL: slack worse than before the ECO"; exit 1; }
	@grep -qx 'router violations 0' $(ECO_DIR)/route.txt && grep -qx 'antenna violations 0' $(ECO_DIR)/route.txt \
		&& grep -qx 'design routed 1' $(ECO_DIR)/route.txt \
		|| { echo "core-eco: FAIL: the ECO did not route clean"; exit 1; }
	@grep -qx 'block diodes missing 0' $(ECO_DIR)/route.txt \
		|| { echo "core-eco: FAIL: gates at hardened edges without an antenna diode (block_diodes.tcl)"; exit 1; }
	@echo "core-eco: $(ECO_RESULTS)/6_1_fill.odb passed"

# final report and GDS of the ECO's variant, once core-eco has passed
core-eco-gds:
	$(CORE_ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds

# core-eco must reject an ECO that leaves a slack worse. The header link's
# budget in tests/cases/tight_link.sdc leaves no setup for the hold that the
# repairs take from its registers when they speed up its input buffers. The
# bad run writes a variant of its own.
core-eco-cases:
	@mkdir -p $(CHECK_DIR)
	@if $(MAKE) --no-print-directory -f $(VDEC_ROOT)/flow/flow.mk core-eco-round ECO_VARIANT=eco_tight_link \
		ECO_SDC=$(VDEC_ROOT)/tests/cases/tight_link.sdc > $(CHECK_DIR)/eco_tight_link.log 2>&1; then \
		echo "core-eco-cases: core-eco passed an ECO that made a slack worse"; exit 1; fi
	@grep -E '^core-eco: (func|shift) (slow|fast) (setup|hold) .*, worse$$' $(CHECK_DIR)/eco_tight_link.log \
		|| { echo "core-eco-cases: core-eco failed without naming a worse slack"; tail -5 $(CHECK_DIR)/eco_tight_link.log; exit 1; }
	@echo "core-eco-cases: the bad case was rejected"
