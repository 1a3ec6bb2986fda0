// Input register, envelope, tap line and scaling of the sample stream into partition vectors.
module dpd_input_stage (
  input  wire        clk,
  input  wire        reset_n,
  input  wire        din_valid,
  input  wire [15:0] din_i,
  input  wire [15:0] din_q,
  input  wire [2:0]  frame_pa_state,
  input  wire        loaded,
  input  wire        active_bank,
  input  wire [2:0]  active_shift,
  output reg  [95:0] vector_data,
  output reg         vector_valid,
  output reg         vector_bank,
  output reg  [2:0]  vector_set,
  output reg  [7:0]  vector_load
);

  // Signed element, sat(floor((value * 2^shift + 128) / 256), -128, 127)
  function [7:0] scale_signed;
    input [15:0] value;
    input [2:0]  shift;
    reg   [23:0] rounded;
    begin
      rounded = ({{8{value[15]}}, value} << shift) + 24'd128;
      if (rounded[23:15] == 9'h000 || rounded[23:15] == 9'h1FF) begin
        scale_signed = rounded[15:8];
      end else if (rounded[23]) begin
        scale_signed = 8'h80;
      end else begin
        scale_signed = 8'h7F;
      end
    end
  endfunction

  // Envelope element, sat(floor((value * 2^shift + 128) / 256), 0, 127)
  function [7:0] scale_unsigned;
    input [15:0] value;
    input [2:0]  shift;
    reg   [23:0] rounded;
    begin
      rounded = ({8'd0, value} << shift) + 24'd128;
      if (rounded[23:15] == 9'h000) begin
        scale_unsigned = rounded[15:8];
      end else begin
        scale_unsigned = 8'h7F;
      end
    end
  endfunction

  // INPUT REGISTER
  reg [15:0] input_i;
  reg [15:0] input_q;
  reg        input_valid;
  reg        input_bank;
  reg [2:0]  input_set;
  reg [2:0]  input_shift;

  always @(posedge clk) begin
    input_i <= din_i & {16{din_valid}};
    input_q <= din_q & {16{din_valid}};
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
      input_bank <= 1'b0;
      input_set <= 3'd0;
      input_shift <= 3'd0;
    end else begin
      input_valid <= din_valid & loaded;
      input_bank <= active_bank;
      input_set <= frame_pa_state;
      input_shift <= active_shift;
    end
  end

  // ENVELOPE
  wire [15:0] envelope;

  dpd_cordic u_cordic (
    .clk      (clk),
    .sample_i (input_i),
    .sample_q (input_q),
    .envelope (envelope)
  );

  // DELAY TO MATCH THE ENVELOPE
  reg [95:0] delay_i;       // six stages, oldest in bits 95:80
  reg [95:0] delay_q;
  reg [5:0]  delay_valid;
  reg [5:0]  delay_bank;
  reg [17:0] delay_set;
  reg [14:0] delay_shift;   // five stages, the last copied into tap_shift

  always @(posedge clk) begin
    delay_i <= {delay_i[79:0], input_i};
    delay_q <= {delay_q[79:0], input_q};
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      delay_valid <= 6'd0;
      delay_bank <= 6'd0;
      delay_set <= 18'd0;
      delay_shift <= 15'd0;
    end else begin
      delay_valid <= {delay_valid[4:0], input_valid};
      delay_bank <= {delay_bank[4:0], input_bank};
      delay_set <= {delay_set[14:0], input_set};
      delay_shift <= {delay_shift[11:0], input_shift};
    end
  end

  wire [15:0] current_i = delay_i[95:80];
  wire [15:0] current_q = delay_q[95:80];

  // The shift of the newest sample reaches every element of the vector. One
  // copy per tap, loaded beside the last delay stage, keeps its fan-out down.
  reg [11:0] tap_shift;     // copy m in bits 3m+2:3m

  always @(posedge clk) begin
    if (!reset_n) begin
      tap_shift <= 12'd0;
    end else begin
      tap_shift <= {4{delay_shift[14:12]}};
    end
  end

  // TAP LINE
  reg [47:0] tap_i;         // samples n-1, n-2, n-3 from bit 0 up
  reg [47:0] tap_q;
  reg [47:0] tap_e;

  always @(posedge clk) begin
    tap_i <= {tap_i[31:0], current_i};
    tap_q <= {tap_q[31:0], current_q};
    tap_e <= {tap_e[31:0], envelope};
  end

  // VECTOR REGISTER
  always @(posedge clk) begin
    vector_data[7:0] <= scale_signed(current_i, tap_shift[2:0]);
    vector_data[15:8] <= scale_signed(current_q, tap_shift[2:0]);
    vector_data[23:16] <= scale_unsigned(envelope, tap_shift[2:0]);
    vector_data[31:24] <= scale_signed(tap_i[15:0], tap_shift[5:3]);
    vector_data[39:32] <= scale_signed(tap_q[15:0], tap_shift[5:3]);
    vector_data[47:40] <= scale_unsigned(tap_e[15:0], tap_shift[5:3]);
    vector_data[55:48] <= scale_signed(tap_i[31:16], tap_shift[8:6]);
    vector_data[63:56] <= scale_signed(tap_q[31:16], tap_shift[8:6]);
    vector_data[71:64] <= scale_unsigned(tap_e[31:16], tap_shift[8:6]);
    vector_data[79:72] <= scale_signed(tap_i[47:32], tap_shift[11:9]);
    vector_data[87:80] <= scale_signed(tap_q[47:32], tap_shift[11:9]);
    vector_data[95:88] <= scale_unsigned(tap_e[47:32], tap_shift[11:9]);
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      vector_valid <= 1'b0;
      vector_bank <= 1'b0;
      vector_set <= 3'd0;
    end else begin
      vector_valid <= delay_valid[5];
      vector_bank <= delay_bank[5];
      vector_set <= delay_set[17:15];
    end
  end

  // PHASE AND PARTITION SELECT

  // A sample reaches the vector register seven edges after it was taken, by
  // which time the phase counter has advanced by seven. Adding one restores
  // the phase of that sample.
  reg [2:0] phase;

  always @(posedge clk) begin
    if (!reset_n) begin
      phase <= 3'd0;
    end else begin
      phase <= phase + 3'd1;
    end
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      vector_load <= 8'd0;
    end else begin
      vector_load <= 8'd1 << (phase + 3'd1);
    end
  end

endmodule
