Partition trial synthesis and placement
=======================================

First synthesis and placement of ``dpd_partition`` at full size, commit ``291f5a7``, with
``make ci`` (synthesis at SS on the restricted cell list, floorplan, scan swap, placement, stitch
by location).

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells (without SRAMs)
     - 10,824
   * - flops
     - 1,945
   * - standard-cell area
     - 1,512.9 um^2
   * - SRAM area
     - 2 x 1,517.4 um^2
   * - LVT / RVT / SLVT share
     - 17.3% / 64.8% / 17.9%
   * - banned instances
     - 0

The plan estimated 26,000 cells. The difference is in the cell size and not in missing logic:
every unit of the plan is present at full width, and the MAC array (24 multipliers with their
reduction trees) is most of the area. We keep ``LANES`` = 24. More lanes only carry work if
the schedule folds the skip products into the L1 and L2 passes, which changes the word layout
and the turnaround, and the requirements forbid logic added to reach a size.

Floorplan and placement
-----------------------

The core is sized from the synthesized area: (1,513 + 3,035) / 0.53 = 8,580 um^2, so a
93.42 um square core in a 97.74 um die. Both SRAMs sit along the north edge with their pin
edges facing a 27 um spine, and all 408 signal pins are on the south edge on M5.

.. code-block:: none

   worst_slack_clk 24.6
   tns_clk 0.0
   failing_clk 0
   unconstrained 0
   check_layout PASS utilization: starting 53.0% (target 53%), now 55.5%
   check_layout PASS scan_chain_0: 648 flops, ends at 'scan_out[0]', clocks {clk}, excluded flops 0

The worst paths are the reduce-and-accumulate slot (product registers through the lane-sum
adder tree into a 24-bit accumulator, +24.6 ps) and the multiply slot (+26 ps). Both will lose
margin to the clock tree. If they do, the accumulators can be kept in carry-save form with the
carry add moved into the requantize slot, which keeps the four-slot turnaround.

Not checked at this stage: hold (ideal clock), shift-mode timing, routing.
