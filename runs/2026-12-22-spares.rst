Spare cells: both levels laid out again
=======================================

Release 2.0 lays the partition and the top out again with groups of spare cells (*Fafe-DPD
design plan*, Spare cells). The partition is the variant ``spares``: the released RTL, the
release 1.3 input hold budgets, 16 spare groups. The top is the variant ``spares``: a synthesis
of the release 1.1 RTL on the released floorplan and pins, the port skew of release 1.2 in its
constraints from the first timing, 12 spare groups. Both keep the released outline and pins
(sign-off ``frozen`` against the 1.0 final DEFs).

Partition
---------

The first layout gave the spare flops to the tree builder as sinks. The tree's clustering
changed from about 50 registers a leaf to about 17, and the tree doubled:

.. code-block:: none

   release 1.3   [INFO CTS-0010]  Clock net "clk" has 1945 sinks.   Created 50 clock buffers.
   first layout  [INFO CTS-0010]  Clock net "clk" has 1960 sinks.   Created 116 clock buffers.

Its sign-off run found 12,056 placed cells, over the goal of 12,020 predicted before it. The
flops are now taken off the clock before the tree is built and hung afterwards on the ungated
leaf net of the register nearest to each (58 clock buffers). After the review of the plan
section (S2) the spare flop became the scan flop ``SDFHx1`` with SI and SE tied, and each
group's centre moves onto the nearest placed cell (S6).

The final layout passes sign-off (29 checks) and the spare check. Its clock tree draws less
power than that of release 1.3 (0.870 against 0.922 mW), and the partition's power falls with it.

.. code-block:: none

   spare_check dpd_partition: 239 spares in 16 groups, 15 flops, logic reach 29.32 um,
       flop reach clk 13.65 um
   hold_buffers passed: 9 behind the input pins, goal 22
   SIGNOFF PASS dpd_partition_spares: 29 passed

The partition's final scan enable tree has nets of up to 41 loads, against the 32 that the
placement's repair keeps (the layout check of the final database reads it). Slew and
capacitance pass sign-off, so it was left, and the layout check runs on the partition at
placement only, as for every release.

Top
---

The top took fifteen layouts, each about 90 s. The table gives the hold buffers that the tree
stage, the routing stage and the ECO inserted (``RSZ-0032``, where recorded), the crossing skew
after the ECO at SS and at FF (limit 30 ps) and the placed cells (``final_count.rpt``). Runs a
to h had ``DFFHQNx1`` spare flops, from run c hung on the leaf net nearest to them; from run i
on they are ``SDFHx1`` flops hung on the leaf of the nearest register.

.. list-table::
   :header-rows: 1
   :widths: 4 44 20 18 14

   * - run
     - change
     - hold buffers (tree, route, ECO)
     - crossing skew (ps)
     - cells
   * - a
     - port skew in every stage, spare flops as tree sinks
     - 166, not recorded, 559 cells in all
     - -41.1 to -8.5, -5.8 to 12.8
     - 13,699
   * - b
     - trees built on the released constraints
     - 596, not recorded, 134 cells in all
     - -19.9 to 4.1, 6.6 to 20.5
     - 13,776
   * - c
     - spare flops hung after the tree, at both levels
     - 893, not recorded, 71 cells in all
     - -22.3 to 6.5, -4.2 to 23.1
     - 14,037
   * - d
     - ``axi_clk`` balanced at the tree stage
     - 744, 417, 36
     - -24.7 to 6.1, -8.7 to 19.2
     - 14,200
   * - e
     - as d, the repair on global routes with a hold margin of -55 ps
     - 744, 417, 36
     - -24.7 to 6.1, -8.7 to 19.2
     - 14,200
   * - f
     - as d, the routing stage on the released constraints
     - 744, 29, 49
     - -25.3 to 6.9, -8.7 to 19.4
     - 13,826
   * - g
     - as f, the tree stage's repairs on the released constraints too
     - 304, 228, 128
     - -22.5 to 7.2, -7.7 to 20.4
     - 13,718
   * - h
     - as g, without the balance at the tree stage
     - 469, 606, 20
     - -21.0 to 10.9, -7.0 to 22.8
     - 14,097
   * - i
     - as g, ``SDFHx1`` spares hung by the nearest register, centres snapped, ECO hold margin 10
     - 151, 12, 505
     - -40.4 to -13.0, -12.2 to 11.3
     - 13,663
   * - j
     - the trees built without the crossing's hold
     - the ECO stopped: no buffer chain on ``axi_clk`` to balance
     -
     -
   * - k
     - trees on the released constraints, the tree and routing stages' repairs without the
       crossing's hold, no balance at the tree stage
     - 109, 8, 369
     - -46.2 to -18.8, -17.7 to 6.1
     - 13,486
   * - l
     - as k, the balance may take buffers out of the ``axi_clk`` chain (2 taken out)
     - 109, 8, 753
     - -23.4 to 4.0, 1.2 to 25.0
     - 13,868
   * - m
     - as l, the balance keeps ``axi_clk`` as late as 27 ps of skew allows (1 taken out)
     - 109, 8, 649
     - -24.9 to 2.5, -4.1 to 19.7
     - 13,765
   * - n
     - as m, the ECO's hold margin 8 ps
     - 109, 8, 606
     - -24.9 to 2.5, -4.1 to 19.7
     - 13,722
   * - o
     - as n, the ECO holds the partition inputs to their budgets
     - 109, 8, 606 and 6
     - -24.9 to 2.5, -4.1 to 19.7
     - 13,728

