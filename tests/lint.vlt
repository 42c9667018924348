`verilator_config

// the kit's cell and memory models are not the project's code
lint_off -file "*/sg13g2_stdcell/verilog/*"
lint_off -file "*/sg13g2_sram/verilog/*"

// each word of the residual queue has its own gated clock and a single writer
lint_off -rule MULTIDRIVEN -file "*rtl/vdec_interp.sv" -match "*queue*"
