// AXI4-Lite register slave with the word staging registers and the request handshake to the core.
module dpd_axi_slave (
  input  wire         axi_clk,
  input  wire         reset_n,          // AXI reset, synchronized
  input  wire         core_reset_n,     // core reset, synchronized
  input  wire         scan_en,

  input  wire [7:0]   s_axi_awaddr,
  input  wire         s_axi_awvalid,
  output wire         s_axi_awready,
  input  wire [31:0]  s_axi_wdata,
  input  wire [3:0]   s_axi_wstrb,
  input  wire         s_axi_wvalid,
  output wire         s_axi_wready,
  output wire [1:0]   s_axi_bresp,
  output reg          s_axi_bvalid,
  input  wire         s_axi_bready,
  input  wire [7:0]   s_axi_araddr,
  input  wire         s_axi_arvalid,
  output wire         s_axi_arready,
  output reg  [31:0]  s_axi_rdata,
  output wire [1:0]   s_axi_rresp,
  output reg          s_axi_rvalid,
  input  wire         s_axi_rready,

  output reg          request_toggle,
  output wire [1:0]   request_kind,
  output wire [5:0]   request_value,
  output wire [255:0] commit_word,
  output wire [5:0]   commit_address,
  input  wire         acknowledge_toggle,
  input  wire         acknowledge_error,

  input  wire [2:0]   shadow_shift,
  input  wire         armed,
  input  wire         window,
  input  wire         active_bank,
  input  wire         loaded,
  input  wire         overrun,
  input  wire [7:0]   ignored_count,
  input  wire [2:0]   active_shift
);

  localparam [31:0] ID_VALUE = 32'h4450_4401;

  localparam [5:0] INDEX_ID = 6'd0;
  localparam [5:0] INDEX_CTRL = 6'd1;
  localparam [5:0] INDEX_ADDR = 6'd2;
  localparam [5:0] INDEX_ARM = 6'd3;
  localparam [5:0] INDEX_STATUS = 6'd4;
  localparam [5:0] INDEX_STAGE7 = 6'd15;

  localparam [1:0] REQUEST_SHIFT = 2'd0;
  localparam [1:0] REQUEST_ARM = 2'd1;
  localparam [1:0] REQUEST_CLEAR = 2'd2;
  localparam [1:0] REQUEST_COMMIT = 2'd3;

  // READY GATING

  // The core reset is seen through an axi_clk register, so the ready outputs
  // come from axi_clk flops and fit the 1.0 ns output budget. A request that
  // slips in during the one-cycle lag reaches a core side in reset and is
  // answered SLVERR there.
  reg core_reset_seen_n;

  always @(posedge axi_clk) begin
    core_reset_seen_n <= core_reset_n;
  end

  wire accepting_reset = reset_n & core_reset_seen_n;

  // WRITE ADDRESS AND DATA
  reg        address_held;
  reg [5:0]  write_index;
  reg        data_held;
  reg [31:0] write_data;
  reg [3:0]  write_strobe;
  reg        request_pending;

  wire write_idle = accepting_reset & ~request_pending & ~s_axi_bvalid;

  assign s_axi_awready = write_idle & ~address_held;
  assign s_axi_wready = write_idle & ~data_held;

  wire address_taken = s_axi_awvalid & s_axi_awready;
  wire data_taken = s_axi_wvalid & s_axi_wready;
  wire perform = address_held & data_held;

  always @(posedge axi_clk) begin
    if (!reset_n) begin
      address_held <= 1'b0;
      write_index <= 6'd0;
    end else if (address_taken) begin
      address_held <= 1'b1;
      write_index <= s_axi_awaddr[7:2];
    end else if (perform) begin
      address_held <= 1'b0;
    end
  end

  always @(posedge axi_clk) begin
    if (!reset_n) begin
      data_held <= 1'b0;
    end else if (data_taken) begin
      data_held <= 1'b1;
    end else if (perform) begin
      data_held <= 1'b0;
    end
  end

  always @(posedge axi_clk) begin
    if (data_taken) begin
      write_data <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
  end

  // WRITE DECODE
  wire write_stage = write_index[5:3] == 3'b001;
  wire write_commit = write_index == INDEX_STAGE7;
  wire write_shift = write_index == INDEX_CTRL;
  wire write_arm = write_index == INDEX_ARM;
  wire write_clear = write_index == INDEX_STATUS;
  wire write_address = write_index == INDEX_ADDR;
  wire write_request = write_commit | write_shift | write_arm | write_clear;
  wire write_local = write_address | (write_stage & ~write_commit);

  // REQUEST TO THE CORE
  reg acknowledge_seen;

  always @(posedge axi_clk) begin
    acknowledge_seen <= acknowledge_toggle;
  end

  wire answer = request_pending & (acknowledge_toggle ^ acknowledge_seen);
  wire commit_done = answer & write_commit & ~acknowledge_error;

  always @(posedge axi_clk) begin
    if (!reset_n) begin
      request_toggle <= 1'b0;
      request_pending <= 1'b0;
    end else if (perform & write_request) begin
      request_toggle <= ~request_toggle;
      request_pending <= 1'b1;
    end else if (answer) begin
      request_pending <= 1'b0;
    end
  end

  assign request_kind = write_commit ? REQUEST_COMMIT :
                        write_arm    ? REQUEST_ARM :
                        write_clear  ? REQUEST_CLEAR :
                                       REQUEST_SHIFT;
  assign request_value = write_data[5:0];

  // WRITE RESPONSE
  reg write_error;

  always @(posedge axi_clk) begin
    if (!reset_n) begin
      s_axi_bvalid <= 1'b0;
      write_error <= 1'b0;
    end else if (perform & ~write_request) begin
      s_axi_bvalid <= 1'b1;
      write_error <= ~write_local;
    end else if (answer) begin
      s_axi_bvalid <= 1'b1;
      write_error <= acknowledge_error;
    end else if (s_axi_bready) begin
      s_axi_bvalid <= 1'b0;
    end
  end

  assign s_axi_bresp = {write_error, 1'b0};

  // WORD ADDRESS
  reg [5:0] word_address;

  always @(posedge axi_clk) begin
    if (!reset_n) begin
      word_address <= 6'd0;
    end else if (perform & write_address & write_strobe[0]) begin
      word_address <= write_data[5:0];
    end else if (commit_done) begin
      word_address <= word_address + 6'd1;
    end
  end

  assign commit_address = word_address;

  // STAGING REGISTERS

  // STAGE7 is updated only when its commit is answered OKAY, so a refused
  // commit leaves every staging register as it was. The core takes the new
  // STAGE7 bytes from the merged word while the request is pending.
  wire [255:0] stage_word;
  wire [7:0]   stage_enable;

  genvar stage;
  generate
    for (stage = 0; stage < 8; stage = stage + 1) begin : staging
      reg  [31:0] data;
      wire [31:0] merged;
      wire        stage_clock;

      assign merged[7:0] = write_strobe[0] ? write_data[7:0] : data[7:0];
      assign merged[15:8] = write_strobe[1] ? write_data[15:8] : data[15:8];
      assign merged[23:16] = write_strobe[2] ? write_data[23:16] : data[23:16];
      assign merged[31:24] = write_strobe[3] ? write_data[31:24] : data[31:24];

      if (stage == 7) begin : commit_stage
        assign stage_enable[stage] = commit_done;
        assign commit_word[32*stage +: 32] = merged;
      end else begin : plain_stage
        assign stage_enable[stage] = perform & write_stage & (write_index[2:0] == stage);
        assign commit_word[32*stage +: 32] = data;
      end

      dpd_clock_gate u_stage_gate (
        .clk       (axi_clk),
        .rst_n     (reset_n),
        .enable    (stage_enable[stage]),
        .scan_en   (scan_en),
        .gated_clk (stage_clock)
      );

      always @(posedge stage_clock) begin
        if (!reset_n) begin
          data <= 32'd0;
        end else begin
          data <= merged;
        end
      end

      assign stage_word[32*stage +: 32] = data;
    end
  endgenerate

  // READ
  reg read_error;

  assign s_axi_arready = accepting_reset & ~s_axi_rvalid;

  wire       read_taken = s_axi_arvalid & s_axi_arready;
  wire [5:0] read_index = s_axi_araddr[7:2];

  wire [31:0] status_value = {13'd0, active_shift, ignored_count, 3'd0, overrun, loaded, active_bank, window, armed};

  reg [31:0] read_value;
  reg        read_listed;

  always @* begin
    read_value = 32'd0;
    read_listed = 1'b1;
    if (read_index[5:3] == 3'b001) begin
      read_value = stage_word[32*read_index[2:0] +: 32];
    end else begin
      case (read_index)
        INDEX_ID: read_value = ID_VALUE;
        INDEX_CTRL: read_value = {29'd0, shadow_shift};
        INDEX_ADDR: read_value = {26'd0, word_address};
        INDEX_ARM: read_value = {31'd0, armed};
        INDEX_STATUS: read_value = status_value;
        default: read_listed = 1'b0;
      endcase
    end
  end

  always @(posedge axi_clk) begin
    if (!reset_n) begin
      s_axi_rvalid <= 1'b0;
      read_error <= 1'b0;
    end else if (read_taken) begin
      s_axi_rvalid <= 1'b1;
      read_error <= ~read_listed;
    end else if (s_axi_rready) begin
      s_axi_rvalid <= 1'b0;
    end
  end

  always @(posedge axi_clk) begin
    if (read_taken) begin
      s_axi_rdata <= read_value;
    end
  end

  assign s_axi_rresp = {read_error, 1'b0};

endmodule
