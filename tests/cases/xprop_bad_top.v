// Top level whose output valid register has no reset, for the four-state reset check.
module dpd_top (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        axi_clk,
  input  wire        axi_rst_n,
  input  wire        din_valid,
  input  wire [15:0] din_i,
  input  wire [15:0] din_q,
  output reg         dout_valid,
  output wire [15:0] dout_i,
  output wire [15:0] dout_q,
  input  wire        frame_swap,
  input  wire [2:0]  frame_pa_state,
  input  wire [7:0]  s_axi_awaddr,
  input  wire        s_axi_awvalid,
  output reg         s_axi_awready,
  input  wire [31:0] s_axi_wdata,
  input  wire [3:0]  s_axi_wstrb,
  input  wire        s_axi_wvalid,
  output wire        s_axi_wready,
  output wire [1:0]  s_axi_bresp,
  output wire        s_axi_bvalid,
  input  wire        s_axi_bready,
  input  wire [7:0]  s_axi_araddr,
  input  wire        s_axi_arvalid,
  output wire        s_axi_arready,
  output wire [31:0] s_axi_rdata,
  output wire [1:0]  s_axi_rresp,
  output wire        s_axi_rvalid,
  input  wire        s_axi_rready,
  input  wire        scan_en,
  input  wire [27:0] scan_in,
  output wire [27:0] scan_out
);

  always @(posedge clk) begin
    dout_valid <= dout_valid ^ din_valid;
  end

  always @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      s_axi_awready <= 1'b0;
    end else begin
      s_axi_awready <= 1'b1;
    end
  end

  assign dout_i = 16'd0;
  assign dout_q = 16'd0;
  assign s_axi_wready = s_axi_awready;
  assign s_axi_bresp = 2'd0;
  assign s_axi_bvalid = 1'b0;
  assign s_axi_arready = s_axi_awready;
  assign s_axi_rdata = 32'd0;
  assign s_axi_rresp = 2'd0;
  assign s_axi_rvalid = 1'b0;
  assign scan_out = 28'd0;

endmodule
