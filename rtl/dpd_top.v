// Top level of the predistortion engine with its eight partitions and the weight loader.
module dpd_top (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        axi_clk,
  input  wire        axi_rst_n,

  input  wire        din_valid,
  input  wire [15:0] din_i,
  input  wire [15:0] din_q,
  output wire        dout_valid,
  output wire [15:0] dout_i,
  output wire [15:0] dout_q,

  input  wire        frame_swap,
  input  wire [2:0]  frame_pa_state,

  input  wire [7:0]  s_axi_awaddr,
  input  wire        s_axi_awvalid,
  output wire        s_axi_awready,
  input  wire [31:0] s_axi_wdata,
  input  wire [3:0]  s_axi_wstrb,
  input  wire        s_axi_wvalid,
  output wire        s_axi_wready,
  output wire [1:0]  s_axi_bresp,
  output wire        s_axi_bvalid,
  input  wire        s_axi_bready,
  input  wire [7:0]  s_axi_araddr,
  input  wire        s_axi_arvalid,
  output wire        s_axi_arready,
  output wire [31:0] s_axi_rdata,
  output wire [1:0]  s_axi_rresp,
  output wire        s_axi_rvalid,
  input  wire        s_axi_rready,

  input  wire        scan_en,
  input  wire [27:0] scan_in,
  output wire [27:0] scan_out
);

  // RESETS
  wire core_reset_n;
  wire axi_reset_n;

  dpd_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .reset_out_n (core_reset_n)
  );

  dpd_reset_sync u_axi_reset_sync (
    .clk         (axi_clk),
    .reset_in_n  (axi_rst_n),
    .reset_out_n (axi_reset_n)
  );

  reg partition_reset_n;

  always @(posedge clk) begin
    partition_reset_n <= core_reset_n;
  end

  // BANK CONTROL
  wire       armed;
  wire       window;
  wire       active_bank;
  wire       loaded;
  wire [2:0] active_shift;
  wire       overrun;
  wire [7:0] ignored_count;
  wire [2:0] shadow_shift;
  wire       arm_write;
  wire       arm_value;
  wire       clear_overrun;
  wire       clear_ignored;

  dpd_bank_ctrl u_bank_ctrl (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .frame_swap    (frame_swap),
    .shadow_shift  (shadow_shift),
    .arm_write     (arm_write),
    .arm_value     (arm_value),
    .clear_overrun (clear_overrun),
    .clear_ignored (clear_ignored),
    .armed         (armed),
    .window        (window),
    .active_bank   (active_bank),
    .loaded        (loaded),
    .active_shift  (active_shift),
    .overrun       (overrun),
    .ignored_count (ignored_count)
  );

  // INPUT STAGE
  wire [95:0] vector_data;
  wire        vector_valid;
  wire        vector_bank;
  wire [2:0]  vector_set;
  wire [7:0]  vector_load;

  dpd_input_stage u_input_stage (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .din_valid      (din_valid),
    .din_i          (din_i),
    .din_q          (din_q),
    .frame_pa_state (frame_pa_state),
    .loaded         (loaded),
    .active_bank    (active_bank),
    .active_shift   (active_shift),
    .vector_data    (vector_data),
    .vector_valid   (vector_valid),
    .vector_bank    (vector_bank),
    .vector_set     (vector_set),
    .vector_load    (vector_load)
  );

  // VECTOR REPEATER
  reg [95:0] vector_repeat_data;
  reg        vector_repeat_valid;
  reg        vector_repeat_bank;
  reg [2:0]  vector_repeat_set;
  reg [7:0]  vector_repeat_load;

  always @(posedge clk) begin
    vector_repeat_data <= vector_data;
  end

  always @(posedge clk) begin
    if (!core_reset_n) begin
      vector_repeat_valid <= 1'b0;
      vector_repeat_bank <= 1'b0;
      vector_repeat_set <= 3'd0;
      vector_repeat_load <= 8'd0;
    end else begin
      vector_repeat_valid <= vector_valid;
      vector_repeat_bank <= vector_bank;
      vector_repeat_set <= vector_set;
      vector_repeat_load <= vector_load;
    end
  end

  // AXI SLAVE
  wire         request_toggle;
  wire [1:0]   request_kind;
  wire [5:0]   request_value;
  wire [255:0] commit_word;
  wire [5:0]   commit_address;
  wire         acknowledge_toggle;
  wire         acknowledge_error;

  dpd_axi_slave u_axi_slave (
    .axi_clk            (axi_clk),
    .reset_n            (axi_reset_n),
    .core_reset_n       (core_reset_n),
    .scan_en            (scan_en),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .request_toggle     (request_toggle),
    .request_kind       (request_kind),
    .request_value      (request_value),
    .commit_word        (commit_word),
    .commit_address     (commit_address),
    .acknowledge_toggle (acknowledge_toggle),
    .acknowledge_error  (acknowledge_error),
    .shadow_shift       (shadow_shift),
    .armed              (armed),
    .window             (window),
    .active_bank        (active_bank),
    .loaded             (loaded),
    .overrun            (overrun),
    .ignored_count      (ignored_count),
    .active_shift       (active_shift)
  );

  // LOADER
  wire         word_we;
  wire         word_bank;
  wire [5:0]   word_address;
  wire [255:0] word_data;

  dpd_loader u_loader (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .axi_reset_n        (axi_reset_n),
    .scan_en            (scan_en),
    .request_toggle     (request_toggle),
    .request_kind       (request_kind),
    .request_value      (request_value),
    .commit_word        (commit_word),
    .commit_address     (commit_address),
    .acknowledge_toggle (acknowledge_toggle),
    .acknowledge_error  (acknowledge_error),
    .armed              (armed),
    .window             (window),
    .active_bank        (active_bank),
    .shadow_shift       (shadow_shift),
    .arm_write          (arm_write),
    .arm_value          (arm_value),
    .clear_overrun      (clear_overrun),
    .clear_ignored      (clear_ignored),
    .word_we            (word_we),
    .word_bank          (word_bank),
    .word_address       (word_address),
    .word_data          (word_data)
  );

  // WEIGHT REPEATER
  reg         weight_repeat_we;
  reg         weight_repeat_bank;
  reg [5:0]   weight_repeat_address;
  reg [255:0] weight_repeat_data;
  wire        weight_repeat_clock;

  dpd_clock_gate u_weight_repeat_gate (
    .clk       (clk),
    .rst_n     (core_reset_n),
    .enable    (word_we),
    .scan_en   (scan_en),
    .gated_clk (weight_repeat_clock)
  );

  always @(posedge weight_repeat_clock) begin
    weight_repeat_bank <= word_bank;
    weight_repeat_address <= word_address;
    weight_repeat_data <= word_data;
  end

  always @(posedge clk) begin
    if (!core_reset_n) begin
      weight_repeat_we <= 1'b0;
    end else begin
      weight_repeat_we <= word_we;
    end
  end

  // PARTITIONS
  wire [7:0]   partition_valid;
  wire [127:0] partition_i;     // partition k in bits 16k+15:16k
  wire [127:0] partition_q;

  dpd_partition u_partition_0 (
    .clk       (clk),
    .rst_n     (partition_reset_n),
    .smp_load  (vector_repeat_load[0]),
    .smp_valid (vector_repeat_valid),
    .smp_bank  (vector_repeat_bank),
    .smp_set   (vector_repeat_set),
    .smp_vec   (vector_repeat_data),
    .wgt_we    (weight_repeat_we),
    .wgt_bank  (weight_repeat_bank),
    .wgt_addr  (weight_repeat_address),
    .wgt_data  (weight_repeat_data),
    .res_valid (partition_valid[0]),
    .res_i     (partition_i[15:0]),
    .res_q     (partition_q[15:0]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[2:0]),
    .scan_out  (scan_out[2:0])
  );

  dpd_partition u_partition_1 (
    .clk       (clk),
    .rst_n     (partition_reset_n),
    .smp_load  (vector_repeat_load[1]),
    .smp_valid (vector_repeat_valid),
    .smp_bank  (vector_repeat_bank),
    .smp_set   (vector_repeat_set),
    .smp_vec   (vector_repeat_data),
    .wgt_we    (weight_repeat_we),
    .wgt_bank  (weight_repeat_bank),
    .wgt_addr  (weight_repeat_address),
    .wgt_data  (weight_repeat_data),
    .res_valid (partition_valid[1]),
    .res_i     (partition_i[31:16]),
    .res_q     (partition_q[31:16]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[5:3]),
    .scan_out  (scan_out[5:3])
  );

  dpd_partition u_partition_2 (
    .clk       (clk),
    .rst_n     (partition_reset_n),
    .smp_load  (vector_repeat_load[2]),
    .smp_valid (vector_repeat_valid),
    .smp_bank  (vector_repeat_bank),
    .smp_set   (vector_repeat_set),
    .smp_vec   (vector_repeat_data),
    .wgt_we    (weight_repeat_we),
    .wgt_bank  (weight_repeat_bank),
    .wgt_addr  (weight_repeat_address),
    .wgt_data  (weight_repeat_data),
    .res_valid (partition_valid[2]),
    .res_i     (partition_i[47:32]),
    .res_q     (partition_q[47:32]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[8:6]),
    .scan_out  (scan_out[8:6])
  );

  dpd_partition u_partition_3 (
    .clk       (clk),
    .rst_n     (partition_reset_n),
    .smp_load  (vector_repeat_load[3]),
    .smp_valid (vector_repeat_valid),
    .smp_bank  (vector_repeat_bank),
    .smp_set   (vector_repeat_set),
    .smp_vec   (vector_repeat_data),
    .wgt_we    (weight_repeat_we),
    .wgt_bank  (weight_repeat_bank),
    .wgt_addr  (weight_repeat_address),
    .wgt_data  (weight_repeat_data),
    .res_valid (partition_valid[3]),
    .res_i     (partition_i[63:48]),
    .res_q     (partition_q[63:48]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[11:9]),
    .scan_out  (scan_out[11:9])
  );

  dpd_partition u_partition_4 (
    .clk       (clk),
    .rst_n     (partition_reset_n),
    .smp_load  (vector_repeat_load[4]),
    .smp_valid (vector_repeat_valid),
    .smp_bank  (vector_repeat_bank),
    .smp_set   (vector_repeat_set),
    .smp_vec   (vector_repeat_data),
    .wgt_we    (weight_repeat_we),
    .wgt_bank  (weight_repeat_bank),
    .wgt_addr  (weight_repeat_address),
    .wgt_data  (weight_repeat_data),
    .res_valid (partition_valid[4]),
    .res_i     (partition_i[79:64]),
    .res_q     (partition_q[79:64]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[14:12]),
    .scan_out  (scan_out[14:12])
  );

  dpd_partition u_partition_5 (
    .clk       (clk),
    .rst_n     (partition_reset_n),
    .smp_load  (vector_repeat_load[5]),
    .smp_valid (vector_repeat_valid),
    .smp_bank  (vector_repeat_bank),
    .smp_set   (vector_repeat_set),
    .smp_vec   (vector_repeat_data),
    .wgt_we    (weight_repeat_we),
    .wgt_bank  (weight_repeat_bank),
    .wgt_addr  (weight_repeat_address),
    .wgt_data  (weight_repeat_data),
    .res_valid (partition_valid[5]),
    .res_i     (partition_i[95:80]),
    .res_q     (partition_q[95:80]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[17:15]),
    .scan_out  (scan_out[17:15])
  );

  dpd_partition u_partition_6 (
    .clk       (clk),
    .rst_n     (partition_reset_n),
    .smp_load  (vector_repeat_load[6]),
    .smp_valid (vector_repeat_valid),
    .smp_bank  (vector_repeat_bank),
    .smp_set   (vector_repeat_set),
    .smp_vec   (vector_repeat_data),
    .wgt_we    (weight_repeat_we),
    .wgt_bank  (weight_repeat_bank),
    .wgt_addr  (weight_repeat_address),
    .wgt_data  (weight_repeat_data),
    .res_valid (partition_valid[6]),
    .res_i     (partition_i[111:96]),
    .res_q     (partition_q[111:96]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[20:18]),
    .scan_out  (scan_out[20:18])
  );

  dpd_partition u_partition_7 (
    .clk       (clk),
    .rst_n     (partition_reset_n),
    .smp_load  (vector_repeat_load[7]),
    .smp_valid (vector_repeat_valid),
    .smp_bank  (vector_repeat_bank),
    .smp_set   (vector_repeat_set),
    .smp_vec   (vector_repeat_data),
    .wgt_we    (weight_repeat_we),
    .wgt_bank  (weight_repeat_bank),
    .wgt_addr  (weight_repeat_address),
    .wgt_data  (weight_repeat_data),
    .res_valid (partition_valid[7]),
    .res_i     (partition_i[127:112]),
    .res_q     (partition_q[127:112]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[23:21]),
    .scan_out  (scan_out[23:21])
  );

  assign scan_out[27:24] = 4'd0;

  // RESULT REPEATERS
  reg [7:0]   result_repeat_valid;
  reg [127:0] result_repeat_i;   // partition k in bits 16k+15:16k
  reg [127:0] result_repeat_q;

  always @(posedge clk) begin
    result_repeat_i <= partition_i;
    result_repeat_q <= partition_q;
  end

  always @(posedge clk) begin
    if (!core_reset_n) begin
      result_repeat_valid <= 8'd0;
    end else begin
      result_repeat_valid <= partition_valid;
    end
  end

  // MERGE AND OUTPUT REGISTER
  dpd_merge u_merge (
    .clk          (clk),
    .reset_n      (core_reset_n),
    .result_valid (result_repeat_valid),
    .result_i     (result_repeat_i),
    .result_q     (result_repeat_q),
    .dout_valid   (dout_valid),
    .dout_i       (dout_i),
    .dout_q       (dout_q)
  );

endmodule
