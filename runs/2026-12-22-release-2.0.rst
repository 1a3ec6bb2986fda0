Release 2.0
===========

Release 2.0 is commit ``e4f8da5``. Both levels are laid out again with groups of spare
cells for metal-only changes (run record *Spare cells: both levels laid out again*). The
partition is the variant ``spares``, built from its released RTL with the input hold budgets of
release 1.3. The top is the variant ``spares``, synthesized from the RTL of release 1.1 (the
patched copy that the ECO tops take) on the released floorplan and pins, with the port skew of
release 1.2 in its constraints from the first timing. The RTL, the bench, the 1.1 patches, the
released constraints and every released layout are unchanged, and so is the function of
release 1.1. Release 2.0 is the first commit at which a clean ``make signoff`` from a fresh
clone with an empty ``HOME`` gave SIGNOFF PASS for the 1.0, 1.3 and 2.0 partitions and the 1.0,
1.1, 1.2, 1.3 and 2.0 tops with every own check passing, ``make handoff`` built the 2.0 views
and CI passed. The commits after it change records and documents only.

Verdicts
--------

The run took 6,378 s on eight threads. The 2.0 partition's flow took under a minute and the
2.0 top's about 90 s, and the eight sign-off runs most of the rest:

.. code-block:: none

   SIGNOFF PASS dpd_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dpd_partition_hold_budget: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dpd_partition_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dpd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS dpd_top_result_reset: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS dpd_top_port_skew: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS dpd_top_hold_budget: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS dpd_top_spares: 30 passed; not applicable: antenna, rebuilt, faults, record
   check-own-checks: every check failed on its bad input
   check-eco-checks: every ECO check failed on its bad input
   check-port-skew-checks: every check failed on its bad input
   check-hold-budget-checks: every check failed on its bad input
   check-spares-checks: the spare check and the buffer count failed on their bad inputs
   signoff: the 1.0, 1.3 and 2.0 partitions, the 1.0, 1.1, 1.2, 1.3 and 2.0 tops and the own checks passed

The measure of release 1.2's port skew takes the 1.1 top's timing with the skew, which fails its
slack as it did in every release since 1.2 (``SIGNOFF FAIL dpd_top_port_skew ... --only
timing``); it is a measure, not a verdict. The released partitions and tops rebuilt byte for
byte under the scripts that now carry the 2.0 hooks, and the two 2.0 levels rebuilt the final
DEFs of the development runs of the work record, whose figures the run wrote again unchanged
into ``runs/signoff.csv``. The own checks of the 2.0 top gave:

.. code-block:: none

   flat_timing PASS func_SS, func_FF, shift_SS, shift_FF (setup +33.9 ps, hold +3.9 ps)
   arrival_table reset: every arrival at or after the budget of 75 ps
   arrival_table sample: every arrival at or after the budget of 45 ps
   arrival_table weight: every arrival at or after the budget of 30 ps
   scan_shift: 28 chains of dpd_top shift
   XPROP PASS 401 cycles with every control output at 0 or 1
   clock_skew PASS SS (24.4 ps), FF (22.4 ps)
   check_layout: all checks passed
   bump-sources: signoff/dpd_top.bumps.toml matches the grid of the 2.0 top
   hold_buffers passed: 9 behind the input pins, goal 22
   spare_check dpd_partition: 239 spares in 16 groups, 15 flops, logic reach 29.32 um, flop reach clk 13.65 um
   spare_check dpd_top: 177 spares in 12 groups, 9 flops, logic reach 44.75 um, flop reach clk 37.91 um,
       axi_clk 19.28 um
   hold_crossing final.odb: 723 buffers matching hold*, 561 on paths between clk and axi_clk

The sign-off's goals of the two new configurations, set before their first sign-off runs (the
top's set again once before it, run record *Spare cells*):

.. code-block:: none

   dpd_partition_spares  placed_cells 12012 (at most 12020), cell_area_um2 1775.2 (at most 1785),
                         power_mw 17.42 (at most 17.54), die_area_um2 9553.1 (at most 9650)
   dpd_top_spares        placed_cells 13728 (at most 13760), power_mw 143.02 (at most 144.0)

Before and after
----------------

