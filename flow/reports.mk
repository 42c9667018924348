# reports of both levels at the stage that REPORT_STAGE names (6_final after
# routing, 4_cts after the clock tree, 3_place before it)
REPORT_STAGE ?= 6_final
CORE_STAGE ?= $(REPORT_STAGE)
TOP_STAGE ?= $(REPORT_STAGE)
REPORT_DIR ?= $(VDEC_ROOT)/build/reports/$(REPORT_STAGE)
REPORT_JOBS ?= 3
SRAM_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
REPORT_SRAMS = $(foreach size,256x64 256x48 256x32,RM_IHPSG13_1P_$(size)_c2_bm_bist)
REPORT_SLOW_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(REPORT_SRAMS),$(SRAM_LIB_DIR)/$(macro)_slow_1p08V_125C.lib)
REPORT_FAST_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(foreach macro,$(REPORT_SRAMS),$(SRAM_LIB_DIR)/$(macro)_fast_1p32V_m55C.lib)

# flat timing: the flow's SPEF of each level after routing, a placement
# estimate before; an empty CORE_SPEF or TOP_SPEF asks for the estimate
CORE_SPEF ?= $(if $(filter 6_final,$(CORE_STAGE)),$(CORE_FINAL)/6_final.spef)
TOP_SPEF ?= $(if $(filter 6_final,$(TOP_STAGE)),$(TOP_RESULTS)/6_final.spef)
FLAT_SDC ?= $(VDEC_ROOT)/constraints/vdec.sdc
FLAT_MODES ?= func func_off shift bist
FLAT_DIR ?= $(REPORT_DIR)/flat
FLAT_PROPAGATED = $(if $(filter 1_% 2_% 3_%,$(CORE_STAGE) $(TOP_STAGE)),0,1)
FLAT_TIMING = python3 $(VDEC_ROOT)/scripts/flat_timing.py --openroad $(OPENROAD) --jobs $(REPORT_JOBS) \
	--rc $(VDEC_ROOT)/flow/scripts/wire_rc.tcl --propagated $(FLAT_PROPAGATED) --modes $(FLAT_MODES) \
	--corner slow $(REPORT_SLOW_LIBS) --corner fast $(REPORT_FAST_LIBS)

.PHONY: flat-timing flat-timing-cases

FLAT_INPUTS = --core-odb $(call core_results,$(CORE_STAGE))/$(CORE_STAGE).odb --top-odb $(TOP_RESULTS)/$(TOP_STAGE).odb \
	--core-spef "$(CORE_SPEF)" --top-spef "$(TOP_SPEF)"

flat-timing:
	$(FLAT_TIMING) $(FLAT_INPUTS) --sdc $(FLAT_SDC) --out $(FLAT_DIR)

# flat-timing must reject each bad case and name its cause; one mode keeps
# the cases short, and tests/cases/absent.spef is missing on purpose
CASE_REPORT_DIR = $(REPORT_DIR)/cases
FLAT_CASE = $(MAKE) --no-print-directory -f $(VDEC_ROOT)/flow/flow.mk -f $(VDEC_ROOT)/flow/reports.mk flat-timing \
	CORE_WORK=$(CORE_WORK) TOP_WORK=$(TOP_WORK) CORE_STAGE=$(CORE_STAGE) TOP_STAGE=$(TOP_STAGE) \
	CORE_SPEF="$(CORE_SPEF)" TOP_SPEF="$(TOP_SPEF)" FLAT_MODES=func

