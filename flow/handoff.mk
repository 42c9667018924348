# views for chip integration
HANDOFF_DIR ?= $(VDEC_ROOT)/build/handoff
HANDOFF_SCRATCH ?= $(VDEC_ROOT)/build/handoff_work
HANDOFF_LOGS = $(HANDOFF_SCRATCH)/logs
HANDOFF_THREADS ?= 2
HANDOFF_TOP_ODB = $(TOP_RESULTS)/6_final.odb
HANDOFF_CORE_ODB = $(CORE_FINAL)/6_final.odb
HANDOFF_TAPS = $(VDEC_ROOT)/signoff/vdec.common.toml
HANDOFF_TOP_MODES = func func_off shift bist
HANDOFF_CORE_MODES = func shift bist
HANDOFF_LIBERTY_MODE ?= func
HANDOFF_RUN = $(OPENROAD) -threads $(HANDOFF_THREADS) -no_init -exit

# libraries of each level and corner
PLATFORM_LIB_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
HANDOFF_CELLS_SLOW = $(PLATFORM_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib
HANDOFF_CELLS_TYP = $(PLATFORM_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib
HANDOFF_CELLS_FAST = $(PLATFORM_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib
HANDOFF_SRAMS_SLOW = $(foreach macro,$(REPORT_SRAMS),$(SRAM_LIB_DIR)/$(macro)_slow_1p08V_125C.lib)
HANDOFF_SRAMS_TYP = $(foreach macro,$(REPORT_SRAMS),$(SRAM_LIB_DIR)/$(macro)_typ_1p20V_25C.lib)
HANDOFF_SRAMS_FAST = $(foreach macro,$(REPORT_SRAMS),$(SRAM_LIB_DIR)/$(macro)_fast_1p32V_m55C.lib)
HANDOFF_CORE_LIBS = HANDOFF_LIBS_SLOW="$(HANDOFF_CELLS_SLOW) $(HANDOFF_SRAMS_SLOW)" \
	HANDOFF_LIBS_TYP="$(HANDOFF_CELLS_TYP) $(HANDOFF_SRAMS_TYP)" \
	HANDOFF_LIBS_FAST="$(HANDOFF_CELLS_FAST) $(HANDOFF_SRAMS_FAST)"
HANDOFF_TOP_LIBS = HANDOFF_LIBS_SLOW="$(HANDOFF_CELLS_SLOW) $(CORE_FINAL)/vdec_core_slow.lib" \
	HANDOFF_LIBS_TYP="$(HANDOFF_CELLS_TYP) $(CORE_FINAL)/vdec_core_typ.lib" \
	HANDOFF_LIBS_FAST="$(HANDOFF_CELLS_FAST) $(CORE_FINAL)/vdec_core_fast.lib"

# Parasitics come from the report step of the ECO script, which extracts
# with the kit's OpenRCX rules and scales the capacitance unit by 1.12 and
# 0.88 for the slow and fast corners. The typical file is the extraction at
# the unit scale, and the slow and fast files given to integration scale its
# capacitances instead, in the standard unit of 1 PF.
HANDOFF_RCX_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
define handoff_extract
@SLOW_LIB_FILES="$(3)" FAST_LIB_FILES="$(4)" PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	ECO_STEP=report ECO_MODE=func ECO_ODB=$(2) ECO_SDC=$(VDEC_ROOT)/constraints/$(1).sdc \
	ECO_SPEF=$(HANDOFF_DIR)/$(1) ECO_FIGURES=$(HANDOFF_SCRATCH)/$(1)_func.txt ECO_RCX_RULES=$(HANDOFF_RCX_RULES) \
	$(HANDOFF_RUN) $(VDEC_ROOT)/flow/scripts/core_eco.tcl > $(HANDOFF_LOGS)/$(1)_spef.log 2>&1 \
	|| { tail -5 $(HANDOFF_LOGS)/$(1)_spef.log; echo "handoff: extraction of $(1) failed"; exit 1; }
@test "$$(grep -c '^\*C_UNIT 1.12 PF$$' $(HANDOFF_DIR)/$(1)_slow.spef)" = 1 \
	|| { echo "handoff: no single *C_UNIT 1.12 PF line in $(1)_slow.spef"; exit 1; }
@sed 's/^\*C_UNIT 1.12 PF$$/*C_UNIT 1 PF/' $(HANDOFF_DIR)/$(1)_slow.spef > $(HANDOFF_DIR)/$(1)_typ.spef
@python3 $(VDEC_ROOT)/scripts/spef_scale.py $(HANDOFF_DIR)/$(1)_typ.spef $(HANDOFF_DIR)/$(1)_slow.spef 1.12
@python3 $(VDEC_ROOT)/scripts/spef_scale.py $(HANDOFF_DIR)/$(1)_typ.spef $(HANDOFF_DIR)/$(1)_fast.spef 0.88
@grep -E '^func (slow|fast) (setup|hold) ' $(HANDOFF_SCRATCH)/$(1)_func.txt | sed 's/^/handoff: $(1) on this extraction: /' \
	|| { echo "handoff: no slack of $(1) in $(HANDOFF_SCRATCH)/$(1)_func.txt"; exit 1; }
@for corner in slow:1.12 typ:1 fast:0.88; do \
	$(call handoff_source,$(1)_$${corner%%:*}.spef,$(2) OpenRCX with the kit's rules$(comma) capacitance x $${corner#*:}); \
done
endef
comma = ,

# the manifest's source of each file
define handoff_source
echo "$(1),$(patsubst $(VDEC_ROOT)/%,%,$(2))" >> $(HANDOFF_SCRATCH)/sources.csv
endef

.PHONY: handoff-views handoff-check handoff-check-cases

# the views of the databases that CORE_FINAL and TOP_RESULTS name
.PHONY: handoff
handoff: handoff-views

handoff-views:
	@rm -rf $(HANDOFF_DIR) $(HANDOFF_LOGS) $(HANDOFF_SCRATCH)/sources.csv
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_LOGS)

# layout
	cp $(TOP_RESULTS)/6_final.gds $(HANDOFF_DIR)/vdec.gds
	@$(call handoff_source,vdec.gds,$(TOP_RESULTS)/6_final.gds with $(CORE_FINAL)/6_final.gds and the SRAMs merged in by the flow)
	HANDOFF_ODB=$(HANDOFF_TOP_ODB) HANDOFF_TAPS=$(HANDOFF_TAPS) HANDOFF_OUT=$(HANDOFF_DIR)/vdec.lef \
		$(HANDOFF_RUN) $(VDEC_ROOT)/flow/scripts/handoff_lef.tcl > $(HANDOFF_LOGS)/vdec_lef.log 2>&1 \
		|| { tail -5 $(HANDOFF_LOGS)/vdec_lef.log; exit 1; }
	@grep '^handoff:' $(HANDOFF_LOGS)/vdec_lef.log
	@$(call handoff_source,vdec.lef,$(HANDOFF_TOP_ODB) write_abstract_lef$(comma) supply pins at the taps of signoff/vdec.common.toml)

# netlists and power intent
	HANDOFF_ODB=$(HANDOFF_TOP_ODB) HANDOFF_OUT=$(HANDOFF_DIR)/vdec \
		$(HANDOFF_RUN) $(VDEC_ROOT)/flow/scripts/handoff_netlist.tcl > $(HANDOFF_LOGS)/vdec_netlist.log 2>&1 \
		|| { tail -5 $(HANDOFF_LOGS)/vdec_netlist.log; exit 1; }
	HANDOFF_ODB=$(HANDOFF_CORE_ODB) HANDOFF_OUT=$(HANDOFF_DIR)/vdec_core \
		$(HANDOFF_RUN) $(VDEC_ROOT)/flow/scripts/handoff_netlist.tcl > $(HANDOFF_LOGS)/vdec_core_netlist.log 2>&1 \
		|| { tail -5 $(HANDOFF_LOGS)/vdec_core_netlist.log; exit 1; }
	@$(call handoff_source,vdec.v,$(HANDOFF_TOP_ODB) write_verilog)
	@$(call handoff_source,vdec_pwr.v,$(HANDOFF_TOP_ODB) write_verilog -include_pwr_gnd)
	@$(call handoff_source,vdec_core.v,$(HANDOFF_CORE_ODB) write_verilog)
	@$(call handoff_source,vdec_core_pwr.v,$(HANDOFF_CORE_ODB) write_verilog -include_pwr_gnd)
	cp $(VDEC_ROOT)/constraints/vdec.upf $(VDEC_ROOT)/constraints/vdec_core.upf $(HANDOFF_DIR)/
	@$(call handoff_source,vdec.upf,constraints/vdec.upf)
	@$(call handoff_source,vdec_core.upf,constraints/vdec_core.upf)

# parasitics
	$(call handoff_extract,vdec_core,$(HANDOFF_CORE_ODB),$(REPORT_SLOW_LIBS),$(REPORT_FAST_LIBS))
	$(call handoff_extract,vdec,$(HANDOFF_TOP_ODB),$(HANDOFF_CELLS_SLOW) $(CORE_FINAL)/vdec_core_slow.lib,$(HANDOFF_CELLS_FAST) $(CORE_FINAL)/vdec_core_fast.lib)

# constraints of each mode
	@for mode in $(HANDOFF_CORE_MODES); do \
		$(HANDOFF_CORE_LIBS) HANDOFF_ODB=$(HANDOFF_CORE_ODB) HANDOFF_SPEF=$(HANDOFF_DIR)/vdec_core \
		HANDOFF_SDC=$(VDEC_ROOT)/constraints/vdec_core.sdc SIGNOFF_MODE=$$mode HANDOFF_OUT=$(HANDOFF_DIR)/vdec_core_$$mode.sdc \
			$(HANDOFF_RUN) $(VDEC_ROOT)/flow/scripts/handoff_sdc.tcl > $(HANDOFF_LOGS)/vdec_core_$$mode.log 2>&1 \
			|| { tail -5 $(HANDOFF_LOGS)/vdec_core_$$mode.log; echo "handoff: vdec_core $$mode failed"; exit 1; }; \
		$(call handoff_source,vdec_core_$$mode.sdc,constraints/vdec_core.sdc in $$mode on $(HANDOFF_CORE_ODB) write_sdc); \
	done
	@for mode in $(HANDOFF_TOP_MODES); do \
		$(HANDOFF_TOP_LIBS) HANDOFF_ODB=$(HANDOFF_TOP_ODB) HANDOFF_SPEF=$(HANDOFF_DIR)/vdec \
		HANDOFF_SDC=$(VDEC_ROOT)/constraints/vdec.sdc SIGNOFF_MODE=$$mode HANDOFF_OUT=$(HANDOFF_DIR)/vdec_$$mode.sdc \
			$(HANDOFF_RUN) $(VDEC_ROOT)/flow/scripts/handoff_sdc.tcl > $(HANDOFF_LOGS)/vdec_$$mode.log 2>&1 \
			|| { tail -5 $(HANDOFF_LOGS)/vdec_$$mode.log; echo "handoff: vdec $$mode failed"; exit 1; }; \
		$(call handoff_source,vdec_$$mode.sdc,constraints/vdec.sdc in $$mode on $(HANDOFF_TOP_ODB) write_sdc); \
	done
	@echo "handoff: constraints of $(HANDOFF_CORE_MODES) (vdec_core) and $(HANDOFF_TOP_MODES) (vdec)"

# timing views, one corner a session
	@for corner in slow typ fast; do \
		case $$corner in \
			slow) cells="$(HANDOFF_CELLS_SLOW)"; srams="$(HANDOFF_SRAMS_SLOW)" ;; \
			typ) cells="$(HANDOFF_CELLS_TYP)"; srams="$(HANDOFF_SRAMS_TYP)" ;; \
			fast) cells="$(HANDOFF_CELLS_FAST)"; srams="$(HANDOFF_SRAMS_FAST)" ;; \
		esac; \
		HANDOFF_LIBS="$$cells $(CORE_FINAL)/vdec_core_$$corner.lib" HANDOFF_CORE_LIB=$(CORE_FINAL)/vdec_core_$$corner.lib \
		HANDOFF_SRAM_LIBS="$$srams" HANDOFF_CORNER=$$corner HANDOFF_MODE=$(HANDOFF_LIBERTY_MODE) \
		HANDOFF_ODB=$(HANDOFF_TOP_ODB) HANDOFF_SPEF=$(HANDOFF_DIR)/vdec_$$corner.spef HANDOFF_SDC=$(VDEC_ROOT)/constraints/vdec.sdc \
		HANDOFF_SCRATCH=$(HANDOFF_SCRATCH) HANDOFF_OUT=$(HANDOFF_DIR)/vdec_$$corner.lib \
			$(HANDOFF_RUN) $(VDEC_ROOT)/flow/scripts/handoff_liberty.tcl > $(HANDOFF_LOGS)/vdec_$$corner.log 2>&1 \
			|| { tail -5 $(HANDOFF_LOGS)/vdec_$$corner.log; echo "handoff: timing view $$corner failed"; exit 1; }; \
		grep '^handoff: ports related' $(HANDOFF_LOGS)/vdec_$$corner.log | sed "s/^handoff:/handoff: $$corner:/"; \
		$(call handoff_source,vdec_$$corner.lib,$(HANDOFF_TOP_ODB) with vdec_$$corner.spef and vdec_core_$$corner.lib write_timing_model in $(HANDOFF_LIBERTY_MODE)); \
	done

