// Integrated clock gate with test enable and reset override.
module dpd_clock_gate (
  input  wire clk,
  input  wire rst_n,      // domain reset, synchronous, active low
  input  wire enable,
  input  wire scan_en,
  output wire gated_clk
);

  // Reset opens the gate so that every gated flop sees the synchronous reset.
  wire gate_enable = enable | ~rst_n;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (gate_enable),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
