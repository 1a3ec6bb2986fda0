// INT8 multiply-accumulate array with the hidden and output accumulators.
module dpd_mac_array #(
  parameter LANES = 24
) (
  input  wire               clk,
  input  wire [255:0]       weight_word,
  input  wire [4*LANES-1:0] half_operand,        // shared by lane k and lane k + 12
  input  wire [7:0]         product_pass,        // pass in the product registers
  input  wire [2:0]         align_shift,
  output wire [143:0]       hidden_sum,          // six accumulators, 24 bits each
  output wire [47:0]        output_sum
);

  localparam HALF       = LANES / 2;
  localparam FIELD_BASE = 8 * LANES;

  // LANE REGISTERS
  reg  [8*LANES-1:0]  lane_weight;
  reg  [4*LANES-1:0]  lane_operand;
  reg  [16*LANES-1:0] lane_product;
  wire [16*LANES-1:0] product_next;

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : multiplier
      wire signed [7:0]  weight  = lane_weight[8*lane +: 8];
      wire signed [7:0]  operand = lane_operand[8*(lane%HALF) +: 8];
      wire signed [15:0] product = weight * operand;

      assign product_next[16*lane +: 16] = product;
    end
  endgenerate

  always @(posedge clk) begin
    lane_weight <= weight_word[FIELD_BASE-1:0];
    lane_operand <= half_operand;
    lane_product <= product_next;
  end

  // BIAS FIELDS
  // The fields travel with their pass to the accumulators.
  reg [63:0] bias_operand_stage;
  reg [63:0] bias_product_stage;

  always @(posedge clk) begin
    bias_operand_stage <= weight_word[FIELD_BASE +: 64];
    bias_product_stage <= bias_operand_stage;
  end

  wire [15:0] field0 = bias_product_stage[15:0];
  wire [15:0] field1 = bias_product_stage[31:16];
  wire [15:0] field2 = bias_product_stage[47:32];
  wire [15:0] field3 = bias_product_stage[63:48];

  // L2a starts all six layer-2 sums but its word holds only four biases, so
  // b2[4] and b2[5] are kept from words 0 and 1 of the same sample.
  reg [15:0] layer2_bias4;
  reg [15:0] layer2_bias5;

  always @(posedge clk) begin
    if (product_pass[0]) begin
      layer2_bias4 <= field3;
    end
    if (product_pass[1]) begin
      layer2_bias5 <= field2;
    end
  end

  // REDUCE
  wire signed [17:0] group_sum [0:5];
  wire signed [19:0] half_sum [0:1];

  genvar group;
  generate
    for (group = 0; group < 6; group = group + 1) begin : quad
      wire [15:0]        product0 = lane_product[16*(4*group)   +: 16];
      wire [15:0]        product1 = lane_product[16*(4*group+1) +: 16];
      wire [15:0]        product2 = lane_product[16*(4*group+2) +: 16];
      wire [15:0]        product3 = lane_product[16*(4*group+3) +: 16];
      wire signed [17:0] term0 = {{2{product0[15]}}, product0};
      wire signed [17:0] term1 = {{2{product1[15]}}, product1};
      wire signed [17:0] term2 = {{2{product2[15]}}, product2};
      wire signed [17:0] term3 = {{2{product3[15]}}, product3};

      assign group_sum[group] = term0 + term1 + term2 + term3;
    end
  endgenerate

  genvar half;
  generate
    for (half = 0; half < 2; half = half + 1) begin : sum
      wire [17:0]        group0 = group_sum[3*half];
      wire [17:0]        group1 = group_sum[3*half+1];
      wire [17:0]        group2 = group_sum[3*half+2];
      wire signed [19:0] term0 = {{2{group0[17]}}, group0};
      wire signed [19:0] term1 = {{2{group1[17]}}, group1};
      wire signed [19:0] term2 = {{2{group2[17]}}, group2};

      assign half_sum[half] = term0 + term1 + term2;
    end
  endgenerate

  // HIDDEN ACCUMULATORS
  // Accumulator j holds layer-2 neuron j from L2a to its requantize. Layer 1
  // borrows accumulators 0 and 3, one per half, in the slots between.
  wire layer1_pass = |product_pass[3:0];
  wire layer2_load = product_pass[5];
  wire layer2_add  = product_pass[7];

  wire [15:0] hidden_bias [0:5];

  assign hidden_bias[0] = field0;
  assign hidden_bias[1] = field1;
  assign hidden_bias[2] = field2;
  assign hidden_bias[3] = layer1_pass ? field1 : field3;
  assign hidden_bias[4] = layer2_bias4;
  assign hidden_bias[5] = layer2_bias5;

  genvar neuron;
  generate
    for (neuron = 0; neuron < 6; neuron = neuron + 1) begin : hidden
      reg  [23:0] accumulator;
      wire [15:0] field = hidden_bias[neuron];
      wire [17:0] quad_total = group_sum[neuron];
      wire [23:0] bias = {{8{field[15]}}, field};
      wire [23:0] own_sum = {{6{quad_total[17]}}, quad_total};
      wire [23:0] base = layer2_add ? accumulator : bias;
      wire [23:0] addend;
      wire        enable;

      if (neuron % 3 == 0) begin : shared
        wire [19:0] half_total = half_sum[neuron/3];
        wire [23:0] layer1_sum = {{4{half_total[19]}}, half_total};

        assign addend = layer1_pass ? layer1_sum : own_sum;
        assign enable = layer1_pass | layer2_load | layer2_add;
      end else begin : own
        assign addend = own_sum;
        assign enable = layer2_load | layer2_add;
      end

      always @(posedge clk) begin
        if (enable) begin
          accumulator <= base + addend;
        end
      end

      assign hidden_sum[24*neuron +: 24] = accumulator;
    end
  endgenerate

  // OUTPUT ACCUMULATORS
  // The skip pass loads the output bias and the L3 pass of the next frame
  // adds on, each sum shifted left by its own alignment. The sum wraps at
  // 24 bits for alignments 6 and 7.
  wire skip_load = product_pass[6];
  wire layer3_add = product_pass[4];

  generate
    for (half = 0; half < 2; half = half + 1) begin : out
      reg  [23:0] accumulator;
      wire [15:0] field = (half == 0) ? field0 : field1;
      wire [19:0] half_total = half_sum[half];
      wire [23:0] bias = {{8{field[15]}}, field};
      wire [23:0] base = skip_load ? bias : accumulator;
      wire [23:0] extended = {{4{half_total[19]}}, half_total};
      wire [23:0] aligned = extended << align_shift;

      always @(posedge clk) begin
        if (skip_load | layer3_add) begin
          accumulator <= base + aligned;
        end
      end

      assign output_sum[24*half +: 24] = accumulator;
    end
  endgenerate

endmodule