flat-timing-cases:
	@rm -rf $(CASE_REPORT_DIR)/flat
	@mkdir -p $(CASE_REPORT_DIR)/flat

	@if $(FLAT_CASE) CORE_SPEF=$(VDEC_ROOT)/tests/cases/absent.spef FLAT_DIR=$(CASE_REPORT_DIR)/flat/absent_spef \
		> $(CASE_REPORT_DIR)/flat/absent_spef.log 2>&1; then \
		echo "flat-timing-cases: flat-timing passed without the partition's SPEF"; exit 1; fi
	@grep '^flat-timing: missing partition SPEF: .*absent.spef' $(CASE_REPORT_DIR)/flat/absent_spef.log \
		|| { echo "flat-timing-cases: flat-timing did not name the missing SPEF"; exit 1; }

	@if $(FLAT_CASE) FLAT_SDC=$(VDEC_ROOT)/tests/cases/unmatched_top.sdc FLAT_DIR=$(CASE_REPORT_DIR)/flat/unmatched \
		> $(CASE_REPORT_DIR)/flat/unmatched.log 2>&1; then \
		echo "flat-timing-cases: flat-timing passed a warning it does not know"; exit 1; fi
	@grep -m1 '^flat-timing: unparsed line .*cfg_stale' $(CASE_REPORT_DIR)/flat/unmatched.log \
		|| { echo "flat-timing-cases: flat-timing did not name the unparsed line"; exit 1; }

	@if $(FLAT_CASE) FLAT_SDC=$(VDEC_ROOT)/tests/cases/tight_clock.sdc FLAT_DIR=$(CASE_REPORT_DIR)/flat/tight_clock \
		> $(CASE_REPORT_DIR)/flat/tight_clock.log 2>&1; then \
		echo "flat-timing-cases: flat-timing passed negative slack"; exit 1; fi
	@grep '^flat-timing: FAIL: worst setup -[0-9.]* ns (func [a-z]*), worst hold -[0-9.]* ns' $(CASE_REPORT_DIR)/flat/tight_clock.log \
		|| { echo "flat-timing-cases: flat-timing did not give the negative slack"; exit 1; }

	@echo "flat-timing-cases: every bad case was rejected"

# clock trees and utilization at the slow corner; IHP's fanout limit on clock
# nets is enforced, the utilization only reported beside the 52% at which the
# outline was drawn
CLOCK_DIR ?= $(REPORT_DIR)/clock
CLOCK_REPORT = python3 $(VDEC_ROOT)/scripts/clock_report.py --openroad $(OPENROAD) \
	--rc $(VDEC_ROOT)/flow/scripts/wire_rc.tcl --fanout-limit 8 --utilization-start 52 \
	--top-sdc $(VDEC_ROOT)/constraints/vdec.sdc \
	--core-libs $(REPORT_SLOW_LIBS) \
	--top-libs $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(call core_results,$(CORE_STAGE))/vdec_core_slow.lib

.PHONY: clock-report clock-report-cases

CLOCK_CORE_ODB ?= $(call core_results,$(CORE_STAGE))/$(CORE_STAGE).odb
CLOCK_CORE_SDC ?= $(VDEC_ROOT)/constraints/vdec_core.sdc

clock-report:
	$(CLOCK_REPORT) --core-odb $(CLOCK_CORE_ODB) --top-odb $(TOP_RESULTS)/$(TOP_STAGE).odb --core-sdc $(CLOCK_CORE_SDC) \
		--core-spef "$(CORE_SPEF)" --top-spef "$(TOP_SPEF)" --out $(CLOCK_DIR)

# clock-report must reject each bad case and name its cause; the fanout case
# moves one clock sink onto a full leaf of a copy of the partition, which is
# read on the placement estimate because the moved pin no longer matches the
# partition's SPEF and its warnings would stop the report first
CLOCK_CASE = $(MAKE) --no-print-directory -f $(VDEC_ROOT)/flow/flow.mk -f $(VDEC_ROOT)/flow/reports.mk clock-report \
	CORE_WORK=$(CORE_WORK) TOP_WORK=$(TOP_WORK) CORE_STAGE=$(CORE_STAGE) TOP_STAGE=$(TOP_STAGE) \
	CORE_SPEF="$(CORE_SPEF)" TOP_SPEF="$(TOP_SPEF)"

