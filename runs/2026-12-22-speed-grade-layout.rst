Speed grade: the partition laid out at 909 ps
=============================================

The grade's partition (variant ``speed_grade``) was laid out twelve times, each from synthesis
to the final database and views in about 90 s on eight threads, and judged on the flow's final
timing, the layout check, the mean register clock arrival of its views (``make
partition-clock-speed-grade``), the spare check and, twice, a full sign-off. Every layout met
timing at 909 ps in the flow. What decided between them was the outline and pins that the
routed 2.1 top needs, the clock insertion that its input budgets allow, the scan enable tree,
the static drop at 1.1 GHz and the spare reach.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup / hold (ps), flow
     - cells, SLVT
     - mean clock FF / SS (ps)
     - decided
   * - a
     - synthesis and flow at 909 ps, released pin placement, outline from the area
     - +25.6 / +6.1
     - 12,457, 15.9%
     - 89.2 / 129.1
     - 98.28 um square (9,659 um^2, over the 9,650 goal) and other pins: dropped
   * - b
     - outline of release 2.0 (346 rows)
     - +25.5 / +9.3
     - 12,326, 17.4%
     - 88.5 / 130.0
     - scan enable nets of 46 loads: the tree stage's timing repair rebuilds the tree
   * - c
     - tree stage repairs the scan enable tree again with its limit of 32
     - +24.3 / +10.9
     - 12,361, 17.4%
     - 88.5 / 130.1
     - kept
   * - d
     - input budgets at 909 ps, 680 ps on every input
     - +5.7 / +10.7
     - 12,304, 17.9%
     - 88.3 / 128.4
     - synthesized area 1,557.1 um^2, starting utilization 53.50%, over half a point: dropped
   * - e
     - 660 ps on data inputs, 680 ps on scan inputs (the measured arrivals)
     - +17.4 / +9.0
     - 12,258, 20.5%
     - 91.2 / 131.3
     - 53.4%; tree 3.5 ps late at FF against the 1.1 ps allowed
   * - f
     - sink clusters filled to 64
     - +21.3 / +9.3
     - 12,293, 21.2%
     - 87.1 / 129.5
     - within the target, but the pins were placed by the tool and differ from 2.0's
   * - g
     - pins placed from the 2.0 partition's DEF
     - +13.3 / +9.3
     - 12,277, 16.9%
     - 92.2 / 139.5
     - the clusters of 64 now gave 80 leaf buffers and a later tree: dropped
   * - h
     - released tree settings with the 2.0 pins
     - +20.8 / +10.3
     - 12,234, 16.2%
     - 86.6 / 128.6
     - one V4 cut spacing violation left by the router
   * - i
     - routing stage routes the two nets of a left violation again
     - +20.8 / +10.3
     - 12,234, 16.2%
     - 86.6 / 128.6
     - clean; sign-off: IR 0.50157% on ``VDD`` (limit 0.5%)
   * - j
     - tree buffers moved out of the rail stubs beside the SRAM halos
     - +21.1 / +10.3
     - 12,239, 16.1%
     - 86.6 / 128.7
     - IR 0.291%; spare reach 33.60 um (limit 32)
   * - k
     - the spare group nearest the SRAM clock pins moved toward them at placement
     - +21.1 / +8.7
     - 12,308, 17.6%
     - 88.7 / 129.7
     - reach 29.21 um, but 12,308 cells against the goal of 12,300 and 1.0 ps of tree
       lateness: dropped
   * - l
     - that group moved after the tree instead, into the empty top of the spine
     - +21.4 / +10.3
     - 12,244, 16.1%
     - 86.3 / 128.3
     - reach 29.14 um; kept

Outline, pins and utilization
-----------------------------

The released floorplan sizes the core from the synthesized area at 53%, so the grade's larger
synthesis (1,552 um^2 against 1,513) gave a 98.28 um die. The grade's floorplan stage takes
the 346 rows of release 2.0 instead, and places every signal pin as the 2.0 partition's DEF has
it, so its abstract is the 2.0 file byte for byte and the top needs no change. The tool's pin
placer had put 1,484 lines of the abstract elsewhere (run f). In that outline the starting
utilization is the synthesized area over the core: 53.4% with the budgets of run e, within the
layout check's half point, and 53.50% with 680 ps on every input (run d), which fails it.

Scan enable tree
----------------

The placement stage builds the scan enable tree to 32 loads a net, but the tree stage's setup
repair removed 95 buffers and inserted 66 with no fanout limit set in that session, leaving nets
of up to 46 loads (the 2.0 partition ends at 53 by the same cause, the figure that its record
gave as 41). The grade's tree stage sets the limit again and repairs the tree with the enable
free, and the layout check of the final database reads 32 (``make
check-layout-partition-speed-grade``).

