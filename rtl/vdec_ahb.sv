module vdec_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        write_enable,
  output logic [11:0] write_address,
  output logic [31:0] write_data,
  output logic [11:0] read_address,
  input  logic [31:0] read_data
);

  logic select;
  logic read_select;

  // address phase of a NONSEQ or SEQ transfer
  assign select      = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign read_select = select & ~ahb_hwrite;

  assign read_address = ahb_haddr;

  // the write lands in the data phase, when hwdata is valid
  always_ff @(posedge hclk or negedge hresetn) begin : fabric_side
    if (!hresetn) begin
      write_enable  <= 1'b0;
      write_address <= 12'd0;
      ahb_hrdata    <= 32'd0;
    end else begin
      write_enable <= select & ahb_hwrite;
      if (select) begin
        write_address <= ahb_haddr;
      end
      if (read_select) begin
        ahb_hrdata <= read_data;
      end
    end
  end

  assign write_data = ahb_hwdata;

  // no wait states, no errors
  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp     = 1'b0;

endmodule