# manifest
	@{ echo "# commit $$(git -C $(VDEC_ROOT) rev-parse HEAD)"; \
		changed=$$(git -C $(VDEC_ROOT) status --porcelain | wc -l); \
		if [ $$changed -eq 0 ]; then echo "# tree clean"; \
		else echo "# tree dirty, $$changed paths changed or untracked:"; git -C $(VDEC_ROOT) status --porcelain | sed 's/^/#   /'; fi; \
		echo "file,bytes,sha256,source"; \
		for file in $$(ls $(HANDOFF_DIR)); do \
			source=$$(grep "^$$file," $(HANDOFF_SCRATCH)/sources.csv | cut -d, -f2-); \
			if [ -z "$$source" ]; then echo "handoff: no source recorded for $$file" >&2; exit 1; fi; \
			echo "$$file,$$(stat -c %s $(HANDOFF_DIR)/$$file),$$(sha256sum $(HANDOFF_DIR)/$$file | cut -d' ' -f1),\"$$source\""; \
		done; } > $(HANDOFF_SCRATCH)/manifest.csv
	@test $$(grep -c '' $(HANDOFF_SCRATCH)/sources.csv) -eq $$(ls $(HANDOFF_DIR) | wc -l) \
		|| { echo "handoff: the sources and the files of $(HANDOFF_DIR) differ"; exit 1; }
	@mv $(HANDOFF_SCRATCH)/manifest.csv $(HANDOFF_DIR)/manifest.csv
	@grep -v '^#   ' $(HANDOFF_DIR)/manifest.csv | sed 's/^/handoff: /' | cut -c1-160

