Release 2.2: the clean run that was stopped
===========================================

Release 2.2 is not released. Its clean ``make signoff`` was started from a fresh clone at commit
``58f6e47`` (the commits after ``c3139af``, at which both 2.2 configurations passed in
development runs, change documents only), with an empty ``build/`` and an empty ``HOME``, on
eight threads. The machine had been replaced since the development runs, and on the new one a
top's sign-off run takes 31 to 42 minutes, so the whole run would have ended after the session.
It was stopped after six of its fifteen sign-off runs. Two changes let the next clean run end
within a session: the hand-offs of the earlier releases, which a second clean clone at an older
release commit had to build for every release so far, are now listed by hash in
``runs/handoff.sha256``, so that the next clean run needs no second clone; and ``make signoff``
now runs two sign-off runs side by side.

What the stopped run showed
---------------------------

Every layout stage ran, from synthesis to the final database of every level. Each rebuilt
layout equals its release by the hash of its DEF (sha256, first eight digits): 1.0 partition
``6f6a7757``, 1.3 partition ``6a6b156c``, 2.0 partition ``8e0795f6``, 3.0 partition
``554ca42b``, 4.0 partition ``d30bbddf``, 1.0 top ``f0f57419``, 1.1 top ``e4c413de``, 2.0 top
``5215157d``, 2.1 top ``7031d047`` (also as the 3.0 and 2.2 top), 4.0 top ``2f396850``. The 2.2
partition's DEF (``edba2549``) equals that of its development run. The sign-off runs that ended
gave the released verdicts, and the figures that they wrote into ``runs/signoff.csv`` equal those
committed (``git diff`` empty):

.. code-block:: none

   SIGNOFF PASS dpd_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dpd_partition_hold_budget: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dpd_partition_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dpd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS dpd_top_result_reset: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS dpd_top_port_skew: 30 passed; not applicable: antenna, rebuilt, faults, record

Run times on this machine (15 cores at 2.0 GHz), beside the second clone's run and, for its
first 37 minutes, a CI run:

.. code-block:: none

   layouts of every level, synthesis to final database    about 25 min
   partition sign-off run                                 11 to 13 min each
   dpd_top sign-off run                                   34 min, of which drc 2,022 s
   dpd_top_result_reset, dpd_top_port_skew                 31 and about 40 min (the second with its ECO)

The nine runs left (six tops, three partitions) and the own checks would have taken about four
more hours. On the machine of release 4.0 the whole run took 10,444 s.

After it was stopped, the same clone, updated to the commit that runs the sign-off in waves
(below), ran the 2.2 partition's sign-off run through the new rule (``make
build/checks/verdicts/dpd_partition_low_power.txt``), beside the second clone's runs. Without
``--record`` the record check compares the run's figures with the committed ones (within 2%):

.. code-block:: none

   PASS  record       16 of 16 items passed, 0 s
   figures: bench_gsps=1 bench_latency_cycles=30 synth_cells=10797 die_area_um2=9553.1 core_area_um2=8727.3
            cell_area_um2=1796.4 wire_length_um=86749 power_mw=17.892 period_ns=1 setup_slack_ns=0.029818
            hold_slack_ns=0.008533 timed_endpoints=8916 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS dpd_partition_low_power: 30 passed; not applicable: antenna, rebuilt, levels, faults

This is the 2.2 partition's verdict on a clean clone's layout, not the clean run that releases
it.

Sign-off runs side by side
--------------------------

``make signoff`` ran its fifteen sign-off runs one after another, each on eight threads, and a
top's run spends half its time in the DRC deck's windows. It now runs them in two waves with
``SIGNOFF_JOBS`` runs side by side (two): the six partitions, whose reports the tops read, and
then the nine tops, the 1.2 top's ECO made in its rule after the 1.1 top's run, from which it
starts. Each run keeps its eight threads and its configuration. Runs side by side cannot all
write ``runs/signoff.csv``, so the rule leaves out ``--record``, and the record check then
compares each run's figures with the committed ones; ``SIGNOFF_JOBS=1 SIGNOFF_ARGS=--record``
gives the old behaviour. A top's run holds about 7 GB in the sign-off process and 5 GB in its
tools: with four tops side by side on this machine's 47 GB the kernel killed one (the second
clone's 3.0 top, run again alone), so the default stays at two. The new rule has run one level
(above); a whole ``make signoff`` with it has not been run.

Hand-offs by hash
-----------------

