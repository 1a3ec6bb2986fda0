Releases 2.3, 3.1 and 4.1
=========================

Releases 2.3, 3.1 and 4.1 are commit ``9a25752``. They are releases 2.2, 3.0 and 4.0 with a
metal-only change of their routed tops that holds ``BVALID`` and ``RVALID`` low from the edge
after the AXI reset port is first sampled low, so that no response from before an AXI reset is
offered after it (the patch in ``eco/axi_reset``; development record *AXI reset responses: ECO
of the routed 2.1 and 4.0 tops*). Release 2.3 is the ECO of the routed 2.1 top with the 2.2
partitions, 3.1 the same top with the 3.0 partitions at 909 ps, and 4.1 the ECO of the routed
4.0 top with the 4.0 partitions. The commit after it, ``fc55c85``, changes only the rule that
counts the ECO top's cells for the hand-offs (``flow/axi_reset.mk``, no input of any sign-off
run), and the hand-offs below were built at that commit in the same clone.

At ``9a25752`` a clean ``make signoff`` from a fresh clone with an empty ``build/`` and an empty
``HOME``, on eight threads, gave SIGNOFF PASS for the three new configurations and for every
configuration of 2.2 and before as released, with the 2.1 top OPEN on its tool row. The run
took 19,986 s (5 h 33 min) and ended with status 2 on its last line, ``signoff: failed:
dpd_top_spares dpd_top_count_saturate``: the 2.0 top's verdict was being made again when the
wave's list was read (below), and the 2.1 top is OPEN as released. Every own check passed and
failed on its bad input.

How the run went
----------------

The clone was started at 07:43 and every layout, from synthesis to the final database of every
level and the three ECO tops, was done by 08:06. The six partition runs passed by 08:49, and the
1.1 top's run, alone between the waves, by 09:22. Two things differ from a run left alone:

- Runs of the top wave were started by hand beside the 1.1 top's run, for the 1.0 and 2.0 tops,
  with the wave rule's own command under placeholder verdict files. When the wave then started
  its own three runs, five top runs were going at once and the machine's memory (47 GB, up to
  12 GB a top) ran out: the kernel stopped the 2.0 top's run (09:31) and the 1.2 top's run of the
  wave (about 10:00, after its timing had passed). The 1.0 top's run by hand passed (10:03). No
  more than three runs should go side by side, as ``make signoff`` sets them.
