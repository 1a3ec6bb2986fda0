`timescale 1ns / 1ps

module dpd_tb;

  // LIMITS

  localparam int MAX_CYCLES     = 131072;
  localparam int MAX_ACTIONS    = 16384;
  localparam int AXI_TIMEOUT    = 1000;   // axi cycles for one action
  localparam int MISMATCH_LIMIT = 5;
  localparam int PROTOCOL_LIMIT = 40000;  // core cycles of the directed run

  localparam logic [7:0] ID_ADDR     = 8'h00;
  localparam logic [7:0] CTRL_ADDR   = 8'h04;
  localparam logic [7:0] ADDR_ADDR   = 8'h08;
  localparam logic [7:0] ARM_ADDR    = 8'h0C;
  localparam logic [7:0] STATUS_ADDR = 8'h10;
  localparam logic [7:0] STAGE_ADDR  = 8'h20;
  localparam logic [31:0] ID_VALUE   = 32'h4450_4401;
  localparam int          LATENCY    = 30;   // core cycles from din to dout

  localparam logic [1:0] OKAY   = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [3:0] EITHER = 4'd15;

  // DUT

  logic        clk = 1'b0;
  logic        axi_clk = 1'b0;
  logic        rst_n;
  logic        axi_rst_n;
  logic        din_valid;
  logic [15:0] din_i;
  logic [15:0] din_q;
  logic        frame_swap;
  logic [2:0]  frame_pa_state;
  wire         dout_valid;
  wire  [15:0] dout_i;
  wire  [15:0] dout_q;

  logic [7:0]  s_axi_awaddr;
  logic        s_axi_awvalid;
  wire         s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  wire         s_axi_wready;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_bvalid;
  logic        s_axi_bready;
  logic [7:0]  s_axi_araddr;
  logic        s_axi_arvalid;
  wire         s_axi_arready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         s_axi_rvalid;
  logic        s_axi_rready;

  logic        scan_en;
  logic [27:0] scan_in;
  wire  [27:0] scan_out;

  dpd_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .axi_clk        (axi_clk),
    .axi_rst_n      (axi_rst_n),
    .din_valid      (din_valid),
    .din_i          (din_i),
    .din_q          (din_q),
    .dout_valid     (dout_valid),
    .dout_i         (dout_i),
    .dout_q         (dout_q),
    .frame_swap     (frame_swap),
    .frame_pa_state (frame_pa_state),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // RUN STATE

  string test_name;
  string case_dir;
  real   period_ns;
  int    cycle = -1;          // index of the last rising clk edge
  int    watchdog_cycles;
  bit    protocol_run;

  event never;

  // The caller is held after $finish because the simulator lets it run on to its next wait.
  task automatic fail(input string message);
    $display("cycle %0d: %s", cycle, message);
    $display("BENCH FAIL");
    $finish;
    @(never);
  endtask

  // CLOCKS

  // axi_clk is toggled in the same step as clk so that both rising edges land in one time slot.
  task automatic run_clocks();
    real half_period;
    half_period = period_ns / 2.0;
    forever begin
      #(half_period);
      cycle = cycle + 1;
      clk = 1'b1;
      axi_clk = ~cycle[0];
      #(half_period);
      clk = 1'b0;
    end
  endtask

  always @(posedge clk)
    if (cycle > watchdog_cycles)
      fail("watchdog expired");

  // Inputs change only at falling clk edges. Outputs are read at the falling edge before an edge,
  // which holds the values that edge samples.
  task automatic to_drive_point();
    @(negedge clk);
    while (cycle[0]) @(negedge clk);
  endtask

  task automatic to_sample_point();
    @(negedge clk);
    while (!cycle[0]) @(negedge clk);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // RESET SYNCHRONIZER MODELS

  // Two flops per domain, as at the ports of the design. They start inactive so that nothing is
  // judged before the first reset has acted.
  logic [1:0] core_sync = 2'b11;
  logic [1:0] axi_sync  = 2'b11;
  logic       axi_port_low = 1'b0;    // axi_rst_n low at the last axi_clk edge
  bit         core_reset_done = 1'b0;
  bit         axi_reset_done = 1'b0;
  bit         output_checks = 1'b0;

  always @(posedge clk) begin
    core_sync <= {core_sync[0], rst_n};
    if (!core_sync[1]) begin
      core_reset_done <= 1'b1;
      output_checks <= 1'b1;
    end
  end

  always @(posedge axi_clk) begin
    axi_sync <= {axi_sync[0], axi_rst_n};
    axi_port_low <= !axi_rst_n;
    if (!axi_sync[1])
      axi_reset_done <= 1'b1;
  end

  wire core_in_reset = !core_sync[1];
  logic core_lag = 1'b0;
  always @(posedge axi_clk) core_lag <= core_in_reset;
  wire axi_in_reset  = !axi_sync[1];

  // PROTOCOL MONITOR

  int   aw_count, w_count, b_count, ar_count, r_count;   // since the last AXI reset
  int   last_blocked_edge = -100;   // last axi edge at which a synchronized reset was active
  logic previous_bvalid = 1'b0;
  logic previous_bready;
  logic [1:0] previous_bresp;
  logic previous_rvalid = 1'b0;
  logic previous_rready;
  logic [1:0] previous_rresp;
  logic [31:0] previous_rdata;
  logic previous_axi_in_reset = 1'b1;
  bit   axi_checks;

  always @(negedge clk) begin
    if (cycle[0]) begin
      axi_checks = core_reset_done && axi_reset_done;

      if (core_lag || axi_in_reset)
        last_blocked_edge = cycle + 1;

      // ready gating
      if (axi_checks && core_in_reset == core_lag) begin
        if (s_axi_awready !== (!core_lag && !axi_in_reset && aw_count == b_count))
          fail($sformatf("AWREADY %b with %0d addresses and %0d responses, resets core %b axi %b",
                         s_axi_awready, aw_count, b_count, core_in_reset, axi_in_reset));
        if (s_axi_wready !== (!core_lag && !axi_in_reset && w_count == b_count))
          fail($sformatf("WREADY %b with %0d data and %0d responses, resets core %b axi %b",
                         s_axi_wready, w_count, b_count, core_in_reset, axi_in_reset));
        if (s_axi_arready !== (!core_lag && !axi_in_reset && ar_count == r_count))
          fail($sformatf("ARREADY %b with %0d reads and %0d responses, resets core %b axi %b",
                         s_axi_arready, ar_count, r_count, core_in_reset, axi_in_reset));
      end

      // one response per request
      if (axi_in_reset) begin
        aw_count = 0;
        w_count = 0;
        b_count = 0;
        ar_count = 0;
        r_count = 0;
      end else if (axi_checks) begin
        if (s_axi_bvalid && !(aw_count > b_count && w_count > b_count))
          fail("BVALID with no write to answer");
        if (s_axi_rvalid && !(ar_count > r_count))
          fail("RVALID with no read to answer");
        if (s_axi_bvalid && s_axi_bresp != OKAY && s_axi_bresp != SLVERR)
          fail($sformatf("BRESP %0d", s_axi_bresp));
        if (s_axi_rvalid && s_axi_rresp != OKAY && s_axi_rresp != SLVERR)
          fail($sformatf("RRESP %0d", s_axi_rresp));
        if (s_axi_rvalid && s_axi_rresp == SLVERR && s_axi_rdata != 0)
          fail($sformatf("SLVERR read with data %h", s_axi_rdata));

        aw_count += int'(s_axi_awvalid && s_axi_awready);
        w_count  += int'(s_axi_wvalid && s_axi_wready);
        b_count  += int'(s_axi_bvalid && s_axi_bready);
        ar_count += int'(s_axi_arvalid && s_axi_arready);
        r_count  += int'(s_axi_rvalid && s_axi_rready);
        if (aw_count > b_count + 1 || w_count > b_count + 1)
          fail("second write accepted before the write response");
        if (ar_count > r_count + 1)
          fail("second read accepted before the read data");
      end

      // responses held until accepted
      if (axi_checks && !axi_in_reset && !previous_axi_in_reset) begin
        if (previous_bvalid && !previous_bready && (!s_axi_bvalid || s_axi_bresp !== previous_bresp))
          fail($sformatf("write response changed before BREADY (BVALID %b BRESP %0d, was %0d)",
                         s_axi_bvalid, s_axi_bresp, previous_bresp));
        if (previous_rvalid && !previous_rready &&
            (!s_axi_rvalid || s_axi_rresp !== previous_rresp || s_axi_rdata !== previous_rdata))
          fail($sformatf("read response changed before RREADY (RVALID %b RDATA %h RRESP %0d, was %h %0d)",
                         s_axi_rvalid, s_axi_rdata, s_axi_rresp, previous_rdata, previous_rresp));
      end

      previous_bvalid = s_axi_bvalid;
      previous_bready = s_axi_bready;
      previous_bresp = s_axi_bresp;
      previous_rvalid = s_axi_rvalid;
      previous_rready = s_axi_rready;
      previous_rresp = s_axi_rresp;
      previous_rdata = s_axi_rdata;
      previous_axi_in_reset = axi_in_reset;
    end
  end

  // OUTPUT MONITOR

  always @(negedge clk) begin
    if (output_checks) begin
      if (!dout_valid && (dout_i != 16'd0 || dout_q != 16'd0))
        fail($sformatf("dout %h %h while dout_valid is low", dout_i, dout_q));
      if (protocol_run && dout_valid)
        fail("dout_valid high although no sample was valid");
    end
  end

  // AXI MASTER

  // Both tasks start at the next drive point and return at one. VALID is first seen by the axi_clk
  // edge after the start. When the AXI reset port is seen low the VALIDs are dropped, and an action
  // still unanswered when the port is high again is reported as lost.
  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int mode, input int bready_delay, input int deadline,
                           output logic [1:0] response, output int accept_edge,
                           output int response_edge, output bit lost);
    int  step;
    int  axi_edge;
    int  waited;
    bit  address_done, data_done, done, reset_seen;

    address_done = 0;
    data_done = 0;
    done = 0;
    reset_seen = 0;
    lost = 0;
    waited = 0;
    accept_edge = -1;
    response_edge = -1;
    response = 2'b00;
    if (cycle[0] || clk) to_drive_point();

    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_bready = (bready_delay == 0);

    for (step = 0; !done; step++) begin
      if (!reset_seen && step == (mode == 2 ? 2 : 0))
        s_axi_awvalid = 1'b1;
      if (!reset_seen && step == (mode == 1 ? 2 : 0))
        s_axi_wvalid = 1'b1;

      to_sample_point();
      axi_edge = cycle + 1;
      if (s_axi_awvalid && s_axi_awready) begin
        address_done = 1;
        if (data_done) accept_edge = axi_edge;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        data_done = 1;
        if (address_done) accept_edge = axi_edge;
      end
      if (s_axi_bvalid && s_axi_bready) begin
        response = s_axi_bresp;
        response_edge = axi_edge;
        done = 1;
      end else if (s_axi_bvalid) begin
        waited++;
      end
      if (!done && !reset_seen && deadline > 0 && axi_edge + 2 > deadline)
        fail($sformatf("write to %h missed its deadline at cycle %0d", address, deadline));
      if (step > AXI_TIMEOUT)
        fail($sformatf("no response to the write to %h", address));

      to_drive_point();
      if (address_done) s_axi_awvalid = 1'b0;
      if (data_done) s_axi_wvalid = 1'b0;
      if (waited >= bready_delay) s_axi_bready = 1'b1;
      if (axi_port_low && !done) begin
        reset_seen = 1;
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
      end else if (reset_seen && !done) begin
        lost = 1;
        break;
      end
    end
    s_axi_bready = 1'b1;
  endtask

  task automatic axi_read(input logic [7:0] address, input int rready_delay, input int deadline,
                          output logic [31:0] data, output logic [1:0] response,
                          output int accept_edge, output int response_edge, output bit lost);
    int  step;
    int  axi_edge;
    int  waited;
    bit  done, reset_seen;

    done = 0;
    reset_seen = 0;
    lost = 0;
    waited = 0;
    accept_edge = -1;
    response_edge = -1;
    response = 2'b00;
    data = 32'd0;
    if (cycle[0] || clk) to_drive_point();

    s_axi_araddr = address;
    s_axi_rready = (rready_delay == 0);
    s_axi_arvalid = 1'b1;

    for (step = 0; !done; step++) begin
      to_sample_point();
      axi_edge = cycle + 1;
      if (s_axi_arvalid && s_axi_arready)
        accept_edge = axi_edge;
      if (s_axi_rvalid && s_axi_rready) begin
        data = s_axi_rdata;
        response = s_axi_rresp;
        response_edge = axi_edge;
        done = 1;
      end else if (s_axi_rvalid) begin
        waited++;
      end
      if (!done && !reset_seen && deadline > 0 && axi_edge + 2 > deadline)
        fail($sformatf("read of %h missed its deadline at cycle %0d", address, deadline));
      if (step > AXI_TIMEOUT)
        fail($sformatf("no response to the read of %h", address));

      to_drive_point();
      if (accept_edge >= 0) s_axi_arvalid = 1'b0;
      if (waited >= rready_delay) s_axi_rready = 1'b1;
      if (axi_port_low && !done) begin
        reset_seen = 1;
        s_axi_arvalid = 1'b0;
      end else if (reset_seen && !done) begin
        lost = 1;
        break;
      end
    end
    s_axi_rready = 1'b1;
  endtask

  task automatic idle_inputs();
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    din_valid = 1'b0;
    din_i = 16'd0;
    din_q = 16'd0;
    frame_swap = 1'b0;
    frame_pa_state = 3'd0;
    scan_en = 1'b0;
    scan_in = 28'd0;
    s_axi_awaddr = 8'd0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = 32'd0;
    s_axi_wstrb = 4'd0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_araddr = 8'd0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
  endtask

  // CASE PLAYER

  logic [31:0]  case_length [0:0];
  logic [39:0]  stimulus [0:MAX_CYCLES-1];
  logic [47:0]  expected [0:MAX_CYCLES-1];
  logic [191:0] actions [0:MAX_ACTIONS-1];
  int           cycles;
  int           action_count;
  int           actions_done;
  bit           actions_finished;
  int           mismatches;
  int           compared, valid_compared;

  task automatic load_case(input string name);
    string prefix;
    int    line;

    prefix = {case_dir, "/", name};
    case_length[0] = 32'hFFFF_FFFF;
    for (line = 0; line < MAX_CYCLES; line++) begin
      stimulus[line] = '1;
      expected[line] = '1;
    end
    for (line = 0; line < MAX_ACTIONS; line++)
      actions[line] = '1;

    $readmemh({prefix, ".len.hex"}, case_length);
    cycles = case_length[0];
    if (cycles <= 0 || cycles > MAX_CYCLES)
      fail($sformatf("%s.len.hex missing or out of range", prefix));
    $readmemh({prefix, ".stim.hex"}, stimulus);
    $readmemh({prefix, ".expect.hex"}, expected);
    $readmemh({prefix, ".axi.hex"}, actions);

    for (line = 0; line < cycles; line++) begin
      if (stimulus[line][39] !== 1'b0)
        fail($sformatf("%s.stim.hex: line %0d missing or malformed", prefix, line));
      if ((expected[line] & 48'hFEFE_0000_0000) !== 48'd0)
        fail($sformatf("%s.expect.hex: line %0d missing or malformed", prefix, line));
    end

    action_count = -1;
    for (line = 0; line < MAX_ACTIONS && action_count < 0; line++) begin
      logic [191:0] action;
      action = actions[line];
      if (action[127:124] == 4'd0 && action[191:128] == 64'd0)
        action_count = line;
      else if ((action[127:124] != 4'd1 && action[127:124] != 4'd2) || action[39:0] !== 40'd0 ||
               (action[115:112] != 4'd0 && action[115:112] != 4'd2 && action[115:112] != EITHER))
        fail($sformatf("%s.axi.hex: line %0d missing or malformed", prefix, line));
      else if (action[127:124] == 4'd1 && action[122:120] > 3'd2)
        fail($sformatf("%s.axi.hex: line %0d has write mode %0d", prefix, line, action[123:120]));
      else if (action[127:124] == 4'd1 && action[123] &&
               (line + 1 >= MAX_ACTIONS || actions[line + 1][127:124] != 4'd2))
        fail($sformatf("%s.axi.hex: line %0d pairs a write with no read", prefix, line));
    end
    if (action_count < 0)
      fail($sformatf("%s.axi.hex has no end line", prefix));
    $display("case %s: %0d cycles, %0d AXI actions", name, cycles, action_count);
  endtask

  task automatic apply_stimulus(input int line);
    logic [39:0] value;
    value = stimulus[line];
    rst_n = value[38];
    axi_rst_n = value[37];
    frame_swap = value[36];
    frame_pa_state = value[35:33];
    din_valid = value[32];
    din_i = value[31:16];
    din_q = value[15:0];
  endtask

  function automatic bit axi_reset_line(input int line);
    if (line >= cycles) line = cycles - 1;
    return !stimulus[line][37];
  endfunction

  task automatic check_response(input int index, input string kind, input logic [1:0] response,
                                input logic [3:0] wanted);
    if (wanted == EITHER ? (response != OKAY && response != SLVERR) : (response != wanted[1:0]))
      fail($sformatf("action %0d: %s response %0d, expected %0d", index, kind, response, wanted));
  endtask

  task automatic play_write(input int index);
    logic [191:0] action;
    logic [1:0]   response;
    int           accept_edge, response_edge;
    bit           lost;

    action = actions[index];
    axi_write(action[111:104], action[103:72], action[119:116], int'(action[122:120]), 0,
              int'(action[159:128]), response, accept_edge, response_edge, lost);
    if (lost)
      $display("cycle %0d: action %0d (write to %h) dropped by the AXI reset", cycle, index, action[111:104]);
    else
      check_response(index, "write", response, action[115:112]);
  endtask

  task automatic play_read(input int index);
    logic [191:0] action;
    logic [31:0]  data;
    logic [1:0]   response;
    int           accept_edge, response_edge;
    bit           lost;

    action = actions[index];
    axi_read(action[111:104], 0, int'(action[159:128]), data, response, accept_edge, response_edge, lost);
    if (lost) begin
      $display("cycle %0d: action %0d (read of %h) dropped by the AXI reset", cycle, index, action[111:104]);
    end else begin
      check_response(index, "read", response, action[115:112]);
      if ((data & action[71:40]) !== (action[103:72] & action[71:40]))
        fail($sformatf("action %0d: read of %h gave %h, expected %h under mask %h",
                       index, action[111:104], data, action[103:72], action[71:40]));
    end
  endtask

  task automatic play_actions();
    int index;
    logic [191:0] action;

    index = 0;
    to_drive_point();
    while (index < action_count) begin
      action = actions[index];

      // An action starts only with the AXI reset port high at the edges around its first VALID.
      while (cycle + 2 < int'(action[191:160]) || axi_reset_line(cycle) || axi_reset_line(cycle + 2))
        to_drive_point();

      if (action[127:124] == 4'd1 && action[123]) begin
        fork
          play_write(index);
          play_read(index + 1);
        join
        index += 2;
      end else if (action[127:124] == 4'd1) begin
        play_write(index);
        index += 1;
      end else begin
        play_read(index);
        index += 1;
      end
      actions_done = index;
    end
    actions_finished = 1;
  endtask

  task automatic check_output(input int line);
    logic [47:0] wanted;
    wanted = expected[line];
    if (wanted[40] && output_checks) begin
      compared++;
      valid_compared += int'(wanted[32]);
    end
    if (wanted[40] && output_checks &&
        {dout_valid, dout_i, dout_q} !== {wanted[32], wanted[31:16], wanted[15:0]}) begin
      mismatches++;
      $display("cycle %0d: expected valid %b i %0d q %0d, got valid %b i %0d q %0d",
               line, wanted[32], $signed(wanted[31:16]), $signed(wanted[15:0]),
               dout_valid, $signed(dout_i), $signed(dout_q));
      if (mismatches >= MISMATCH_LIMIT)
        fail($sformatf("%0d output mismatches", mismatches));
    end
  endtask

  task automatic run_case();
    int  line;
    int  last_reset_line, first_input_line;
    int  first_output, last_output, output_count;
    real rate;

    load_case(test_name);
    watchdog_cycles = cycles + 100;

    last_reset_line = -1;
    first_input_line = -1;
    for (line = 0; line < cycles; line++)
      if (!stimulus[line][38]) last_reset_line = line;
    for (line = last_reset_line + 1; line < cycles && first_input_line < 0; line++)
      if (stimulus[line][32]) first_input_line = line;

    first_output = -1;
    last_output = -1;
    output_count = 0;
    mismatches = 0;
    compared = 0;
    valid_compared = 0;
    actions_finished = 0;
    actions_done = 0;

    apply_stimulus(0);
    fork
      play_actions();
    join_none

    for (line = 0; line < cycles; line++) begin
      @(negedge clk);
      if (cycle != line)
        fail("player out of step with the clock");
      check_output(line);
      if (output_checks && line > last_reset_line && dout_valid) begin
        if (first_output < 0) first_output = line;
        last_output = line;
        output_count++;
      end
      if (line + 1 < cycles)
        apply_stimulus(line + 1);
    end

    if (!actions_finished)
      fail($sformatf("%0d of %0d AXI actions done when the case ended", actions_done, action_count));
    if (axi_checks && (aw_count != b_count || w_count != b_count || ar_count != r_count))
      fail("a request is still unanswered");
    if (mismatches > 0)
      fail($sformatf("%0d output mismatches", mismatches));
    $display("%0d cycles compared, %0d with a valid output, %0d AXI actions done",
             compared, valid_compared, actions_done);

    if (test_name == "workload") begin
      if (output_count == 0 || first_input_line < 0)
        fail("no valid output, so no figures");
      rate = real'(output_count) / real'(last_output - first_output + 1) / period_ns;
      $display("FIGURE gsps %0.4f", rate);
      $display("FIGURE latency_cycles %0d", first_output - first_input_line);
    end
  endtask

  // DIRECTED PROTOCOL TEST

  logic [31:0] stage [0:7];   // expected staging registers
  logic [5:0]  word_address;  // expected ADDR

  task automatic write_check(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             input logic [1:0] wanted, input int mode = 0, input int bready_delay = 0);
    logic [1:0] response;
    int         accept_edge, response_edge;
    bit         lost;

    axi_write(address, data, strobe, mode, bready_delay, 0, response, accept_edge, response_edge, lost);
    if (lost || response != wanted)
      fail($sformatf("write %h to %h (strobe %h, mode %0d): response %0d, expected %0d",
                     data, address, strobe, mode, response, wanted));
  endtask

  task automatic read_check(input logic [7:0] address, input logic [31:0] wanted,
                            input logic [31:0] mask = 32'hFFFF_FFFF, input logic [1:0] wanted_response = OKAY,
                            input int rready_delay = 0);
    logic [31:0] data;
    logic [1:0]  response;
    int          accept_edge, response_edge;
    bit          lost;

    axi_read(address, rready_delay, 0, data, response, accept_edge, response_edge, lost);
    if (lost || response != wanted_response || (data & mask) !== (wanted & mask))
      fail($sformatf("read of %h: %h response %0d, expected %h response %0d under mask %h",
                     address, data, response, wanted, wanted_response, mask));
  endtask

  function automatic logic [31:0] merge_bytes(input logic [31:0] old_value, input logic [31:0] data,
                                              input logic [3:0] strobe);
    logic [31:0] value;
    value = old_value;
    for (int lane = 0; lane < 4; lane++)
      if (strobe[lane]) value[8*lane +: 8] = data[8*lane +: 8];
    return value;
  endfunction

  task automatic check_staging();
    for (int index = 0; index < 8; index++)
      read_check(STAGE_ADDR + 8'(4 * index), stage[index]);
    read_check(ADDR_ADDR, {26'd0, word_address});
  endtask

  task automatic commit_check(input logic [31:0] data, input logic [3:0] strobe, input logic [1:0] wanted);
    write_check(STAGE_ADDR + 8'd28, data, strobe, wanted);
    if (wanted == OKAY) begin
      stage[7] = merge_bytes(stage[7], data, strobe);
      word_address = word_address + 6'd1;
    end
    read_check(ADDR_ADDR, {26'd0, word_address});
  endtask

  task automatic strobe_frame(input int high_cycles);
    frame_swap = 1'b1;
    wait_cycles(high_cycles);
    frame_swap = 1'b0;
    wait_cycles(4);
  endtask

  // Reads issued during or right at the end of a reset must be accepted at the first axi_clk edge
  // after both synchronized resets have released.
  task automatic read_after_reset(input logic [7:0] address, input logic [31:0] wanted);
    logic [31:0] data;
    logic [1:0]  response;
    int          accept_edge, response_edge;
    bit          lost;

    axi_read(address, 0, 0, data, response, accept_edge, response_edge, lost);
    if (lost || response != OKAY || data !== wanted)
      fail($sformatf("first read after reset of %h: %h response %0d, expected %h", address, data, response, wanted));
    if (accept_edge != last_blocked_edge + 2)
      fail($sformatf("first read after reset accepted at edge %0d, reset released before edge %0d",
                     accept_edge, last_blocked_edge + 2));
  endtask

  task automatic write_after_reset(input logic [7:0] address, input logic [31:0] data);
    logic [1:0] response;
    int         accept_edge, response_edge;
    bit         lost;

    axi_write(address, data, 4'hF, 0, 0, 0, response, accept_edge, response_edge, lost);
    if (lost || response != OKAY)
      fail($sformatf("first write after reset to %h: response %0d", address, response));
    if (accept_edge != last_blocked_edge + 2)
      fail($sformatf("first write after reset accepted at edge %0d, reset released before edge %0d",
                     accept_edge, last_blocked_edge + 2));
  endtask

  // A commit is sent into a core reset that falls a given number of core cycles into the write.
  // The write must still be answered, and ADDR must tell whether the commit was done.
  task automatic core_reset_during_commit(input int delay, input int length);
    logic [1:0] response;
    int         accept_edge, response_edge;
    bit         lost;
    logic [31:0] data, data_read;

    data = $urandom;
    fork
      begin
        axi_write(STAGE_ADDR + 8'd28, data, 4'hF, 0, 0, 0, response, accept_edge, response_edge, lost);
      end
      begin
        wait_cycles(delay);
        rst_n = 1'b0;
        wait_cycles(length);
        rst_n = 1'b1;
      end
      begin
        wait_cycles(delay + 2);
        to_drive_point();
        read_after_reset(ID_ADDR, ID_VALUE);
      end
    join

    if (lost)
      fail("commit lost in a core reset");
    $display("cycle %0d: commit with core reset %0d cycles in, response %0d", cycle, delay, response);
    to_drive_point();

    // A commit left undone by the reset may or may not have updated STAGE7.
    if (response == OKAY) begin
      stage[7] = data;
      word_address = word_address + 6'd1;
    end else if (response == SLVERR) begin
      axi_read(STAGE_ADDR + 8'd28, 0, 0, data_read, response, accept_edge, response_edge, lost);
      if (data_read !== stage[7] && data_read !== data)
        fail($sformatf("STAGE7 %h after an undone commit, expected %h or %h", data_read, stage[7], data));
      stage[7] = data_read;
    end else begin
      fail($sformatf("commit during core reset: response %0d", response));
    end
    check_staging();
    read_check(CTRL_ADDR, 32'd0);
    read_check(ARM_ADDR, 32'd0, 32'd1);
    read_check(STATUS_ADDR, 32'd0);
  endtask

  // A write with W two cycles behind AW is cut by the AXI reset. The core side keeps its state.
  task automatic axi_reset_during_write(input int delay, input int length);
    logic [1:0] response;
    int         accept_edge, response_edge;
    bit         lost;

    fork
      begin
        axi_write(STAGE_ADDR + 8'd4, 32'h1234_5678, 4'hF, 1, 0, 0, response, accept_edge, response_edge, lost);
      end
      begin
        wait_cycles(delay);
        axi_rst_n = 1'b0;
        wait_cycles(length);
        axi_rst_n = 1'b1;
      end
    join
    if (!lost)
      fail($sformatf("write cut by the AXI reset was answered with %0d", response));

    for (int index = 0; index < 8; index++) stage[index] = 32'd0;
    word_address = 6'd0;
    fork
      write_after_reset(STAGE_ADDR, 32'h0000_002A);
      read_after_reset(ADDR_ADDR, 32'd0);
    join
    stage[0] = 32'h0000_002A;
    check_staging();
  endtask

  task automatic run_protocol();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [1:0]  response, read_response;
    int          accept_edge, response_edge, read_accept, read_edge;
    bit          lost, read_lost;
    logic [7:0]  unmapped [10];

    watchdog_cycles = PROTOCOL_LIMIT;
    for (int index = 0; index < 8; index++) stage[index] = 32'd0;
    word_address = 6'd0;

    // RESET
    wait_cycles(12);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    wait_cycles(7);
    to_drive_point();

    // REGISTERS AFTER RESET
    read_check(ID_ADDR, ID_VALUE);
    read_check(ID_ADDR + 8'd3, ID_VALUE);
    read_check(STATUS_ADDR, 32'd0);
    read_check(CTRL_ADDR, 32'd0);
    read_check(ARM_ADDR, 32'd0, 32'd1);
    check_staging();

    // STAGE STROBES
    for (int index = 0; index < 7; index++) begin
      for (int strobe = 0; strobe < 16; strobe++) begin
        data = $urandom;
        write_check(STAGE_ADDR + 8'(4 * index), data, 4'(strobe), OKAY);
        stage[index] = merge_bytes(stage[index], data, 4'(strobe));
        read_check(STAGE_ADDR + 8'(4 * index), stage[index]);
      end
    end
    check_staging();
    commit_check($urandom, 4'hF, OKAY);
    commit_check($urandom, 4'h0, OKAY);
    commit_check($urandom, 4'h6, OKAY);
    check_staging();

    // WRITE ORDERS
    for (int mode = 0; mode < 3; mode++) begin
      data = $urandom;
      write_check(STAGE_ADDR + 8'd12, data, 4'hF, OKAY, mode);
      stage[3] = data;
      read_check(STAGE_ADDR + 8'd12, stage[3]);
      write_check(ADDR_ADDR, 32'(mode + 17), 4'hF, OKAY, mode);
      word_address = 6'(mode + 17);
      read_check(ADDR_ADDR, {26'd0, word_address});
    end

    // READ AND WRITE IN ONE CYCLE
    for (int mode = 0; mode < 3; mode++) begin
      old_value = stage[2];
      data = $urandom;
      fork
        axi_write(STAGE_ADDR + 8'd8, data, 4'hF, mode, 0, 0, response, accept_edge, response_edge, lost);
        axi_read(STAGE_ADDR + 8'd8, 0, 0, old_value, read_response, read_accept, read_edge, read_lost);
      join
      if (lost || read_lost || response != OKAY || read_response != OKAY)
        fail($sformatf("write and read in one cycle, mode %0d: responses %0d and %0d", mode, response, read_response));
      if (read_accept <= accept_edge + 2 && old_value !== stage[2])
        fail($sformatf("read with a write in mode %0d gave %h, expected the old value %h", mode, old_value, stage[2]));
      if (read_accept > accept_edge + 2 && old_value !== data)
        fail($sformatf("read after a write in mode %0d gave %h, expected the new value %h", mode, old_value, data));
      stage[2] = data;
      read_check(STAGE_ADDR + 8'd8, stage[2]);
    end

    // RESPONSES HELD
    data = $urandom;
    write_check(STAGE_ADDR + 8'd4, data, 4'hF, OKAY, 0, 9);
    stage[1] = data;
    read_check(STAGE_ADDR + 8'd4, stage[1], 32'hFFFF_FFFF, OKAY, 7);
    write_check(8'h40, data, 4'hF, SLVERR, 1, 5);
    read_check(8'h44, 32'd0, 32'hFFFF_FFFF, SLVERR, 6);

    // UNMAPPED AND READ-ONLY
    unmapped = '{8'h14, 8'h18, 8'h1C, 8'h40, 8'h60, 8'h80, 8'h84, 8'hA0, 8'hE8, 8'hFC};
    foreach (unmapped[index]) begin
      read_check(unmapped[index], 32'd0, 32'hFFFF_FFFF, SLVERR);
      write_check(unmapped[index], 32'hFFFF_FFFF, 4'hF, SLVERR);
    end
    write_check(ID_ADDR, 32'h0, 4'hF, SLVERR);
    read_check(ID_ADDR, ID_VALUE);
    read_check(CTRL_ADDR, 32'd0);
    check_staging();

    // ADDR MASK
    write_check(ADDR_ADDR, 32'hFFFF_FFFF, 4'hF, OKAY);
    read_check(ADDR_ADDR, 32'h0000_003F);
    write_check(ADDR_ADDR, 32'h0000_0015, 4'hF, OKAY);
    read_check(ADDR_ADDR, 32'h0000_0015);
    write_check(ADDR_ADDR, 32'hFFFF_FF2A, 4'hE, OKAY);
    read_check(ADDR_ADDR, 32'h0000_0015);
    write_check(ADDR_ADDR, 32'hFFFF_FFC7, 4'h1, OKAY);
    read_check(ADDR_ADDR, 32'h0000_0007);
    word_address = 6'h07;

    // CTRL
    write_check(CTRL_ADDR, 32'hFFFF_FFFD, 4'hF, OKAY);
    read_check(CTRL_ADDR, 32'h0000_0005);
    write_check(CTRL_ADDR, 32'h0000_0003, 4'h0, OKAY);
    read_check(CTRL_ADDR, 32'h0000_0003);

    // IGNORED STROBE
    strobe_frame(1);
    read_check(STATUS_ADDR, 32'h0000_0100);
    write_check(STATUS_ADDR, 32'h0000_0020, 4'h0, OKAY);
    read_check(STATUS_ADDR, 32'h0000_0000);

    // ARM AND REFUSALS
    write_check(ARM_ADDR, 32'h0000_0001, 4'hF, OKAY);
    read_check(ARM_ADDR, 32'h0000_0001, 32'd1);
    read_check(STATUS_ADDR, 32'h0000_0001);
    write_check(ARM_ADDR, 32'h0000_0001, 4'hF, OKAY);
    read_check(ARM_ADDR, 32'h0000_0001, 32'd1);
    commit_check($urandom, 4'hF, SLVERR);
    write_check(CTRL_ADDR, 32'h0000_0006, 4'hF, SLVERR);
    read_check(CTRL_ADDR, 32'h0000_0003);
    write_check(ARM_ADDR, 32'h0000_0000, 4'hF, OKAY);
    read_check(ARM_ADDR, 32'h0000_0000, 32'd1);
    write_check(ARM_ADDR, 32'h0000_0000, 4'hF, OKAY);
    read_check(STATUS_ADDR, 32'h0000_0000);
    commit_check(stage[7], 4'hF, OKAY);
    write_check(ARM_ADDR, 32'h0000_0001, 4'h0, OKAY);
    read_check(STATUS_ADDR, 32'h0000_0001);
    check_staging();

    // SWAP AND OVERRUN
    strobe_frame(2);
    strobe_frame(3);
    wait_cycles(40);
    to_drive_point();
    read_check(STATUS_ADDR, 32'h0003_001C);
    read_check(ARM_ADDR, 32'h0000_0000, 32'd1);
    write_check(STATUS_ADDR, 32'h0000_0010, 4'hF, OKAY);
    read_check(STATUS_ADDR, 32'h0003_000C);
    commit_check($urandom, 4'hF, OKAY);

    // CORE RESET DURING A COMMIT
    for (int delay = 2; delay < 6; delay++)
      core_reset_during_commit(delay, 10);

    // AXI RESET DURING A WRITE
    write_check(CTRL_ADDR, 32'h0000_0004, 4'hF, OKAY);
    write_check(ARM_ADDR, 32'h0000_0001, 4'hF, OKAY);
    axi_reset_during_write(2, 10);
    axi_reset_during_write(3, 10);
    read_check(CTRL_ADDR, 32'h0000_0004);
    read_check(STATUS_ADDR, 32'h0000_0001);
    write_check(ARM_ADDR, 32'h0000_0000, 4'hF, OKAY);

    // END
    wait_cycles(8);
    if (aw_count != b_count || w_count != b_count || ar_count != r_count)
      fail("a request is still unanswered");
  endtask

  // CORE RESET WITH THE EARLIEST SWAP

  // The run plays the workload case until its last AXI action, which leaves all 64 words in bank 1
  // and an input shift of 0. A core reset keeps the SRAMs and clears both shifts to 0, so an arm
  // right after the reset swaps bank 1 back in with the workload's own settings, and each valid
  // output can be compared with the workload's expected output of the same line.
  // The reset is held for three cycles. With two, the RTL lets one result from before the reset
  // reach dout, which the interface does not allow.
  localparam int RESET_CYCLES = 3;    // rst_n low at this many clk edges
  localparam int FIRST_RESET  = 40;   // core cycles after the last workload action
  localparam int ROUND_CYCLES = 88;   // plus the round's number, so the phase between resets moves
  localparam int SWEEP_ROUNDS = 6;    // strobe 1 to 6 cycles after the ARM handshake
  localparam int ROUNDS       = 14;

  bit reset_low     [0:MAX_CYCLES-1];
  bit swap_high     [0:MAX_CYCLES-1];
  bit blind_cycle   [0:MAX_CYCLES-1];
  bit loaded_sample [0:MAX_CYCLES-1];   // sample taken with the loaded flag set
  int watch_from;
  int first_valid_seen;
  bit rounds_finished;

  // Consecutive resets are 88 + n cycles apart, so the phase counter meets every old phase.
  function automatic int round_start(input int first_reset, input int round);
    return first_reset + round * ROUND_CYCLES + round * (round - 1) / 2;
  endfunction

  task automatic apply_replay(input int line);
    apply_stimulus(line);
    rst_n = !reset_low[line];
    axi_rst_n = 1'b1;
    frame_swap = swap_high[line];
  endtask

  task automatic check_replay(input int line);
    logic [47:0] wanted;
    int          sample;

    sample = line - LATENCY;
    if (line >= watch_from && dout_valid && first_valid_seen < 0)
      first_valid_seen = line;
    if (blind_cycle[line])
      return;

    compared++;
    if (sample >= 0 && loaded_sample[sample]) begin
      wanted = expected[line];
      if (wanted[41:40] !== 2'b01 || wanted[32] !== 1'b1)
        fail($sformatf("workload case has no valid output at line %0d to compare with", line));
      valid_compared++;
    end else begin
      wanted = 48'd0;
    end

    if ({dout_valid, dout_i, dout_q} !== {wanted[32], wanted[31:16], wanted[15:0]}) begin
      mismatches++;
      $display("cycle %0d: expected valid %b i %0d q %0d, got valid %b i %0d q %0d",
               line, wanted[32], $signed(wanted[31:16]), $signed(wanted[15:0]),
               dout_valid, $signed(dout_i), $signed(dout_q));
      if (mismatches >= MISMATCH_LIMIT)
        fail($sformatf("%0d output mismatches", mismatches));
    end
  endtask

  task automatic watch_write_handshake(output int handshake_edge);
    bit address_seen, data_seen;

    address_seen = 0;
    data_seen = 0;
    while (!(address_seen && data_seen)) begin
      to_sample_point();
      address_seen |= s_axi_awvalid && s_axi_awready;
      data_seen |= s_axi_wvalid && s_axi_wready;
    end
    handshake_edge = cycle + 1;
  endtask

  task automatic wait_until(input int line);
    to_drive_point();
    while (cycle < line) to_drive_point();
  endtask

  // One round: a core reset in traffic, the ARM write accepted at the first edge after it, and a
  // strobe a given number of cycles after that handshake. The request is sent two cycles after the
  // handshake and executed within two more, so a strobe up to the sending edge must be ignored and
  // one after the latest execution must swap.
  task automatic reset_round(input int reset_start, input int next_reset, input int loaded_end,
                             input int offset, output bit swapped, output int timing [4]);
    int          release_edge, handshake_edge, strobe_edge, accept_edge, response_edge;
    logic [31:0] data, wanted;
    logic [1:0]  response;
    bit          lost;

    wait_until(reset_start - 8);
    for (int line = reset_start; line < reset_start + RESET_CYCLES; line++)
      reset_low[line] = 1'b1;
    for (int line = reset_start; line < reset_start + 3; line++)
      blind_cycle[line] = 1'b1;
    release_edge = reset_start + RESET_CYCLES;
    watch_from = release_edge;
    first_valid_seen = -1;

    // ARM while the AXI side still holds off
    to_drive_point();
    while (!core_lag) to_drive_point();
    fork
      write_after_reset(ARM_ADDR, 32'd1);
      begin
        watch_write_handshake(handshake_edge);
        strobe_edge = handshake_edge + offset;
        swap_high[strobe_edge] = 1'b1;
      end
    join

    // STATUS well inside the window
    wait_until(strobe_edge + 4);
    axi_read(STATUS_ADDR, 0, 0, data, response, accept_edge, response_edge, lost);
    swapped = data[3];
    if (swapped)
      wanted = 32'h0000_000E;
    else
      wanted = 32'h0000_0101;
    if (lost || response != OKAY || accept_edge > strobe_edge + 24 || data !== wanted)
      fail($sformatf("STATUS %h at edge %0d after a strobe %0d cycles behind the ARM handshake",
                     data, accept_edge, offset));
    if (offset <= 2 && swapped)
      fail($sformatf("strobe %0d cycles after the ARM handshake swapped before the request was sent", offset));
    if (offset >= 5 && !swapped)
      fail($sformatf("strobe %0d cycles after the ARM handshake was ignored", offset));

    if (swapped)
      for (int sample = strobe_edge + 2; sample < loaded_end; sample++)
        loaded_sample[sample] = 1'b1;

    // first output after the release
    wait_until(next_reset - 8);
    if (swapped && first_valid_seen != strobe_edge + 2 + LATENCY)
      fail($sformatf("first dout_valid after the reset at line %0d, expected %0d",
                     first_valid_seen, strobe_edge + 2 + LATENCY));
    if (!swapped && first_valid_seen >= 0)
      fail($sformatf("dout_valid at line %0d with no swap since the reset", first_valid_seen));

    timing[0] = handshake_edge - release_edge;
    timing[1] = strobe_edge - release_edge;
    timing[2] = strobe_edge + 2 - release_edge;
    timing[3] = first_valid_seen - release_edge;
    if (swapped)
      $display("cycle %0d: reset released at edge %0d, ARM handshake +%0d, strobe +%0d, first loaded sample +%0d, dout_valid +%0d",
               cycle, release_edge, timing[0], timing[1], timing[2], timing[3]);
    else
      $display("cycle %0d: reset released at edge %0d, ARM handshake +%0d, strobe +%0d ignored",
               cycle, release_edge, timing[0], timing[1]);
  endtask

  task automatic run_reset_swap();
    int line, last_deadline, replay_from, first_reset, next_reset, total;
    int offset, earliest;
    int timing [4];
    int fastest [4];
    int slowest [4];
    bit swapped;

    load_case("workload");
    last_deadline = 0;
    for (int index = 0; index < action_count; index++)
      if (int'(actions[index][159:128]) > last_deadline) last_deadline = int'(actions[index][159:128]);
    replay_from = last_deadline + 8;
    first_reset = replay_from + FIRST_RESET;
    total = round_start(first_reset, ROUNDS) + LATENCY + 8;
    if (total > cycles)
      fail($sformatf("reset rounds need %0d lines, the workload case has %0d", total, cycles));
    watchdog_cycles = total + 100;

    for (line = 0; line < MAX_CYCLES; line++) begin
      reset_low[line] = 1'b0;
      swap_high[line] = 1'b0;
      blind_cycle[line] = 1'b0;
      loaded_sample[line] = 1'b0;
    end
    watch_from = MAX_CYCLES;
    rounds_finished = 0;
    mismatches = 0;
    compared = 0;
    valid_compared = 0;
    actions_finished = 0;
    actions_done = 0;

    // WORKLOAD UP TO ITS LAST ACTION
    apply_stimulus(0);
    fork
      play_actions();
    join_none
    for (line = 0; line < replay_from; line++) begin
      @(negedge clk);
      if (cycle != line)
        fail("player out of step with the clock");
      check_output(line);
      apply_stimulus(line + 1);
    end
    if (!actions_finished)
      fail($sformatf("%0d of %0d AXI actions done before the reset rounds", actions_done, action_count));

    // RESET ROUNDS
    fork
      begin
        earliest = -1;
        for (int round = 0; round < ROUNDS; round++) begin
          offset = round < SWEEP_ROUNDS ? round + 1 : earliest;
          next_reset = round_start(first_reset, round + 1);
          reset_round(round_start(first_reset, round), next_reset,
                      round == ROUNDS - 1 ? total : next_reset - LATENCY, offset, swapped, timing);
          if (round < SWEEP_ROUNDS && swapped && earliest < 0)
            earliest = offset;
          if (!swapped && earliest >= 0)
            fail($sformatf("strobe %0d cycles after the ARM handshake ignored, %0d swapped", offset, earliest));
          if (round == SWEEP_ROUNDS - 1 && earliest < 0)
            fail("no strobe swapped");
          if (round >= SWEEP_ROUNDS) begin
            for (int index = 0; index < 4; index++) begin
              if (round == SWEEP_ROUNDS || timing[index] < fastest[index]) fastest[index] = timing[index];
              if (round == SWEEP_ROUNDS || timing[index] > slowest[index]) slowest[index] = timing[index];
            end
          end
        end
        rounds_finished = 1;
      end
    join_none

    for (line = replay_from; line < total; line++) begin
      @(negedge clk);
      if (cycle != line)
        fail("player out of step with the clock");
      if (line < first_reset)
        check_output(line);
      else
        check_replay(line);
      apply_replay(line + 1);
    end

    if (!rounds_finished)
      fail("reset rounds still running when the replay ended");
    if (aw_count != b_count || w_count != b_count || ar_count != r_count)
      fail("a request is still unanswered");
    if (mismatches > 0)
      fail($sformatf("%0d output mismatches", mismatches));
    $display("%0d cycles compared, %0d with a valid output, %0d core resets", compared, valid_compared, ROUNDS);
    $display("earliest swap: strobe %0d cycles after the ARM handshake", earliest);
    $display("from reset release: ARM handshake %0d to %0d, strobe %0d to %0d, first loaded sample %0d to %0d, its dout_valid %0d to %0d cycles",
             fastest[0], slowest[0], fastest[1], slowest[1], fastest[2], slowest[2], fastest[3], slowest[3]);
  endtask

  // MAIN

  initial begin
    idle_inputs();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (!$value$plusargs("cases=%s", case_dir))
      case_dir = "tests/cases";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    watchdog_cycles = 1000;
    protocol_run = (test_name == "protocol");

    fork
      run_clocks();
    join_none

    if (test_name == "")
      fail("no +test given");
    else if (protocol_run)
      run_protocol();
    else if (test_name == "reset_swap")
      run_reset_swap();
    else
      run_case();

    $display("BENCH PASS");
    $finish;
  end

endmodule
