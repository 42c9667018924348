export DESIGN_NAME = vdec_core
export DESIGN_NICKNAME = vdec_core
export PLATFORM = ihp-sg13g2

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_SCRIPTS = $(PROJECT_ROOT)/flow/scripts
PDK_ROOT ?= /opt/pdk
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

# sources and constraints
VDEC_RTL ?= $(filter-out $(addprefix $(PROJECT_ROOT)/rtl/,vdec.sv vdec_ahb.sv vdec_regs.sv vdec_cdc.sv vdec_link_state.sv vdec_linkctl.sv vdec_clamp.sv),$(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export VERILOG_FILES = $(VDEC_RTL)
export SDC_FILE = $(PROJECT_ROOT)/constraints/vdec_core.sdc
export FLOW_SDC = $(SDC_FILE)
export SIGNOFF_MODE ?= flow

# libraries: the slow corner maps the logic, both corners repair it
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# one kind of flop, whose scan twin is sg13g2_sdfrbpq_1
export DONT_USE_CELLS = sg13g2_dfrbp_1 sg13g2_dfrbpq_2 sg13g2_sdfbbp_1

# synthesis
export SYNTH_HDL_FRONTEND = slang
# every module keeps its name in the cells; OpenROAD reads the netlist flat,
# since the scan scripts rewire flat nets
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export OPENROAD_HIERARCHICAL = 0
# The platform's area script is the one that maps for delay here: it maps
# against the clock period (map -B) and then buffers and sizes the mapped
# cells, while the speed script maps to six-input cuts without the period.
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7142

# floorplan
export DIE_AREA = 0 0 2757.12 1220.94
export CORE_AREA = 9.60 7.56 2747.52 1213.38
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(FLOW_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_settings.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/core_pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/core_macros.tcl
export BAND1_HEIGHT = 236
export BAND2_HEIGHT = 176
export ROWS45_CHANNEL = 160
export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL = $(FLOW_SCRIPTS)/core_keepouts.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/core_pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/core_pdn_cleanup.tcl

# placement
export PLACE_DENSITY_LB_ADDON = 0.2
# timing-driven placement weights the nets of the worst paths, with the
# wire capacitance of the sign-off extraction
export GPL_TIMING_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/wire_rc.tcl
export GPL_ROUTABILITY_DRIVEN = 1
export IO_PLACER_V = Metal2 Metal4
export IO_PLACER_H = Metal3
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/wire_rc.tcl
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl
# input buffers at their pins and a buffer at each SRAM on a net that
# crosses a band, as the ECO had added them to R4
export PLACE_PORT_BUFFERS = 1
export PORT_BUFFER_REACH = 30
export PLACE_SRAM_INPUT_BUFFERS = 1
export SRAM_INPUT_BUFFER = sg13g2_buf_4
export SRAM_INPUT_REACH = 300
export SCAN_CHAINS = 8
export TNS_END_PERCENT = 100
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/supplies.tcl

# Slew and capacitance are repaired to 80% of their limits at placement and
# at global route, because routed wires came out longer than either
# estimate: R4 left 45 slew and 71 capacitance misses after routing.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# clock tree: leaves of eight for the kit's fanout limit, repeaters every
# 200 um on the trunk; no non-default rule, since global routing would
# otherwise take the rules off one net at a time in the crowded bands
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
	-distance_between_buffers 200 -apply_ndr none
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_setup.tcl
# a tree for each band between the macro rows, fed down the aligned channel
export CLOCK_BANDS = 1
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCK_SINK_REACH = 100
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
# Repairs after the tree aim 0.1 ns past setup and 0.05 ns past hold, and
# the hold repair keeps setup at that margin: routed wire took 0.05 to 2 ns
# from R4's slack, and hold repaired to 0.03 ns left nothing at sign-off.
export SETUP_SLACK_MARGIN = 0.1
export HOLD_SLACK_MARGIN = 0.05

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_repair.tcl
# antennas are repaired after the detailed route, since the repair's own
# reroute at global route lost the route on a crowded partition (Q5e)
export SKIP_ANTENNA_REPAIR = 1
# limit misses after the design repair at global route, as in the ECO
export LIMIT_BUFFER = sg13g2_buf_4
export LIMIT_MARGIN = 0.05
export LIMIT_FANOUT = 8
export LIMIT_DELAY_LOAD = 100
export LIMIT_DELAY_SLACK = 0.1
export LIMIT_DONT_USE = sg13g2_buf_1
export POST_FILLCELL_TCL = $(FLOW_SCRIPTS)/supplies.tcl

# final
export PWR_NETS_VOLTAGES = VDD_DEC 1.2
export GND_NETS_VOLTAGES = VSS 0.0
