Release 4.0
===========

Release 4.0 is commit ``1028d89``. It is the 32-set derivative of release 2.1, the 1.0 GHz
part: 32 weight sets in each bank, selected by ``frame_pa_state[4:0]``, ADDR at 8 bits
advancing mod 256, ID 0x4450_5302 and two ``fakeram7_256x256`` in each partition. Its RTL and
bench are the patches in ``derivative/sets32`` on the sources of release 2.1. Both levels were
laid out anew on their own outlines: the partition (variant ``sets32``) 120.15 um square with
the SRAMs in the north corners, the top 579.798 x 256.5 um in the released arrangement (run
record *The 32-set derivative: floorplans and layouts*). The RTL, bench, cases, patches,
released constraints and every released layout are unchanged.

At this commit a clean ``make signoff`` from a fresh clone with an empty ``build/`` and an
empty ``HOME`` gave SIGNOFF PASS for both derivative configurations and for every
configuration of release 3.0 and before, and SIGNOFF OPEN for the 2.1 top as released. Every
own check passed on the 4.0 top and partition, the final netlists of both derivative levels
were proved equal to their patched RTL, ``make handoff-sets32`` built the 4.0 views and CI
passed. The commits after it change documents and records only.

Verdicts
--------

The run took 10,444 s on eight threads, beside a second clean run at the 3.0 release commit
that rebuilt the earlier hand-offs for comparison (below).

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
   SIGNOFF PASS dpd_partition_sets32: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dpd_top_sets32: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   check-sets32-checks: the layout check failed on the 2.0 partition's scan enable tree
   signoff: failed: dpd_top_count_saturate

``make signoff`` counts only SIGNOFF PASS, so it ends with the last line and status 2, as at
releases 2.1 and 3.0; every other step passed, and every own check failed on its bad input
(the ``check-*-checks`` lines of each release). The 2.1 top's goal ``cells_added`` still reads
1: the tool row was tried again in this run and stays as written. The measure of release 1.2's
port skew fails its slack as in every release since 1.2; it is a measure, not a verdict. The
figures that the run wrote into ``runs/signoff.csv`` equal those committed, the derivative's rows
included, which came from the development runs.

Each rebuilt layout equals its release, as its DEF hash shows (sha256, first eight digits):
1.0 partition ``6f6a7757``, 1.3 partition ``6a6b156c``, 2.0 partition ``8e0795f6``, 3.0
partition ``554ca42b``, 1.0 top ``f0f57419``, 1.1 top ``e4c413de``, 1.2 and 1.3 top
``4d98efc1``, 2.0 top ``5215157d``, 2.1 top ``7031d047``. The derivative's partition DEF
(``d30bbddf``) and top DEF (``2f396850``) equal those of its development runs.

