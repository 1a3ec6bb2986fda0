Release 1.0
===========

Release 1.0 is the commit tagged ``v1.0``. Its design inputs (RTL, constraints, flow scripts,
sign-off configuration) are those of commit ``8680333``, at which a clean ``make signoff`` from a
fresh clone gave SIGNOFF PASS at both levels with every own check passing (run record
*Closure: the input pocket, the top's drop at the bumps, and a clean sign-off*). The commits
after it change documents, pictures and picture targets only. The tag is set only after the
release commit itself has passed the same clean run, ``make handoff`` and CI.

Verdicts
--------

.. code-block:: none

   SIGNOFF PASS dpd_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dpd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: both levels and the own checks passed

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - setup at SS, hold at FF (sign-off)
     - +36.3 ps, +8.9 ps
     - +54.2 ps, +7.3 ps
   * - flat timing, setup at SS, hold at FF
     - 
     - +35.9 ps, +7.2 ps
   * - crossing skew, SS and FF (limit 30 ps)
     - 
     - 22.3 ps, 20.0 ps
   * - static IR drop, VDD and VSS (estimates)
     - 0.396%, 0.451% (limit 0.5%)
     - 1.77%, 1.905% at the bumps (limit 2.5%)
   * - cells after layout, SLVT share, banned
     - 12,260, 14.4%, 0
     - 13,697, 8.9%, 0
   * - power on the workload (estimate)
     - 17.5 mW
     - 143.8 mW

Hand-off views
--------------

``make handoff`` builds the views from the databases that the sign-off runs read, and checks
their hashes against those runs before it copies anything. It took 83 s after the clean run at
``8680333``. Sizes in bytes:

.. list-table::
   :header-rows: 1

   * - view
     - ``dpd_top/``
     - ``dpd_partition/``
   * - GDS
     - 107,824,558
     - 23,584,528
   * - LEF
     - 39,129
     - 62,884
   * - Liberty SS, TT, FF
     - 590,535, 588,083, 590,706
     - 1,009,306, 1,008,931, 1,034,225
   * - netlist
     - 1,472,686
     - 1,472,761
   * - SPEF (the flow's extraction)
     - 59,957,786
     - 15,096,595
   * - SDC ``func``, ``shift``
     - 5,861, 5,642
     - 2,054, 2,049

``reports/`` holds each level's setup report at SS and hold report at FF in both modes, its IR
report and drop map, and its cell-list report, all taken from the sign-off runs.

Fresh-session timing of the views
---------------------------------

The views were read in sessions of their own with nothing else loaded: both netlists, both
SPEFs (the partition's under each instance), the kit's Liberty of one corner and the hand-off
SDC, which has every port budget resolved to plain values. Worst slack in ps:

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - hand-off views
     - top sign-off
     - partition sign-off
     - flat timing check
   * - ``func``, SS, setup
     - 29.6
     - 54.2
     - 36.3
     - 35.9
   * - ``func``, FF, hold
     - 9.0
     - 7.3
     - 8.9
     - 7.2
   * - ``shift``, SS, setup
     - 934.1
     - 934.8
     - 9036.2
     - 934.8
   * - ``shift``, FF, hold
     - 9.0
     - 7.3
     - 8.9
     - 7.2

The views' setup slack is 6.3 ps below the flat check's because the hand-off SPEF is the flow's
own extraction, while sign-off extracts again; with the sign-off's SPEFs the same session gives
the flat check's 35.9 ps. The worst path lies inside every partition, so the top's sign-off,
which times the partition through its Liberty model, does not show it. The hold slack of the
views is 1.8 ps better than the flat check's for the same reason. The output ports of the
hand-off SDC read up to 29 ps worse than under the project's constraints, because a plain
number cannot carry the clock path that a port register shares with the reference register; no
worst slack is affected.

What stays open
---------------

- Power and IR drop rest on the SRAM's typical-only view. The sign-off counts each SRAM at about
  6.8 mW (its view's 2.8 mW and 4 mW added), more than the 4 mW that the requirements assume.
- Two mutants of the top's control draw survive and are reasoned unreachable (*Verification*,
  Coverage and mutants).
- The rtl check rests 458 of 6,398 partition compare points on random cycles.
- The chip must hold the ``clk`` and ``axi_clk`` port edges within 7.7 ps (*Integration notes*,
  Skew between the clock ports); no timing run entered a port skew.
- The hand-off SPEF is the flow's extraction, not the sign-off's.
