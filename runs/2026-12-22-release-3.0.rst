Release 3.0
===========

Release 3.0 is commit ``76e6a73``. It is the 1.1 GHz speed grade of the block: ``clk`` at
909 ps, ``axi_clk`` at 1,818 ps (half of ``clk``), with the function of release 2.1. The
partition is the variant ``speed_grade``, laid out again from its released RTL at 909 ps in the
outline, pins and spare plan of release 2.0 (run record *Speed grade: the partition laid out at
909 ps*). The top is the routed 2.1 top, unchanged, streamed with that partition and timed with
its views. The RTL, bench, cases, patches, released constraints and every released layout are
unchanged; the grade adds its own mission-mode constraints and design descriptions.

At this commit a clean ``make signoff`` from a fresh clone with an empty ``HOME`` gave SIGNOFF
PASS for both grade configurations and for every configuration of release 2.0 and before, and
SIGNOFF OPEN for the 2.1 top as released. Every own check passed on the 3.0 top, ``make
handoff`` built the 3.0 views and CI passed. The commits after it change documents, records,
tool notes and the hand-off checks run after ``make signoff`` (the Liberty session in ``make
check-handoff-speed-grade``, commit ``8033516``), which were run on this release's hand-off.

Verdicts
--------

The run took 8,961 s on eight threads, beside a second clean run at the 2.1 release commit that
rebuilt the earlier hand-offs for comparison (below).

