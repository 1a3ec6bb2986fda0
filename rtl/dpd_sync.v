// Two-flop synchronizer for a single level.
module dpd_sync (
  input  wire clk,
  input  wire data_in,
  output wire data_out
);

  reg stage_first;
  reg stage_second;

  always @(posedge clk) begin
    stage_first <= data_in;
    stage_second <= stage_first;
  end

  assign data_out = stage_second;

endmodule
