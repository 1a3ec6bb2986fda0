Release 1.3
===========

Release 1.3 is commit ``8b13a7b``. Its partition is built again, as the variant
``hold_budget``, with minimum input delays measured on the routed top of release 1.2 (run
record *Partition input hold budgets*), and its top is the routed 1.2 top, unchanged, streamed
with the new partition's layout and timed with its views. The RTL, the bench, the 1.1 patches,
the released constraints and the scripts and outputs of the 1.0 partition and of the 1.0, 1.1
and 1.2 tops are unchanged, and so is the function. Release 1.3 is the first commit at which a
clean ``make signoff`` from a fresh clone with an empty ``HOME`` gave SIGNOFF PASS for both
partitions and the 1.0, 1.1, 1.2 and 1.3 tops with every own check passing, ``make handoff``
built the 1.3 views and CI passed. The commits after it change records and documents only.

Verdicts
--------

The run took 4,680 s on eight threads. The variant's flow took under a minute, its GDS merge a
few seconds, and the six sign-off runs most of the rest:

.. code-block:: none

   SIGNOFF PASS dpd_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dpd_partition_hold_budget: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dpd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS dpd_top_result_reset: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS dpd_top_port_skew: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS dpd_top_hold_budget: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   check-own-checks: every check failed on its bad input
   check-eco-checks: every ECO check failed on its bad input
   check-port-skew-checks: every check failed on its bad input
   check-hold-budget-checks: every check failed on its bad input
   signoff: both partitions, the 1.0 top, the 1.1, 1.2 and 1.3 tops and the own checks passed

The 1.0 partition rebuilt byte for byte under the scripts that now carry the variant's hook,
and the variant rebuilt the same final DEF as the development run of the work record. The run
also rewrote the measure of that record on the 1.2 build (``make measure-hold-budget``), and the
own checks of the 1.3 top gave:

.. code-block:: none

   flat_timing PASS func_SS, func_FF, shift_SS, shift_FF (setup +31.4 ps, hold +3.0 ps)
   arrival_table reset: every arrival at or after the budget of 75 ps
   arrival_table sample: every arrival at or after the budget of 45 ps
   arrival_table weight: every arrival at or after the budget of 30 ps
   hold_buffers passed: 9 behind the input pins, goal 22
   scan_shift: 28 chains of dpd_top shift
   XPROP PASS 401 cycles with every control output at 0 or 1
   clock_skew PASS SS (20.4 ps), FF (23.5 ps)
   check_layout: all checks passed

The sign-off's goals of the two new configurations, set before their first sign-off runs:

.. code-block:: none

   dpd_partition_hold_budget  placed_cells 11741 (at most 11780), cell_area_um2 1754.2 (at most 1760),
                              power_mw 17.48 (at most 17.49), die_area_um2 9553.1 (at most 9650)
   dpd_top_hold_budget        placed_cells 13342 (at most 13342), power_mw 143.48 (at most 143.5)

Before and after
----------------

Release 1.2 against release 1.3, from the clean run's sign-off runs and own checks. Power rests
on the SRAM's typical-only view and is an estimate.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
     - run
   * - partition hold buffers behind the weight, sample, reset and scan inputs
     - 326, 198, 6
     - 5, 0, 4
     - ``scripts/hold_buffers.tcl`` (hold buffer count of the 1.3 top's checks, and the
       measure on the 1.2 build)
   * - partition hold buffers between internal registers, before outputs
     - 48, 0
     - 50, 0
     - same
   * - partition cells
     - 12,260
     - 11,741
     - partition sign-off, goal 11,780
   * - partition cell area
     - 1,795.1 um^2
     - 1,754.2 um^2
     - partition sign-off, goal 1,760
   * - partition workload power
     - 17.492 mW
     - 17.480 mW
     - partition sign-off, goal 17.49
   * - partition setup at SS, hold at FF (both modes)
     - +36.3 ps, +8.9 ps
     - +32.6 ps, +9.2 ps
     - partition sign-off
   * - partition IR drop, VDD and VSS
     - 0.396%, 0.451%
     - 0.395%, 0.382%
     - partition sign-off
   * - top cells (its own)
     - 13,342
     - 13,342
     - top sign-off, goal 13,342
   * - top workload power with the partitions
     - 143.58 mW
     - 143.48 mW
     - top sign-off, goal 143.5
   * - top setup at SS, hold at FF, with the port skew
     - +82.8 ps, +3.0 ps
     - +82.8 ps, +3.0 ps
     - top sign-off
   * - top hold at the partition inputs, worst at FF
     - +23.4 ps (scan inputs)
     - +26.4 ps (scan inputs), +37.8 ps (weights)
     - partition arrival measure
   * - flat timing, setup at SS and hold at FF
     - +35.9 ps, +3.0 ps
     - +31.4 ps, +3.0 ps
     - flat timing check
   * - top IR drop, VDD and VSS
     - 1.769%, 1.905%
     - 1.768%, 1.904%
     - top sign-off

The partition's setup fell by 3.7 ps, with a new clock tree stage and new routing around the
inputs; it stays above the 30 ps setup uncertainty. The top's worst hold and setup are on the
crossing paths inside the top, which the release did not touch. The partition's IR drop on
``VSS`` fell from 0.451% to 0.382%; we did not trace why.

Hand-offs and CI
----------------

``make handoff`` built the 1.3 views in 44 s, and ``make handoff-1.2`` (51 s), ``make
handoff-1.1`` (46 s) and ``make handoff-1.0`` (42 s) built the earlier ones: all 33 files of
each are equal by sha256 to the hand-offs kept from those releases. The fresh-session timing of
the 1.3 views:

.. code-block:: none

   mode          corner        check         handoff       signoff_top   signoff_part  flat_check
   func          SS            setup         26.4          82.8          32.6          31.4
   func          FF            hold          6.5           3.0           9.2           3.0

CI (``.ci/run`` from a fresh clone with an empty ``HOME``) passed at ``e9da921`` in 530 s, with
a development sign-off run sharing the machine, and at the release commit ``8b13a7b`` in 518 s.

Not checked
-----------

- The crossing slack at a fixed port skew was not measured again. The 1.3 top is the 1.2 top
  without change, and its sign-off timed the 25 ps skew in both modes.
- Power and IR drop rest on the SRAM's typical-only view and are estimates.
- The rtl check of each partition rests 458 of 6,398 compare points (the accumulators) on
  random cycles, not on a proof.
- The remaining hold buffers behind the weight and scan inputs were not traced one by one.
