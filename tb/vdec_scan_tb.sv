`timescale 1ns/1ps

module vdec_scan_tb;

  localparam int CHAINS     = 10;
  localparam int MAX_CYCLES = 8192;
  localparam int EXTRA      = 200;
  localparam real PERIOD_NS = 40.0;
  // the one chain of hclk registers; every other chain holds clk registers
  localparam int HCLK_CHAIN = 9;

  logic       clk = 1'b0;
  logic       hclk = 1'b0;
  logic       rst_n = 1'b0;
  logic       hresetn = 1'b0;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic [9:0] scan_in = '0;
  wire  [9:0] scan_out;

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
    .ahb_hsize     (3'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .ahb_hrdata    (),
    .irq           (),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .mbist_en      (1'b0),
    .mbist_done    (),
    .mbist_fail    ()
  );

  // both shift clocks in phase
  always #(PERIOD_NS / 2.0) begin
    clk  = ~clk;
    hclk = ~hclk;
  end

  int lengths   [CHAINS];
  bit inverted  [CHAINS];
  bit sent      [CHAINS][MAX_CYCLES];
  int checked   [CHAINS];
  int wrong     [CHAINS];
  int unknown   [CHAINS];
  int first_bad [CHAINS];
  logic first_got [CHAINS];
  bit   first_want [CHAINS];

  int cycles;
  int longest;
  int failed;
  int value;
  int seed;
  // +hresetn_low: hresetn is asserted through the shift. In test mode every
  // clk register takes its reset from rst_n alone, so the clk chains must
  // shift as before; the hclk chain is held in reset and not judged.
  bit hresetn_low;

  // The pins of every macro come from a taps file of the partition netlist. While test_mode is
  // high, whatever the chains hold, no macro may see its BIST enable, BIST memory or write enable,
  // or functional memory enable high.
  `include "bist_taps.vh"

  int macro_high [MACROS];
  int macro_first [MACROS];
  int test_cycles = 0;

  always @(negedge clk) begin
    if (test_mode) begin
      test_cycles++;
      for (int m = 0; m < MACROS; m++) begin
        if (pin_bist_en[m] !== 1'b0 || pin_bist_men[m] !== 1'b0 || pin_bist_wen[m] !== 1'b0 || pin_men[m] !== 1'b0) begin
          if (macro_high[m] == 0) begin
            macro_first[m] = test_cycles;
            $display("macro %0s: A_BIST_EN %b A_BIST_MEN %b A_BIST_WEN %b A_MEN %b in test-mode cycle %0d",
                     macro_name(m), pin_bist_en[m], pin_bist_men[m], pin_bist_wen[m], pin_men[m], test_cycles);
          end
          macro_high[m]++;
        end
      end
    end
  end

  initial begin
    // chain lengths from the netlist trace
    longest = 0;
    failed = 0;
    if (!$value$plusargs("chains=%d", value) || value != CHAINS) begin
      $display("scan-shift: no trace of %0d chains given", CHAINS);
      $display("scan-shift: FAIL");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), value)) begin
        $display("scan-shift: no length for chain %0d", chain);
        $display("scan-shift: FAIL");
        $finish;
      end
      lengths[chain] = value;
      value = 0;
      void'($value$plusargs($sformatf("chain_inverted_%0d=%%d", chain), value));
      inverted[chain] = (value != 0);
      if (lengths[chain] > longest) begin
        longest = lengths[chain];
      end
      first_bad[chain] = -1;
    end
    cycles = longest + EXTRA;
    if (cycles > MAX_CYCLES) begin
      $display("scan-shift: %0d cycles exceed the testbench limit of %0d", cycles, MAX_CYCLES);
      $display("scan-shift: FAIL");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    hresetn_low = $test$plusargs("hresetn_low");

    // power-on reset
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (8) @(negedge clk);

    // shift mode
    test_mode = 1'b1;
    repeat (2) @(negedge clk);
    scan_en = 1'b1;
    repeat (2) @(negedge clk);
    if (hresetn_low) begin
      hresetn = 1'b0;
      repeat (2) @(negedge clk);
    end

    // Each output is sampled at the falling edge, before the next bit is
    // driven, so the bit sent in cycle n is due in cycle n + length.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= lengths[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (sent[chain][cycle - lengths[chain]] ^ inverted[chain])) begin
            wrong[chain]++;
            if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) begin
              unknown[chain]++;
            end
            if (first_bad[chain] < 0) begin
              first_bad[chain]  = cycle;
              first_got[chain]  = scan_out[chain];
              first_want[chain] = sent[chain][cycle - lengths[chain]] ^ inverted[chain];
            end
          end
        end
        sent[chain][cycle] = $urandom % 2;
        scan_in[chain] = sent[chain][cycle];
      end
    end

    // results
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (hresetn_low && chain == HCLK_CHAIN) begin
        $display("chain %0d: %0d flops, not judged: hclk registers, held in reset by hresetn", chain, lengths[chain]);
      end else if (wrong[chain] == 0 && checked[chain] > 0) begin
        $display("chain %0d: %0d flops, %0d bits checked, pass", chain, lengths[chain], checked[chain]);
      end else begin
        failed++;
        $display("chain %0d: %0d flops, %0d bits checked, FAIL: %0d wrong (%0d unknown), first in cycle %0d, expected %b, got %b",
                 chain, lengths[chain], checked[chain], wrong[chain], unknown[chain], first_bad[chain],
                 first_want[chain], first_got[chain]);
      end
    end
    $display("longest chain %0d flops, %0d shift cycles", longest, cycles);
    for (int m = 0; m < MACROS; m++) begin
      if (macro_high[m] != 0) begin
        failed++;
        $display("macro %0s: an enable high in %0d of %0d test-mode cycles, first in cycle %0d, FAIL", macro_name(m),
                 macro_high[m], test_cycles, macro_first[m]);
      end
    end
    $display("macros: %0d watched through %0d test-mode cycles", MACROS, test_cycles);
    if (failed == 0) begin
      $display("scan-shift: PASS");
    end else begin
      $display("scan-shift: FAIL");
    end
    $finish;
  end

endmodule
