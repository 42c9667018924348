# ECO 1 on the routed partition: synthesis of the patched copy, the netlist
# comparison and the placed and routed stage, all under build/eco1
ECO1_STAGE = $(ECO1_DIR)/stage
ECO1_WORK = $(ECO1_STAGE)/work
ECO1_THREADS = 4
ECO1_STRIP = vdec.sv vdec_ahb.sv vdec_regs.sv vdec_cdc.sv vdec_link_state.sv vdec_linkctl.sv vdec_clamp.sv
ECO1_RTL = $(filter-out $(addprefix $(ECO1_SRC)/rtl/,$(ECO1_STRIP)),$(wildcard $(ECO1_SRC)/rtl/*.sv))
ECO1_ORFS = $(MAKE) --no-print-directory -j 1 -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(VDEC_ROOT)/flow/vdec_core/config.mk WORK_HOME=$(ECO1_WORK) \
	FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(ECO1_THREADS)

# synthesis of the patched partition with the frozen settings
ECO1_SYNTH = $(ECO1_WORK)/results/ihp-sg13g2/vdec_core/base/1_2_yosys.v
ECO1_BASE_SYNTH = $(CORE_RESULTS)/1_2_yosys.v

.PHONY: eco1-synth
eco1-synth: eco1-src
	$(ECO1_ORFS) synth VDEC_RTL="$(ECO1_RTL)"
	@echo "eco1-synth: base $$(grep -c '^ *sg13g2_[a-z0-9_]* ' $(ECO1_BASE_SYNTH)) cells, patched $$(grep -c '^ *sg13g2_[a-z0-9_]* ' $(ECO1_SYNTH)) cells"

$(ECO1_SYNTH):
	@echo "eco1: $@ is missing, run make eco1-synth"; exit 1

# The changed registers come from the two syntheses, and the patch from the
# routed database's own netlist: cones of the new synthesis are cut at every
# net whose function the database has, so the horizontal compare, the
# vertical subtractor and the list multiplexers stay as routed and repaired.
ECO1_BASE_FINAL = $(CORE_WORK)/results/ihp-sg13g2/vdec_core/$(CORE_VARIANT)
ECO1_BASE_TOP = $(TOP_WORK)/results/ihp-sg13g2/vdec/base
ECO1_START = $(ECO1_BASE_FINAL)/6_final.odb
ECO1_START_NETLIST = $(ECO1_STAGE)/start/vdec_core.v
ECO1_COMPARE_DIR = $(ECO1_STAGE)/compare
ECO1_CHANGES = $(ECO1_COMPARE_DIR)/changes.json
ECO1_PATCH = $(ECO1_COMPARE_DIR)/patch.tcl
ECO1_COMPARE = python3 $(VDEC_ROOT)/scripts/eco_compare.py --work $(ECO1_COMPARE_DIR)

$(ECO1_START_NETLIST): $(ECO1_START)
	@mkdir -p $(dir $@)
	NETLIST_ODB=$< NETLIST_OUT=$@ $(OPENROAD) -no_init -threads $(ECO1_THREADS) -exit $(VDEC_ROOT)/flow/scripts/write_netlist.tcl \
		> $(dir $@)netlist.log 2>&1 || { tail -5 $(dir $@)netlist.log; exit 1; }

.PHONY: eco1-compare eco1-cases
eco1-compare: $(ECO1_SYNTH) $(ECO1_START_NETLIST)
	@mkdir -p $(ECO1_COMPARE_DIR)
	$(ECO1_COMPARE) compare $(ECO1_BASE_SYNTH) $(ECO1_SYNTH) --out $(ECO1_CHANGES)
	$(ECO1_COMPARE) patch $(ECO1_START_NETLIST) $(ECO1_SYNTH) --changes $(ECO1_CHANGES) \
		--tcl $(ECO1_PATCH) --out $(ECO1_COMPARE_DIR)/patch.json

# Each check must reject its bad case: the comparison finds no change
# between a synthesis and itself, the check rejects the start database,
# which lacks the change, and the slack check rejects a setup miss.
ECO1_CASES = $(ECO1_STAGE)/cases
eco1-cases: $(ECO1_START_NETLIST)
	@test -f $(ECO1_FIGURES)/before_func.txt || { echo "eco1-cases: no figures of the start, run make eco1-before"; exit 1; }
	@mkdir -p $(ECO1_CASES)
	@if $(ECO1_COMPARE) compare $(ECO1_BASE_SYNTH) $(ECO1_BASE_SYNTH) --out $(ECO1_CASES)/same.json \
		> $(ECO1_CASES)/same.log 2>&1; then \
		echo "eco1-cases: a synthesis compared with itself showed a change"; exit 1; fi
	@grep -q 'no register changed' $(ECO1_CASES)/same.log \
		|| { echo "eco1-cases: the comparison failed for another reason"; tail -3 $(ECO1_CASES)/same.log; exit 1; }
	@if $(ECO1_COMPARE) check $(ECO1_START_NETLIST) $(ECO1_SYNTH) $(ECO1_START_NETLIST) --changes $(ECO1_CHANGES) \
		> $(ECO1_CASES)/start.log 2>&1; then \
		echo "eco1-cases: the check passed the start database"; exit 1; fi
	@grep -q 'check: FAIL u_mvp.left_far' $(ECO1_CASES)/start.log \
		|| { echo "eco1-cases: the check failed without naming left_far"; tail -3 $(ECO1_CASES)/start.log; exit 1; }
	@cat $(foreach mode,$(ECO1_MODES),$(ECO1_FIGURES)/before_$(mode).txt) > $(ECO1_CASES)/before_all.txt
	@sed 's/^func slow setup [0-9.]*/func slow setup -0.010/' $(ECO1_CASES)/before_all.txt > $(ECO1_CASES)/missed_all.txt
	@if $(ECO1_SLACK_CHECK) $(ECO1_CASES)/before_all.txt $(ECO1_CASES)/missed_all.txt > $(ECO1_CASES)/slack.log; then \
		echo "eco1-cases: the slack check passed a setup miss"; exit 1; fi
	@grep -q 'func slow setup .*, worse' $(ECO1_CASES)/slack.log \
		|| { echo "eco1-cases: the slack check failed without naming the miss"; exit 1; }
	@echo "eco1-cases: every bad case was rejected"

# The start database and the parasitics that the ECO stage of record
# extracted from it, copied, since sign-off reads the originals
ECO1_VARIANT = eco1
ECO1_RESULTS = $(ECO1_WORK)/results/ihp-sg13g2/vdec_core/$(ECO1_VARIANT)
ECO1_LOGS = $(ECO1_WORK)/logs/ihp-sg13g2/vdec_core/$(ECO1_VARIANT)
ECO1_FIGURES = $(ECO1_STAGE)/figures
ECO1_START_COPY = $(ECO1_STAGE)/start/6_final.odb
ECO1_START_SPEF = $(ECO1_STAGE)/start/start
ECO1_KEPT_ROUND = $(CORE_WORK)/objects/ihp-sg13g2/vdec_core/$(CORE_VARIANT)/rounds/kept.txt
ECO1_SDC = $(VDEC_ROOT)/constraints/vdec_core.sdc
ECO1_MODES = func shift bist

$(ECO1_START_COPY): $(ECO1_START)
	@mkdir -p $(dir $@)
	cp $< $@
	round=$$(cat $(ECO1_KEPT_ROUND)) || exit 1; \
	for corner in slow fast; do \
		cp $(CORE_WORK)/objects/ihp-sg13g2/vdec_core/$$round/eco/after_$$corner.spef $(ECO1_START_SPEF)_$$corner.spef || exit 1; \
	done

ECO1_RUN = $(ECO1_ORFS) FLOW_VARIANT=$(ECO1_VARIANT) run
ECO1_REPORT = $(ECO1_RUN) RUN_SCRIPT=$(VDEC_ROOT)/flow/scripts/core_eco.tcl ECO_STEP=report ECO_SDC=$(ECO1_SDC) \
	ECO_RCX_RULES=$(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
ECO1_PATHS = $(ECO1_RUN) RUN_SCRIPT=$(VDEC_ROOT)/flow/scripts/eco1_paths.tcl PATHS_SDC=$(ECO1_SDC)

# figures of one database (stage name, database, parasitics): worst slack
# and limit misses in every mode, and the paths into left_far and top_far
define eco1_figures
	@mkdir -p $(ECO1_FIGURES)
	@rm -f $(foreach mode,$(ECO1_MODES),$(ECO1_FIGURES)/$(1)_$(mode).txt $(ECO1_FIGURES)/$(1)_paths_$(mode).txt) $(ECO1_FIGURES)/$(1)_paths.txt
	@for mode in $(ECO1_MODES); do \
		$(ECO1_REPORT) ECO_MODE=$$mode ECO_ODB=$(2) ECO_SPEF=$(3) ECO_FIGURES=$(ECO1_FIGURES)/$(1)_$$mode.txt \
			RUN_LOG_NAME_STEM=eco1_$(1)_$$mode > /dev/null \
			|| { echo "eco1: report $(1), $$mode: openroad failed, see $(ECO1_LOGS)/eco1_$(1)_$$mode.log"; exit 1; }; \
		grep -q " hold " $(ECO1_FIGURES)/$(1)_$$mode.txt || { echo "eco1: no figures in $(ECO1_FIGURES)/$(1)_$$mode.txt"; exit 1; }; \
	done
	@for mode in $(ECO1_MODES); do \
		$(ECO1_PATHS) PATHS_MODE=$$mode PATHS_ODB=$(2) PATHS_SPEF=$(3) PATHS_OUT=$(ECO1_FIGURES)/$(1)_paths_$$mode.txt \
			RUN_LOG_NAME_STEM=eco1_$(1)_paths_$$mode > /dev/null \
			|| { echo "eco1: paths $(1), $$mode: openroad failed, see $(ECO1_LOGS)/eco1_$(1)_paths_$$mode.log"; exit 1; }; \
		test -s $(ECO1_FIGURES)/$(1)_paths_$$mode.txt || { echo "eco1: no paths in $(ECO1_FIGURES)/$(1)_paths_$$mode.txt"; exit 1; }; \
	done
	@cat $(foreach mode,$(ECO1_MODES),$(ECO1_FIGURES)/$(1)_paths_$(mode).txt) > $(ECO1_FIGURES)/$(1)_paths.txt
	@sed 's/^/eco1: $(1): /' $(foreach mode,$(ECO1_MODES),$(ECO1_FIGURES)/$(1)_$(mode).txt) $(ECO1_FIGURES)/$(1)_paths.txt
endef

.PHONY: eco1-before
eco1-before: $(ECO1_START_COPY)
	$(call eco1_figures,before,$(ECO1_START_COPY),$(ECO1_START_SPEF))

# The stage: the patch on a copy of the start, new cells legalized with
# every start cell locked, repairs confined to new cells and nets,
# incremental global and detailed routing, fill. It writes 6_1_fill of the
# variant eco1, then its figures, the check against the new synthesis and
# the GDS.
# Slew and capacitance are repaired to 80% of their limits, as in the flow:
# at 90%, result[17]'s output came out at 0.31 pF against its limit of 0.30
# once routed. Setup is repaired 0.2 ns past the requirement.
ECO1_OBJECTS = $(ECO1_WORK)/objects/ihp-sg13g2/vdec_core/$(ECO1_VARIANT)
ECO1_STAGE_LOG = $(ECO1_LOGS)/eco1_stage.log
ECO1_STAGE_RUN = $(ECO1_RUN) RUN_SCRIPT=$(VDEC_ROOT)/flow/scripts/eco1_patch.tcl RUN_LOG_NAME_STEM=eco1_stage \
	ECO1_ODB=$(ECO1_START_COPY) ECO1_SPEF=$(ECO1_START_SPEF) ECO1_PATCH=$(ECO1_PATCH) ECO1_SDC=$(ECO1_SDC) \
	ECO1_WORK_DIR=$(ECO1_OBJECTS) ECO1_FIGURES=$(ECO1_FIGURES)/stage.txt ECO1_DONT_USE=sg13g2_buf_1 \
	ECO1_SLEW_MARGIN=20 ECO1_CAP_MARGIN=20 ECO1_SETUP_MARGIN=0.2 ECO1_HOLD_MARGIN=0.05

.PHONY: eco1-stage eco1-route eco1-after eco1-check eco1-gds
eco1-stage: eco1-route
	@$(MAKE) --no-print-directory -C $(VDEC_ROOT) eco1-after eco1-check eco1-gds

# The ORFS run target pipes the tool through tee, so a failed run is seen
# by its missing outputs.
eco1-route: $(ECO1_START_COPY)
	@test -f $(ECO1_PATCH) || { echo "eco1-route: $(ECO1_PATCH) is missing, run make eco1-compare"; exit 1; }
	@mkdir -p $(ECO1_FIGURES) $(ECO1_OBJECTS)
	@rm -f $(ECO1_OBJECTS)/kept_*.spef $(ECO1_FIGURES)/stage.txt $(ECO1_RESULTS)/6_1_fill.odb $(ECO1_RESULTS)/6_1_fill.sdc
	@$(ECO1_STAGE_RUN) > /dev/null
	@grep -E '^eco1: |FLW-076' $(ECO1_STAGE_LOG)
	@test -f $(ECO1_RESULTS)/6_1_fill.odb \
		|| { echo "eco1-route: FAIL: no database written"; grep -m3 -E '^Error|ERROR' $(ECO1_STAGE_LOG); exit 1; }
	@sed 's/^/eco1-route: /' $(ECO1_FIGURES)/stage.txt
	@grep -qx 'router violations 0' $(ECO1_FIGURES)/stage.txt && grep -qx 'antenna violations 0' $(ECO1_FIGURES)/stage.txt \
		&& grep -qx 'design routed 1' $(ECO1_FIGURES)/stage.txt \
		|| { echo "eco1-route: FAIL: the ECO did not route clean"; exit 1; }

# A slack that was met must stay met and one that was missed may not get
# worse; limit misses may not rise. Lines of five fields are slacks, of
# four limit counts.
ECO1_SLACK_CHECK = awk ' \
	FNR == 1 { file++ } \
	file == 1 { before[$$1 " " $$2 " " $$3] = $$4; next } \
	{ key = $$1 " " $$2 " " $$3; compared++ } \
	!(key in before) { print "eco1-after: no figure before for " key; failed = 1; next } \
	NF == 4 { print "eco1-after: " key " " before[key] " -> " $$4 (($$4 > before[key]) ? ", worse" : ""); if ($$4 > before[key]) failed = 1; next } \
	{ was = before[key] < 0 ? before[key] : 0; now = $$4 < 0 ? $$4 : 0; \
		print "eco1-after: " key " " before[key] " -> " $$4 " ns" (now < was ? ", worse" : ""); if (now < was) failed = 1 } \
	END { if (compared != 30) { print "eco1-after: " compared + 0 " of 30 figures compared"; failed = 1 } exit failed }'

eco1-after:
	@rm -f $(ECO1_FIGURES)/after_slow.spef $(ECO1_FIGURES)/after_fast.spef
	$(call eco1_figures,after,$(ECO1_RESULTS)/6_1_fill.odb,$(ECO1_FIGURES)/after)
	@cat $(foreach mode,$(ECO1_MODES),$(ECO1_FIGURES)/before_$(mode).txt) > $(ECO1_FIGURES)/before_all.txt
	@cat $(foreach mode,$(ECO1_MODES),$(ECO1_FIGURES)/after_$(mode).txt) > $(ECO1_FIGURES)/after_all.txt
	@$(ECO1_SLACK_CHECK) $(ECO1_FIGURES)/before_all.txt $(ECO1_FIGURES)/after_all.txt \
		|| { echo "eco1-after: FAIL: a figure is worse than at the start"; exit 1; }
	@awk 'FNR == 1 { file++ } file == 1 { before[$$1 " " $$2 " " $$3 " " $$4] = $$5; next } \
		{ key = $$1 " " $$2 " " $$3 " " $$4; print "eco1-after: from " key " " before[key] " -> " $$5 ($$5 == "none" ? "" : " ns"); \
			if ($$5 != "none" && $$5 < 0) failed = 1 } END { exit failed }' \
		$(ECO1_FIGURES)/before_paths.txt $(ECO1_FIGURES)/after_paths.txt \
		|| { echo "eco1-after: FAIL: a path from a start point misses"; exit 1; }

# the routed netlist against the new synthesis at the changed registers,
# and against the start everywhere else
ECO1_AFTER_NETLIST = $(ECO1_STAGE)/after/vdec_core.v
eco1-check:
	@mkdir -p $(dir $(ECO1_AFTER_NETLIST))
	NETLIST_ODB=$(ECO1_RESULTS)/6_1_fill.odb NETLIST_OUT=$(ECO1_AFTER_NETLIST) \
		$(OPENROAD) -no_init -threads $(ECO1_THREADS) -exit $(VDEC_ROOT)/flow/scripts/write_netlist.tcl \
		> $(dir $(ECO1_AFTER_NETLIST))netlist.log 2>&1 || { tail -5 $(dir $(ECO1_AFTER_NETLIST))netlist.log; exit 1; }
	$(ECO1_COMPARE) check $(ECO1_AFTER_NETLIST) $(ECO1_SYNTH) $(ECO1_START_NETLIST) --changes $(ECO1_CHANGES)

# final report and GDS of the variant, as core-eco-gds makes them
eco1-gds:
	@rm -f $(ECO1_RESULTS)/6_final.odb $(ECO1_RESULTS)/6_final.gds
	$(ECO1_ORFS) FLOW_VARIANT=$(ECO1_VARIANT) do-6_report do-gds
	@test -f $(ECO1_RESULTS)/6_final.odb && test -f $(ECO1_RESULTS)/6_final.gds \
		|| { echo "eco1-gds: FAIL: 6_final.odb or 6_final.gds missing in $(ECO1_RESULTS)"; exit 1; }

# The partition's views of the ECO, one corner a session, from its final
# database, with the variant's own view constraints and clock insertion
.PHONY: eco1-views
eco1-views:
	@test -f $(ECO1_RESULTS)/6_final.odb || { echo "eco1-views: no final database, run make eco1-stage"; exit 1; }
	$(MAKE) --no-print-directory -f $(VDEC_ROOT)/flow/flow.mk core-abstract CORE_WORK=$(ECO1_WORK) CORE_VARIANT=$(ECO1_VARIANT) \
		NUM_CORES=$(ECO1_THREADS)
	@for view in vdec_core.lef vdec_core_slow.lib vdec_core_typ.lib vdec_core_fast.lib; do \
		test -s $(ECO1_RESULTS)/$$view || { echo "eco1-views: FAIL: $$view was not written"; exit 1; }; \
	done

# The top's layout stays as it is. Its ECO variant is T18's database with
# u_core on a master read from the ECO partition's abstract, reported and
# streamed with the ECO partition's views and GDS. The partition's pins and
# obstructions are unchanged, so its abstract must equal the base's byte for
# byte.
ECO1_TOP_WORK = $(ECO1_DIR)/top/work
ECO1_TOP_RESULTS = $(ECO1_TOP_WORK)/results/ihp-sg13g2/vdec/$(ECO1_VARIANT)
ECO1_TOP_LOGS = $(ECO1_TOP_WORK)/logs/ihp-sg13g2/vdec/$(ECO1_VARIANT)
ECO1_TOP_START = $(ECO1_BASE_TOP)/6_1_fill.odb
ECO1_TOP_LEF = $(ECO1_TOP_WORK)/objects/ihp-sg13g2/vdec/$(ECO1_VARIANT)/vdec_core_$(ECO1_VARIANT).lef
ECO1_TOP_ORFS = $(MAKE) --no-print-directory -j 1 -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(VDEC_ROOT)/flow/vdec/config.mk WORK_HOME=$(ECO1_TOP_WORK) \
	FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(ECO1_THREADS) CORE_RESULTS=$(ECO1_RESULTS) FLOW_VARIANT=$(ECO1_VARIANT)

.PHONY: eco1-top
eco1-top:
	@test -f $(ECO1_TOP_START) || { echo "eco1-top: $(ECO1_TOP_START) is missing, run make top-finish"; exit 1; }
	@cmp -s $(ECO1_BASE_FINAL)/vdec_core.lef $(ECO1_RESULTS)/vdec_core.lef \
		|| { echo "eco1-top: FAIL: the ECO partition's abstract differs from the base's"; exit 1; }
	@rm -rf $(ECO1_TOP_RESULTS) $(ECO1_TOP_LOGS) $(dir $(ECO1_TOP_LEF))
	@mkdir -p $(ECO1_TOP_RESULTS) $(ECO1_TOP_LOGS) $(dir $(ECO1_TOP_LEF))
	cp $(ECO1_RESULTS)/vdec_core.lef $(ECO1_TOP_LEF)
	ECO1_TOP_IN=$(ECO1_TOP_START) ECO1_TOP_LEF=$(ECO1_TOP_LEF) ECO1_TOP_OUT=$(ECO1_TOP_RESULTS)/6_1_fill.odb \
		$(OPENROAD) -no_init -exit $(VDEC_ROOT)/flow/scripts/eco1_top.tcl > $(ECO1_TOP_LOGS)/6_0_eco1_top.log 2>&1 \
		|| { tail -5 $(ECO1_TOP_LOGS)/6_0_eco1_top.log; exit 1; }
	@grep '^eco1-top' $(ECO1_TOP_LOGS)/6_0_eco1_top.log
	@if grep -E '^\[(WARNING|ERROR)' $(ECO1_TOP_LOGS)/6_0_eco1_top.log; then \
		echo "eco1-top: FAIL: warnings above"; exit 1; fi
	cp $(ECO1_BASE_TOP)/6_1_fill.sdc $(ECO1_TOP_RESULTS)/6_1_fill.sdc
	$(ECO1_TOP_ORFS) do-6_report do-gds
	@test -f $(ECO1_TOP_RESULTS)/6_final.odb && test -f $(ECO1_TOP_RESULTS)/6_final.gds \
		|| { echo "eco1-top: FAIL: 6_final.odb or 6_final.gds missing in $(ECO1_TOP_RESULTS)"; exit 1; }

# Release 1.0.1's final databases, as sha256 sums of their DEF, netlist and
# abstract. release-manifest wrote runs/release_1_0_1.sha256 from R15 and
# T18; release-match compares a rebuild with it.
RELEASE_MANIFEST = runs/release_1_0_1.sha256
RELEASE_FILES = $(addprefix build/vdec_core/results/ihp-sg13g2/vdec_core/eco/,6_final.def 6_final.v vdec_core.lef) \
	$(addprefix build/vdec/results/ihp-sg13g2/vdec/base/,6_final.def 6_final.v)

.PHONY: release-manifest release-match release-match-cases
release-manifest:
	@{ echo "# release 1.0.1's final databases, written by make release-manifest"; \
		cd $(VDEC_ROOT) && sha256sum $(RELEASE_FILES); } > $(VDEC_ROOT)/$(RELEASE_MANIFEST)
	@cat $(VDEC_ROOT)/$(RELEASE_MANIFEST)

release-match:
	@cd $(VDEC_ROOT) && test $$(grep -vc '^#' $(RELEASE_MANIFEST)) = $(words $(RELEASE_FILES)) \
		|| { echo "release-match: FAIL: $(RELEASE_MANIFEST) does not list $(words $(RELEASE_FILES)) files"; exit 1; }
	@cd $(VDEC_ROOT) && grep -v '^#' $(RELEASE_MANIFEST) | sha256sum --check --strict \
		|| { echo "release-match: FAIL: the rebuilt databases differ from release 1.0.1's"; exit 1; }
	@echo "release-match: the $(words $(RELEASE_FILES)) files equal release 1.0.1's"

# a manifest with one sum changed must fail
release-match-cases:
	@mkdir -p $(ECO1_DIR)/cases
	@sed '2{s/^0/1/;t;s/^./0/}' $(VDEC_ROOT)/$(RELEASE_MANIFEST) > $(ECO1_DIR)/cases/release_changed.sha256
	@if $(MAKE) --no-print-directory release-match RELEASE_MANIFEST=$(ECO1_DIR)/cases/release_changed.sha256 \
		> $(ECO1_DIR)/cases/release_changed.log 2>&1; then \
		echo "release-match-cases: a changed sum passed"; exit 1; fi
	@grep -q 'FAILED' $(ECO1_DIR)/cases/release_changed.log \
		|| { echo "release-match-cases: the check failed without naming the file"; cat $(ECO1_DIR)/cases/release_changed.log; exit 1; }
	@echo "release-match-cases: the changed sum was caught"

# make signoff: release 1.0.1's top, rebuilt beside the ECO's partition
# stage, then the ECO's levels
.PHONY: eco1-base-top eco1-partition eco1-signoff-levels
eco1-base-top:
	$(MAKE) --no-print-directory -j 1 core-abstract
	$(MAKE) --no-print-directory -j 1 top-finish
	$(MAKE) --no-print-directory release-match

eco1-partition:
	$(MAKE) --no-print-directory eco1-synth
	$(MAKE) --no-print-directory eco1-compare
	$(MAKE) --no-print-directory eco1-before
	$(MAKE) --no-print-directory eco1-stage
	$(MAKE) --no-print-directory eco1-cases

# the project's checks read the ECO's databases and the patched model
ECO1_CHECK_VARS = CORE_FINAL=$(ECO1_RESULTS) TOP_RESULTS=$(ECO1_TOP_RESULTS) \
	NETLIST_DIR=$(ECO1_DIR)/netlist REPORT_DIR=$(ECO1_DIR)/reports SCAN_DIR=$(ECO1_DIR)/scan \
	ISOLATION_DIR=$(ECO1_DIR)/isolation BIST_DIR=$(ECO1_DIR)/bist ISOLATION_MODEL=$(ECO1_SRC)/model/vdec_model_pkg.sv

# the checks alone, on databases already built
.PHONY: eco1-checks
eco1-checks:
	$(MAKE) --no-print-directory signoff-shared $(ECO1_CHECK_VARS)
	$(MAKE) --no-print-directory -k -j 4 $(SIGNOFF_TOP_STEPS) $(ECO1_CHECK_VARS)

eco1-signoff-levels:
	$(MAKE) --no-print-directory signoff-levels SIGNOFF_STEP_DIR=$(ECO1_DIR)/steps \
		CORE_SIGNOFF=vdec_core_eco1 TOP_SIGNOFF=vdec_eco1 CORE_SIGNOFF_NAME=vdec_core-eco1 TOP_SIGNOFF_NAME=vdec-eco1 \
		TOP_CHAIN="eco1-views eco1-top" $(ECO1_CHECK_VARS)

# hand-off views of ECO 1, and of release 1.0.1 in a folder of their own
.PHONY: handoff handoff-base
handoff:
	$(MAKE) --no-print-directory handoff-views CORE_FINAL=$(ECO1_RESULTS) TOP_RESULTS=$(ECO1_TOP_RESULTS)

handoff-base:
	$(MAKE) --no-print-directory handoff-views HANDOFF_DIR=$(VDEC_ROOT)/build/handoff-1.0.1 \
		HANDOFF_SCRATCH=$(VDEC_ROOT)/build/handoff-1.0.1_work

# the ECO partition's routed layout, as make images draws R15's
.PHONY: eco1-images
eco1-images:
	@mkdir -p $(IMAGE_DIR)
	$(OPENROAD) -python -exit $(VDEC_ROOT)/scripts/layout_png.py --odb $(ECO1_RESULTS)/6_final.odb --out $(IMAGE_DIR)/vdec_core_eco1_route.png
