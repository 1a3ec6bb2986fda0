// Merge of the eight partition results into the output register in sample order.
module dpd_merge (
  input  wire         clk,
  input  wire         reset_n,
  input  wire [7:0]   result_valid,
  input  wire [127:0] result_i,       // partition k in bits 16k+15:16k
  input  wire [127:0] result_q,
  output reg          dout_valid,
  output reg  [15:0]  dout_i,
  output reg  [15:0]  dout_q
);

  // AND-OR BY VALID
  reg [15:0] merged_i;
  reg [15:0] merged_q;
  integer partition;

  always @* begin
    merged_i = 16'd0;
    merged_q = 16'd0;
    for (partition = 0; partition < 8; partition = partition + 1) begin
      merged_i = merged_i | (result_i[16*partition +: 16] & {16{result_valid[partition]}});
      merged_q = merged_q | (result_q[16*partition +: 16] & {16{result_valid[partition]}});
    end
  end

  // OUTPUT REGISTER
  always @(posedge clk) begin
    if (!reset_n) begin
      dout_valid <= 1'b0;
      dout_i <= 16'd0;
      dout_q <= 16'd0;
    end else begin
      dout_valid <= |result_valid;
      dout_i <= merged_i;
      dout_q <= merged_q;
    end
  end

  // CHECKS
  // Armed once the reset has acted; the initial value keeps a random start
  // state in simulation from arming it, and synthesis drops the register.
  reg check_armed = 1'b0;

  always @(posedge clk) begin
    if (!reset_n) begin
      check_armed <= 1'b1;
    end
  end

  single_result: assert property (@(posedge clk) disable iff (!check_armed || reset_n !== 1'b1) (result_valid & (result_valid - 8'd1)) == 8'd0);

endmodule
