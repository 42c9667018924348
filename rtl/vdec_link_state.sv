(* keep_hierarchy *)
module vdec_link_state (
  input  logic clk,
  input  logic clk_reset_n,
  input  logic open_next,
  output logic link_open
);

  always_ff @(posedge clk or negedge clk_reset_n) begin
    if (!clk_reset_n) begin
      link_open <= 1'b0;
    end else begin
      link_open <= open_next;
    end
  end

endmodule
