module vdec_regs (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        write_enable,
  input  logic [11:0] write_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [11:0] read_address,
  output logic [31:0] read_data,
  input  logic        status_idle,
  input  logic        status_bist_done,
  input  logic        status_bist_fail,
  input  logic        status_core_reset,
  input  logic        status_clamped,
  input  logic        field_done,
  input  logic [3:0]  mv_latency,
  output logic        ctrl_core_reset,
  output logic        ctrl_isolate,
  output logic        irq,
  output logic [6:0]  cfg_width,
  output logic [5:0]  cfg_height,
  output logic        cfg_parity,
  output logic [19:0] cfg_dist,
  output logic [3:0]  cfg_ref_parity,
  output logic [4:0]  cfg_alpha_offset,
  output logic [4:0]  cfg_beta_offset,
  output logic        cfg_filter_off
);

  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CTRL       = 12'h004;
  localparam logic [11:0] ADDR_STATUS     = 12'h008;
  localparam logic [11:0] ADDR_IRQ        = 12'h00C;
  localparam logic [11:0] ADDR_FIELD      = 12'h010;
  localparam logic [11:0] ADDR_REFS       = 12'h014;
  localparam logic [11:0] ADDR_FILTER     = 12'h018;
  localparam logic [11:0] ADDR_MV_LATENCY = 12'h01C;

  localparam logic [31:0] ID_VALUE = 32'h5644_4543;

  logic        irq_enable;
  logic        field_irq;

  logic [2:0]  ctrl_next;
  logic        field_irq_next;
  logic [6:0]  width_next;
  logic [5:0]  height_next;
  logic        parity_next;
  logic [19:0] dist_next;
  logic [3:0]  ref_parity_next;
  logic [4:0]  alpha_next;
  logic [4:0]  beta_next;
  logic        filter_off_next;

  logic write_ctrl;
  logic write_irq;
  logic write_field;
  logic write_refs;
  logic write_filter;

  // write decode
  assign write_ctrl   = write_enable & (write_address == ADDR_CTRL);
  assign write_irq    = write_enable & (write_address == ADDR_IRQ);
  assign write_field  = write_enable & (write_address == ADDR_FIELD);
  assign write_refs   = write_enable & (write_address == ADDR_REFS);
  assign write_filter = write_enable & (write_address == ADDR_FILTER);

  // next values
  assign ctrl_next       = write_ctrl ? write_data[2:0] : {irq_enable, ctrl_isolate, ctrl_core_reset};
  assign width_next      = write_field ? write_data[6:0] : cfg_width;
  assign height_next     = write_field ? write_data[13:8] : cfg_height;
  assign parity_next     = write_field ? write_data[16] : cfg_parity;
  assign dist_next       = write_refs ? write_data[19:0] : cfg_dist;
  assign ref_parity_next = write_refs ? write_data[23:20] : cfg_ref_parity;
  assign alpha_next      = write_filter ? write_data[4:0] : cfg_alpha_offset;
  assign beta_next       = write_filter ? write_data[12:8] : cfg_beta_offset;
  assign filter_off_next = write_filter ? write_data[16] : cfg_filter_off;

  // a field event in the same cycle as the clearing write keeps the bit set
  assign field_irq_next = (field_irq & ~(write_irq & write_data[0])) | field_done;

  always_ff @(posedge hclk or negedge hresetn) begin : fabric_side
    if (!hresetn) begin
      ctrl_core_reset  <= 1'b1;
      ctrl_isolate     <= 1'b1;
      irq_enable       <= 1'b0;
      field_irq        <= 1'b0;
      irq              <= 1'b0;
      cfg_width        <= 7'd2;
      cfg_height       <= 6'd1;
      cfg_parity       <= 1'b0;
      cfg_dist         <= 20'h08421;
      cfg_ref_parity   <= 4'd0;
      cfg_alpha_offset <= 5'd0;
      cfg_beta_offset  <= 5'd0;
      cfg_filter_off   <= 1'b0;
    end else begin
      ctrl_core_reset  <= ctrl_next[0];
      ctrl_isolate     <= ctrl_next[1];
      irq_enable       <= ctrl_next[2];
      field_irq        <= field_irq_next;
      irq              <= field_irq_next & ctrl_next[2];
      cfg_width        <= width_next;
      cfg_height       <= height_next;
      cfg_parity       <= parity_next;
      cfg_dist         <= dist_next;
      cfg_ref_parity   <= ref_parity_next;
      cfg_alpha_offset <= alpha_next;
      cfg_beta_offset  <= beta_next;
      cfg_filter_off   <= filter_off_next;
    end
  end

  // read mux
  // Writable registers are read from their next values, so that a read
  // in the data phase of a write to the same register returns the new value.
  always_comb begin
    read_data = 32'd0;
    case (read_address)
      ADDR_ID: begin
        read_data = ID_VALUE;
      end
      ADDR_CTRL: begin
        read_data[2:0] = ctrl_next;
      end
      ADDR_STATUS: begin
        read_data[4:0] = {status_clamped, status_core_reset, status_bist_fail, status_bist_done, status_idle};
      end
      ADDR_IRQ: begin
        read_data[0] = field_irq_next;
      end
      ADDR_FIELD: begin
        read_data[6:0]  = width_next;
        read_data[13:8] = height_next;
        read_data[16]   = parity_next;
      end
      ADDR_REFS: begin
        read_data[19:0]  = dist_next;
        read_data[23:20] = ref_parity_next;
      end
      ADDR_FILTER: begin
        read_data[4:0]  = alpha_next;
        read_data[12:8] = beta_next;
        read_data[16]   = filter_off_next;
      end
      ADDR_MV_LATENCY: begin
        read_data[3:0] = mv_latency;
      end
      default: begin
        read_data = 32'd0;
      end
    endcase
  end

endmodule