Release 1.3 against release 2.0, from the clean run's sign-off runs and own checks. Power and IR
drop rest on the SRAM's typical-only view and are estimates. Spare areas are summed from the
cells' LEF sizes (16 groups of 1.283 um^2 and 15 ``SDFHx1`` of 0.365 um^2 in the partition,
12 groups and 9 flops at the top).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 2.0
     - run
   * - partition cells, spares apart
     - 11,741
     - 12,012: 11,773 and 239 spares
     - partition sign-off, goal 12,020
   * - partition cell area, spares apart
     - 1,754.2 um^2
     - 1,775.2 um^2: 1,749.2 and 26.0 of spares
     - partition sign-off, goal 1,785
   * - partition workload power
     - 17.480 mW
     - 17.418 mW
     - partition sign-off, goal 17.54
   * - partition setup at SS, hold at FF (both modes)
     - +32.6 ps, +9.2 ps
     - +34.1 ps, +8.3 ps
     - partition sign-off
   * - partition IR drop, VDD and VSS
     - 0.395%, 0.382%
     - 0.344%, 0.339%
     - partition sign-off
   * - partition SLVT share
     - 15.0%
     - 12.4%
     - cell count of the final netlist
   * - partition hold buffers behind the input pins
     - 9
     - 9
     - ``scripts/hold_buffers.tcl``, goal 22
   * - top cells, spares apart
     - 13,342
     - 13,728: 13,551 and 177 spares
     - top sign-off, goal 13,760
   * - top cell area, spares apart
     - 1,855.2 um^2
     - 1,864.9 um^2: 1,846.3 and 18.7 of spares
     - top sign-off
   * - top workload power with the partitions
     - 143.48 mW
     - 143.02 mW
     - top sign-off, goal 144.0
   * - top setup at SS, hold at FF, with the port skew
     - +82.8 ps, +3.0 ps
     - +110.9 ps, +4.0 ps
     - top sign-off
   * - flat timing, setup at SS and hold at FF
     - +31.4 ps, +3.0 ps
     - +33.9 ps, +3.9 ps
     - flat timing check
   * - top IR drop, VDD and VSS
     - 1.768%, 1.904%
     - 1.762%, 1.897%
     - top sign-off
   * - top SLVT share
     - 10.4%
     - 9.2%
     - cell count of the final netlist
   * - hold buffers on the crossing between ``clk`` and ``axi_clk``
     - 570 (142 of the flow, 428 of the port_skew ECO of release 1.2)
     - 561
     - ``scripts/hold_crossing.tcl``
   * - crossing skew at the registers, SS and FF
     - 20.4 ps, 23.5 ps
     - 24.4 ps, 22.4 ps
     - clock skew check
   * - partition inputs at FF from the mean register clock (weights, samples, reset)
     - 38.1, 53.2, 80.7 ps
     - 31.1, 53.9, 86.6 ps
     - budget check (budgets 30, 45, 75 ps)

The partition's power fell by 62 uW with the spares in: its clock tree draws 0.870 mW against
0.922 mW in release 1.3, with 58 clock buffers against 50 and a new placement. The top's setup
slack on the crossing rose, since the trees are balanced on extracted wires with ``axi_clk``
kept late. The spares take 1.0% of the top's cell area and 1.5% of the partition's.

Placement of both levels, spare cells in red (``make runs-pictures-spares``):

.. image:: pictures/partition_spares.png

.. image:: pictures/top_spares.png

Hand-offs and CI
----------------

``make handoff`` built the 2.0 views in 42 s, 35 files: each level's SPEF at SS and FF in place
of the one SPEF of the earlier releases. ``make handoff-1.3`` (46 s), ``make handoff-1.2`` (49 s),
``make handoff-1.1`` (43 s) and ``make handoff-1.0`` (46 s) built the earlier ones: all 33 files
of each are equal by sha256 to the hand-offs kept from those releases. The 2.0 files equal those
of the development hand-off but for the date line of each SPEF. The fresh-session timing of the
2.0 views reads the sign-off's parasitics and the port skew, and equals the flat check:

.. code-block:: none

   mode          corner        check         handoff       signoff_top   signoff_part  flat_check    gap
   func          SS            setup         33.9          110.9         34.1          33.9          0.0
   func          FF            hold          3.9           4.0           8.3           3.9           0.0
   shift         SS            setup         943.5         943.6         9034.1        943.5         0.0
   shift         FF            hold          3.9           4.0           8.3           3.9           0.0

Release 1.3's views read 26.4 ps of setup and 6.5 ps of hold, against 31.4 and 3.0 ps flat.

CI (``.ci/run`` from a fresh clone with an empty ``HOME``) passed at the release commit
``e4f8da5`` in 593 s.

Not checked
-----------

- No spare was taken into use. The way a metal-only change uses them (integration notes, Spare
  cells) and the reach limits rest on the plan, not on an ECO.
- The crossing slack at a fixed port skew was not measured on the 2.0 top. Its sign-off timed
  the 25 ps skew in both modes at every corner.
- Power and IR drop rest on the SRAM's typical-only view and are estimates.
- The rtl check of the 2.0 partition rests 451 of 6,398 compare points (the accumulators) on
  random cycles, not on a proof.
- The hand-off's SS and FF parasitics are one extraction, as the sign-off makes them, and its
  Liberty views are written from the flow's extraction without the port skew.
- The 2.0 partition's final scan enable tree has nets of up to 41 loads, over the 32 that its
  placement keeps. Slew and capacitance pass its sign-off.
