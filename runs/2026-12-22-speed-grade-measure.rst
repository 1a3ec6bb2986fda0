Speed grade: the released levels at 909 ps
==========================================

The first run of the 1.1 GHz grade, before any layout. We timed the signed-off 2.0 partition
alone, and the routed 2.1 top flat with eight of those partitions, with ``clk`` at 909 ps and
``axi_clk`` at 1,818 ps, on the sign-off netlists and parasitics (``signoff run --only slack`` of
``signoff/dpd_partition_spares.toml`` and ``signoff/dpd_top_count_saturate.toml``), under the
released constraints with only the period changed and the port skew in. The same tables come
from ``make measure-speed-grade`` after ``make signoff``. Every setup endpoint within 150 ps of
failing at SS was dumped with its worst path (``scripts/path_classes.tcl``) and sorted into
classes (``scripts/path_table.py``).

Partition alone
---------------

.. code-block:: none

   class                            endpoints failing  worst  cells wires launch capture depth slvt
   reduce and accumulate                  136      69  -57.1  887.9   5.7  148.1   122.4    31  51%
   multiply slot                          146      35  -49.0  899.9   5.1  146.6   122.8    22  25%
   requantize and operand select           98       0    0.4  834.4  12.1  147.8   123.6    21  50%
   partition pins                         242       0    5.9  231.0  23.5  152.0   124.4     4   2%
   clock gates                              2       0   17.3   70.8   1.6  749.2    77.1     2   0%
   partition control                       31       0   50.2  774.3  10.8  146.3   123.0    19  65%

``cells`` and ``wires`` are the worst path's cell and wire delay in ps, ``launch`` and
``capture`` its clock arrivals at the launch and capture registers (the input delay for a
port), and ``slvt`` the SLVT share of the cells on all listed paths of the class. The SRAM read
into the weight register had more than 150 ps to spare and does not appear.

The worst path of the accumulate slot runs from ``u_mac_array.lane_product[178]`` through the
lane-sum adder tree (31 cells, full adders, AO and OA gates) into
``u_mac_array.out[0].accumulator[23]``:

.. code-block:: none

   148.1  u_mac_array.lane_product[178]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   229.4  u_mac_array.lane_product[178]$_DFF_P_/QN
   ...    31 cells, 806.7 ps, 5.7 ps of wire
  1041.8  u_mac_array.out[0].accumulator[23]$_DFFE_PP_/D
   984.7  data required time (capture clock 122.4 ps, CRPR +9.1, uncertainty -30.0, setup -25.8)
   -57.1  slack (VIOLATED)

Top, flat
---------

.. code-block:: none

   class                            endpoints failing  worst  cells wires launch capture depth
   reduce and accumulate                 1088     552  -57.1  887.9   5.7  351.3   301.4    31
   multiply slot                         1168     280  -49.0  899.9   5.1  343.8   296.8    22
   requantize and operand select          784       0    0.4  834.4  12.1  350.9   302.6    21
   top input stage                        164       0   19.6  808.7   3.7  339.9   290.9    30
   top port paths                          94       0   46.3  240.2  17.0  864.0   301.8     6
   partition control                      248       0   50.2  774.3  10.8  349.4   301.9    19
   hop into a partition                    33       0  122.3  626.5  60.2  337.6   307.7     7

The hops out of the partitions and the crossings between ``clk`` and ``axi_clk`` had more than
150 ps at SS. The top's own worst path is the CORDIC (``u_input_stage.u_cordic.y_2`` to ``y_4``,
+19.6 ps), the +110.9 ps of release 2.1 less the 91 ps of period, since that path is cell delay
almost entirely. Hold does not depend on the period: flat at FF the least hold slack was +3.9 ps
(``u_axi_slave.write_data`` to ``u_loader.shadow_shift``, a crossing), as in release 2.1.

Diagnosis and fix by class
--------------------------

- Reduce and accumulate, multiply slot: 85% of the arrival is cell delay and under 1% wire. The
  capture clock stands 26 ps before the launch clock with the 5% derates, and 9 ps of that
  comes back as CRPR. Placement and the tree cannot find 57 ps here. The partition is
  synthesized again at 909 ps with the three Vt flavours, which builds faster adder trees and
  places SLVT on these slots, and repaired at 909 ps.
- Requantize and operand select (+0.4 ps) and partition control: the same synthesis gives them
  margin. No RTL change is needed for either, so the carry-save accumulator stays unused.
- Partition pins: the released budgets give the partition 309 ps of each input hop at 909 ps.
  The top delivers the latest weight input 643 ps, the latest sample 656 ps and the latest scan
  input 679 ps after the partition's mean register clock arrival at SS (from a session of the
  top with the 2.0 partition's views), and takes at most 569 ps after an output pin. The grade's
  partition takes 660 ps for data inputs and 680 ps for scan inputs, and keeps 600 ps for
  outputs.
- SRAM read into the weight register, clock gate enables: none needed.
- Top input stage, port paths, hops, crossings: positive at 909 ps with the port skew, so the
  routed 2.1 top is kept unchanged. The crossing slack at fixed skews is measured again on the
  grade's top.

Not checked here: TT, the shift mode (10 ns, unaffected) and the partition's own hold at 909 ps,
which the grade's layout and sign-off cover.
