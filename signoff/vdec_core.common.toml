# the kit's extra rules stay out over 10,000 cells, as at a release
[decks]
extra_rules = false

[timing]
# the static configuration crossing is bounded to one clk period
max_delay_ns = 7.142

[[mode]]
name = "func"
sdc = ["constraints/vdec_core.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vdec_core.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/vdec_core.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# the configuration comes from registers of the strip on hclk, which software
# writes only while the partition is idle; each bit is bounded to one clk
# period by set_max_delay and held by the registers that read it
[[crossing]]
scheme = "static"
from = ["cfg_width", "cfg_height", "cfg_parity", "cfg_dist", "cfg_ref_parity", "cfg_alpha_offset", "cfg_beta_offset", "cfg_filter_off"]
reason = "quasi-static configuration, written only while the partition is idle, bounded by set_max_delay of one clk period"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the flow after global placement; the RTL ties scan_out to 0"

# pin budgets of the partition: the top's port budgets plus the strip's share
# (0.7 ns in, 0.9 ns out for its port buffer, wiring and clamp gate)
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.7]
output_ns = [0.0, 10.9]

[[timing.port]]
name = ["scan_*", "test_mode", "mbist_*"]
modes = ["func", "bist"]
input_ns = [0.0, 2.486]
output_ns = [0.0, 2.686]

[[timing.port]]
name = ["hdr_*"]
modes = ["func", "bist"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.8]

[[timing.port]]
name = ["tile_*"]
modes = ["func", "bist"]
input_ns = [0.0, 4.6]
output_ns = [0.0, 4.8]

[[timing.port]]
name = ["req_*"]
modes = ["func", "bist"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["pix_*"]
modes = ["func", "bist"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.8]

[[timing.port]]
name = ["rst_n"]
modes = ["func", "bist"]
input_ns = [0.0, 2.2]

[[timing.port]]
name = ["cfg_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.7]

[[timing.port]]
name = ["sts_*"]
modes = ["func", "bist"]
output_ns = [0.0, 3.571]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 20.0