Goals of the derivative, written before the first sign-off run of each level, and the figures
of this run (power and drop rest on the SRAM's typical-only view and are estimates):

.. code-block:: none

   dpd_partition_sets32  die_area_um2 14436 (at most 14437), bench_latency_cycles 30 (at most 30),
                         placed_cells 12163 (at most 12180), cell_area_um2 1785.1 (at most 1795),
                         power_mw 17.458 (at most 17.9)
   dpd_top_sets32        die_area_um2 1.4872e+05 (at most 1.4872e+05), bench_latency_cycles 30
                         (at most 30), placed_cells 14474 (at most 14540), cell_area_um2 1874.7
                         (at most 1890), power_mw 143.44 (at most 147)

Sign-off excerpts of the derivative
-----------------------------------

.. code-block:: none

   dpd_partition_sets32
   PASS  slack     36 of 36 items passed (setup +35.2 ps at SS, hold +8.4 ps at FF)
   PASS  ir        drop/VDD 0.27329 % (at most 0.5); drop/VSS 0.26886 % (at most 0.5)
   PASS  coverage  lines 100 %, 175 of 175; branches 100 %, 95 of 95
   PASS  mutants   all 30 of 30 caught; control 20 of 20 caught
   PASS  rtl       7 of 7 items; not a full proof: 457 of 6426 compare points rest on 20000 random cycles
   figures: bench_gsps=1 bench_latency_cycles=30 bench_bank_load_ns=12806 synth_cells=10742

   dpd_top_sets32
   PASS  slack     36 of 36 items passed (setup +66.6 ps at SS, hold +6.4 ps at FF)
   PASS  ir        drop/VDD 1.3234 % (at most 2.5); drop/VSS 1.3731 % (at most 2.5), at its 72 VDD
                   and 60 VSS bumps
   PASS  coverage  lines 99.612 %, 513 of 515; branches 99.524 %, 209 of 210 (dpd_cordic.v:114-115)
   PASS  mutants   all 30 of 30 caught; control 19 of 20 caught, survivor 96 (previous_shift2)
   PASS  drc       the deck ran on 302 of the die's 1508 windows
   figures: bench_gsps=1 bench_latency_cycles=30 bench_bank_load_ns=12806 power_mw=143.44

The control mutant that survives at the top (96) inverts the enable of ``previous_shift2``
(``dpd_sequencer.v`` line 158), the survivor of the released tops; the verification notes
reason why no output can show it (loads come exactly every eight cycles).

Equivalence of the final netlists with the patched RTL, in the same run:

.. code-block:: none

   equivalence (dpd_top_sets32 final netlist): EQUIVALENT, boxes compared at their pins: 8
   equivalence_final (dpd_partition_sets32 final netlist): EQUIVALENT, boxes compared at their pins: 2

Own checks of the 4.0 top
-------------------------

.. code-block:: none

   flat_timing PASS func_SS, func_FF, shift_SS, shift_FF (setup +35.0 ps, hold +7.4 ps)
   partition_arrival func FF timed 2992 untimed 8 partition_mean 92.7 (TT 106.9, SS 133.8)
   arrival_table reset, sample, weight: every arrival at or after its budget (93.1, 50.4, 38.0 ps at FF)
   scan_shift: 28 chains of dpd_top shift
   XPROP PASS 401 cycles with every control output at 0 or 1 (long and one-edge resets)
   clock_skew PASS SS (21.5 ps), FF (19.5 ps)
   slvt_share 15.2% (partition, 12,163 cells), 8.4% (top, 14,474 cells); banned 0
   check_layout: all checks passed (partition: 120.15 um square, starting utilization 52.9%,
       scan enable tree at 32; top: 579.798 x 256.500 um, channels 11.610 and 11.880 um,
       scan enable tree at 32)
   bump-sources: signoff/dpd_top_sets32.bumps.toml matches the grid of the derivative's top
   spare_check dpd_partition: 355 spares in 24 groups, 19 flops, logic reach 24.82 um, flop reach clk 11.42 um
   spare_check dpd_top: 289 spares in 20 groups, 9 flops, logic reach 52.36 um, flop reach clk 36.03 um, axi_clk 15.14 um
   port_skew_slack largest_skew FF axi_clk_late 38.7 axi_clk_early 32.4 (SS 71.8, 137.6; TT 51.9, 70.4)

Hand-offs
---------

After the run, the same clone built ``make handoff-sets32`` (4.0), ``make handoff`` (3.0) and
``make handoff-2.1`` to ``make handoff-1.0``, and ran ``make check-handoff-speed-grade``. The
machine had been replaced since release 3.0, so no copy of the earlier hand-offs was left on
it. A second clean ``make signoff`` from a fresh clone at the 3.0 release commit ``76e6a73``
built them again; that clone took the two derivative limit files of the lock into
``signoff/`` (the lock check fails while they are missing, and they are no input of any
stage), and its sign-off runs, restarted once they were there, gave the same verdicts as at
release 3.0. Its hand-offs of 3.0 to 1.0 were compared with this run's file by file by sha256,
the ``*DATE`` line of each SPEF aside. The 3.0 record compared the hand-offs of 2.1 to 1.0 at
``76e6a73`` with those built at ``7f7bf0f``, so this run's equal those too.

.. code-block:: none

   handoff-sets32 43.3 s, handoff 37.4 s, handoff-2.1 35.8 s, handoff-2.0 39.0 s,
   handoff-1.3 44.1 s, handoff-1.2 53.6 s, handoff-1.1 42.1 s, handoff-1.0 47.7 s
   handoff against 3.0 at 76e6a73: 31 identical, 4 SPEF equal but *DATE, 0 differ
   handoff-2.1, -2.0 against 76e6a73: 31 identical, 4 SPEF equal but *DATE, 0 differ each
   handoff-1.3, -1.2, -1.1, -1.0 against 76e6a73: 33 identical each, 0 differ

   handoff-sets32: 35 files; sources: sign-off verdict PASS for both levels, parasitics SS and FF
       from build/signoff/dpd_top_sets32 and build/signoff/dpd_partition_sets32
   view_timing PASS func_SS: setup slack 35.0 ps (flat check 35.0 ps)
   view_timing PASS func_FF: hold slack 6.5 ps (flat check 7.4 ps)
   handoff_clock_check PASS build/handoff/dpd_top/dpd_top.func.sdc: clk 909 ps, axi_clk divided by 2
   liberty_timing PASS func_SS setup with the partition's view 19.6 ps, flat check 19.6 ps (3.0)
   liberty_timing PASS func_FF hold with the partition's view 3.9 ps, flat check 3.9 ps (3.0)

The 4.0 hand-off's fresh session with both levels' views gives +35.0 ps of setup at SS and
+6.5 ps of hold at FF in mode ``func``, against +35.0 and +7.4 ps in the flat check; the view
is 0.9 ps pessimistic in hold.

CI
--

``.ci/run`` from a fresh clone with an empty ``HOME`` passed at commit ``1028d89`` in 1,003 s
(17 minutes), beside the second clean run.

Not checked
-----------

- The derivative partition's rtl check rests 457 of its 6,426 compare points on random cycles,
  as the 3.0 partition's rest 470; the equivalence of the final netlists with the patched RTL
  is a full proof.
- The workload run that gives the activity for power is the released case on sets 0 to 7, so
  the SRAM address bits 7:6 never toggle in it; the power figure is somewhat low.
- The released tops' ECO reads the partitions' bus pins without their hold budgets (run record
  of the derivative's layouts, *Partition input budgets*); their budget checks passed, so they
  stay as released, and only the derivative's top reads the bus pins.
- Power and drop rest on the SRAM's typical-only view and are estimates; paths through the SRAMs
  are timed with a 10% derate on that view.
- The drc check ran on a sample of windows, as at every release.
- No test patterns are made here.
