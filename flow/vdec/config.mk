export DESIGN_NAME = vdec
export DESIGN_NICKNAME = vdec
export PLATFORM = ihp-sg13g2

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_SCRIPTS = $(PROJECT_ROOT)/flow/scripts
CORE_RESULTS ?= $(PROJECT_ROOT)/build/vdec_core/results/ihp-sg13g2/vdec_core/base

# sources and constraints: the strip's rtl, with u_core from its abstract
VDEC_TOP_RTL ?= $(addprefix $(PROJECT_ROOT)/rtl/,vdec.sv vdec_ahb.sv vdec_regs.sv vdec_cdc.sv vdec_link_state.sv vdec_linkctl.sv vdec_clamp.sv vdec_sync.sv)
export VERILOG_FILES = $(VDEC_TOP_RTL)
export SDC_FILE = $(PROJECT_ROOT)/constraints/vdec.sdc
export FLOW_SDC = $(SDC_FILE)
export SIGNOFF_MODE ?= flow

# libraries: the partition's views, written one corner a session
export ADDITIONAL_LEFS = $(CORE_RESULTS)/vdec_core.lef
export ADDITIONAL_SLOW_LIBS = $(CORE_RESULTS)/vdec_core_slow.lib
export ADDITIONAL_FAST_LIBS = $(CORE_RESULTS)/vdec_core_fast.lib
export ADDITIONAL_TYP_LIBS = $(CORE_RESULTS)/vdec_core_typ.lib
export ADDITIONAL_GDS = $(CORE_RESULTS)/6_final.gds
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# one kind of flop, whose scan twin is sg13g2_sdfrbpq_1; no buf_1, which
# the repairs put on the strip's millimetre-long link wires
export DONT_USE_CELLS = sg13g2_dfrbp_1 sg13g2_dfrbpq_2 sg13g2_sdfbbp_1 sg13g2_buf_1

# synthesis
export SYNTH_HDL_FRONTEND = slang
# every module keeps its name in the cells; OpenROAD reads the netlist flat,
# since the scan scripts rewire flat nets
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export OPENROAD_HIERARCHICAL = 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7142

# floorplan: 2:1, with u_core below the strip; place_macro snaps u_core to
# the row grid, so the core starts on it
export DIE_AREA = 0 0 2797.44 1398.60
export CORE_AREA = 20.16 18.90 2777.28 1379.70
export STRIP_ROWS = 34
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(FLOW_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/top_pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_macros.tcl
export MACRO_PLACE_HALO = 0 0
export TAPCELL_TCL = $(FLOW_SCRIPTS)/top_keepouts.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/top_pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/top_pdn_joins.tcl

# placement
export PLACE_DENSITY_LB_ADDON = 0.2
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export IO_PLACER_V = Metal2 Metal4
export IO_PLACER_H = Metal3 Metal5
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAINS = 2
export SCAN_FIRST_CHAIN = 8
export SCAN_CLOCKS = clk hclk
export TNS_END_PERCENT = 100
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/wire_rc.tcl
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl
# Capacitance and slew are repaired to 80% of their limits, as in the
# partition: on T24 the routed wire from u_linkctl/hdr_drop to the clamps,
# 1 mm west, loaded its flop with 304 fF against 300 at sign-off's slow
# corner, where the flow's estimate had passed it.
export CAP_MARGIN = 20
export SLEW_MARGIN = 20
# input buffers move to their pins before the setup repair, as in the
# partition's ECO: tile_valid reached its buffer through 0.13 pF
export PLACE_PORT_BUFFERS = 1
export PORT_BUFFER_REACH = 30
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/supplies.tcl

# clock tree: as in the partition; the partition's clock pin is a sink with
# the insertion delay of its view, which the builder balances against the
# strip's registers, so the pin is fed ahead of them by that delay
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
	-distance_between_buffers 200 -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
# the partition's mean clock insertion, which core-abstract measures
export PARTITION_CLOCK_LEAD = 1
export CORE_CLOCK_INSERTION = $(shell cat $(CORE_RESULTS)/vdec_core_clock.txt 2>/dev/null)
export CLOCK_SINK_REACH = 100
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
# post_cts.tcl puts an antenna diode beside each input of the partition and
# beside each gate that the partition drives (block_diodes.tcl)
export BLOCK_DIODE_DRIVERS = vdec_core
export HOLD_SLACK_MARGIN = 0.03

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/wire_rc.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/supplies.tcl
export POST_FILLCELL_TCL = $(FLOW_SCRIPTS)/supplies.tcl

# final
export PWR_NETS_VOLTAGES = VDD 1.2 VDD_DEC 1.2
export GND_NETS_VOLTAGES = VSS 0.0
