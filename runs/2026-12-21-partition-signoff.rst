Partition back end and first sign-off runs
==========================================

Clock tree, routing, fill, GDS and views of ``dpd_partition`` from the trial placement, then
the full sign-off command, commit ``2a1caeb`` (``make backend-partition``, then
``signoff run signoff/dpd_partition.toml``).

First run
---------

The first full run failed six checks:

.. code-block:: none

   FAIL  gatesim      fails from seed1, seed3, ones: Assertion failed in dpd_tb.dut.u_merge.single_result
   ERROR power        the parasitics do not fit the layout (net smp_vec_pin\[37\]$_DFF_P_ not found)
   ERROR ir           the parasitics do not fit the layout (net smp_vec_pin\[37\]$_DFF_P_ not found)
   FAIL  parasitics   4083 of 14096 loaded nets have no or partial parasitics
   FAIL  slack        hold/func/FF: -0.002101 ns ... wgt_data[91] to wgt_data_pin[91]
   ERROR record       runs/signoff.csv has no row for dpd_partition

- The flat instance names carry bare brackets, and the parasitics reader missed every flop pin
  behind them. The finish stage now escapes the brackets before it writes the DEF. This also
  cleared the power and IR errors.
- The hold miss came from the missing parasitics. With them it read +5.7 ps, and the hold
  margin of the repair went from 6 to 8 ps to leave room for the flat-timing difference.
- The merge's assertion fired from random start states before reset reached it. It is now
  armed only after the reset has acted (RTL commit ``cf2a2c3``).

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - after the fixes
   * - setup, func, SS
     - +37.7 ps
     - +36.3 ps
   * - hold, func, FF
     - -2.1 ps
     - +8.9 ps
   * - setup / hold, shift
     - met
     - +9,036 ps / +8.9 ps
   * - clock latency, skew (SS)
     - 
     - 136 ps, 10.4 ps
   * - IR drop
     - not run
     - 0.451% (limit 0.5%)
   * - power (workload, TT)
     - not run
     - 17.5 mW
   * - cells / area
     - 12,261 / 1,796 um^2
     - 12,260 / 1,795 um^2
   * - SLVT share, banned cells
     - 14.4%, 0
     - 14.4%, 0
   * - router violations, DRC markers
     - 0, 0
     - 0, 0

The clock tree has 50 buffers with 131 to 139 ps of insertion at SS, inside the 150 ps that the
plan gives the partition. Each SRAM is clocked from its own buffer below the root, 20 to 30 ps
ahead of the registers, which left about 480 hold buffers, almost all behind input pins (the
tree balanced with the registers took about 740).

Noted and left for later:

- IR drop is 0.451% of the 0.5% share. The placement packs the logic into the south middle
  under the spine and leaves the bands under the SRAMs almost empty (picture below).
- The fakeram has no layout in the kit, so its GDS cell is empty and the decks take it as a
  black box.
- The rtl check proves 5,940 of 6,398 compare points and rests the accumulators on random
  cycles.

.. image:: pictures/partition_route.png
