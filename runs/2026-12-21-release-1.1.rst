Release 1.1
===========

Release 1.1 is commit ``0aabca0``. It is release 1.0 (commit ``743b4c0``) with the
functional ECO of run record *ECO result_reset: a reset of one clock edge on the released top*:
the top takes a core or AXI reset of one clock edge, by two registers and three gates added to
its routed database. The partition, the RTL and bench of 1.0, the constraints and the 1.0 flow
are unchanged. Release 1.1 is the first commit at which a clean ``make signoff`` from a fresh
clone with an empty ``HOME`` gave SIGNOFF PASS for the partition, the 1.0 top and the ECO top
with every own check passing, ``make handoff`` built the 1.1 views and CI passed. The commits
after it change records, documents and the run record file only.

Verdicts
--------

The run took 3,153 s on eight threads, of which the ECO stage took 42 s, the splice and its
check 10 s and the ECO's GDS 11 s; the three sign-off runs took most of the rest:

.. code-block:: none

   SIGNOFF PASS dpd_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dpd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS dpd_top_result_reset: 30 passed; not applicable: antenna, rebuilt, faults, record
   check-own-checks: every check failed on its bad input
   check-eco-checks: every ECO check failed on its bad input
   signoff: the partition, the 1.0 top, the ECO top and the own checks passed
   exit 0 after 3153 s

The ECO stage rebuilt the same final DEF and GDS as the database of the ECO run record (equal
by hash), from a 1.0 top whose final DEF matched the hash recorded with 1.0:

.. code-block:: none

   eco: 18 nets to route: _02020_ _02037_ _02331_ _02709_ clknet_leaf_23_clk clknet_leaf_36_clk ...
   eco: 7 of them keep their wires: _02331_ clknet_leaf_23_clk clknet_leaf_36_clk net3326 net3403 net5174 net5182
   eco drc_violations 0
   def_splice: 18 nets keep their new wiring, 5 others got the start wiring back
   eco drc_after_splice 0

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - 1.0 top
     - ECO top (release 1.1)
   * - setup at SS, hold at FF (sign-off)
     - +36.3 ps, +8.9 ps
     - +117.5 ps, +3.5 ps
     - +83.1 ps, +3.8 ps
   * - flat timing, setup at SS, hold at FF
     - 
     - +35.9 ps, +3.5 ps
     - +35.9 ps, +3.8 ps
   * - crossing skew, SS and FF (limit 30 ps)
     - 
     - 21.2 ps, 23.2 ps
     - 21.2 ps, 23.4 ps
   * - static IR drop, VDD and VSS (estimates)
     - 0.396%, 0.451% (limit 0.5%)
     - 1.769%, 1.905% (limit 2.5%)
     - 1.769%, 1.905% (limit 2.5%)
   * - cells after layout, SLVT share, banned
     - 12,260, 14.4%, 0
     - 12,909, 10.7%, 0
     - 12,914, 10.7%, 0
   * - ECO: cells added, removed, moved, resized; nets rerouted
     - 
     - 
     - 5, 0, 0, 0; 18
   * - power on the workload (estimate)
     - 17.5 mW
     - 143.6 mW
     - 143.6 mW

Hand-off
--------

``make handoff`` then built the release 1.1 hand-off in 67 s, from the ECO database and its
sign-off run (checked by hash), beside the unchanged partition. The top's LEF (39,129 bytes) is
the same size as in 1.0, since the ECO moved no pin. A fresh session that reads only the views
gives, in ps:

.. code-block:: none

   mode          corner        check         handoff       signoff_top   signoff_part  flat_check
   func          SS            setup         29.6          83.1          36.3          35.9
   func          FF            hold          5.6           3.8           8.9           3.8
   shift         SS            setup         946.1         946.2         9036.2        946.2
   shift         FF            hold          5.6           3.8           8.9           3.8

The views' hold slack is 0.6 ps below 1.0's (6.2 ps) and the flat check's 0.3 ps above 1.0's
(3.5 ps); we did not compare the paths behind the two changes. ``make handoff-1.0`` built the 1.0 hand-off in 53 s, and its
files equal those of release 1.0 by hash.

CI
--

``.ci/run`` on a fresh clone of ``0aabca0`` with an empty ``HOME`` passed in 672 s, against 475 s
for release 1.0. The added time is the function checks of the patched copy (bench, coverage and
mutants of ``signoff/dpd_top_result_reset.toml``, about 4 minutes), after the check that the
patches apply to the frozen files exactly. Its mutant draw caught 30 of 30 and 19 of 20, with
the one survivor of *Verification*, Coverage and mutants.

What stays open
---------------

- Power and IR drop rest on the SRAM's typical-only view (estimates).
- One mutant of the top's control draw survives (``previous_shift2``), reasoned unreachable
  (*Verification*, Coverage and mutants).
- The rtl check rests 458 of 6,398 partition compare points on random cycles.
- The chip must hold the ``clk`` and ``axi_clk`` port edges within 6.6 ps (*Integration notes*,
  Skew between the clock ports); no timing run entered a port skew.
- A transfer presented at the first ``axi_clk`` edge after a one-edge AXI reset is dropped; the
  interface states the AXI4 rule that forbids a master to present it (design review E1).
- The hand-off SPEF is the flow's extraction, not the sign-off's.
