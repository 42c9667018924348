`timescale 1ns/1ps

// Runs beside vdec_isolation_tb, which drives the first field and checks it against the model.
// The field's messages from SKIP to the last but SKIP are dumped for the power estimate, and the
// simulation ends there.
module vdec_workload_activity;

  localparam integer SKIP = 2;

  // link partners without stalls, as in a stream of bi-predicted macroblocks
  initial force vdec_isolation_tb.stall = 16'h0000;

  string  vcd_file;
  integer total = 0;
  integer beat;
  integer messages = 0;
  integer first_cycle = 0;
  real    start_time = -1.0;

  initial begin
    if (!$value$plusargs("vcd=%s", vcd_file)) begin
      $display("workload: FAIL, no +vcd file");
      $finish;
    end
  end

  always @(posedge vdec_isolation_tb.clk) begin
    if (vdec_isolation_tb.pix_valid_seen && vdec_isolation_tb.pix_ready && vdec_isolation_tb.pix_last_seen
        && vdec_isolation_tb.traffic_on) begin
      messages = messages + 1;
      if (messages == 1) begin
        for (beat = 0; beat < vdec_isolation_tb.pix_count; beat = beat + 1) total = total + vdec_isolation_tb.pix_mem[beat][128];
        if (total < 2 * SKIP + 2) begin
          $display("workload: FAIL, %0d messages in the field, too few for a window", total);
          $finish;
        end
      end
      if (messages == SKIP) begin
        $dumpfile(vcd_file);
        $dumpvars(1, vdec_isolation_tb.dut.u_core);
        start_time = $realtime;
        first_cycle = vdec_isolation_tb.cycle;
      end
      if (messages >= SKIP) $display("workload: message %0d ends at %0.3f ns", messages, $realtime);
      if (messages == total - SKIP) begin
        $dumpflush;
        $display("workload: window %0.3f %0.3f ns, messages %0d to %0d, %0d cycles, %0d cycles a macroblock",
                 start_time, $realtime, SKIP, messages, vdec_isolation_tb.cycle - first_cycle,
                 (vdec_isolation_tb.cycle - first_cycle) / (messages - SKIP));
        $display("workload: %0d sample beats and %0d requests checked, %0d errors", vdec_isolation_tb.pix_index,
                 vdec_isolation_tb.checks - vdec_isolation_tb.pix_index, vdec_isolation_tb.errors);
        if (vdec_isolation_tb.errors == 0) $display("workload: PASS");
        else $display("workload: FAIL");
        $finish;
      end
    end
  end

endmodule