Up to release 4.0 a release record compared the hand-offs of the earlier releases with those
of a second clean run at the commit of an earlier release, since no copy of them survives a
change of machine. That doubles the machine's load for the length of the run. In this session
the second clone, at the 4.0 release commit ``1028d89`` with the two derivative limit files of
the lock in ``signoff/``, ran ``make signoff`` up to its sixth sign-off run, and its remaining
sign-off runs were then run by hand with the same command, three at a time and without
``--record``, partitions before their tops; its own checks were not run. Each run's record
check compared its figures with the committed ones, and every run gave its released verdict. With every sign-off run
of that commit passing, it built ``make handoff handoff-sets32 handoff-2.1 handoff-2.0
handoff-1.3 handoff-1.2 handoff-1.1 handoff-1.0``, and ``scripts/handoff_hashes.py write``
listed every file of the eight folders by sha256 (a SPEF without its ``*DATE`` line) in
``runs/handoff.sha256``.

The second clone's hand-off targets of 2.0 and later read the flat timing of their tops, an own
check, so ``make flat-timing-spares flat-timing-count-saturate flat-timing-speed-grade
flat-timing-sets32`` ran first (every run PASS). The list holds 272 files, as many as the 4.0
record compared:

.. code-block:: none

   handoff-1.0 133 s, handoff-1.1 83 s, handoff-1.2 95 s, handoff-1.3 114 s,
   handoff-2.0 32 s, handoff-2.1 43 s, handoff 92 s, handoff-sets32 99 s
   handoff_hashes wrote runs/handoff.sha256: 272 files
   handoff_hashes PASS handoff: 35 listed, 35 built, 0 not equal
   handoff_hashes PASS handoff-sets32: 35 listed, 35 built, 0 not equal
   handoff_hashes PASS handoff-2.1, handoff-2.0: 35 listed, 35 built, 0 not equal each
   handoff_hashes PASS handoff-1.3, -1.2, -1.1, -1.0: 33 listed, 33 built, 0 not equal each

The stopped clone at ``dee2294`` had the sign-off runs of the 1.0, 1.1 and 1.2 tops, so it built
``make handoff-1.0 handoff-1.1 handoff-1.2`` and checked them against the list in a folder of
its own:

.. code-block:: none

   handoff_hashes PASS handoff-1.0: 33 listed, 33 built, 0 not equal
   handoff_hashes PASS handoff-1.1: 33 listed, 33 built, 0 not equal
   handoff_hashes PASS handoff-1.2: 33 listed, 33 built, 0 not equal

On the list as a whole there, the check fails on each of the five folders not built
(``handoff_hashes FAIL handoff: no hand-off folder build/handoff``). The hand-offs of 1.3 to 4.0 and of 2.2 were not built at
the current commit.

``make check-handoff-hashes``, after the hand-off targets, checks each folder of the list: a
changed, missing or unlisted file fails, as does a missing folder or a line of the list that
is no hash. ``make check-handoff-hashes-checks`` (in CI) writes a list from a small hand-off in
``tests/cases/handoff_hashes_bad``, checks that it holds after the SPEF's date alone changed, and
that each of those five bad inputs fails.

CI
--

``.ci/run`` from a fresh clone with an empty ``HOME`` passed at ``58f6e47`` in 2,218 s (37
minutes) beside both clean runs, which is over the 20 minutes that CI must keep.
At ``387e172``, with the hand-off hash check in it, it passed in 1,901 s (32 minutes) beside the
second clone's last three top runs. At ``aaf174b``, with nothing else running, it passed in 1,637 s (27 minutes):
over the 20 minutes on this machine, where at ``1028d89`` the machine of release 4.0 took
1,003 s. The commits after ``aaf174b`` change documents only.

Open
----

- Release 2.2 stays unreleased until one clean ``make signoff`` from a fresh clone gives SIGNOFF
  PASS for both 2.2 configurations and every released configuration as released, with ``make
  check-handoff-hashes`` passing and ``make handoff-2.2`` building its views. Its figures stand
  from the development runs at ``c3139af``.
- The 2.1 top's tool row was tried again in the second clone's run of the 2.1 top at
  ``1028d89``: ``cells_added`` still reads 1, SIGNOFF OPEN on goals alone, 30 checks passing
  (the record check among them). The stopped run did not reach it.
- The power measure of the released levels and of 2.2 (``make measure-power``, ``make
  measure-power-low-power``) was not repeated in a clean clone.