.. code-block:: none

   SIGNOFF PASS dpd_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dpd_partition_hold_budget: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dpd_partition_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dpd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS dpd_top_result_reset: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS dpd_top_port_skew: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS dpd_top_hold_budget: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS dpd_top_spares: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF OPEN dpd_top_count_saturate (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS dpd_partition_speed_grade: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dpd_top_speed_grade: 30 passed; not applicable: antenna, rebuilt, faults, record
   check-speed-grade-checks: flat timing and the insertion check failed on their bad inputs
   signoff: failed: dpd_top_count_saturate

``make signoff`` counts only SIGNOFF PASS, so it ends with the last line and status 2, as at
release 2.1; every other step passed. The 2.1 top's goal ``cells_added`` still reads 1: the
tool row was tried again in this run (and in a run of the frozen check alone before it) and
stays as written. The measure of release 1.2's port skew fails its slack as in every release
since 1.2; it is a measure, not a verdict. The figures written into ``runs/signoff.csv`` are
those committed for every earlier configuration, with the two grade configurations' rows new.
The grade's partition DEF equals the development run's (sha256 ``554ca42b...``), and the 3.0 top's
DEF is the 2.1 top's (``7031d047...``), as ``eco/speed_grade/top.sha256`` requires.

Goals of the grade, written before their first sign-off runs:

.. code-block:: none

   dpd_partition_speed_grade  period_ns 0.909 (at most 0.909), placed_cells 12244 (at most 12300),
                              cell_area_um2 1837.2 (at most 1845), power_mw 18.595 (at most 18.6),
                              die_area_um2 9553.1 (at most 9650)
   dpd_top_speed_grade        period_ns 0.909 (at most 0.909), bench_gsps 1.1001 (at least 1.1),
                              bench_latency_cycles 30 (at most 30), placed_cells 13728 (at most 13728),
                              power_mw 152.8 (at most 153)

The power goals hold with little room (5 uW at the partition): the prediction counted the
SRAMs' fixed 8 mW as fixed and the rest as rising with the clock and the cell area, and it came
within 0.2 mW. Power and IR rest on the SRAM's typical-only view and are estimates.

Own checks of the 3.0 top
-------------------------

.. code-block:: none

   flat_timing PASS func_SS, func_FF, shift_SS, shift_FF (setup +19.6 ps, hold +3.9 ps)
   arrival_table reset, sample, weight: every arrival at or after its budget (88.7, 55.7, 32.3 ps at FF)
   insertion_check PASS FF: 86.3 ps against 87.7 ps, -1.4 ps (allowed -25.0 to +1.1)
   insertion_check PASS SS: 128.3 ps against 127.8 ps, +0.5 ps (allowed -120.0 to +150.0)
   scan_shift: 28 chains of dpd_top shift
   XPROP PASS 401 cycles with every control output at 0 or 1 (long and one-edge resets)
   clock_skew PASS SS (24.4 ps), FF (22.4 ps)
   slvt_share 16.1% (partition), 9.2% (top); banned 0
   check_layout: all checks passed (top, and the final partition with its scan enable tree at 32)
   bump-sources: signoff/dpd_top.bumps.toml matches the grid of the grade's top
   spare_check dpd_partition: 240 spares in 16 groups, 16 flops, logic reach 29.14 um, flop reach clk 12.42 um
   spare_check dpd_top: 172 spares left in 12 groups, 9 flops, logic reach 44.75 um, flop reach clk 37.91 um
   hold_buffers passed: 14 behind the input pins, goal 22
   port_skew_slack largest_skew FF axi_clk_late 40.9 axi_clk_early 28.9 (SS 75.9, 102.7; TT 54.1, 58.0)

Paths by class at 909 ps, SS
----------------------------

From ``make measure-speed-grade`` and ``make paths-speed-grade`` in the same run, the worst setup
slack (ps) of each class, with endpoints within 150 ps of failing:

.. list-table::
   :header-rows: 1

   * - class
     - 2.0 partition, 2.1 top (failing)
     - 3.0
   * - reduce and accumulate
     - -57.1 (69 in a partition, 552 flat)
     - +28.3
   * - multiply slot
     - -49.0 (35, 280)
     - +31.6
   * - requantize and operand select
     - +0.4
     - +71.7
   * - partition pins
     - +5.9
     - +50.2
   * - clock gate enables
     - +17.3
     - +23.3
   * - partition control
     - +50.2
     - +103.7
   * - top input stage (the top's worst path)
     - +19.6
     - +19.6
   * - top port paths
     - +46.3
     - +61.7
   * - hops into the partitions
     - +122.3
     - +141.2
   * - SRAM read, hops out, crossings
     - over +150
     - over +150

Before and after
----------------

Release 2.1 at 1.0 GHz against release 3.0 at 1.1 GHz, from the clean runs' sign-off and own
checks. Power and IR drop are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - 2.1 (1.0 GHz)
     - 3.0 (1.1 GHz)
   * - ``clk`` / ``axi_clk`` period
     - 1,000 / 2,000 ps
     - 909 / 1,818 ps
   * - throughput, latency (bench ``workload``)
     - 1.0 GS/s, 30 cycles
     - 1.1 GS/s, 30 cycles
   * - partition setup at SS, hold at FF
     - +34.1 ps, +8.3 ps
     - +23.2 ps, +10.3 ps
   * - top setup at SS, hold at FF (with the partitions' views)
     - +110.9 ps, +4.1 ps
     - +19.9 ps, +4.1 ps
   * - flat timing, setup at SS and hold at FF
     - +33.9 ps, +3.9 ps
     - +19.6 ps, +3.9 ps
   * - partition cells, cell area
     - 12,012, 1,775.2 um^2
     - 12,244, 1,837.2 um^2
   * - partition synthesis (cells, area, SLVT)
     - 10,824, 1,512.9 um^2, 17.9%
     - 11,038, 1,552.4 um^2, 21.6%
   * - partition SLVT share after layout
     - 12.4%
     - 16.1%
   * - partition starting utilization, outline
     - 53.0%, 97.74 um square
     - 53.4%, the same outline and pins
   * - partition mean register clock arrival, FF / SS
     - 87.7 / 127.8 ps
     - 86.3 / 128.3 ps
   * - partition inputs delivered at FF (weights, samples, reset)
     - 31.1, 53.9, 86.6 ps
     - 32.3, 55.7, 88.7 ps
   * - partition scan enable tree, widest net
     - 53 loads
     - 32 loads
   * - partition spare reach, logic / flop
     - 29.3 / 13.7 um
     - 29.1 / 12.4 um
   * - static IR drop, partition VDD / VSS
     - 0.344% / 0.339%
     - 0.291% / 0.275%
   * - static IR drop, top VDD / VSS
     - 1.762% / 1.897%
     - 1.881% / 2.025%
   * - power on the workload, partition / top
     - 17.418 / 143.02 mW
     - 18.595 / 152.8 mW
   * - top cells, SLVT share
     - 13,728, 9.2%
     - 13,728, 9.2% (the same top)
   * - crossing skew SS / FF
     - 24.4 / 22.4 ps
     - 24.4 / 22.4 ps
   * - crossing slack at FF, ``axi_clk`` 25 ps early / late
     - 3.9 / 15.9 ps
     - 3.9 / 15.9 ps

The partition's drop fell at the higher clock because the grade's tree stage moves tree buffers
out of the rail stubs beside the SRAM halos, where release 2.0's worst drop stood.

Hand-offs
---------

After the run, the same clone (moved to commit ``9010a45``, whose changes touch no stage input)
built ``make handoff`` (3.0) and ``make handoff-2.1`` to ``make handoff-1.0``, and ran ``make
check-handoff-speed-grade``. A second clean ``make signoff`` from a fresh clone at the 2.1
release commit ``7f7bf0f`` (127 min, the same verdicts as at release 2.1) built the hand-offs of
2.1 to 1.0 at their release commits, and the two sets were compared file by file by sha256,
the ``*DATE`` line of each SPEF aside.

.. code-block:: none

   handoff 42.9 s, handoff-2.1 35.9 s, handoff-2.0 35.3 s, handoff-1.3 41.0 s,
   handoff-1.2 53.1 s, handoff-1.1 51.0 s, handoff-1.0 46.7 s
   handoff-2.1 against 2.1 at 7f7bf0f: 31 identical, 4 SPEF equal but *DATE, 0 differ
   handoff-2.0 against 2.0 at 7f7bf0f: 31 identical, 4 SPEF equal but *DATE, 0 differ
   handoff-1.3, -1.2, -1.1, -1.0: 33 identical each, 0 differ
   handoff_clock_check PASS build/handoff/dpd_top/dpd_top.func.sdc: clk 909 ps, axi_clk divided by 2,
       the 4 AXI delays of build/handoff-2.1/dpd_top/dpd_top.func.sdc
   handoff_clock_check FAIL build/handoff-2.1/dpd_top/dpd_top.func.sdc: clk has the period 1000, not 909
   liberty_timing PASS func_SS setup with the partition's view 19.6 ps, flat check 19.6 ps, gap +0.0 ps (limit 1)
   liberty_timing PASS func_FF hold with the partition's view 3.9 ps, flat check 3.9 ps, gap +0.0 ps (limit 1)
   liberty_timing FAIL func_SS: ... flat check 25.0 ps, gap -5.4 ps (limit 1)   (bad input)

The 3.0 hand-off's fresh session gives +19.6 ps of setup at SS and +3.9 ps of hold at FF in mode
``func``, gap 0.0 to the flat check. Against the 2.1 hand-off, the partition's abstract, the
top's abstract, netlist and shift-mode constraints are identical and the top's SPEF equal but for
its date line, since the top is the same; the partition's files, the top's GDS, its mission-mode
constraints (909 ps) and its Liberty views differ.

CI
--

``.ci/run`` from a fresh clone with an empty ``HOME`` passed at commit ``d3bd6bd`` in 669 s and
again at ``9010a45`` in 740 s and at the records commit ``e79901e`` in 648 s.

Not checked
-----------

- The 3.0 partition's rtl check rests 470 of its 6,398 compare points on random cycles, as the
  2.0 partition's rest 451.
- The Liberty session compares the worst setup and hold of the whole top with the flat check;
  both are paths of the top's own logic, so the partitions' views enter it only through the
  hops, which have more slack.
- No test patterns are made here.
