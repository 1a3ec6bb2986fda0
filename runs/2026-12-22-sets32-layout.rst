32-set derivative: floorplans and layouts
=========================================

The derivative (release 4.0) was laid out at both levels from its patched RTL, each level from
synthesis to its final database in about 90 s (partition) and 3 minutes (top) on eight threads.
Every layout met timing in the flow. What decided between them was the floorplan at placement,
the spare reach, the scan enable tree in the final database and a port buffer that sign-off
found missing.

Partition floorplan
-------------------

The first synthesis gave 10,742 cells and 1,505.5 um^2. The floorplan script printed a
115.830 um core in 429 rows (starting utilization 52.9%), a 120.15 um die. Two floorplans were
placed from that synthesis with the same settings (``make sram-paths-sets32``):

.. list-table::
   :header-rows: 1

   * - floorplan
     - worst at placement
     - SRAM read
     - weight loads
     - SRAM address
     - decided
   * - A: SRAMs in the north corners (as 2.0)
     - +9.1 ps (multiply)
     - +586.3 ps
     - +689.5 ps
     - +348.2 ps
     - kept
   * - C: SRAMs in the south corners over a 10 um pin channel
     - +8.3 ps (accumulate)
     - +597.7 ps
     - +716.6 ps
     - +365.5 ps
     - dropped: no gain, about 85 pins routed under each macro in the channel

.. image:: pictures/sets32_partition_place.png

.. image:: pictures/sets32_partition_place_south.png

In both the lanes gather in the spine between the macros, next to the ``rd_out`` band of their
pins, and the 30 um strip at the pin edge holds the pin registers. No SRAM path binds in
either, and the turnaround of the lanes limits both. A keeps the released floorplan script and
layout checks, so it was kept.

Partition layouts
-----------------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup / hold (ps), flow
     - cells, SLVT
     - decided
   * - p1
     - floorplan A, 16 spare groups, the grade's tree and routing stages
     - +30.5 / +6.6
     - 12,025, 16.7%
     - spare check: a cell 43.99 um from its group (limit 32), 14 spare flops (at least 15)
   * - p2
     - 24 spare groups (design review K4)
     - +24.9 / +9.1
     - 12,163, 15.2%
     - reach 24.82 um, 19 flops; scan enable nets of 32 loads at most; kept

The sign-off of p2 (``signoff/dpd_partition_sets32.toml``) gave SIGNOFF PASS, 28 checks::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed   (0.27329 % VDD, 0.26886 % VSS, at most 0.5)
    PASS  goals        5 of 5 items passed   (die 14436, cells 12163, 1785.1 um^2, 17.458 mW)
    SIGNOFF PASS dpd_partition_sets32: 28 passed

Setup +35.2 ps at SS and hold +8.4 ps, power 17.458 mW on the workload (an estimate on the
typical-only SRAM view), mean register clock arrival 92.7 ps at FF, 106.9 ps at TT and 133.8 ps
at SS (``make partition-clock-sets32``), against 87.7 and 127.8 ps for the 2.0 partition.

Top layouts
-----------

The floorplan script printed a 579.798 x 256.500 um die, channels of 11.610 um in the rows and
11.880 um between them, as the plan derives.

.. image:: pictures/sets32_top_place.png

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup / hold (ps), flow
     - cells, SLVT
     - decided
   * - t1
     - released top flow with the derivative's settings, 12 spare groups
     - +68.3 / +8.6
     - 13,509, 10.9%
     - scan enable nets of 46 loads in the final database (rebuilt by the tree stage's
       timing repair); spare reach 60.18 um (limit 55), 7 flops (at least 8)
   * - t2
     - tree stage repairs the scan enable tree with the fanout limit set
     - +59.1 / +9.7
     - not counted
     - scan enable at 32 loads; spares still too far
   * - t3
     - 16 spare groups
     - +59.7 / +8.5
     - not counted
     - reach 56.89 um
   * - t4
     - 20 spare groups
     - +62.7 / +8.1
     - 14,523, 9.4%
     - reach 52.66 um, 9 flops; sign-off: ``port_buffers: 1 ports meet logic with no buffer or
       pad between: frame_pa_state[2]``
   * - t5
     - setup repair on global routes takes out no buffer
     - +37.6 / +8.2
     - 14,431, 14.2%
     - the port buffer stays, but 67 um^2 more cell area (over the goal of 1,890 um^2) and
       25 ps less setup slack: dropped
   * - t6
     - only the buffers at the ports are held through that repair (227 of them)
     - +58.6 / +7.5
     - 14,453, 8.4%
     - SIGNOFF PASS, but the budget check found a sample bit 38.1 ps after the partition's mean
       clock arrival at FF, under its 45 ps budget
   * - t7
     - the ECO holds the partitions' bus pins to their budgets too (23 buffers on 18 pins)
     - +58.6 / +7.5
     - 14,474, 8.4%
     - kept

The setup repair on global routes took out ``max_length6433``, the buffer that the tree stage's
repair had put behind ``frame_pa_state[2]``, so the port drove an AND gate directly. Holding
only the port buffers as ``dont_touch`` for that repair keeps them and leaves the rest of the
repair as it was.

The sign-off of t7 gave SIGNOFF PASS, 29 checks::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed   (setup +66.6 ps, hold +6.4 ps)
    PASS  ir           2 of 2 items passed     (1.3234 % VDD, 1.3731 % VSS, at most 2.5)
    PASS  goals        7 of 7 items passed     (cells 14474, 1874.7 um^2, 143.44 mW)
    SIGNOFF PASS dpd_top_sets32: 29 passed

Partition input budgets
-----------------------

The budget check on t6, the first signed-off top, found one sample bit early::

    arrival_table FAIL sample func FF: 38.1 ps at u_partition_1/smp_vec[56], under the budget of 45 ps

The top's ECO had added buffers only in front of ``u_partition_6/rst_n``. Its reading of the
budget constraints stops each list of ports at the first bracket (``smp_set[*``), and in a Tcl
glob the brackets of ``smp_vec[*]`` match only the character ``*``, so no bus pin of the
partitions ever had a budget in the ECO. Timed the ECO's way on the final database, that pin
read 40.6 ps. The released tops keep the ECO as it was, since their budget checks passed; the
derivative sets ``budget_bus_pins``, which reads each list whole and matches the brackets as
written. The ECO then added 23 buffers on 18 pins, and the budget check passed: weights 38.0 ps,
samples 50.4 ps and reset 93.1 ps at FF against 30, 45 and 75 ps.
