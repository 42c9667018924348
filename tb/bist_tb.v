`timescale 1ns/1ps

module vdec_bist_tb;

  localparam real CLK_PERIOD = 7.142;
  localparam integer GROUP_LIMIT = 5;
  localparam integer MARCH_WRITES = 2 * 5 * 256;
  localparam integer MARCH_READS = 2 * 5 * 256;
  localparam integer RUN_LIMIT = 40000;

  // ports
  reg          clk = 1'b0;
  reg          rst_n = 1'b0;
  reg          hclk = 1'b0;
  wire [127:0] pix_data;
  wire [47:0]  req_data;
  wire [31:0]  ahb_hrdata;
  wire [9:0]   scan_out;
  wire         hdr_ready;
  wire         tile_ready;
  wire         req_valid;
  wire         pix_valid;
  wire         pix_last;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire         irq;
  reg          mbist_en = 1'b0;
  wire         mbist_done;
  wire         mbist_fail;

  // the fabric reset stays low and the links quiet, as on a tester
  vdec dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (1'b0),
    .hdr_valid     (1'b0),
    .hdr_last      (1'b0),
    .hdr_data      (64'd0),
    .hdr_ready     (hdr_ready),
    .tile_valid    (1'b0),
    .tile_last     (1'b0),
    .tile_data     (128'd0),
    .tile_ready    (tile_ready),
    .req_valid     (req_valid),
    .req_data      (req_data),
    .req_ready     (1'b0),
    .pix_valid     (pix_valid),
    .pix_last      (pix_last),
    .pix_data      (pix_data),
    .pix_ready     (1'b0),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (10'd0),
    .scan_out      (scan_out),
    .mbist_en      (mbist_en),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  `include "bist_taps.vh"

  // clocks
  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #3.3;
    forever #5.0 hclk = ~hclk;
  end

  integer cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  integer errors = 0;

  task note_error;
    begin
      errors = errors + 1;
      if (errors >= 100) begin
        $display("bist-netlist: stopped after %0d errors", errors);
        $display("bist-netlist: FAIL");
        $finish;
      end
    end
  endtask

  // groups of the memory BIST section of the specification
  function integer expected_group;
    input [8*4-1:0] name;
    begin
      case (name)
        "TB0", "TB1", "TB2", "TB3", "RES": expected_group = 1;
        "UR0", "UR1", "UR2", "UR3", "UR4": expected_group = 2;
        "NV0", "NV1", "UF0", "UF1": expected_group = 3;
        default: expected_group = 0;
      endcase
    end
  endfunction

  function integer ones;
    input [MACROS-1:0] value;
    integer index;
    begin
      ones = 0;
      for (index = 0; index < MACROS; index = index + 1) ones = ones + value[index];
    end
  endfunction

  // pin monitor
  // Pins are taken at the falling edge, where they hold what the next rising edge of
  // A_CLK and A_BIST_CLK samples, since every one of them comes from a flop on clk.
  reg               monitor_on = 1'b0;
  reg  [MACROS-1:0] enable_before = {MACROS{1'b0}};
  reg  [MACROS-1:0] bist_men_before = {MACROS{1'b0}};
  reg  [MACROS-1:0] men_before = {MACROS{1'b0}};
  integer           writes [0:MACROS-1];
  integer           reads [0:MACROS-1];
  integer           rises [0:MACROS-1];
  integer           falls [0:MACROS-1];
  integer           enable_first [0:MACROS-1];
  integer           enable_last [0:MACROS-1];
  integer           guard_errors [0:MACROS-1];
  integer           group_errors [0:MACROS-1];
  real              group_start [1:3];
  real              group_end [1:3];
  integer           most_enabled = 0;
  integer           most_active = 0;
  integer           crowded_cycles = 0;
  reg               fail_seen = 1'b0;

  integer index;
  initial begin
    for (index = 0; index < MACROS; index = index + 1) begin
      writes[index] = 0;
      reads[index] = 0;
      rises[index] = 0;
      falls[index] = 0;
      enable_first[index] = -1;
      enable_last[index] = -1;
      guard_errors[index] = 0;
      group_errors[index] = 0;
    end
    for (index = 1; index <= 3; index = index + 1) begin
      group_start[index] = -1.0;
      group_end[index] = -1.0;
    end
  end

  always @(negedge clk) begin : monitor
    reg [MACROS-1:0] access;
    reg [MACROS-1:0] active;
    integer          macro;
    integer          group;
    integer          first_group;
    if (monitor_on) begin
      if (^{pin_bist_en, pin_bist_men, pin_bist_wen, pin_bist_ren, pin_men} === 1'bx) begin
        for (macro = 0; macro < MACROS; macro = macro + 1) begin
          if (^{pin_bist_en[macro], pin_bist_men[macro], pin_bist_wen[macro], pin_bist_ren[macro], pin_men[macro]} === 1'bx) begin
            $display("bist-netlist: FAIL cycle %0d: %0s has unknown pins: A_BIST_EN %b A_BIST_MEN %b A_BIST_WEN %b A_BIST_REN %b A_MEN %b",
                     cycle, macro_name(macro), pin_bist_en[macro], pin_bist_men[macro], pin_bist_wen[macro],
                     pin_bist_ren[macro], pin_men[macro]);
            note_error;
          end
        end
      end
      if (mbist_fail === 1'b1) fail_seen = 1'b1;

      access = pin_bist_men | pin_men;
      active = pin_bist_en & pin_bist_men;
      first_group = 0;
      for (macro = 0; macro < MACROS; macro = macro + 1) begin
        if (pin_bist_en[macro] && pin_bist_men[macro] && pin_bist_wen[macro]) writes[macro] = writes[macro] + 1;
        if (pin_bist_en[macro] && pin_bist_men[macro] && pin_bist_ren[macro]) reads[macro] = reads[macro] + 1;

        // the datasheet's idle cycle on both sides of an A_BIST_EN change
        if (pin_bist_en[macro] !== enable_before[macro]) begin
          if (pin_bist_en[macro]) rises[macro] = rises[macro] + 1;
          else falls[macro] = falls[macro] + 1;
          if (bist_men_before[macro] !== 1'b0 || men_before[macro] !== 1'b0) begin
            $display("bist-netlist: FAIL cycle %0d: %0s A_BIST_EN %b -> %b with an access in the cycle before (A_BIST_MEN %b, A_MEN %b)",
                     cycle, macro_name(macro), enable_before[macro], pin_bist_en[macro], bist_men_before[macro],
                     men_before[macro]);
            guard_errors[macro] = guard_errors[macro] + 1;
            note_error;
          end
          if (access[macro] !== 1'b0) begin
            $display("bist-netlist: FAIL cycle %0d: %0s A_BIST_EN %b -> %b with an access in the cycle after (A_BIST_MEN %b, A_MEN %b)",
                     cycle, macro_name(macro), enable_before[macro], pin_bist_en[macro], pin_bist_men[macro],
                     pin_men[macro]);
            guard_errors[macro] = guard_errors[macro] + 1;
            note_error;
          end
        end

        if (pin_bist_en[macro]) begin
          if (enable_first[macro] < 0) enable_first[macro] = cycle;
          enable_last[macro] = cycle;
          group = expected_group(macro_name(macro));
          if (group_start[group] < 0.0) group_start[group] = $realtime;
          group_end[group] = $realtime;
          if (first_group == 0) begin
            first_group = group;
          end else if (group != first_group) begin
            if (group_errors[macro] == 0) begin
              $display("bist-netlist: FAIL cycle %0d: %0s of group %0d enabled together with group %0d", cycle,
                       macro_name(macro), group, first_group);
              note_error;
            end
            group_errors[macro] = group_errors[macro] + 1;
          end
        end
      end

      if (ones(pin_bist_en) > most_enabled) most_enabled = ones(pin_bist_en);
      if (ones(active) > most_active) most_active = ones(active);
      if (ones(pin_bist_en) > GROUP_LIMIT || ones(active) > GROUP_LIMIT) begin
        if (crowded_cycles == 0) begin
          $display("bist-netlist: FAIL cycle %0d: %0d macros enabled and %0d accessed at once, more than %0d",
                   cycle, ones(pin_bist_en), ones(active), GROUP_LIMIT);
          note_error;
        end
        crowded_cycles = crowded_cycles + 1;
      end
    end
    enable_before = pin_bist_en;
    bist_men_before = pin_bist_men;
    men_before = pin_men;
  end

  // run
  string  vcd_file;
  integer waited;
  integer macro;
  integer group;
  integer macro_errors;
  integer done_cycle;

  initial begin
    #(CLK_PERIOD * (RUN_LIMIT + 1000));
    $display("bist-netlist: FAIL, watchdog at %0t", $realtime);
    $finish;
  end

  initial begin
    repeat (10) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (20) @(posedge clk);
    @(negedge clk);

    monitor_on = 1'b1;
    if (pin_bist_en !== {MACROS{1'b0}} || pin_bist_men !== {MACROS{1'b0}}) begin
      $display("bist-netlist: FAIL, BIST pins not idle after reset: A_BIST_EN %b A_BIST_MEN %b", pin_bist_en,
               pin_bist_men);
      note_error;
    end

    // the power analysis takes the nets of the partition, not the cells' insides
    if ($value$plusargs("vcd=%s", vcd_file)) begin
      $dumpfile(vcd_file);
      $dumpvars(1, dut.u_core);
    end
    $display("bist-netlist: mbist_en at %0.3f ns, cycle %0d", $realtime, cycle);
    mbist_en = 1'b1;

    waited = 0;
    while (mbist_done !== 1'b1 && waited < RUN_LIMIT) begin
      @(negedge clk);
      waited = waited + 1;
    end
    done_cycle = cycle;
    if (mbist_done !== 1'b1) begin
      $display("bist-netlist: FAIL, mbist_done %b after %0d cycles", mbist_done, waited);
      note_error;
    end else begin
      $display("bist-netlist: mbist_done at %0.3f ns, %0d cycles after mbist_en", $realtime, waited);
    end
    if (vcd_file.len() > 0) begin
      $dumpflush;
    end
    if (mbist_fail !== 1'b0 || fail_seen) begin
      $display("bist-netlist: FAIL, mbist_fail %b at the end%0s", mbist_fail, fail_seen ? ", high during the run" : "");
      note_error;
    end

    // the idle cycle after the last change is seen before the check
    repeat (4) @(negedge clk);
    monitor_on = 1'b0;

    for (macro = 0; macro < MACROS; macro = macro + 1) begin
      macro_errors = 0;
      group = expected_group(macro_name(macro));
      if (group == 0) begin
        $display("bist-netlist: FAIL, %0s is not in a group of the specification", macro_name(macro));
        macro_errors = macro_errors + 1;
      end
      if (rises[macro] != 1 || falls[macro] != 1) begin
        $display("bist-netlist: FAIL, %0s A_BIST_EN rose %0d and fell %0d times, expected once each",
                 macro_name(macro), rises[macro], falls[macro]);
        macro_errors = macro_errors + 1;
      end
      if (writes[macro] != MARCH_WRITES || reads[macro] != MARCH_READS) begin
        $display("bist-netlist: FAIL, %0s saw %0d BIST writes and %0d reads, March C- on two backgrounds makes %0d and %0d",
                 macro_name(macro), writes[macro], reads[macro], MARCH_WRITES, MARCH_READS);
        macro_errors = macro_errors + 1;
      end
      macro_errors = macro_errors + guard_errors[macro] + group_errors[macro];
      $display("bist-netlist: %0s group %0d: A_BIST_EN cycles %0d to %0d, %0d writes, %0d reads, %0d guard and %0d group errors: %0s",
               macro_name(macro), group, enable_first[macro], enable_last[macro], writes[macro], reads[macro],
               guard_errors[macro], group_errors[macro], macro_errors == 0 ? "pass" : "FAIL");
      if (macro_errors != 0) note_error;
    end
    if (MACROS != 14) begin
      $display("bist-netlist: FAIL, %0d memories in the partition, expected 14", MACROS);
      note_error;
    end
    $display("bist-netlist: at most %0d macros enabled and %0d accessed at once (limit %0d), %0d cycles above",
             most_enabled, most_active, GROUP_LIMIT, crowded_cycles);
    for (group = 1; group <= 3; group = group + 1) begin
      $display("bist-netlist: window group %0d %0.3f %0.3f ns", group, group_start[group], group_end[group]);
    end
    $display("bist-netlist: %0d errors, done at cycle %0d", errors, done_cycle);
    if (errors == 0) $display("bist-netlist: PASS");
    else $display("bist-netlist: FAIL");
    $finish;
  end

endmodule
