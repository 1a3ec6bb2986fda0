// Core side of the weight loader, which executes requests and drives the weight bus.
module dpd_loader (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         axi_reset_n,
  input  wire         scan_en,
  input  wire         request_toggle,
  input  wire [1:0]   request_kind,
  input  wire [5:0]   request_value,
  input  wire [255:0] commit_word,
  input  wire [5:0]   commit_address,
  output reg          acknowledge_toggle,
  output reg          acknowledge_error,
  input  wire         armed,
  input  wire         window,
  input  wire         active_bank,
  output reg  [2:0]   shadow_shift,
  output wire         arm_write,
  output wire         arm_value,
  output wire         clear_overrun,
  output wire         clear_ignored,
  output reg          word_we,
  output reg          word_bank,
  output reg  [5:0]   word_address,
  output reg  [255:0] word_data
);

  localparam [1:0] REQUEST_SHIFT = 2'd0;
  localparam [1:0] REQUEST_ARM = 2'd1;
  localparam [1:0] REQUEST_CLEAR = 2'd2;
  localparam [1:0] REQUEST_COMMIT = 2'd3;

  // REQUEST DETECTION

  // The copy follows the AXI toggle at every edge, in either reset too, so a
  // reset never leaves a request outstanding or makes one appear.
  reg request_seen;

  always @(posedge clk) begin
    request_seen <= request_toggle;
  end

  wire request_new = request_toggle ^ request_seen;
  wire execute = request_new & reset_n & axi_reset_n;
  wire swap_busy = armed | window;

  wire kind_shift = request_kind == REQUEST_SHIFT;
  wire kind_arm = request_kind == REQUEST_ARM;
  wire kind_clear = request_kind == REQUEST_CLEAR;
  wire kind_commit = request_kind == REQUEST_COMMIT;

  wire refused = swap_busy & (kind_commit | kind_shift);
  wire commit_accepted = execute & kind_commit & ~swap_busy;
  wire shift_accepted = execute & kind_shift & ~swap_busy;

  assign arm_write = execute & kind_arm;
  assign arm_value = request_value[0];
  assign clear_overrun = execute & kind_clear & request_value[4];
  assign clear_ignored = execute & kind_clear & request_value[5];

  // ANSWER

  // The answer is kept through a core reset and cleared only by the AXI reset.
  // A request that arrives during a core reset is answered SLVERR from here, and
  // an answer given just before a core reset still reaches the AXI side.
  always @(posedge clk) begin
    if (!axi_reset_n) begin
      acknowledge_toggle <= 1'b0;
      acknowledge_error <= 1'b0;
    end else if (request_new) begin
      acknowledge_toggle <= ~acknowledge_toggle;
      acknowledge_error <= ~reset_n | refused;
    end
  end

  // SHADOW INPUT SHIFT
  always @(posedge clk) begin
    if (!reset_n) begin
      shadow_shift <= 3'd0;
    end else if (shift_accepted) begin
      shadow_shift <= request_value[2:0];
    end
  end

  // WORD REGISTER
  wire word_clock;

  dpd_clock_gate u_word_gate (
    .clk       (clk),
    .rst_n     (reset_n),
    .enable    (commit_accepted),
    .scan_en   (scan_en),
    .gated_clk (word_clock)
  );

  always @(posedge word_clock) begin
    word_bank <= ~active_bank;
    word_address <= commit_address;
    word_data <= commit_word;
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      word_we <= 1'b0;
    end else begin
      word_we <= commit_accepted;
    end
  end

endmodule
