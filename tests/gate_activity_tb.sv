`timescale 1ns / 1ps

module gate_activity_tb;

  localparam int PARTITIONS   = 8;
  localparam int SRAMS        = 2 * PARTITIONS;   // index 2 * partition + bank
  localparam int REPORT_LIMIT = 6;

  dpd_tb bench ();

  // PROBES

  wire [SRAMS-1:0]      sram_clock;
  wire [SRAMS-1:0]      gated_clock;
  wire [SRAMS-1:0]      chip_enable;
  wire [SRAMS-1:0]      write_enable;
  wire [PARTITIONS-1:0] reset_n;
  wire [PARTITIONS-1:0] scan_enable;

  gate_activity_probes probes (
    .sram_clock   (sram_clock),
    .gated_clock  (gated_clock),
    .chip_enable  (chip_enable),
    .write_enable (write_enable),
    .reset_n      (reset_n),
    .scan_enable  (scan_enable)
  );

  // EDGES IN THE CURRENT CYCLE

  int sram_rises  [SRAMS];
  int gated_rises [SRAMS];
  int unknown     [SRAMS];
  bit armed       [SRAMS];

  for (genvar index = 0; index < SRAMS; index++) begin : g_edges
    initial begin
      sram_rises[index] = 0;
      gated_rises[index] = 0;
      unknown[index] = 0;
      armed[index] = 1'b0;
    end

    always @(posedge sram_clock[index])
      if (sram_clock[index] === 1'b1)
        sram_rises[index] = sram_rises[index] + 1;

    always @(posedge gated_clock[index])
      if (gated_clock[index] === 1'b1)
        gated_rises[index] = gated_rises[index] + 1;

    always @(sram_clock[index] or gated_clock[index])
      if (armed[index] && ($isunknown(sram_clock[index]) || $isunknown(gated_clock[index])))
        unknown[index] = unknown[index] + 1;
  end

  // EXPECTED EDGES
  // Everything is sampled at the falling clk edge, halfway between the edges that change it, so
  // that no sample races a register of the DUT. The gates see rst_n_pin, the partition's rst_n
  // port as it stood before the previous rising edge, hence the two stages below. scan_en opens
  // the gates too, although the bench holds it low.

  logic [PARTITIONS-1:0] reset_port = 'x;   // rst_n ports at this falling edge
  logic [PARTITIONS-1:0] reset_pin  = 'x;   // rst_n_pin up to the next rising edge
  logic [SRAMS-1:0]      expected;           // clock edge due at the next rising edge
  logic [SRAMS-1:0]      read_due;
  logic [SRAMS-1:0]      write_due;
  logic [SRAMS-1:0]      reset_due;
  logic [SRAMS-1:0]      scan_due;
  bit                    have_expected = 1'b0;

  int first_cycle   [SRAMS];
  int cycles        [SRAMS];
  int sram_edges    [SRAMS];
  int gated_edges   [SRAMS];
  int expected_edges[SRAMS];
  int reads         [SRAMS];
  int writes        [SRAMS];
  int reset_cycles  [SRAMS];
  int scan_cycles   [SRAMS];
  int sram_extra    [SRAMS];
  int sram_missing  [SRAMS];
  int gated_extra   [SRAMS];
  int gated_missing [SRAMS];
  int reported = 0;
  int mismatches = 0;

  initial begin
    for (int index = 0; index < SRAMS; index++) begin
      first_cycle[index] = -1;
      cycles[index] = 0;
      sram_edges[index] = 0;
      gated_edges[index] = 0;
      expected_edges[index] = 0;
      reads[index] = 0;
      writes[index] = 0;
      reset_cycles[index] = 0;
      scan_cycles[index] = 0;
      sram_extra[index] = 0;
      sram_missing[index] = 0;
      gated_extra[index] = 0;
      gated_missing[index] = 0;
    end
  end

  function automatic void report(input int index, input string pin, input string kind, input int count);
    mismatches = mismatches + count;
    if (reported < REPORT_LIMIT)
      $display("GATE_ACTIVITY MISMATCH cycle %0d partition %0d bank %0d %s %s %0d", bench.cycle,
               index / 2, index % 2, pin, kind, count);
    reported = reported + 1;
  endfunction

  function automatic void compare(input int index);
    if (!armed[index]) begin
      if ($isunknown(expected[index]))
        return;
      armed[index] = 1'b1;
      first_cycle[index] = bench.cycle;
    end
    if ($isunknown(expected[index])) begin
      unknown[index] = unknown[index] + 1;
      return;
    end

    cycles[index] = cycles[index] + 1;
    reads[index] = reads[index] + read_due[index];
    writes[index] = writes[index] + write_due[index];
    reset_cycles[index] = reset_cycles[index] + reset_due[index];
    scan_cycles[index] = scan_cycles[index] + scan_due[index];
    sram_edges[index] = sram_edges[index] + sram_rises[index];
    gated_edges[index] = gated_edges[index] + gated_rises[index];
    expected_edges[index] = expected_edges[index] + expected[index];

    if (sram_rises[index] > expected[index]) begin
      sram_extra[index] = sram_extra[index] + sram_rises[index] - expected[index];
      report(index, "sram", "extra", sram_rises[index] - expected[index]);
    end else if (sram_rises[index] < expected[index]) begin
      sram_missing[index] = sram_missing[index] + 1;
      report(index, "sram", "missing", 1);
    end

    if (gated_rises[index] > expected[index]) begin
      gated_extra[index] = gated_extra[index] + gated_rises[index] - expected[index];
      report(index, "gate", "extra", gated_rises[index] - expected[index]);
    end else if (gated_rises[index] < expected[index]) begin
      gated_missing[index] = gated_missing[index] + 1;
      report(index, "gate", "missing", 1);
    end
  endfunction

  always @(negedge bench.clk) begin
    for (int index = 0; index < SRAMS; index++) begin
      if (have_expected)
        compare(index);
      sram_rises[index] = 0;
      gated_rises[index] = 0;
    end

    reset_pin = reset_port;
    reset_port = reset_n;
    for (int index = 0; index < SRAMS; index++) begin
      expected[index] = chip_enable[index] | ~reset_pin[index / 2] | scan_enable[index / 2];
      read_due[index] = chip_enable[index] === 1'b1 && write_enable[index] === 1'b0;
      write_due[index] = chip_enable[index] === 1'b1 && write_enable[index] === 1'b1;
      reset_due[index] = reset_pin[index / 2] === 1'b0;
      scan_due[index] = scan_enable[index / 2] === 1'b1;
    end
    have_expected = 1'b1;
  end

  // SUMMARY
  // The bench ends the run with $finish, so the summary is printed on the way out.

  final begin
    int failures;
    failures = 0;
    for (int index = 0; index < SRAMS; index++) begin
      $display("GATE_ACTIVITY SRAM %s %s %s",
               $sformatf("partition %0d bank %0d from %0d cycles %0d", index / 2, index % 2,
                         first_cycle[index], cycles[index]),
               $sformatf("sram %0d gate %0d expected %0d reads %0d writes %0d reset %0d scan %0d",
                         sram_edges[index], gated_edges[index], expected_edges[index], reads[index],
                         writes[index], reset_cycles[index], scan_cycles[index]),
               $sformatf("sram_extra %0d sram_missing %0d gate_extra %0d gate_missing %0d unknown %0d",
                         sram_extra[index], sram_missing[index], gated_extra[index],
                         gated_missing[index], unknown[index]));
      if (cycles[index] == 0 || unknown[index] != 0)
        failures = failures + 1;
    end
    if (mismatches == 0 && failures == 0)
      $display("GATE_ACTIVITY PASS %0d SRAMs, %0d mismatches", SRAMS, mismatches);
    else
      $display("GATE_ACTIVITY FAIL %0d SRAMs, %0d mismatches in %0d reports, %0d SRAMs unchecked or unknown",
               SRAMS, mismatches, reported, failures);
  end

endmodule

// PROBES OF THE RTL
// A netlist run defines GATE_ACTIVITY_NETLIST in a file ahead of this one, together with a
// probe module of the same ports whose paths follow the netlist's instance names.
`ifndef GATE_ACTIVITY_NETLIST

