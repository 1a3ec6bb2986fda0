`timescale 1ns / 1ps

module xprop_tb;

  localparam int RESET_CYCLES = 8;      // core cycles with both resets low
  localparam int RUN_CYCLES   = 400;    // idle core cycles after the release
  localparam int REPORT_LIMIT = 10;

  // DUT

  logic        clk = 1'b0;
  logic        axi_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        axi_rst_n = 1'b0;
  wire         dout_valid;
  wire  [15:0] dout_i;
  wire  [15:0] dout_q;
  wire         s_axi_awready;
  wire         s_axi_wready;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_bvalid;
  wire         s_axi_arready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         s_axi_rvalid;
  wire  [27:0] scan_out;

  dpd_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .axi_clk        (axi_clk),
    .axi_rst_n      (axi_rst_n),
    .din_valid      (1'b0),
    .din_i          (16'd0),
    .din_q          (16'd0),
    .dout_valid     (dout_valid),
    .dout_i         (dout_i),
    .dout_q         (dout_q),
    .frame_swap     (1'b0),
    .frame_pa_state (3'd0),
    .s_axi_awaddr   (8'd0),
    .s_axi_awvalid  (1'b0),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (32'd0),
    .s_axi_wstrb    (4'd0),
    .s_axi_wvalid   (1'b0),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (1'b1),
    .s_axi_araddr   (8'd0),
    .s_axi_arvalid  (1'b0),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (1'b1),
    .scan_en        (1'b0),
    .scan_in        (28'd0),
    .scan_out       (scan_out)
  );

  // CLOCKS

  // axi_clk is toggled in the same step as clk so that both rising edges land in one time slot.
  int cycle = 0;

  initial begin
    forever begin
      #0.5;
      cycle = cycle + 1;
      clk = 1'b1;
      axi_clk = cycle[0];
      #0.5;
      clk = 1'b0;
    end
  end

  // CONTROL OUTPUTS

  wire [5:0] control = {dout_valid, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid,
                        s_axi_rvalid};
  int checked = 0;
  int unknown = 0;

  // Outputs are sampled at the falling edge, half a cycle after the registers that drive them.
  always @(negedge clk) begin
    if (rst_n && axi_rst_n) begin
      checked = checked + 1;
      if ($isunknown(control)) begin
        unknown = unknown + 1;
        if (unknown <= REPORT_LIMIT)
          $display("XPROP cycle %0d: dout_valid %b awready %b wready %b arready %b bvalid %b rvalid %b",
                   cycle, dout_valid, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid,
                   s_axi_rvalid);
      end
    end
  end

  // SEQUENCE

  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (RUN_CYCLES) @(negedge clk);
    #0.1;
    if (unknown > 0 || checked < RUN_CYCLES) begin
      $display("XPROP FAIL %0d of %0d cycles with an unknown control output", unknown, checked);
      $error("unknown control outputs after reset");
    end else begin
      $display("XPROP PASS %0d cycles with every control output at 0 or 1", checked);
    end
    $finish;
  end

endmodule
