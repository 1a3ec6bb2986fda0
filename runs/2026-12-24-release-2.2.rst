Release 2.2
===========

Release 2.2 is commit ``db7e63a``. It is the 1.0 GHz part with each weight SRAM clocked only in
the cycles that access it: the partition (variant ``low_power``) laid out from the 2.1 RTL with
the patches in ``eco/low_power``, in the outline, pins and spare plan of release 2.0 with an
abstract equal to 2.0's byte for byte, beside the routed 2.1 top unchanged (DEF hash). Power and
drop are signed off over the traffic window of the workload. The figures of the development
runs at ``c3139af`` stand (run records *Release 2.2: SRAM clock gates, layout* and *Power at
sustained traffic*); the commits after it up to ``db7e63a`` change documents, records, the
hand-off hash list and the order of the sign-off runs in ``make signoff``.

At this commit a clean ``make signoff`` from a fresh clone with an empty ``build/`` and an empty
``HOME``, on eight threads, gave SIGNOFF PASS for both 2.2 configurations and for every
configuration of release 4.0 and before as released, with the 2.1 top OPEN on its tool row.
The run took 19,523 s (5 h 25 min), beside other runs (below), and ended with status 2 on its
last line, ``signoff: failed: dpd_top_count_saturate``, since ``make signoff`` counts only
SIGNOFF PASS; every other sign-off run and every own check passed, and every own check failed on
its bad input. Every hand-off target then built its views, those of 1.0 to 4.0 equal by hash to
the list, and CI passed on a later commit that carries this one unchanged (below).

How the run went
----------------

The clone was started at 01:16 and every layout, from synthesis to the final database of every
level, was done in about 24 minutes. Its sign-off runs went in the two waves of ``make
signoff``, two side by side. Three things differ from a run left alone, all with the same
commands in the same clone:

- The rule that streams the 1.3 top, between the waves, needs the 1.2 top's ECO, which starts
  from the 1.1 top's sign-off run, so ``make signoff`` ran that run alone before the top wave
  (a dependency of the rule, not new in this commit). Its verdict line and log were copied into
  the wave's verdict folder, as the wave's own rule writes them, so that the wave did not run it
  a second time.
- With a third run's memory free (47 GB, about 12 GB a top), the verdicts of the 2.2, 4.0 and
  3.0 tops were made by hand beside the wave: the first two with ``make`` on the wave's verdict
  targets, the third with the rule's own command under a placeholder verdict file, each before
  the wave reached it.
- A CI run and development sign-off runs of this session's later work ran beside it.

Each rebuilt layout equals its release by the hash of its DEF (sha256, first eight digits): 1.0
partition ``6f6a7757``, 1.3 partition ``6a6b156c``, 2.0 partition ``8e0795f6``, 3.0 partition
``554ca42b``, 4.0 partition ``d30bbddf``, 1.0 top ``f0f57419``, 1.1 top ``e4c413de``, 1.2 top
``4d98efc1``, 2.0 top ``5215157d``, 2.1 top ``7031d047`` (also as the 2.2 and 3.0 top), 4.0 top
``2f396850``. The 2.2 partition's DEF (``edba2549``) equals that of its development run.

Verdicts
--------

.. code-block:: none

   SIGNOFF PASS dpd_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dpd_partition_hold_budget: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dpd_partition_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dpd_partition_speed_grade: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dpd_partition_sets32: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dpd_partition_low_power: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dpd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS dpd_top_result_reset: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS dpd_top_port_skew: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS dpd_top_hold_budget: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS dpd_top_spares: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF OPEN dpd_top_count_saturate (not signed off): 30 passed; open: goals; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS dpd_top_speed_grade: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS dpd_top_sets32: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS dpd_top_low_power: 31 passed; not applicable: antenna, rebuilt, faults
   signoff: failed: dpd_top_count_saturate

No run wrote ``runs/signoff.csv``; each run's record check compared its figures with the
committed ones and passed (16 to 18 items a run).

Sign-off excerpts of release 2.2
--------------------------------

