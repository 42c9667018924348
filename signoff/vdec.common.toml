[timing]
# clk-hclk crossings are bounded to one decoder clock period
max_delay_ns = 7.142

[[mode]]
name = "func"
sdc = ["constraints/vdec.sdc"]

[[mode]]
name = "func_off"
sdc = ["constraints/vdec.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vdec.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/vdec.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the flow after global placement; the RTL ties scan_out to 0"

# hresetn is released by the fabric on an hclk edge and timed for recovery and
# removal like an AHB-Lite input
[[timing.port]]
name = ["hresetn"]
modes = ["func", "func_off", "bist"]
input_ns = [0.0, 5.0]

# power at the chip's supply taps, each on a TopMetal2 strap of its own net
# (top_pdn.tcl): the south taps on the lowest VDD_DEC and VSS straps over the
# partition, the strip's taps on the VSS and VDD straps nearest the strip's
# middle, each tap at the middle of an equal share of the core's width
[power]
sources.VDD_DEC = [["TopMetal2", 249.92, 28.98], ["TopMetal2", 709.44, 28.98], ["TopMetal2", 1168.96, 28.98], ["TopMetal2", 1628.48, 28.98], ["TopMetal2", 2088.00, 28.98], ["TopMetal2", 2547.52, 28.98]]
sources.VDD = [["TopMetal2", 364.80, 1339.38], ["TopMetal2", 1054.08, 1339.38], ["TopMetal2", 1743.36, 1339.38], ["TopMetal2", 2432.64, 1339.38]]
sources.VSS = [["TopMetal2", 479.68, 49.14], ["TopMetal2", 1398.72, 49.14], ["TopMetal2", 2317.76, 49.14], ["TopMetal2", 479.68, 1319.22], ["TopMetal2", 1398.72, 1319.22], ["TopMetal2", 2317.76, 1319.22]]

# ahb-lite slave
[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "every transfer completes with no wait state and an OKAY response, as the register map states"

[[allow]]
what = "unread_input"
names = ["ahb_hsize"]
reason = "only word accesses are decoded and the transfer size is not checked, as the register map states"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY, and both kinds of transfer are handled alike"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register has a writable field above bit 23"

# decoder reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_linkctl.u_reset_sync.stage"]
modes = ["func", "func_off"]
reason = "rst_n asserts at once and is released through the two-stage synchronizer in vdec_linkctl, whose output resets the strip's clk registers and, through the link control, the core"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_linkctl.u_reset_sync.stage"]
modes = ["bist"]
reason = "test_mode is held low during the memory test, so rst_n still reaches the clk registers only through the reset synchronizer"

# each side's reset into the other side of the count handshake
[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_cdc.u_fabric_reset_sync.stage"]
modes = ["func", "func_off", "bist"]
reason = "hresetn also clears the clk half of the vector-loop count handshake; it asserts at once and is released on clk through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_cdc.u_decoder_reset_sync.stage"]
modes = ["func", "func_off", "bist"]
reason = "rst_n also clears the hclk half of the vector-loop count handshake; it asserts at once and is released on hclk through a two-stage synchronizer"

# the same two synchronizers in shift, where test_mode is timed, not held
[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_cdc.u_fabric_reset_sync.stage"]
modes = ["shift"]
reason = "in test mode the synchronizer's reset mux takes clk_reset_n (rst_n), so hresetn reaches it only on the mission input of that mux; make scan-shift shifts every clk chain with hresetn asserted"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_cdc.u_decoder_reset_sync.stage"]
modes = ["shift"]
reason = "rst_n clears the hclk half of the vector-loop count handshake in every mode; it asserts at once and is released on hclk through a two-stage synchronizer, whose output test mode bypasses with hresetn"

# software reset and isolation into clk
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ctrl_core_reset"]
to = ["u_cdc.u_core_run_sync.stage"]
reason = "CORE_RESET is a register level on hclk, taken into clk by a two-stage synchronizer whose reset state holds the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ctrl_isolate"]
to = ["u_cdc.u_clamp_open_sync.stage"]
reason = "ISOLATE is a register level on hclk, taken into clk by a two-stage synchronizer whose reset state keeps the clamps on"

# status levels into hclk
[[crossing]]
scheme = "synchroniser"
from = ["u_core.sts_idle", "u_cdc.u_clamp_open_sync.stage[1]"]
to = ["u_cdc.u_idle_sync.stage"]
gated_by = ["u_cdc.u_clamp_open_sync.stage[1]"]
reason = "the idle level passes its clamp gate into a two-stage synchronizer on hclk; the power sequence moves the clamp enable only while CORE_RESET holds the core, whose outputs are then 0, so the gate output stays still"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.mbist_done", "u_cdc.u_clamp_open_sync.stage[1]"]
to = ["u_cdc.u_bist_done_sync.stage"]
gated_by = ["u_cdc.u_clamp_open_sync.stage[1]"]
reason = "the BIST done level passes its clamp gate into a two-stage synchronizer on hclk; the power sequence moves the clamp enable only while CORE_RESET holds the core, whose outputs are then 0, so the gate output stays still"

[[crossing]]
scheme = "synchroniser"
from = ["u_linkctl.core_released"]
to = ["u_cdc.u_core_reset_sync.stage"]
reason = "the core reset state is a register level on clk, read in STATUS through a two-stage synchronizer on hclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.clamp_state"]
to = ["u_cdc.u_clamped_sync.stage"]
reason = "the clamp state is a register level on clk, read in STATUS through a two-stage synchronizer on hclk"

# field done
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.field_request"]
to = ["u_cdc.u_field_request_sync.stage"]
reason = "a field-done request is held on clk until its acknowledge returns, and reaches hclk through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.field_request_last"]
to = ["u_cdc.u_field_ack_sync.stage"]
reason = "the acknowledge of the field-done request is a register level on hclk, returned to clk through a two-stage synchronizer"

