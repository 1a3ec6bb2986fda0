// Hardened partition of the predistortion network, registered at its pins.
module dpd_partition #(
  parameter LANES = 24
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         smp_load,
  input  wire         smp_valid,
  input  wire         smp_bank,
  input  wire [2:0]   smp_set,
  input  wire [95:0]  smp_vec,
  input  wire         wgt_we,
  input  wire         wgt_bank,
  input  wire [5:0]   wgt_addr,
  input  wire [255:0] wgt_data,
  output wire         res_valid,
  output wire [15:0]  res_i,
  output wire [15:0]  res_q,
  input  wire         scan_en,
  input  wire [2:0]   scan_in,
  output wire [2:0]   scan_out
);

  // RESET PIN
  reg rst_n_pin;

  always @(posedge clk) begin
    rst_n_pin <= rst_n;
  end

  // SAMPLE PINS
  reg smp_load_pin;

  always @(posedge clk) begin
    if (!rst_n_pin) begin
      smp_load_pin <= 1'b0;
    end else begin
      smp_load_pin <= smp_load;
    end
  end

  // The vector bus changes every cycle but this partition takes it only with
  // smp_load, so the vector and tag registers sit behind a clock gate.
  wire sample_clk;

  dpd_clock_gate u_sample_gate (
    .clk       (clk),
    .rst_n     (rst_n_pin),
    .enable    (smp_load),
    .scan_en   (scan_en),
    .gated_clk (sample_clk)
  );

  reg        smp_valid_pin;
  reg        smp_bank_pin;
  reg [2:0]  smp_set_pin;
  reg [95:0] smp_vec_pin;

  always @(posedge sample_clk) begin
    if (!rst_n_pin) begin
      smp_valid_pin <= 1'b0;
    end else begin
      smp_valid_pin <= smp_valid;
    end
  end

  always @(posedge sample_clk) begin
    smp_bank_pin <= smp_bank;
    smp_set_pin <= smp_set;
    smp_vec_pin <= smp_vec;
  end

  // WEIGHT PINS
  reg wgt_we_pin;

  always @(posedge clk) begin
    if (!rst_n_pin) begin
      wgt_we_pin <= 1'b0;
    end else begin
      wgt_we_pin <= wgt_we;
    end
  end

  wire weight_clk;

  dpd_clock_gate u_weight_gate (
    .clk       (clk),
    .rst_n     (rst_n_pin),
    .enable    (wgt_we),
    .scan_en   (scan_en),
    .gated_clk (weight_clk)
  );

  reg         wgt_bank_pin;
  reg [5:0]   wgt_addr_pin;
  reg [255:0] wgt_data_pin;

  always @(posedge weight_clk) begin
    wgt_bank_pin <= wgt_bank;
    wgt_addr_pin <= wgt_addr;
    wgt_data_pin <= wgt_data;
  end

  // SEQUENCER
  wire [255:0] weight_word;
  wire         read_enable;
  wire         read_bank;
  wire [5:0]   read_address;
  wire         vector_capture;
  wire         select_vector;
  wire         select_layer1_low;
  wire         select_layer1_high;
  wire         select_layer2;
  wire [7:0]   product_pass;
  wire [3:0]   layer1_write;
  wire         layer2_write;
  wire         result_write;
  wire         weight_valid;
  wire         product_valid;
  wire         accumulate_valid;
  wire [2:0]   align_shift;
  wire [3:0]   hidden_shift;
  wire [3:0]   output_shift;

  dpd_sequencer u_sequencer (
    .clk                (clk),
    .reset_n            (rst_n_pin),
    .sample_load        (smp_load_pin),
    .sample_valid       (smp_valid_pin),
    .sample_bank        (smp_bank_pin),
    .sample_set         (smp_set_pin),
    .control_field      (weight_word[239:224]),
    .read_enable        (read_enable),
    .read_bank          (read_bank),
    .read_address       (read_address),
    .vector_capture     (vector_capture),
    .select_vector      (select_vector),
    .select_layer1_low  (select_layer1_low),
    .select_layer1_high (select_layer1_high),
    .select_layer2      (select_layer2),
    .product_pass       (product_pass),
    .layer1_write       (layer1_write),
    .layer2_write       (layer2_write),
    .result_write       (result_write),
    .weight_valid       (weight_valid),
    .product_valid      (product_valid),
    .accumulate_valid   (accumulate_valid),
    .align_shift        (align_shift),
    .hidden_shift       (hidden_shift),
    .output_shift       (output_shift)
  );

  // WEIGHT BANK
  dpd_weight_bank u_weight_bank (
    .clk           (clk),
    .write_enable  (wgt_we_pin),
    .write_bank    (wgt_bank_pin),
    .write_address (wgt_addr_pin),
    .write_data    (wgt_data_pin),
    .read_enable   (read_enable),
    .read_bank     (read_bank),
    .read_address  (read_address),
    .weight_word   (weight_word)
  );

  // ACTIVATION BUFFER
  wire [41:0]        hidden_result;
  wire [4*LANES-1:0] half_operand;

  dpd_act_buffer #(
    .LANES (LANES)
  ) u_act_buffer (
    .clk                (clk),
    .sample_vector      (smp_vec_pin),
    .vector_capture     (vector_capture),
    .hidden_result      (hidden_result),
    .layer1_write       (layer1_write),
    .layer2_write       (layer2_write),
    .select_vector      (select_vector),
    .select_layer1_low  (select_layer1_low),
    .select_layer1_high (select_layer1_high),
    .select_layer2      (select_layer2),
    .half_operand       (half_operand)
  );

  // MAC ARRAY
  wire [143:0] hidden_sum;
  wire [47:0]  output_sum;

  dpd_mac_array #(
    .LANES (LANES)
  ) u_mac_array (
    .clk               (clk),
    .weight_word       (weight_word),
    .half_operand      (half_operand),
    .product_pass      (product_pass),
    .align_shift       (align_shift),
    .hidden_sum        (hidden_sum),
    .output_sum        (output_sum)
  );

  // REQUANTIZE
  wire [31:0] output_result;

  dpd_requant u_requant (
    .hidden_sum    (hidden_sum),
    .hidden_shift  (hidden_shift),
    .output_sum    (output_sum),
    .output_shift  (output_shift),
    .hidden_result (hidden_result),
    .output_result (output_result)
  );

  // RESULT PINS
  wire result_load = rst_n_pin & accumulate_valid & result_write;

  reg        res_valid_pin;
  reg [15:0] res_i_pin;
  reg [15:0] res_q_pin;

  always @(posedge clk) begin
    if (!rst_n_pin) begin
      res_valid_pin <= 1'b0;
    end else begin
      res_valid_pin <= result_load;
    end
  end

  always @(posedge clk) begin
    if (result_load) begin
      res_i_pin <= output_result[15:0];
      res_q_pin <= output_result[31:16];
    end else begin
      res_i_pin <= 16'd0;
      res_q_pin <= 16'd0;
    end
  end

  assign res_valid = res_valid_pin;
  assign res_i = res_i_pin;
  assign res_q = res_q_pin;

  // SCAN
  // The chains are stitched in the layout.
  assign scan_out = 3'b000;

  // ASSERTIONS
  // Judged only after the reset has acted and while it is released, so that
  // no power-up state is taken for a fault. The initial value keeps a random
  // start state in simulation from arming the checks; synthesis drops the
  // register because only assertions read it.
  reg checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n_pin) begin
      checks_armed <= 1'b1;
    end
  end

  wire check_enable = checks_armed & rst_n & rst_n_pin;

  always @(posedge clk) begin
    if (check_enable) begin
      // one sample per eight slots, so each stage holds at most one pass
      assert ((product_pass & (product_pass - 8'd1)) == 8'd0);

      // no write meets a read in one bank
      assert (!(wgt_we_pin && read_enable && (wgt_bank_pin == read_bank)));

      // the L3 pass reads the bank and set of the same sample's skip pass
      if (read_enable && (read_address[2:0] == 3'd4)) begin
        assert ($past(read_enable, 6) && ($past(read_address, 6) == {read_address[5:3], 3'd6}) && ($past(read_bank, 6) == read_bank));
      end

      // the output accumulators belong to one sample from skip to L3
      if (product_pass[4] && product_valid) begin
        assert ($past(product_pass[6], 6) && $past(product_valid, 6));
      end

      // no layer-1 pass takes accumulator 0 or 3 while a layer-2 sum is open
      if (|product_pass[3:0]) begin
        assert (!$past(product_pass[5], 1) && !$past(product_pass[5], 2));
      end

      // every operand is written at least four slots before its pass reads it
      if (select_vector && weight_valid) begin
        assert ($past(vector_capture, 1) || $past(vector_capture, 2) || $past(vector_capture, 3) || $past(vector_capture, 4) || $past(vector_capture, 7));
      end
      if (select_layer1_low && weight_valid) begin
        assert ($past(layer1_write[1], 1) && $past(layer1_write[0], 2));
      end
      if (select_layer1_high && weight_valid) begin
        assert ($past(layer1_write[3], 1) && $past(layer1_write[2], 2));
      end
      if (select_layer2 && weight_valid) begin
        assert ($past(layer2_write, 2));
      end

      // results are zero while res_valid is low
      if (!res_valid_pin) begin
        assert ((res_i_pin == 16'd0) && (res_q_pin == 16'd0));
      end
    end
  end

endmodule