clock-report-cases:
	@rm -rf $(CASE_REPORT_DIR)/clock
	@mkdir -p $(CASE_REPORT_DIR)/clock
	@CASE_INPUT=$(CLOCK_CORE_ODB) CASE_OUTPUT=$(CASE_REPORT_DIR)/clock/clock_fanout.odb \
		$(OPENROAD) -no_init -exit $(VDEC_ROOT)/tests/cases/clock_fanout.tcl > $(CASE_REPORT_DIR)/clock/clock_fanout_make.log 2>&1 \
		|| { echo "clock-report-cases: could not write clock_fanout.odb"; exit 1; }

	@net=$$(sed -n 's/^fanout 9 on //p' $(CASE_REPORT_DIR)/clock/clock_fanout_make.log); \
	if $(CLOCK_CASE) CLOCK_CORE_ODB=$(CASE_REPORT_DIR)/clock/clock_fanout.odb CORE_SPEF= CLOCK_DIR=$(CASE_REPORT_DIR)/clock/clock_fanout \
		> $(CASE_REPORT_DIR)/clock/clock_fanout.log 2>&1; then \
		echo "clock-report-cases: clock-report passed a clock net of fanout 9"; exit 1; fi; \
	grep -F "over 8: $$net (vdec_core) 9" $(CASE_REPORT_DIR)/clock/clock_fanout.log \
		|| { echo "clock-report-cases: clock-report did not name $$net"; exit 1; }

	@if $(CLOCK_CASE) TOP_SPEF=$(VDEC_ROOT)/tests/cases/absent.spef CLOCK_DIR=$(CASE_REPORT_DIR)/clock/absent_spef \
		> $(CASE_REPORT_DIR)/clock/absent_spef.log 2>&1; then \
		echo "clock-report-cases: clock-report passed without the top's SPEF"; exit 1; fi
	@grep '^clock-report: missing top SPEF: .*absent.spef' $(CASE_REPORT_DIR)/clock/absent_spef.log \
		|| { echo "clock-report-cases: clock-report did not name the missing SPEF"; exit 1; }

	@if $(CLOCK_CASE) CLOCK_CORE_SDC=$(VDEC_ROOT)/tests/cases/unmatched.sdc CLOCK_DIR=$(CASE_REPORT_DIR)/clock/unmatched \
		> $(CASE_REPORT_DIR)/clock/unmatched.log 2>&1; then \
		echo "clock-report-cases: clock-report passed a warning it does not know"; exit 1; fi
	@grep -m1 '^clock-report: unparsed line .*cfg_stale' $(CASE_REPORT_DIR)/clock/unmatched.log \
		|| { echo "clock-report-cases: clock-report did not name the unparsed line"; exit 1; }

	@rm -f $(CASE_REPORT_DIR)/clock/*.odb
	@echo "clock-report-cases: every bad case was rejected"

# power intent of each level, read into openroad on its database
UPF_DIR ?= $(REPORT_DIR)/upf
UPF_CHECK = $(OPENROAD) -no_init -exit $(VDEC_ROOT)/flow/scripts/upf_check.tcl

.PHONY: upf-check upf-check-cases

UPF_LINES = '^(upf-check: |OpenROAD [^ ]+ ?$$|Features included|This program is licensed|Components of this program)'

upf-check:
	@mkdir -p $(UPF_DIR)
	@UPF_ODB=$(call core_results,$(CORE_STAGE))/$(CORE_STAGE).odb UPF_FILE=$(VDEC_ROOT)/constraints/vdec_core.upf UPF_OUT=$(UPF_DIR)/vdec_core_openroad.upf \
		$(UPF_CHECK) > $(UPF_DIR)/vdec_core.log 2>&1 \
		|| { grep '^upf-check' $(UPF_DIR)/vdec_core.log; echo "upf-check: vdec_core failed, see $(UPF_DIR)/vdec_core.log"; exit 1; }
	@UPF_ODB=$(TOP_RESULTS)/$(TOP_STAGE).odb UPF_FILE=$(VDEC_ROOT)/constraints/vdec.upf UPF_OUT=$(UPF_DIR)/vdec_openroad.upf \
		$(UPF_CHECK) > $(UPF_DIR)/vdec.log 2>&1 \
		|| { grep '^upf-check' $(UPF_DIR)/vdec.log; echo "upf-check: vdec failed, see $(UPF_DIR)/vdec.log"; exit 1; }
	@if grep -v -E $(UPF_LINES) $(UPF_DIR)/vdec_core.log $(UPF_DIR)/vdec.log; then \
		echo "upf-check: unparsed lines above"; exit 1; fi
	@grep -h '^upf-check: \(accepted\|read\|vdec\)' $(UPF_DIR)/vdec_core.log $(UPF_DIR)/vdec.log

upf-check-cases:
	@mkdir -p $(UPF_DIR)
	@if UPF_ODB=$(TOP_RESULTS)/$(TOP_STAGE).odb UPF_FILE=$(VDEC_ROOT)/tests/cases/stale_isolation.upf UPF_OUT=$(UPF_DIR)/stale_isolation.upf \
		$(UPF_CHECK) > $(UPF_DIR)/stale_isolation.log 2>&1; then \
		echo "upf-check-cases: upf-check passed an isolation signal that is no net"; exit 1; fi
	@grep 'FAIL set_isolation iso_stale: isolation signal core_isolate is no net of vdec' $(UPF_DIR)/stale_isolation.log \
		|| { echo "upf-check-cases: upf-check did not name the isolation signal"; exit 1; }
	@echo "upf-check-cases: every bad case was rejected"

# IHP's wells rules on the partition's final layout, in which the SRAM
# contents and their well taps are present
WELLS_DIR ?= $(REPORT_DIR)/wells
WELLS_GDS ?= $(CORE_FINAL)/6_final.gds
WELLS_TOP ?= vdec_core
WELLS_THREADS ?= 2
WELLS_CHECK = python3 $(VDEC_ROOT)/scripts/wells_check.py --threads $(WELLS_THREADS) \
	--deck $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/ihp-sg13g2.drc

.PHONY: wells-check wells-check-cases

wells-check:
	$(WELLS_CHECK) --gds $(WELLS_GDS) --top $(WELLS_TOP) --out $(WELLS_DIR)

# two NWells with their own taps, written by the klayout module: 1.0 um apart
# they must fail NW.b1, 2.5 um apart or joined on Metal1 they must pass
PYTHON_EXE ?= python3
NWELL_PAIR = $(PYTHON_EXE) $(VDEC_ROOT)/tests/cases/nwell_pair.py
WELLS_CASE_DIR = $(CASE_REPORT_DIR)/wells

wells-check-cases:
	@rm -rf $(WELLS_CASE_DIR)
	@mkdir -p $(WELLS_CASE_DIR)
	@{ $(NWELL_PAIR) --gap 1.0 --out $(WELLS_CASE_DIR)/close.gds \
		&& $(NWELL_PAIR) --gap 2.5 --out $(WELLS_CASE_DIR)/apart.gds \
		&& $(NWELL_PAIR) --gap 1.0 --tied --out $(WELLS_CASE_DIR)/tied.gds; } > $(WELLS_CASE_DIR)/pairs.log 2>&1 \
		|| { cat $(WELLS_CASE_DIR)/pairs.log; echo "wells-check-cases: could not write the NWell pairs"; exit 1; }

	@if $(WELLS_CHECK) --gds $(WELLS_CASE_DIR)/close.gds --top nwell_pair --out $(WELLS_CASE_DIR)/close \
		> $(WELLS_CASE_DIR)/close.log 2>&1; then \
		echo "wells-check-cases: wells-check passed two NWell nets 1.0 um apart"; exit 1; fi
	@grep '^wells-check: FAIL NW.b1 1 on nwell_pair' $(WELLS_CASE_DIR)/close.log \
		|| { echo "wells-check-cases: wells-check did not name NW.b1"; exit 1; }

	@for pair in apart tied; do \
		$(WELLS_CHECK) --gds $(WELLS_CASE_DIR)/$$pair.gds --top nwell_pair --out $(WELLS_CASE_DIR)/$$pair \
			> $(WELLS_CASE_DIR)/$$pair.log 2>&1 \
			|| { tail -3 $(WELLS_CASE_DIR)/$$pair.log; echo "wells-check-cases: wells-check rejected the $$pair pair"; exit 1; }; \
		grep '^wells-check: PASS' $(WELLS_CASE_DIR)/$$pair.log \
			|| { echo "wells-check-cases: no PASS line for the $$pair pair"; exit 1; }; \
	done

	@rm -f $(WELLS_CASE_DIR)/*.gds
	@echo "wells-check-cases: the pair 1.0 um apart was rejected, the pairs 2.5 um apart and tied passed"

# IHP's antenna rules on the top's final layout, partition and SRAM contents
# included, read so that a diode or driver guards a gate only from the layer
# that joins it (scripts/antenna_strict.py); the kit's deck and signoff's
# antenna check give every net its diode wherever a higher metal joins one
ANTENNA_DIR ?= $(REPORT_DIR)/antenna
ANTENNA_GDS ?= $(TOP_RESULTS)/6_final.gds
ANTENNA_TOP ?= vdec
ANTENNA_THREADS ?= 4
ANTENNA_STRICT = python3 $(VDEC_ROOT)/scripts/antenna_strict.py --threads $(ANTENNA_THREADS) \
	--deck-dir $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

.PHONY: antenna-strict antenna-strict-cases
antenna-strict:
	$(ANTENNA_STRICT) --gds $(ANTENNA_GDS) --top $(ANTENNA_TOP) --out $(ANTENNA_DIR)

# the same rules on a copy of the top's layout without the diodes that
# block_diodes.tcl placed at either level (tests/cases/strip_block_diodes.*),
# which must fail: the faults that those diodes mend, on the real layout. It
# takes as long as antenna-strict itself.
ANTENNA_BARE_DIR ?= $(REPORT_DIR)/antenna_bare
.PHONY: antenna-strict-bare
antenna-strict-bare:
	@rm -rf $(ANTENNA_BARE_DIR)
	@mkdir -p $(ANTENNA_BARE_DIR)
	@CASE_INPUT=$(CORE_FINAL)/6_final.odb CASE_OUTPUT=$(ANTENNA_BARE_DIR)/vdec_core.diodes \
		$(OPENROAD) -no_init -exit $(VDEC_ROOT)/tests/cases/strip_block_diodes.tcl > $(ANTENNA_BARE_DIR)/list.log 2>&1 \
		&& CASE_INPUT=$(TOP_RESULTS)/6_final.odb CASE_OUTPUT=$(ANTENNA_BARE_DIR)/vdec.diodes \
		$(OPENROAD) -no_init -exit $(VDEC_ROOT)/tests/cases/strip_block_diodes.tcl >> $(ANTENNA_BARE_DIR)/list.log 2>&1 \
		&& $(PYTHON_EXE) $(VDEC_ROOT)/tests/cases/strip_block_diodes.py --gds $(ANTENNA_GDS) \
		--list $(ANTENNA_BARE_DIR)/vdec_core.diodes $(ANTENNA_BARE_DIR)/vdec.diodes --out $(ANTENNA_BARE_DIR)/vdec_bare.gds \
		>> $(ANTENNA_BARE_DIR)/list.log 2>&1 \
		|| { cat $(ANTENNA_BARE_DIR)/list.log; echo "antenna-strict-bare: could not write the layout without block diodes"; exit 1; }
	@grep '^strip_block_diodes:' $(ANTENNA_BARE_DIR)/list.log
	@if $(ANTENNA_STRICT) --gds $(ANTENNA_BARE_DIR)/vdec_bare.gds --top $(ANTENNA_TOP) --out $(ANTENNA_BARE_DIR) \
		> $(ANTENNA_BARE_DIR)/antenna.log 2>&1; then \
		grep -v '^antenna-strict:   ' $(ANTENNA_BARE_DIR)/antenna.log; \
		echo "antenna-strict-bare: the layout without its block diodes passed"; exit 1; fi
	@grep '^antenna-strict: FAIL, [0-9]* failing' $(ANTENNA_BARE_DIR)/antenna.log \
		|| { tail -5 $(ANTENNA_BARE_DIR)/antenna.log; echo "antenna-strict-bare: the check did not run to its verdict"; exit 1; }
	@head -n 60 $(ANTENNA_BARE_DIR)/antenna.log
	@rm -f $(ANTENNA_BARE_DIR)/vdec_bare.gds
	@echo "antenna-strict-bare: the layout without its block diodes was rejected"

# one gate on a long Metal2 wire, written by the klayout module: bare, and
# with a diode joined only through Metal3, it must fail; with the diode
# joined on Metal1 it must pass
ANTENNA_GATE = $(PYTHON_EXE) $(VDEC_ROOT)/tests/cases/antenna_gate.py
ANTENNA_CASE_DIR = $(CASE_REPORT_DIR)/antenna

antenna-strict-cases:
	@rm -rf $(ANTENNA_CASE_DIR)
	@mkdir -p $(ANTENNA_CASE_DIR)
	@for diode in none metal3 metal1; do \
		$(ANTENNA_GATE) --diode $$diode --out $(ANTENNA_CASE_DIR)/$$diode.gds >> $(ANTENNA_CASE_DIR)/gates.log 2>&1 \
			|| { cat $(ANTENNA_CASE_DIR)/gates.log; echo "antenna-strict-cases: could not write the $$diode case"; exit 1; }; \
	done
	@for diode in none metal3; do \
		if $(ANTENNA_STRICT) --gds $(ANTENNA_CASE_DIR)/$$diode.gds --top antenna_gate --out $(ANTENNA_CASE_DIR)/$$diode \
			> $(ANTENNA_CASE_DIR)/$$diode.log 2>&1; then \
			cat $(ANTENNA_CASE_DIR)/$$diode.log; echo "antenna-strict-cases: the gate with diode $$diode passed"; exit 1; fi; \
		grep '^antenna-strict: FAIL Ant.b_Metal2 1, worst ratio 346.8$$' $(ANTENNA_CASE_DIR)/$$diode.log \
			|| { cat $(ANTENNA_CASE_DIR)/$$diode.log; echo "antenna-strict-cases: the $$diode case did not name Ant.b_Metal2"; exit 1; }; \
	done
	@$(ANTENNA_STRICT) --gds $(ANTENNA_CASE_DIR)/metal1.gds --top antenna_gate --out $(ANTENNA_CASE_DIR)/metal1 \
		> $(ANTENNA_CASE_DIR)/metal1.log 2>&1 \
		|| { cat $(ANTENNA_CASE_DIR)/metal1.log; echo "antenna-strict-cases: the gate with a diode on Metal1 failed"; exit 1; }
	@grep '^antenna-strict: PASS' $(ANTENNA_CASE_DIR)/metal1.log \
		|| { echo "antenna-strict-cases: no PASS line for the diode on Metal1"; exit 1; }
	@rm -f $(ANTENNA_CASE_DIR)/*.gds
	@echo "antenna-strict-cases: the bare gate and the diode joined on Metal3 were rejected, the diode on Metal1 passed"
