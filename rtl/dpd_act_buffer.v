// Activation buffer for the input vector and both hidden layers, with the per-lane operand select.
module dpd_act_buffer #(
  parameter LANES = 24
) (
  input  wire               clk,
  input  wire [95:0]        sample_vector,
  input  wire               vector_capture,
  input  wire [41:0]        hidden_result,     // six requantized neurons, 7 bits each
  input  wire [3:0]         layer1_write,      // pass p writes neurons 2p and 2p + 1
  input  wire               layer2_write,
  input  wire               select_vector,
  input  wire               select_layer1_low,
  input  wire               select_layer1_high,
  input  wire               select_layer2,
  output wire [4*LANES-1:0] half_operand       // operand of lane k and of lane k + 12
);

  localparam HALF = LANES / 2;

  // INPUT VECTOR
  reg [95:0] vector_hold;

  always @(posedge clk) begin
    if (vector_capture) begin
      vector_hold <= sample_vector;
    end
  end

  // LAYER 1
  // Pass p leaves neuron 2p in accumulator 0 (lanes 0 to 11) and neuron
  // 2p + 1 in accumulator 3 (lanes 12 to 23).
  reg [55:0] layer1_output;
  integer pass;

  always @(posedge clk) begin
    for (pass = 0; pass < 4; pass = pass + 1) begin
      if (layer1_write[pass]) begin
        layer1_output[14*pass +: 7] <= hidden_result[6:0];
        layer1_output[14*pass+7 +: 7] <= hidden_result[27:21];
      end
    end
  end

  // LAYER 2
  reg [41:0] layer2_output;

  always @(posedge clk) begin
    if (layer2_write) begin
      layer2_output <= hidden_result;
    end
  end

  // OPERAND SELECT
  // Lanes k and k + 12 take the same operand in every pass, so one select
  // serves both halves. The selects are one-hot or all low, and all low
  // gives operand zero.
  genvar lane;
  generate
    for (lane = 0; lane < HALF; lane = lane + 1) begin : operand
      localparam NEURON = lane % 4;

      wire [7:0] from_vector = vector_hold[8*lane +: 8] & {8{select_vector}};
      wire [6:0] from_low    = layer1_output[7*NEURON +: 7] & {7{select_layer1_low}};
      wire [6:0] from_high   = layer1_output[7*(NEURON+4) +: 7] & {7{select_layer1_high}};
      wire [6:0] from_layer2;

      if (lane < 6) begin : used
        assign from_layer2 = layer2_output[7*lane +: 7] & {7{select_layer2}};
      end else begin : unused
        assign from_layer2 = 7'd0;
      end

      assign half_operand[8*lane +: 8] = from_vector | {1'b0, from_low | from_high | from_layer2};
    end
  endgenerate

endmodule
