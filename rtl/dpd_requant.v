// Rounding right shift with saturation from the accumulators to activations and results.
module dpd_requant (
  input  wire [143:0] hidden_sum,
  input  wire [3:0]   hidden_shift,
  input  wire [47:0]  output_sum,
  input  wire [3:0]   output_shift,
  output wire [41:0]  hidden_result,     // 0 to 127
  output wire [31:0]  output_result      // res_q above res_i
);

  // HIDDEN NEURONS
  // A zero is appended below the sum, so that after the arithmetic shift the
  // lowest bit is the rounding bit. For a shift of zero it stays zero.
  genvar neuron;
  generate
    for (neuron = 0; neuron < 6; neuron = neuron + 1) begin : hidden
      wire signed [24:0] extended = {hidden_sum[24*neuron +: 24], 1'b0};
      wire signed [24:0] shifted  = extended >>> hidden_shift;
      wire        [23:0] rounded  = shifted[24:1] + {23'd0, shifted[0]};
      wire               negative = rounded[23];
      wire               overflow = |rounded[22:7];

      assign hidden_result[7*neuron +: 7] = negative ? 7'd0 : (overflow ? 7'd127 : rounded[6:0]);
    end
  endgenerate

  // OUTPUTS
  genvar half;
  generate
    for (half = 0; half < 2; half = half + 1) begin : out
      wire signed [24:0] extended = {output_sum[24*half +: 24], 1'b0};
      wire signed [24:0] shifted  = extended >>> output_shift;
      wire        [23:0] rounded  = shifted[24:1] + {23'd0, shifted[0]};
      wire               in_range = (rounded[23:15] == 9'h000) | (rounded[23:15] == 9'h1ff);

      assign output_result[16*half +: 16] = in_range ? rounded[15:0] : (rounded[23] ? 16'h8000 : 16'h7fff);
    end
  endgenerate

endmodule