# own check
	$(HANDOFF_CHECK) --dir $(HANDOFF_DIR)

# supplies of the LEF and each Liberty, pins that agree across the LEF, the
# three Liberty files and the netlist, and the merged layout
HANDOFF_ALLOW_EMPTY = $(shell sed -n 's/^export GDS_ALLOW_EMPTY *= *//p' $(FLOW_HOME)/platforms/ihp-sg13g2/config.mk)
HANDOFF_CHECK = $(PYTHON_EXE) $(VDEC_ROOT)/scripts/handoff_check.py --taps $(HANDOFF_TAPS) \
	--core-gds $(CORE_FINAL)/6_final.gds --allow-empty '$(HANDOFF_ALLOW_EMPTY)'

handoff-check:
	$(HANDOFF_CHECK) --dir $(HANDOFF_DIR)

# the check must reject each bad copy of the views and name its cause
HANDOFF_CASES = $(HANDOFF_SCRATCH)/cases

handoff-check-cases:
	@rm -rf $(HANDOFF_CASES)
	@$(PYTHON_EXE) $(VDEC_ROOT)/tests/cases/handoff_bad_views.py --views $(HANDOFF_DIR) --out $(HANDOFF_CASES)
	@for case in no_vdd_dec narrow_bus missing_view; do \
		if $(HANDOFF_CHECK) --dir $(HANDOFF_CASES)/$$case > $(HANDOFF_CASES)/$$case.log 2>&1; then \
			echo "handoff-check-cases: handoff-check passed the case $$case"; exit 1; fi; \
	done
	@grep -E '^handoff-check: FAIL vdec_slow.lib: no pg_pin VDD_DEC' $(HANDOFF_CASES)/no_vdd_dec.log \
		|| { echo "handoff-check-cases: the missing VDD_DEC was not named"; exit 1; }
	@grep -E '^handoff-check: FAIL pins: hdr_data width 63 in vdec.lef' $(HANDOFF_CASES)/narrow_bus.log \
		|| { echo "handoff-check-cases: the narrow bus was not named"; exit 1; }
	@grep -E '^handoff-check: FAIL missing view: .*vdec_fast.lib' $(HANDOFF_CASES)/missing_view.log \
		|| { echo "handoff-check-cases: the missing view was not named"; exit 1; }
	@echo "handoff-check-cases: every bad case was rejected"
