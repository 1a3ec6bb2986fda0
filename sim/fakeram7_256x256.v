// Behavioural model of the kit's 256x256 single-port SRAM for RTL simulation.
module fakeram7_256x256 (
  output reg  [255:0] rd_out,
  input  wire [7:0]   addr_in,
  input  wire         we_in,
  input  wire [255:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  reg [255:0] memory [0:255];

  // Read data holds while the macro is idle or writing.
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end
  end

endmodule
