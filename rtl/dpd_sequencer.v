// Pass sequencer with the SRAM address register and the pass tags of every pipeline stage.
module dpd_sequencer (
  input  wire        clk,
  input  wire        reset_n,
  input  wire        sample_load,      // smp_load pin register, high in slot 0
  input  wire        sample_valid,
  input  wire        sample_bank,
  input  wire [2:0]  sample_set,
  input  wire [15:0] control_field,    // weight word bits 239:224
  output reg         read_enable,
  output reg         read_bank,
  output reg  [5:0]  read_address,
  output wire        vector_capture,
  output reg         select_vector,
  output reg         select_layer1_low,
  output reg         select_layer1_high,
  output reg         select_layer2,
  output wire [7:0]  product_pass,
  output wire [3:0]  layer1_write,
  output wire        layer2_write,
  output wire        result_write,
  output reg         weight_valid,
  output reg         product_valid,
  output reg         accumulate_valid,
  output reg  [2:0]  align_shift,
  output reg  [3:0]  hidden_shift,
  output wire [3:0]  output_shift
);

  // SLOT HISTORY
  // Bit d is high when smp_load was registered d cycles ago. A pass issued
  // in slot p is therefore at pipeline stage k while bit p + k is high:
  // address 1, SRAM 2, weight 3, operand 4, product 5, accumulate 6.
  reg  [13:1] load_delay;
  wire [13:0] load_history = {load_delay, sample_load};

  always @(posedge clk) begin
    if (!reset_n) begin
      load_delay <= 13'd0;
    end else begin
      load_delay <= load_history[12:0];
    end
  end

  wire [7:0] slot         = load_history[7:0];
  wire [7:0] sram_pass    = load_history[9:2];
  wire       word0_weight = load_history[3];
  wire       skip_operand = load_history[10];

  assign product_pass = load_history[12:5];

  // REQUANTIZE STROBES
  assign layer1_write = load_history[9:6];
  assign result_write = load_history[10];
  assign layer2_write = load_history[13];

  // PREVIOUS SAMPLE
  // Slot 4 carries the L3 pass of the sample before the one in the pin
  // registers, so its tags are copied at the end of slot 7.
  reg       previous_valid;
  reg       previous_bank;
  reg [2:0] previous_set;

  always @(posedge clk) begin
    if (!reset_n) begin
      previous_valid <= 1'b0;
    end else if (slot[7]) begin
      previous_valid <= sample_valid;
    end
  end

  always @(posedge clk) begin
    if (slot[7]) begin
      previous_bank <= sample_bank;
      previous_set <= sample_set;
    end
  end

  // ADDRESS REGISTER
  wire       issue_previous = slot[4];
  wire       issue_current  = |{slot[7:5], slot[3:0]};
  wire [2:0] issue_pass     = {|slot[7:4], |{slot[7:6], slot[3:2]}, |{slot[7], slot[5], slot[3], slot[1]}};

  always @(posedge clk) begin
    if (!reset_n) begin
      read_enable <= 1'b0;
    end else begin
      read_enable <= (issue_current & sample_valid) | (issue_previous & previous_valid);
    end
  end

  always @(posedge clk) begin
    if (issue_previous) begin
      read_bank <= previous_bank;
      read_address <= {previous_set, issue_pass};
    end else begin
      read_bank <= sample_bank;
      read_address <= {sample_set, issue_pass};
    end
  end

  // VALID PIPELINE
  reg sram_valid;
  reg operand_valid;

  always @(posedge clk) begin
    if (!reset_n) begin
      sram_valid <= 1'b0;
      weight_valid <= 1'b0;
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      accumulate_valid <= 1'b0;
    end else begin
      sram_valid <= read_enable;
      weight_valid <= sram_valid;
      operand_valid <= weight_valid;
      product_valid <= operand_valid;
      accumulate_valid <= product_valid;
    end
  end

  // OPERAND SELECT
  // The input vector moves into the activation buffer at the end of slot 2,
  // one edge before the L1a operands need it. It stays there through the
  // skip pass, which comes after the pin register has taken the next sample.
  assign vector_capture = slot[2];

  always @(posedge clk) begin
    if (!reset_n) begin
      select_vector <= 1'b0;
      select_layer1_low <= 1'b0;
      select_layer1_high <= 1'b0;
      select_layer2 <= 1'b0;
    end else begin
      select_vector <= |{sram_pass[6], sram_pass[3:0]};
      select_layer1_low <= sram_pass[5];
      select_layer1_high <= sram_pass[7];
      select_layer2 <= sram_pass[4];
    end
  end

  // SAMPLE CONTROL
  // Word 0 brings the shifts of a sample in slot 3. The current copy serves
  // layer 1 and the skip pass. The next sample's word 0 arrives before
  // layer 2, the L3 pass and the result of this one, so those read the
  // previous copy.
  reg [3:0] current_shift1;
  reg [3:0] current_shift2;
  reg [3:0] current_shift3;
  reg [2:0] current_align;
  reg       current_align_select;
  reg [3:0] previous_shift2;
  reg [3:0] previous_shift3;
  reg [2:0] previous_align;
  reg       previous_align_select;

  always @(posedge clk) begin
    if (word0_weight) begin
      current_shift1 <= control_field[3:0];
      current_shift2 <= control_field[7:4];
      current_shift3 <= control_field[11:8];
      current_align <= control_field[14:12];
      current_align_select <= control_field[15];
      previous_shift2 <= current_shift2;
      previous_shift3 <= current_shift3;
      previous_align <= current_align;
      previous_align_select <= current_align_select;
    end
  end

  // SHIFT REGISTERS
  always @(posedge clk) begin
    if (skip_operand) begin
      align_shift <= current_align_select ? 3'd0 : current_align;
    end else begin
      align_shift <= previous_align_select ? previous_align : 3'd0;
    end
  end

  always @(posedge clk) begin
    if (product_pass[7]) begin
      hidden_shift <= previous_shift2;
    end else begin
      hidden_shift <= current_shift1;
    end
  end

  assign output_shift = previous_shift3;

endmodule