# vector-loop count
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.latency_toggle"]
to = ["u_cdc.u_latency_toggle_sync.stage"]
reason = "a new count is announced by a toggle on clk, which reaches hclk through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.latency_toggle_last"]
to = ["u_cdc.u_latency_ack_sync.stage"]
reason = "the acknowledge of the count toggle is a register level on hclk, returned to clk through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.latency_hold"]
to = ["u_cdc.mv_latency"]
reason = "the count is held on clk from its toggle until the acknowledge returns, and hclk loads it only on an edge of the synchronized toggle"

# bist result
[[crossing]]
scheme = "qualified"
from = ["u_core.mbist_fail", "u_cdc.u_clamp_open_sync.stage[1]"]
to = ["u_cdc.bist_fail_hold"]
reason = "the fail flag passes its clamp gate and is loaded on hclk when the synchronized BIST done rises; the core holds it steady while done is high, and mbist_en holds the clamps open during the test"

# configuration
[[crossing]]
scheme = "static"
from = ["u_regs.cfg_width", "u_regs.cfg_height", "u_regs.cfg_parity", "u_regs.cfg_dist", "u_regs.cfg_ref_parity", "u_regs.cfg_alpha_offset", "u_regs.cfg_beta_offset", "u_regs.cfg_filter_off"]
to = ["u_core.cfg_*"]
reason = "quasi-static configuration, written only while no macroblock is in the pipeline (between fields, or FILTER in a pause within a field), bounded by set_max_delay of one clk period"

# mbist_en is timed on clk in shift, and reaches the status synchronizers on
# hclk only through the clamp enable
[[crossing]]
scheme = "static"
from = ["mbist_en"]
to = ["u_cdc.u_idle_sync.stage", "u_cdc.u_bist_done_sync.stage", "u_cdc.bist_fail_hold"]
modes = ["shift"]
reason = "mbist_en is held low through scan test, and test_mode holds the clamps open"
