Release 1.0
===========

Release 1.0 is commit ``743b4c0``. Its design inputs (RTL, constraints, flow scripts,
sign-off configuration) are those of commit ``24a2e28``, at which a clean ``make signoff`` from a
fresh clone gave SIGNOFF PASS at both levels with every own check passing, ``make handoff``
built every view, and CI passed (run record *Closure: the input pocket, the top's drop at the
bumps, and a clean sign-off*). The commits after it change documents and pictures only. A
release is named by its commit, and the commit is named only after it has itself passed the
same clean run, ``make handoff`` and CI.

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
     - +117.5 ps, +3.5 ps
   * - flat timing, setup at SS, hold at FF
     - 
     - +35.9 ps, +3.5 ps
   * - crossing skew, SS and FF (limit 30 ps)
     - 
     - 21.2 ps, 23.2 ps
   * - static IR drop, VDD and VSS (estimates)
     - 0.396%, 0.451% (limit 0.5%)
     - 1.77%, 1.905% at the bumps (limit 2.5%)
   * - cells after layout, SLVT share, banned
     - 12,260, 14.4%, 0
     - 12,909, 10.7%, 0
   * - power on the workload (estimate)
     - 17.5 mW
     - 143.6 mW

Hand-off views
--------------

``make handoff`` builds the views from the databases that the sign-off runs read, and checks
their hashes against those runs before it copies anything. It took 57 s after the clean run at
``24a2e28``. Sizes in bytes:

.. list-table::
   :header-rows: 1

   * - view
     - ``dpd_top/``
     - ``dpd_partition/``
   * - GDS
     - 100,627,766
     - 23,584,528
   * - LEF
     - 39,129
     - 62,884
   * - Liberty SS, TT, FF
     - 601,178, 597,647, 594,473
     - 1,009,306, 1,008,931, 1,034,225
   * - netlist
     - 1,411,965
     - 1,472,761
   * - SPEF (the flow's extraction)
     - 50,081,339
     - 15,096,595
   * - SDC ``func``, ``shift``
     - 5,867, 5,648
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
     - 117.5
     - 36.3
     - 35.9
   * - ``func``, FF, hold
     - 6.2
     - 3.5
     - 8.9
     - 3.5
   * - ``shift``, SS, setup
     - 946.1
     - 946.2
     - 9036.2
     - 946.2
   * - ``shift``, FF, hold
     - 6.2
     - 3.5
     - 8.9
     - 3.5

The views' setup slack is 6.3 ps below the flat check's because the hand-off SPEF is the flow's
own extraction, while sign-off extracts again; with the sign-off's SPEFs the same session gives
the flat check's 35.9 ps. The worst path lies inside every partition, so the top's sign-off,
which times the partition through its Liberty model, does not show it. The hold slack of the
views is 2.7 ps better than the flat check's for the same reason. The output ports of the
hand-off SDC read up to 30.5 ps worse at SS (19.5 ps at FF) than under the project's constraints, because a plain
number cannot carry the clock path that a port register shares with the reference register; no
worst slack is affected.

What stays open
---------------

- Power and IR drop rest on the SRAM's typical-only view. The sign-off counts each SRAM at about
  6.8 mW (its view's 2.8 mW and 4 mW added), more than the 4 mW that the requirements assume.
- Two mutants of the top's control draw survive and are reasoned unreachable (*Verification*,
  Coverage and mutants).
- The rtl check rests 458 of 6,398 partition compare points on random cycles.
- The chip must hold the ``clk`` and ``axi_clk`` port edges within 6.8 ps (*Integration notes*,
  Skew between the clock ports); no timing run entered a port skew.
- The hand-off SPEF is the flow's extraction, not the sign-off's.

Release run
-----------

The release commit ``743b4c0`` passed the same clean run from a fresh clone with
an empty ``HOME`` in 1,884 s, and its figures equal those of ``24a2e28`` to the last digit:
``runs/signoff.csv`` came out unchanged. ``make handoff`` then built every view, and the
fresh-session timing gave the figures above. CI (``.ci/run`` on a fresh clone with an empty
``HOME``) passed on the same commit in 475 s.

.. code-block:: none

   SIGNOFF PASS dpd_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dpd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: both levels and the own checks passed
   exit 0 after 1884 s