- Once the wave had started all its runs and fewer than three were going, the 1.2 and 2.0 tops'
  verdicts were made again one after the other with ``make`` on the wave's own verdict targets
  in the same clone (removing each stopped run's verdict first): the 1.2 top from 11:58 to 12:33
  and the 2.0 top from 12:34 to 13:01, both SIGNOFF PASS. The wave's list was read when its last
  run ended (12:55), while the 2.0 top's verdict was being made, so it printed ``signoff:
  dpd_top_spares did not run`` and counted it as failed. The own checks of the 1.2 top ran from
  12:57 and those of the 2.0 top from 13:03, each after its verdict had been made again, and
  passed.

The clone's folder was removed when the machine's work area was replaced after the run; its
build folder was kept, and the clone was made again at ``9a25752`` on it for the checks and
hand-offs below, with no layout rebuilt (inputs by hash).

Each layout equals its release by the hash of its DEF (sha256, first eight digits): 1.0
partition ``6f6a7757``, 1.3 partition ``6a6b156c``, 2.0 partition ``8e0795f6``, 3.0 partition
``554ca42b``, 4.0 partition ``d30bbddf``, 2.2 partition ``edba2549``, 1.0 top ``f0f57419``, 1.1
top ``e4c413de``, 1.2 and 1.3 top ``4d98efc1``, 2.0 top ``5215157d``, 2.1 top ``7031d047`` (also
as the 2.2 and 3.0 top), 4.0 top ``2f396850``. The ECO top of 2.3 and 3.1 (``bf222fb0``) and that
of 4.1 (``bdf54502``) equal those of the development runs.

.. image:: pictures/axi_reset_top.png

The routed 2.3 and 3.1 top (DEF ``bf222fb0``, made by ``make runs-pictures-axi-reset`` on the
development build, whose DEF is the same): the four spares that the change takes and its twelve
rerouted nets highlighted, all in the input pocket at the southwest corner.

.. image:: pictures/axi_reset_spares.png

The same from x 0 to 90 um and y 50 to 115 um: the rerouted nets in yellow with the spares in
use, partition 0 on the right and partition 4 along the top.

Verdicts
--------

The verdict files of the clone after the run (``build/checks/verdicts``):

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
   SIGNOFF PASS dpd_top_axi_reset: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS dpd_top_axi_reset_speed_grade: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS dpd_top_axi_reset_sets32: 31 passed; not applicable: antenna, rebuilt, faults

No run wrote ``runs/signoff.csv``; each run's record check compared its figures with the
committed ones and passed.

Sign-off excerpts of releases 2.3, 3.1 and 4.1
----------------------------------------------

.. code-block:: none

   dpd_top_axi_reset (2.3)
   PASS  slack        36 of 36 items passed (setup +92.8 ps at SS, hold +4.4 ps at FF)
   PASS  crossings    4 of 4 items passed
   PASS  frozen       7 of 7 items passed (cells added, removed, resized, moved 0; nets rerouted 12)
   PASS  ir           drop 1.949 % (at most 2.5), over the traffic window
   PASS  coverage     lines 99.61 %, branches 99.52 %
   PASS  mutants      30 of 30 caught; control 18 of 20, survivors the sequencer's lines 39 and
                      158 as in 2.2 (reasoned in the verification notes), one set aside by rule
   PASS  drc, lvs
   figures: power_mw=150.61 placed_cells=13728

   dpd_top_axi_reset_speed_grade (3.1)
   PASS  slack        36 of 36 items passed (setup +19.8 ps at SS at 909 ps, hold +4.4 ps at FF)
   PASS  frozen       7 of 7 items passed (nets rerouted 12)
   PASS  ir           drop 2.025 % (at most 2.5), at 1.1 GHz
   PASS  goals        13 of 13 items passed (period_ns 0.909, bench_gsps 1.1001, power_mw 152.80)

   dpd_top_axi_reset_sets32 (4.1)
   PASS  slack        36 of 36 items passed (setup +66.6 ps at SS, hold +6.5 ps at FF)
   PASS  frozen       7 of 7 items passed (nets rerouted 12)
   PASS  ir           drop 1.373 % (at most 2.5), at its own bumps
   PASS  goals        12 of 12 items passed (bench_bank_load_ns 12806, power_mw 143.44)

These are the figures of the development runs, to the digits printed. Power and drop rest on
the SRAM's typical-only view and are estimates.

Own checks of the 2.3, 3.1 and 4.1 tops
---------------------------------------

``make own-checks-axi-reset`` in the same run:

.. code-block:: none

                            2.3             3.1 (909 ps)    4.1
   flat timing SS / FF      +29.2 / +4.6    +19.6 / +4.6    +35.0 / +7.4 ps
   inputs at FF, earliest   weights 30.6,   32.3, 55.7,     38.0, 50.4,
     (budgets 30, 45, 75)   samples 53.2,   88.7 ps         93.1 ps
                            reset 86.6 ps
   crossing skew SS / FF    24.0 / 22.6     24.0 / 22.6     21.5 / 19.5 ps
   port skew at FF          29.6 early,     29.6 early,     32.4 early,
                            41.0 late       41.0 late       38.7 late ps
   cells, SLVT              13,728, 9.2 %   13,728, 9.2 %   14,474, 8.4 %, no banned cell
   mask layers              12 of 44 differ, M2 to M7 and V1 to V6, no base layer (each)
   spares in use            9 (5 of 2.1)    as 2.3          4

The four-state checks (long and one-edge resets, the 2.2 gates' harness on 2.3), scan shift
through all 28 chains, the layout check of each final database (scan enable tree at 32 loads),
the bump sources and the spare checks passed on each.

Hand-offs
---------

In the same clone at ``fc55c85``, ``make handoff-1.0 handoff-1.1 handoff-1.2 handoff-1.3
handoff-2.0 handoff-2.1`` (605 s), then ``make handoff handoff-sets32 handoff-2.2 handoff-2.3
handoff-3.1 handoff-4.1 check-handoff-3.1`` and ``make check-handoff-hashes`` against the list
of the 2.2 release (658 s together), each with status 0:

.. code-block:: none

   handoff_hashes PASS handoff, handoff-sets32, handoff-2.2, handoff-2.1, handoff-2.0: 35 listed, 35 built, 0 not equal each
   handoff_hashes PASS handoff-1.0, -1.1, -1.2, -1.3: 33 listed, 33 built, 0 not equal each

   view timing (ps)   handoff  signoff_top  flat_check  gap
   2.3 func SS setup  29.2     92.8         29.2         0.0
   2.3 func FF hold   4.3      4.4          4.6         -0.3
   3.1 func SS setup  19.6     19.8         19.6         0.0
   3.1 func FF hold   4.3      4.4          4.6         -0.3
   4.1 func SS setup  35.0     66.6         35.0         0.0
   4.1 func FF hold   6.5      6.5          7.4         -0.9

   handoff_clock_check PASS build/handoff-3.1/dpd_top/dpd_top.func.sdc: clk 909 ps, axi_clk
       divided by 2, the 4 AXI delays of build/handoff-2.3/dpd_top/dpd_top.func.sdc
   handoff_clock_check FAIL build/handoff-2.3/dpd_top/dpd_top.func.sdc: clk has the period 1000,
       not 909 (the check's bad input)
   liberty_timing PASS func_SS setup with the partition's view 19.6 ps, flat check 19.6 ps
   liberty_timing PASS func_FF hold with the partition's view 4.3 ps, flat check 4.6 ps

Each of the three new hand-offs (35 files) equals, file by file, the one built on the development
databases (SPEF date lines aside). The 2.3 top's LEF equals the 2.2 top's byte for byte; the 4.1
top's holds the same pins and shapes as the 4.0 top's, with the supply pins listed first. The
list was then written again from this clone with the three new hand-offs added, and checked:

.. code-block:: none

   handoff_hashes wrote runs/handoff.sha256: 412 files
   handoff_hashes PASS handoff-2.3, handoff-3.1, handoff-4.1: 35 listed, 35 built, 0 not equal each
   (and the nine folders above as before)

Against the old list only the header and the 105 lines of the new hand-offs changed.

CI
--

CI (``.ci/run`` from a fresh clone with an empty ``HOME``) passed at ``fc55c85``, which holds
``9a25752``: 1,963 s in the run that landed that commit, and 2,258 s in a run on this machine
beside three sign-off runs. It passed again at ``48233e7``, the commit of this record's first
version (documents and the hand-off list only), in 2,461 s with nothing else running and an
otherwise empty environment. All are over the 20 minutes that CI must keep.

Not run
-------

- The design review of the plan was not repeated for this change.
- No check of the worst paths through the changed nets on the two ECO tops was written (as
  ``make eco-paths-count-saturate`` does for 2.1); the sign-off runs and the flat check time
  those paths with the rest.
- The crossing of the AXI reset port is listed with scheme ``other`` and printed as not
  verified; its first synchronizer stage also gates the two outputs.
- The timing sessions of the 3.1 hand-off check print the timer's warning that the generated
  clock ``axi_clk`` has a pin with no path from its master ``clk``. Every timing session that
  reads the top's constraints prints it, the sign-off runs' included, in every release: the
  constraints declare ``axi_clk`` as a clock generated at its own input port from the ``clk``
  port, since the chip divides it, and no path joins the two ports inside the block. It was not
  looked into further.
- The power measure over the traffic window (``make measure-power``) was not run on the ECO
  tops; the sign-off runs' power and drop equal those of 2.2, 3.0 and 4.0.
