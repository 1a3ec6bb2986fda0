// Reset synchronizer that delays both assertion and release by two clock edges.
module dpd_reset_sync (
  input  wire clk,
  input  wire reset_in_n,
  output wire reset_out_n
);

  dpd_sync u_sync (
    .clk      (clk),
    .data_in  (reset_in_n),
    .data_out (reset_out_n)
  );

endmodule