Clock insertion
---------------

The means vary by a few ps between layouts with the same tree settings, because the sink
clusters follow the placement. The target (plan, Speed grade) allows 1.1 ps later and 25 ps
earlier at FF. Sink clusters of 64 helped once (run f) and hurt with the 2.0 pins (run g), so
the released settings stayed. The kept layout is 1.4 ps earlier at FF and 0.5 ps later at SS
than release 2.0.

Routing
-------

In run h the router left one cut spacing violation on V4 between ``_02538_`` and ``_02539_`` in
the spine, at (35.45, 71.60) um, and two further calls on the same wires left it. Routing those
two nets again from their guides, with a seed of their own, cleared it. The kept layout routes
clean at the first call.

Static drop at 1.1 GHz
----------------------

The first complete sign-off (run i) failed ``ir`` on ``VDD`` at 0.50157%, 3.51 mV at
``clkbuf_leaf_10_clk`` (38.12, 47.25 um). Rows beside an SRAM's halo on the spine side begin
at the halo, 3.1 um short of the next M5 strap, so their rails are fed from one side only, and a
tree buffer at the start of such a stub draws the most current there. The grade's tree stage
moves tree buffers out of those stubs past the strap (three in run j). The drop fell to 0.291%
(2.04 mV), the 2.0 partition's map about 10% higher with the clock elsewhere. The M5 straps
themselves are the pins of the abstract, so they were not changed.

Spare reach
-----------

The groups are placed at the mean of the logic before the tree, but the tree stage puts each
SRAM's clock buffer beside the macro's clock pin at the top of the spine, 18 um above its last
logic, 33.6 um from the nearest group (run j, limit 32). Seeding a group at the logic nearest
those pins changed nothing, since the centres converge to the same places. Moving the group at
placement met the reach but moved 69 cells' worth of repair (run k). The kept layout moves the
group after the tree, 6.72 um up into the empty top of the spine, where it displaces nothing:
reach 29.14 um, the farther SRAM clock buffer 28.0 um from it, and the flop reach 12.42 um.

Kept layout (run l)
-------------------

.. code-block:: none

   spares: group 5 moved by -1.19 6.72 um, the farther SRAM clock buffer 28.0 um from it
   clock: 3 tree buffers moved out of rail stubs
   setup_func_slow wns 21.4   hold_func_fast wns 10.3
   insertion_check PASS FF: 86.3 ps against 87.7 ps, -1.4 ps (allowed -25.0 to +1.1)
   insertion_check PASS SS: 128.3 ps against 127.8 ps, +0.5 ps (allowed -120.0 to +150.0)
   check_layout PASS scan_enable_tree: 1945 of 1945 scan enables reached, widest net drives 32 (limit 32)
   spare_check dpd_partition: 240 spares in 16 groups, 16 flops, logic reach 29.14 um, flop reach clk 12.42 um
   figures: bench_gsps=1.1001 bench_latency_cycles=30 cell_area_um2=1837.2 power_mw=18.595
            period_ns=0.909 setup_slack_ns=0.023227 hold_slack_ns=0.010304 ir_drop_pct=0.291

The worst paths by class after the layout, at SS (``make paths-speed-grade``):

.. code-block:: none

   class                            endpoints failing  worst  cells wires depth slvt
   clock gates                              2       0   23.3   39.3   1.6     2 100%
   reduce and accumulate                  125       0   28.3  799.0   7.1    23  58%
   multiply slot                          112       0   31.6  801.8   7.1    22  30%
   partition pins                         406       0   50.2   94.1   0.9     3  38%
   requantize and operand select           98       0   71.7  763.4   6.4    18  55%
   partition control                       31       0  103.7  729.1   4.4    17  56%

Against the measure, the accumulate slot gained 85 ps and the multiply slot 81 ps. On the worst
accumulate path the cells fell from 888 ps in 31 levels to 799 ps in 23, and the SLVT share on
the listed accumulate paths rose from 51% to 58% (multiply 25% to 30%). Most of the gain is
therefore the adder trees that synthesis builds for 909 ps, the rest SLVT. The partition's SLVT
share is 16.1% of instances, against 12.4% in release 2.0 and the cap of 28%.

The goals of the partition's configuration were written before its first sign-off run, from
layout h (12,234 cells, 1,836.4 um^2); the kept layout's 12,244 cells and 1,837.2 um^2 stay
within them. The first complete sign-off (run i) also failed ``sdc`` on its own configuration,
whose port entries gave shift mode the grade's 660 ps; they now apply to ``func`` alone.
