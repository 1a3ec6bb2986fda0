// Envelope of a complex sample by eight-iteration CORDIC vectoring and gain correction.
module dpd_cordic (
  input  wire        clk,
  input  wire [15:0] sample_i,
  input  wire [15:0] sample_q,
  output reg  [15:0] envelope
);

  localparam [14:0] GAIN = 15'd19898;   // 2^15 / K for eight iterations

  // Micro-rotation k, giving {X(k+1), Y(k+1)}
  function [39:0] rotate;
    input signed [19:0] x;
    input signed [19:0] y;
    input [2:0] step;
    reg signed [19:0] x_shifted;
    reg signed [19:0] y_shifted;
    begin
      x_shifted = x >>> step;
      y_shifted = y >>> step;
      if (y[19]) begin
        rotate = {x - y_shifted, y + x_shifted};
      end else begin
        rotate = {x + y_shifted, y - x_shifted};
      end
    end
  endfunction

  // STAGE 1, ITERATIONS 0 AND 1

  // Iteration 0 is merged into the set-up. With X0 = 4|I| and Y0 = 4Q it gives
  // X1 = 4(|I| + |Q|) and Y1 = 4(Q - |I|) or 4(Q + |I|), so each needs a single
  // adder with the sign corrections as carry-in, and no separate negation.
  wire        sign_i = sample_i[15];
  wire        sign_q = sample_q[15];
  wire [14:0] folded_i = sample_i[14:0] ^ {15{sign_i}};
  wire [14:0] folded_q = sample_q[14:0] ^ {15{sign_q}};
  wire [16:0] magnitude_sum = {2'b00, folded_i} + {2'b00, folded_q} + {16'd0, sign_i} + {16'd0, sign_q};

  wire        subtract_i = ~(sign_i ^ sign_q);
  wire [15:0] signed_i = sample_i ^ {16{subtract_i}};
  wire [17:0] rotated_q = {{2{sample_q[15]}}, sample_q} + {{2{signed_i[15]}}, signed_i} + {17'd0, subtract_i};

  wire [19:0] x_1 = {1'b0, magnitude_sum, 2'b00};
  wire [19:0] y_1 = {rotated_q, 2'b00};
  wire [39:0] step_1 = rotate(x_1, y_1, 3'd1);

  reg  [19:0] x_2;
  reg  [19:0] y_2;

  always @(posedge clk) begin
    x_2 <= step_1[39:20];
    y_2 <= step_1[19:0];
  end

  // STAGE 2, ITERATIONS 2 AND 3
  wire [39:0] step_2 = rotate(x_2, y_2, 3'd2);
  wire [39:0] step_3 = rotate(step_2[39:20], step_2[19:0], 3'd3);

  reg  [19:0] x_4;
  reg  [19:0] y_4;

  always @(posedge clk) begin
    x_4 <= step_3[39:20];
    y_4 <= step_3[19:0];
  end

  // STAGE 3, ITERATIONS 4 AND 5
  wire [39:0] step_4 = rotate(x_4, y_4, 3'd4);
  wire [39:0] step_5 = rotate(step_4[39:20], step_4[19:0], 3'd5);

  reg  [19:0] x_6;
  reg  [19:0] y_6;

  always @(posedge clk) begin
    x_6 <= step_5[39:20];
    y_6 <= step_5[19:0];
  end

  // STAGE 4, ITERATIONS 6 AND 7
  wire [39:0] step_6 = rotate(x_6, y_6, 3'd6);
  wire [19:0] x_7 = step_6[39:20];
  wire [19:0] y_7 = step_6[19:0];
  wire [19:0] y_7_shifted = {{7{y_7[19]}}, y_7[19:7]};

  // Y8 is not needed, so iteration 7 updates X alone.
  reg  [19:0] x_8;

  always @(posedge clk) begin
    if (y_7[19]) begin
      x_8 <= x_7 - y_7_shifted;
    end else begin
      x_8 <= x_7 + y_7_shifted;
    end
  end

  // GAIN STAGE 1, PARTIAL PRODUCTS AND CLAMP
  localparam [19:0] CLAMP_FROM = 20'd431696;   // smallest X8 whose E exceeds 65535

  reg  [24:0] product_high;   // x_8[19:10] * GAIN
  reg  [24:0] product_low;    // x_8[9:0] * GAIN
  reg         clamp;

  always @(posedge clk) begin
    product_high <= {15'd0, x_8[19:10]} * {10'd0, GAIN};
    product_low <= {15'd0, x_8[9:0]} * {10'd0, GAIN};
    clamp <= x_8 >= CLAMP_FROM;
  end

  // GAIN STAGE 2, ROUNDING AND CLAMP
  wire [34:0] product = {product_high, 10'd0} + {10'd0, product_low} + 35'h10000;

  always @(posedge clk) begin
    if (clamp) begin
      envelope <= 16'hFFFF;
    end else begin
      envelope <= product[32:17];
    end
  end

endmodule
