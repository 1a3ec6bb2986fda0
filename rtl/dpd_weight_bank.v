// Two weight SRAM banks with the bank mux and the weight register at their read pins.
module dpd_weight_bank (
  input  wire         clk,
  input  wire         write_enable,
  input  wire         write_bank,
  input  wire [5:0]   write_address,
  input  wire [255:0] write_data,
  input  wire         read_enable,
  input  wire         read_bank,
  input  wire [5:0]   read_address,
  output reg  [255:0] weight_word
);

  // PORT CONTROL
  // A write takes the port from a read of the same bank in the same cycle,
  // and the read data of that pass is then undefined.
  wire         bank0_write = write_enable & ~write_bank;
  wire         bank1_write = write_enable & write_bank;
  wire         bank0_read  = read_enable & ~read_bank;
  wire         bank1_read  = read_enable & read_bank;
  wire [5:0]   bank0_address = bank0_write ? write_address : read_address;
  wire [5:0]   bank1_address = bank1_write ? write_address : read_address;
  wire [255:0] bank0_data;
  wire [255:0] bank1_data;

  // SRAMS
  dpd_sram_64x256 u_sram_bank0 (
    .clk     (clk),
    .ce_in   (bank0_write | bank0_read),
    .we_in   (bank0_write),
    .addr_in (bank0_address),
    .wd_in   (write_data),
    .rd_out  (bank0_data)
  );

  dpd_sram_64x256 u_sram_bank1 (
    .clk     (clk),
    .ce_in   (bank1_write | bank1_read),
    .we_in   (bank1_write),
    .addr_in (bank1_address),
    .wd_in   (write_data),
    .rd_out  (bank1_data)
  );

  // BANK MUX
  // The select moves only with a real read, so that idle slots leave the
  // weight register and the lanes behind it quiet.
  reg data_bank;

  always @(posedge clk) begin
    if (read_enable) begin
      data_bank <= read_bank;
    end
  end

  always @(posedge clk) begin
    weight_word <= data_bank ? bank1_data : bank0_data;
  end

endmodule