`define GATE_ACTIVITY_PARTITION(index, partition) \
  assign reset_n[index]            = partition.rst_n; \
  assign scan_enable[index]        = partition.scan_en; \
  assign sram_clock[2*index]       = partition.u_weight_bank.u_sram_bank0.u_macro.clk; \
  assign sram_clock[2*index+1]     = partition.u_weight_bank.u_sram_bank1.u_macro.clk; \
  assign gated_clock[2*index]      = partition.u_weight_bank.u_bank0_gate.u_icg.GCLK; \
  assign gated_clock[2*index+1]    = partition.u_weight_bank.u_bank1_gate.u_icg.GCLK; \
  assign chip_enable[2*index]      = partition.u_weight_bank.u_sram_bank0.u_macro.ce_in; \
  assign chip_enable[2*index+1]    = partition.u_weight_bank.u_sram_bank1.u_macro.ce_in; \
  assign write_enable[2*index]     = partition.u_weight_bank.u_sram_bank0.u_macro.we_in; \
  assign write_enable[2*index+1]   = partition.u_weight_bank.u_sram_bank1.u_macro.we_in;

module gate_activity_probes (
  output wire [15:0] sram_clock,
  output wire [15:0] gated_clock,
  output wire [15:0] chip_enable,
  output wire [15:0] write_enable,
  output wire [7:0]  reset_n,
  output wire [7:0]  scan_enable
);

  `GATE_ACTIVITY_PARTITION(0, gate_activity_tb.bench.dut.u_partition_0)
  `GATE_ACTIVITY_PARTITION(1, gate_activity_tb.bench.dut.u_partition_1)
  `GATE_ACTIVITY_PARTITION(2, gate_activity_tb.bench.dut.u_partition_2)
  `GATE_ACTIVITY_PARTITION(3, gate_activity_tb.bench.dut.u_partition_3)
  `GATE_ACTIVITY_PARTITION(4, gate_activity_tb.bench.dut.u_partition_4)
  `GATE_ACTIVITY_PARTITION(5, gate_activity_tb.bench.dut.u_partition_5)
  `GATE_ACTIVITY_PARTITION(6, gate_activity_tb.bench.dut.u_partition_6)
  `GATE_ACTIVITY_PARTITION(7, gate_activity_tb.bench.dut.u_partition_7)

endmodule

`endif