.. code-block:: none

   dpd_partition_low_power
   PASS  slack     36 of 36 items passed (setup +29.8 ps at SS, hold +8.5 ps at FF)
   PASS  ir        drop 0.289 % (at most 0.5), over the traffic window
   PASS  coverage  lines 100 %, branches 100 %
   PASS  mutants   all caught, control 100 %
   figures: power_mw=17.892 synth_cells=10797 cell_area_um2=1796.4

   dpd_top_low_power
   PASS  slack     36 of 36 items passed (setup +91.7 ps at SS, hold +4.1 ps at FF)
   PASS  ir        drop 1.949 % (at most 2.5), at the plan's bumps
   PASS  coverage  lines 99.61 %, branches 99.52 %
   PASS  mutants   all caught; control 18 of 20, survivors 96 and 97 (dpd_sequencer.v lines 39
                   and 158, reasoned in the verification notes), 93 set aside by rule
   figures: power_mw=150.61

Goals of release 2.2 against this run (power and drop rest on the SRAM's typical-only view and
are estimates): partition power 17.892 mW (at most 18.1), top 150.61 mW (at most 152.5), saving
2.761 mW a partition (target 2.4) and 22.091 mW at the top (target 19) against the measured
2.0 partition and 2.1 top in the same window, latency 30 cycles, placed cells 13,728 at the top.

Own checks of the 2.2 top
-------------------------

.. code-block:: none

   flat_timing PASS func_SS, func_FF, shift_SS, shift_FF (setup +29.2 ps at SS, hold +3.9 ps at FF)
   gate_activity PASS workload, swaps, core_reset, axi_reset: 16 SRAMs clocked exactly on their
       accesses and resets (18,240, 33,752, 21,572 and 54,608 edges), on the RTL and the final netlists
   XPROP PASS 401 cycles with every control output at 0 or 1, and the gates' harness, long and
       one-edge resets
   scan_shift: 28 chains of dpd_top shift

The budget check, the insertion window, the SRAM clock arrival check, crossing skew, counts,
layout checks, bump sources, spare checks and port-skew figures of the 2.2 top passed in the
same step (``own-checks-low-power``), as did those of every earlier top.

Hand-offs
---------

In the same clone after the run, ``make handoff-1.0 handoff-1.1 handoff-1.2 handoff-1.3
handoff-2.0 handoff-2.1`` (573 s, started while the last own checks ran), ``make handoff
handoff-sets32 handoff-2.2`` and ``make check-handoff-hashes``:

.. code-block:: none

   handoff-1.0 ... handoff-2.1: status 0 after 573 s; handoff, handoff-sets32, handoff-2.2 and the
   check: 305 s
   handoff_hashes PASS handoff: 35 listed, 35 built, 0 not equal
   handoff_hashes PASS handoff-2.0, handoff-2.1, handoff-sets32: 35 listed, 35 built, 0 not equal each
     differs handoff-1.0/reports/view_timing.txt
   handoff_hashes FAIL handoff-1.0: 33 listed, 33 built, 1 not equal
   (the same for handoff-1.1, handoff-1.2 and handoff-1.3)

In each of the four, the one file that differs is the report that sets the hand-off views'
timing beside the sign-off runs and the flat check, not a view. The list was written at the 4.0
commit in a clone whose own checks of the 1.x tops had not run, so those tables read "absent"
in the flat-check column. Written again here with ``--flat`` pointing at a folder with no
results, the 1.0 table has the listed hash (``dfe49ae9``) exactly; with this run's flat checks
it carries their figures (setup +35.9 ps at SS, hold +3.5 ps at FF for 1.0). Every view of
every release, and every other report, equals the list. The list was therefore written again
from this clone, with the 2.2 hand-off added, and the check then passed on all nine folders:

.. code-block:: none

   handoff_hashes wrote runs/handoff.sha256: 307 files
   handoff_hashes PASS handoff-1.0, -1.1, -1.2, -1.3: 33 listed, 33 built, 0 not equal each
   handoff_hashes PASS handoff, handoff-sets32, handoff-2.2, handoff-2.1, handoff-2.0: 35 listed, 35 built, 0 not equal each

Against the old list, only those four lines changed.

CI
--

CI (``.ci/run`` from a fresh clone with an empty ``HOME``) passed at ``81017d8``, which holds
``db7e63a`` and this session's later work, in 2,943 s beside three sign-off runs; it last passed
alone at ``aaf174b`` in 1,637 s, before the commits up to ``db7e63a``, which change documents
only. Both are over the 20 minutes that CI must keep on this machine.

Open
----

- The 2.1 top's goal ``cells_added`` still reads 1 with the sign-off command 1.6d (tool row).
- The power measure of the released levels and of 2.2 (``make measure-power``, ``make
  measure-power-low-power``) was not repeated in the clean clone; the figures of the
  development runs stand, and the sign-off runs' power figures equal them.
