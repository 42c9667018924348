module vdec_bist_test_mode_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [7:0]  WORD_ADDR = 8'h5a;
  localparam logic [63:0] WORD_DATA = 64'h0123_4567_89ab_cdef;
  localparam int          WIDTH [14] = '{64, 64, 64, 64, 64, 64, 64, 64, 64, 64, 64, 32, 32, 48};

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [9:0]   scan_out;

  vdec dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hdr_valid     (1'b0),
    .hdr_last      (1'b0),
    .hdr_data      (64'd0),
    .hdr_ready     (),
    .tile_valid    (1'b0),
    .tile_last     (1'b0),
    .tile_data     (128'd0),
    .tile_ready    (),
    .req_valid     (),
    .req_data      (),
    .req_ready     (1'b0),
    .pix_valid     (),
    .pix_last      (),
    .pix_data      (),
    .pix_ready     (1'b0),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .ahb_hrdata    (),
    .irq           (),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (10'd0),
    .scan_out      (scan_out),
    .mbist_en      (1'b0),
    .mbist_done    (),
    .mbist_fail    ()
  );

  always #3.571 clk = ~clk;
  always #5.0 hclk = ~hclk;

  `include "bist_taps.vh"

  int errors = 0;
  int cycle = 0;
  int high [14];

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(string message);
    errors++;
    $display("sram-test-mode: ERROR %s", message);
  endfunction

  // the word of each macro, written and read past its ports
  function automatic void put_word(int index, logic [63:0] data);
    case (index)
      0: dut.u_core.u_tmgr.u_tb0.g_256x64.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[WORD_ADDR] = 64'(data);
      1: dut.u_core.u_tmgr.u_tb1.g_256x64.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[WORD_ADDR] = 64'(data);
      2: dut.u_core.u_tmgr.u_tb2.g_256x64.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[WORD_ADDR] = 64'(data);
      3: dut.u_core.u_tmgr.u_tb3.g_256x64.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[WORD_ADDR] = 64'(data);
      4: dut.u_core.u_dbf.u_ur0.g_256x64.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[WORD_ADDR] = 64'(data);
      5: dut.u_core.u_dbf.u_ur1.g_256x64.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[WORD_ADDR] = 64'(data);
      6: dut.u_core.u_dbf.u_ur2.g_256x64.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[WORD_ADDR] = 64'(data);
      7: dut.u_core.u_dbf.u_ur3.g_256x64.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[WORD_ADDR] = 64'(data);
      8: dut.u_core.u_dbf.u_ur4.g_256x64.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[WORD_ADDR] = 64'(data);
      9: dut.u_core.u_mvp.u_nv0.g_256x64.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[WORD_ADDR] = 64'(data);
      10: dut.u_core.u_mvp.u_nv1.g_256x64.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[WORD_ADDR] = 64'(data);
      11: dut.u_core.u_uf0.g_256x32.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[WORD_ADDR] = 32'(data);
      12: dut.u_core.u_uf1.g_256x32.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[WORD_ADDR] = 32'(data);
      13: dut.u_core.u_interp.u_res.g_256x48.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[WORD_ADDR] = 48'(data);
      default: ;
    endcase
  endfunction

  function automatic logic [63:0] get_word(int index);
    case (index)
      0: return 64'(dut.u_core.u_tmgr.u_tb0.g_256x64.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[WORD_ADDR]);
      1: return 64'(dut.u_core.u_tmgr.u_tb1.g_256x64.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[WORD_ADDR]);
      2: return 64'(dut.u_core.u_tmgr.u_tb2.g_256x64.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[WORD_ADDR]);
      3: return 64'(dut.u_core.u_tmgr.u_tb3.g_256x64.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[WORD_ADDR]);
      4: return 64'(dut.u_core.u_dbf.u_ur0.g_256x64.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[WORD_ADDR]);
      5: return 64'(dut.u_core.u_dbf.u_ur1.g_256x64.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[WORD_ADDR]);
      6: return 64'(dut.u_core.u_dbf.u_ur2.g_256x64.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[WORD_ADDR]);
      7: return 64'(dut.u_core.u_dbf.u_ur3.g_256x64.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[WORD_ADDR]);
      8: return 64'(dut.u_core.u_dbf.u_ur4.g_256x64.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[WORD_ADDR]);
      9: return 64'(dut.u_core.u_mvp.u_nv0.g_256x64.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[WORD_ADDR]);
      10: return 64'(dut.u_core.u_mvp.u_nv1.g_256x64.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[WORD_ADDR]);
      11: return 64'(dut.u_core.u_uf0.g_256x32.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[WORD_ADDR]);
      12: return 64'(dut.u_core.u_uf1.g_256x32.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[WORD_ADDR]);
      13: return 64'(dut.u_core.u_interp.u_res.g_256x48.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[WORD_ADDR]);
      default: return '0;
    endcase
  endfunction

  function automatic logic [63:0] word_of(int index);
    return WORD_DATA & ((64'd1 << WIDTH[index]) - 64'd1);
  endfunction

  // every macro stays idle in test mode
  always @(negedge clk) begin
    if (test_mode) begin
      for (int m = 0; m < MACROS; m++) begin
        if (pin_bist_en[m] !== 1'b0 || pin_bist_men[m] !== 1'b0 || pin_bist_wen[m] !== 1'b0 || pin_men[m] !== 1'b0) begin
          if (high[m] == 0) begin
            fail($sformatf("cycle %0d in test mode: %0s A_BIST_EN %b A_BIST_MEN %b A_BIST_WEN %b A_MEN %b", cycle,
                           macro_name(m), pin_bist_en[m], pin_bist_men[m], pin_bist_wen[m], pin_men[m]));
          end
          high[m]++;
        end
      end
    end
  end

  initial begin
    logic [63:0] value;

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (8) @(negedge clk);
    for (int m = 0; m < MACROS; m++) put_word(m, word_of(m));

    // shift in test mode: the BIST controller's registers, which are scan flops, left for one cycle at
    // group 3'b111, enable, memory enable and write enable 1, address 5A and data all ones
    test_mode = 1'b1;
    scan_en = 1'b1;
    repeat (4) @(negedge clk);
    force dut.u_core.u_mbist.bist_group = 3'b111;
    force dut.u_core.u_mbist.bist_en = 1'b1;
    force dut.u_core.u_mbist.bist_men = 1'b1;
    force dut.u_core.u_mbist.bist_wen = 1'b1;
    force dut.u_core.u_mbist.bist_ren = 1'b0;
    force dut.u_core.u_mbist.bist_addr = WORD_ADDR;
    force dut.u_core.u_mbist.bist_invert = 1'b1;
    force dut.u_core.u_mbist.bist_checker = 1'b0;
    @(negedge clk);
    release dut.u_core.u_mbist.bist_group;
    release dut.u_core.u_mbist.bist_en;
    release dut.u_core.u_mbist.bist_men;
    release dut.u_core.u_mbist.bist_wen;
    release dut.u_core.u_mbist.bist_ren;
    release dut.u_core.u_mbist.bist_addr;
    release dut.u_core.u_mbist.bist_invert;
    release dut.u_core.u_mbist.bist_checker;
    repeat (4) @(negedge clk);
    scan_en = 1'b0;
    test_mode = 1'b0;
    repeat (2) @(negedge clk);

    for (int m = 0; m < MACROS; m++) begin
      value = get_word(m);
      if (value !== word_of(m)) fail($sformatf("%0s word %h reads %h after the shift, %h before it", macro_name(m),
                                               WORD_ADDR, value, word_of(m)));
    end
    if (errors == 0) $display("sram-test-mode: PASS");
    else $display("sram-test-mode: FAIL");
    $finish;
  end

endmodule
