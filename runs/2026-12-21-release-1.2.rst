Release 1.2
===========

Release 1.2 is commit ``e426965``. It is release 1.1 (commit ``0aabca0``) with the timing ECO
of run record *ECO port_skew: 25 ps between the clock ports*: the top takes up to 25 ps of skew
between its ``clk`` and ``axi_clk`` ports in either direction, by 428 delay buffers added to its
routed database. The partition, the RTL and bench of 1.0, the 1.1 patches, the released
constraints and the 1.0 and 1.1 flows are unchanged, and so is the function. Release 1.2 is the
first commit at which a clean ``make signoff`` from a fresh clone with an empty ``HOME`` gave
SIGNOFF PASS for the partition and the 1.0, 1.1 and 1.2 tops with every own check passing,
``make handoff`` built the 1.2 views and CI passed. The commits after it change records and
documents only.

Verdicts
--------

The run took 3,294 s on eight threads. The ECO stage took 6 s by its log, the splice 3 s, the
finish and the flow's timing at three corners under a minute, and the GDS merge 6 s; the four
sign-off runs took most of the rest:

.. code-block:: none

   SIGNOFF PASS dpd_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dpd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS dpd_top_result_reset: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS dpd_top_port_skew: 30 passed; not applicable: antenna, rebuilt, faults, record
   check-own-checks: every check failed on its bad input
   check-eco-checks: every ECO check failed on its bad input
   check-port-skew-checks: every check failed on its bad input
   signoff: the partition, the 1.0 top, the 1.1 and 1.2 ECO tops and the own checks passed

The 1.1 ECO stage rebuilt the 1.1 final DEF with the hash that the 1.2 ECO checks, and the 1.2
ECO stage rebuilt the same final DEF and GDS as the database of the ECO run record (equal by
hash). The run also timed the 1.1 top with the port skew, which failed as it must, and wrote the
crossing figures of *Integration notes*:

.. code-block:: none

   port_skew_timing crossing_hold u_loader.word_data[77]$_DFF_P_/D -16.6    (1.1 top, with the skew)
   port_skew_timing crossing_hold u_loader.word_data[77]$_DFF_P_/D 8.4      (1.1 top, without)
   port_skew_slack largest_skew SS axi_clk_late 57.3 axi_clk_early 111.4
   port_skew_slack largest_skew TT axi_clk_late 44.9 axi_clk_early 59.4
   port_skew_slack largest_skew FF axi_clk_late 36.8 axi_clk_early 28.0

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - 1.1 top
     - 1.2 top
   * - setup at SS, hold at FF (sign-off)
     - +36.3 ps, +8.9 ps
     - +83.1 ps, +3.8 ps, no port skew
     - +82.8 ps, +3.0 ps, 25 ps of port skew
   * - flat timing, setup at SS, hold at FF
     -
     - +35.9 ps, +3.8 ps, no port skew
     - +35.9 ps, +3.0 ps, 25 ps of port skew
   * - port skew that the top takes, ``axi_clk`` early and late
     -
     - 8.4 ps, 36.7 ps
     - 28.0 ps, 36.8 ps
   * - crossing skew inside the block, SS and FF (limit 30 ps)
     -
     - 21.2 ps, 23.4 ps
     - 20.4 ps, 23.5 ps
   * - static IR drop, VDD and VSS (estimates)
     - 0.396%, 0.451% (limit 0.5%)
     - 1.769%, 1.905% (limit 2.5%)
     - 1.769%, 1.905% (limit 2.5%)
   * - cells after layout, SLVT share, banned
     - 12,260, 14.4%, 0
     - 12,914, 10.7%, 0
     - 13,342, 10.4%, 0
   * - ECO: cells added, removed, moved, resized; nets rerouted
     -
     - 5, 0, 0, 0; 18
     - 428, 0, 0, 0; 675 (goals 428 and 675)
   * - power on the workload (estimate)
     - 17.5 mW
     - 143.6 mW
     - 143.6 mW

Hand-off
--------

``make handoff`` then built the release 1.2 hand-off in 46 s, from the 1.2 database and its
sign-off run (checked by hash), beside the unchanged partition. ``make handoff-1.1`` built the
1.1 hand-off in 43 s and ``make handoff-1.0`` the 1.0 hand-off in 42 s; all 33 files of each
equal by sha256 the hand-off of that release kept from its release work. The 1.2 top's LEF
equals that of 1.1, since the ECO moved no pin. Its Liberty views differ from those of 1.1 only
in a few numbers of their tables, and like them they were written from the mission-mode
constraints without the port skew. A fresh session that reads only the views, and so no port
skew, gives, in ps:

.. code-block:: none

   mode          corner        check         handoff       signoff_top   signoff_part  flat_check
   func          SS            setup         29.6          82.8          36.3          35.9
   func          FF            hold          6.5           3.0           8.9           3.0
   shift         SS            setup         946.1         946.2         9036.2        946.2
   shift         FF            hold          6.5           3.0           8.9           3.0

The ``signoff_top`` and ``flat_check`` columns hold the port skew, the ``handoff`` column does not.

CI
--

``.ci/run`` on a fresh clone of ``e426965`` with an empty ``HOME`` passed in 512 s, while the
clean run above shared the machine, against 672 s for release 1.1. Release 1.2 adds only the
lock and design checks of its configuration, since its function checks are those of release
1.1, which CI already runs.

What stays open
---------------

- Power and IR drop rest on the SRAM's typical-only view (estimates).
- One mutant of the ECO tops' control draw survives (``previous_shift2``), reasoned
  unreachable (*Verification*, Coverage and mutants).
- The rtl check rests 458 of 6,398 partition compare points on random cycles.
- The port skew was timed as one value, 25 ps either way, at every corner. The limits that the
  chip must keep, 28.0 ps early and 36.8 ps late, come from the crossing slack at each corner.
- A transfer presented at the first ``axi_clk`` edge after a one-edge AXI reset is dropped; the
  interface states the AXI4 rule that forbids a master to present it (design review E1).
- The hand-off SPEF is the flow's extraction, not the sign-off's, and the hand-off's views and
  SDC hold no port skew.
