`timescale 1ns / 1ps

module xprop_gates_tb;

  localparam int PARTITIONS   = 8;
  localparam int GATES        = 2 * PARTITIONS;   // index 2 * partition + bank
  localparam int REPORT_LIMIT = 10;

  xprop_tb bench ();

  // PROBES
  // The enable at each SRAM gate's cell and its gated clock, and each partition's reset port.

  wire [GATES-1:0]      enable;
  wire [GATES-1:0]      gated_clock;
  wire [PARTITIONS-1:0] reset_n;

`define XPROP_GATES_PARTITION(index, partition) \
  assign reset_n[index]          = partition.rst_n; \
  assign enable[2*index]         = partition.u_weight_bank.u_bank0_gate.u_icg.ENA; \
  assign enable[2*index+1]       = partition.u_weight_bank.u_bank1_gate.u_icg.ENA; \
  assign gated_clock[2*index]    = partition.u_weight_bank.u_bank0_gate.u_icg.GCLK; \
  assign gated_clock[2*index+1]  = partition.u_weight_bank.u_bank1_gate.u_icg.GCLK;

  `XPROP_GATES_PARTITION(0, bench.dut.u_partition_0)
  `XPROP_GATES_PARTITION(1, bench.dut.u_partition_1)
  `XPROP_GATES_PARTITION(2, bench.dut.u_partition_2)
  `XPROP_GATES_PARTITION(3, bench.dut.u_partition_3)
  `XPROP_GATES_PARTITION(4, bench.dut.u_partition_4)
  `XPROP_GATES_PARTITION(5, bench.dut.u_partition_5)
  `XPROP_GATES_PARTITION(6, bench.dut.u_partition_6)
  `XPROP_GATES_PARTITION(7, bench.dut.u_partition_7)

  // CHECK AFTER RESET
  // A partition's gates see its rst_n port one rising edge late. Once that registered reset has
  // been low at a falling edge, every enable and gated clock of the partition must stay at 0 or 1.

  logic [PARTITIONS-1:0] reset_pin = 'x;
  bit   [PARTITIONS-1:0] reset_seen = '0;
  int checked = 0;
  int unknown = 0;

  always @(negedge bench.clk) begin
    for (int index = 0; index < GATES; index++) begin
      if (reset_seen[index / 2]) begin
        checked = checked + 1;
        if ($isunknown({enable[index], gated_clock[index]})) begin
          unknown = unknown + 1;
          if (unknown <= REPORT_LIMIT)
            $display("XPROP cycle %0d: partition %0d bank %0d gate enable %b gated clock %b",
                     bench.cycle, index / 2, index % 2, enable[index], gated_clock[index]);
        end
      end
    end
    for (int index = 0; index < PARTITIONS; index++)
      if (reset_pin[index] === 1'b0)
        reset_seen[index] = 1'b1;
    reset_pin = reset_n;
  end

  // SUMMARY
  // The bench ends the run with $finish, so the verdict is printed on the way out.

  final begin
    if (reset_seen != '1 || checked == 0 || unknown > 0)
      $display("XPROP FAIL gates: %0d of %0d gate samples unknown, %0d of %0d partitions reset",
               unknown, checked, $countones(reset_seen), PARTITIONS);
    else
      $display("XPROP PASS gates: %0d gate samples after reset, each enable and gated clock at 0 or 1",
               checked);
  end

endmodule
