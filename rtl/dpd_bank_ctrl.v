// Bank swap control on the frame strobe, with the arm, the swap window and the status counters.
module dpd_bank_ctrl (
  input  wire       clk,
  input  wire       reset_n,
  input  wire       frame_swap,
  input  wire [2:0] shadow_shift,
  input  wire       arm_write,
  input  wire       arm_value,
  input  wire       clear_overrun,
  input  wire       clear_ignored,
  output reg        armed,
  output reg        window,
  output reg        active_bank,
  output reg        loaded,
  output reg  [2:0] active_shift,
  output reg        overrun,
  output reg  [7:0] ignored_count
);

  localparam [4:0] WINDOW_LAST = 5'd31;   // window of 32 cycles

  // STROBE EDGE

  // A strobe is judged against the state at the edge that first sees it, as a
  // sample taken at that edge is, and the decision is registered there. The
  // swap itself follows one edge later, so the sample two edges after the
  // strobe is the first with the new bank. The previous port value is kept
  // through reset, so an edge is always judged against the port at the edge before.
  reg swap_last;

  always @(posedge clk) begin
    swap_last <= frame_swap;
  end

  wire strobe = frame_swap & ~swap_last;

  reg swap_due;

  always @(posedge clk) begin
    if (!reset_n) begin
      swap_due <= 1'b0;
    end else begin
      swap_due <= strobe & armed & ~window;
    end
  end

  // ARM

  // A swap clears the arm even when an arm write comes in the same cycle, so
  // the bank that has just become the shadow is never armed unloaded.
  always @(posedge clk) begin
    if (!reset_n) begin
      armed <= 1'b0;
    end else if (swap_due) begin
      armed <= 1'b0;
    end else if (arm_write) begin
      armed <= arm_value;
    end
  end

  // SWAP WINDOW
  reg [4:0] window_count;

  always @(posedge clk) begin
    if (!reset_n) begin
      window <= 1'b0;
      window_count <= 5'd0;
    end else if (swap_due) begin
      window <= 1'b1;
      window_count <= WINDOW_LAST;
    end else if (window) begin
      window <= window_count != 5'd0;
      window_count <= window_count - 5'd1;
    end
  end

  // BANK, LOADED AND SHIFT
  always @(posedge clk) begin
    if (!reset_n) begin
      active_bank <= 1'b0;
      loaded <= 1'b0;
      active_shift <= 3'd0;
    end else if (swap_due) begin
      active_bank <= ~active_bank;
      loaded <= 1'b1;
      active_shift <= shadow_shift;
    end
  end

  // STATUS COUNTERS

  // A strobe in the same cycle as a clear is kept, so no event is lost.
  wire strobe_ignored = strobe & ~armed & ~window;
  wire strobe_overrun = strobe & window;

  always @(posedge clk) begin
    if (!reset_n) begin
      overrun <= 1'b0;
    end else if (strobe_overrun) begin
      overrun <= 1'b1;
    end else if (clear_overrun) begin
      overrun <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      ignored_count <= 8'd0;
    end else if (clear_ignored) begin
      ignored_count <= {7'd0, strobe_ignored};
    end else if (strobe_ignored) begin
      ignored_count <= ignored_count + 8'd1;
    end
  end

endmodule