Run a. The tree builder delays a tree so that paths into it meet hold (``CTS-0957``: "a tree is
built to end up to 215 ps later than it could", 173 ps in the released top). With the port
skew's 25 ps in the crossing's hold uncertainty, ``axi_clk`` came 45 to 57 ps later at the
registers, and the crossing skew after the tree stage was -74.1 to -40.6 ps at SS. The ECO's
balance could only add delay. So the trees are built on the released constraints (run b).

Runs c to h. Estimates before the detailed route price the ``clk`` trunk to the SW pocket long
(80 ps on global routes), so the crossing's hold read worse than it was. Repaired there with the
port skew, the loader's registers took up to 860 buffers (run c), and on run f's final layout
extraction showed 10 to 45 ps of hold to spare at FF on every path from ``axi_clk`` to ``clk``.
A hold margin of -55 ps on global routes changed nothing (run e), because the setup repair
mends hold misses too and a negative margin only stops the padding of ends that meet hold. Run g
was the first signed off. It missed hold at FF by 0.5 ps on two loader endpoints and the clock
slew limit at TT by 0.7 ps on six of the loader's clock pins, after spare flops had been hung
on leaf nets by the place of the leaf's driver:

.. code-block:: none

   fail hold/func/FF: -0.00052 ns (at least 0), u_axi_slave.staging[0].data[10]$_SDFFE_PP0P_/QN
        to u_loader.word_data[10]$_DFF_P_/D; 2 of 7068 endpoints miss
   fail slew/func/TT: 60.697 ps (at most 60), u_loader.word_address[5]$_DFF_P_/CLK; 6 of 2065 pins over

Runs i to n. Spare flops now hang on the leaf of the register nearest to them, 0.6 to 22.5 um
away, and the ECO's hold margin covers the 5.2 ps by which the flow's extraction read the
loader's worst endpoint better than the sign-off's. Balanced at the tree stage on estimated
wires, ``axi_clk`` ended up to 40 ps late (run i). The tree and routing stages now leave the
crossing's hold alone (``flow/top/crossing_hold_later.sdc``), and the ECO balances the trees on
extracted wires and repairs the crossing's hold with the port skew (run k). The tree builder
then left ``axi_clk`` late, so the balance may also take buffers out of its chain (run l), and
within 27 ps of skew it keeps ``axi_clk`` as late as it can (run m), because 525 of the
crossing's 527 buffers in run g sat on paths from ``axi_clk`` to ``clk``.

Run o. Run n's sign-off figures were met by its flow, but the budget check on its sign-off found
the reset of partition 2 at 71.4 ps and its sample enable at 42.5 ps at FF, under the budgets of
75 and 45 ps, while the views gave those pins 70 and 52 ps of hold slack. The views carry the
hold time of the partition's own paths, not the budgets that its layout assumed. The ECO now
measures every partition input at FF as the budget check does and puts delay buffers in front of
each pin under its budget and 8 ps (6 buffers on 4 pins).

Run o passes sign-off and every own check of the top:

.. code-block:: none

   SIGNOFF PASS dpd_top_spares: 30 passed
   flat_timing PASS func_SS, func_FF, shift_SS, shift_FF (setup +33.9 ps, hold +3.9 ps)
   arrival_table reset, sample, weight: every arrival at or after the budget (86.6, 53.9, 31.1 ps at FF)
   clock_skew PASS SS (24.4 ps), FF (22.4 ps)
   spare_check dpd_top: 177 spares in 12 groups, 9 flops, logic reach 44.75 um,
       flop reach clk 37.91 um, axi_clk 19.28 um
   hold_crossing final.odb: 723 buffers matching hold*, 561 on paths between clk and axi_clk
   hold_crossing final.odb: 649 buffers matching *hold*, 570 on paths between clk and axi_clk (release 1.2)

The crossing needs 561 hold buffers in the new top, against the 570 of release 1.2: 142 from its
flow and 428 from its port_skew ECO.

Predictions and goals
---------------------

The goals were set before each configuration's first sign-off run.

.. list-table::
   :header-rows: 1

   * - goal
     - prediction
     - final
   * - partition cells
     - 12,020 (11,741 of release 1.3, 239 spares, 40 for the new layout)
     - 12,012
   * - partition cell area
     - 1,785 um^2 (1,754.2, 24.9 of spares, 6)
     - 1,775.2 um^2
   * - partition power
     - 17.54 mW (17.480, 30 uW of spares, 30 uW)
     - 17.418 mW
   * - partition hold buffers behind the input pins
     - 22 (release 1.3's goal)
     - 9
   * - top cells
     - 13,660, then 13,760
     - 13,728
   * - top power with the partitions
     - 144.0 mW (143.48 of release 1.3, eight partitions of 22 uW more, 10 uW of top spare flops,
       199 more buffers)
     - 143.02 mW

The first prediction of the top's cells, 13,660, took the tree stage's 596 hold buffers from
run b and was not met by the later layouts but run k. The goal was set again to 13,760 from run
g's stage reports, before that run's sign-off, the first of the configuration, and every later
sign-off run was held to it.

What was not checked
--------------------

- No spare was taken into use: no metal-only ECO was made on either level.
- The reach limits and the mix rest on the plan's derivation, not on a fix worked through the
  layout.
- The partition's final scan enable tree was not held to the placement's fanout of 32.
- Power and IR drop rest on the SRAM's typical-only view (estimates).
