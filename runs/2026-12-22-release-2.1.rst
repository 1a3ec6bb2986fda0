Release 2.1
===========

Release 2.1 is commit ``7f7bf0f``. It is the routed 2.0 top after the metal-only ECO of run record
*ECO count_saturate*: the count of ignored frame strobes in STATUS[15:8] stops at 255, and the
ID register reads 0x4450_4402, the low byte giving the block revision. The change is made in
metal and vias alone, from five spare cells of group 2 of the 2.0 top. The partition is the one
of release 2.0, unchanged. The RTL, the bench, the cases, the 1.1 patches, the released
constraints and every released layout are unchanged; the 2.1 function comes from the patches in
``eco/count_saturate``, applied after the 1.1 patches.

At this commit a clean ``make signoff`` from a fresh clone with an empty ``HOME`` gave SIGNOFF
PASS for every configuration of release 2.0 and before, and SIGNOFF OPEN for the 2.1 top: every
check passes but the goal ``cells_added``, which is on the pending list with a reason that
starts with 'tool:' (below). Every own check passed on the 2.1 top, ``make handoff`` built the
2.1 views and CI passed. The 2.1 top is therefore not signed off by the sign-off command; the
mask layer check stands in for the one open item. The commits after it change records and
documents only.

Verdicts
--------

The run took 7,117 s on eight threads. The 2.1 stage (edit, route, splice, extraction and GDS)
took under half a minute, and the nine sign-off runs most of the rest:

.. code-block:: none

   SIGNOFF PASS dpd_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dpd_partition_hold_budget: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dpd_partition_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dpd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS dpd_top_result_reset: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS dpd_top_port_skew: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS dpd_top_hold_budget: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS dpd_top_spares: 30 passed; not applicable: antenna, rebuilt, faults, record
   OPEN  goals        9 of 10 items passed, 0 s
           fail cells_added: 1 (at most 0) [open: tool: the frozen check counts an instance that has
           no connection in the start netlist as absent, ...]
   SIGNOFF OPEN dpd_top_count_saturate (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, faults, record
   check-count-saturate-checks: the spare check and the start check failed on their bad inputs
   check-mask-layers-checks: the mask layer check failed on the 1.3 top
   signoff: failed: dpd_top_count_saturate

``make signoff`` counts only SIGNOFF PASS, so it ends with the last line and status 2; every
other step of it passed, the own checks of all tops and their bad inputs included. The measure
of release 1.2's port skew (``SIGNOFF FAIL dpd_top_port_skew ... --only timing``) is a measure,
not a verdict, as in every release since 1.2. The released partitions and tops rebuilt byte for
byte, and the figures that the run wrote into ``runs/signoff.csv`` are those committed for
every earlier configuration; the 2.1 top's rows are new. The ECO stage started from the 2.0
top's final DEF, whose hash matched ``eco/count_saturate/start.sha256``, and wrote the final DEF
of the development run (sha256 ``7031d047...``).

The 2.1 top's frozen check kept ports, pins, pin order, outline, placement, clock tree and base
layers against the 2.0 top, with ``nets_rerouted=11`` (goal at most 11) and no cell removed,
moved or resized. The goal ``cells_added`` read 1 for the spare TIEHI that the ECO connects;
the work record gives the reason and the pending row stands as written before this run. The
sign-off command was tried again on this row in this run and still counts it. The mask layer
check stands in:

.. code-block:: none

   mask_layers PASS 8 of 44 layers differ under dpd_top, metal: 20/0 M2 drawing, 21/0 V1 drawing,
     25/0 V2 drawing, 30/0 M3 drawing, 35/0 V3 drawing, 40/0 M4 drawing, 45/0 V4 drawing,
     50/0 M5 drawing, no base layer differs
   mask_layers same when flat 19/0 M1 drawing [metal] in dpd_top: instances 19 added 16 removed,
     flat xor 0 shapes 0.0000 um2

The masks that the change re-makes are those of M2 to M5 and V1 to V4. M1 differs only in the
pads of V1 vias that lie inside existing pins, and its flat shapes are equal. No base layer (the
36 layers below M1, V0 and the boundary, text and die area included) differs, and no cell was
placed, removed or moved.

.. image:: pictures/eco_top.png

The routed 2.1 top (final DEF of this run, equal by hash to that of the work record's picture),
the five spares in use in red and the eleven rerouted nets in yellow.

The own checks of the 2.1 top gave:

.. code-block:: none

   flat_timing PASS func_SS, func_FF, shift_SS, shift_FF (setup +33.9 ps, hold +3.9 ps)
   arrival_table reset, sample, weight: every arrival at or after the budget (75, 45, 30 ps)
   scan_shift: 28 chains of dpd_top shift
   XPROP PASS 401 cycles with every control output at 0 or 1 (eight-cycle and one-edge resets)
   clock_skew PASS SS (24.4 ps), FF (22.4 ps)
   check_layout: all checks passed
   bump-sources: signoff/dpd_top.bumps.toml matches the grid of the 2.1 top
   spare_check PASS in_use: 5 spares in use from build/eco/count_saturate/spares_used.txt
   spare_check dpd_top: 172 spares left in 12 groups, 9 flops, logic reach 44.75 um,
     flop reach clk 37.91 um, axi_clk 19.28 um
   port_skew_slack largest_skew FF axi_clk_late 40.9 axi_clk_early 28.9

Release 2.0 against release 2.1
-------------------------------

From the clean run's sign-off runs and own checks. Power and IR drop rest on the SRAM's
typical-only view and are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 top
     - release 2.1 top
     - run
   * - setup at SS, hold at FF (both modes, port skew)
     - +110.9 ps, +4.0 ps
     - +110.9 ps, +4.1 ps
     - top sign-off
   * - flat timing, setup at SS and hold at FF
     - +33.9 ps, +3.9 ps
     - +33.9 ps, +3.9 ps
     - flat timing check
   * - worst ``axi_clk`` setup, flat at SS
     - 367.7 ps
     - 347.4 ps (read data bit 1, through the two new gates)
     - flat timing check
   * - crossing skew at the registers, SS and FF (limit 30 ps)
     - 24.4 ps, 22.4 ps
     - 24.4 ps, 22.4 ps
     - clock skew check
   * - crossing slack at FF, ``axi_clk`` 25 ps early, on time, late
     - not measured
     - 3.9, 28.9, 15.9 ps
     - port skew figures
   * - partition inputs at FF (weights, samples, reset)
     - 31.1, 53.9, 86.6 ps
     - 31.1, 53.9, 86.6 ps
     - budget check (budgets 30, 45, 75 ps)
   * - placed cells, cell area, SLVT share, banned
     - 13,728, 1,864.9 um^2, 9.2%, 0
     - 13,728, 1,864.9 um^2, 9.2%, 0
     - top sign-off, cell count
   * - spares unused, logic reach
     - 177, 44.75 um
     - 172, 44.75 um
     - spare check
   * - wire length
     - 443,586 um
     - 443,655 um
     - top sign-off
   * - workload power with the partitions
     - 143.02 mW
     - 143.02 mW (goal 143.1)
     - top sign-off
   * - static IR drop, VDD and VSS
     - 1.762%, 1.897%
     - 1.762%, 1.897%
     - top sign-off

The worst paths through the changed logic, before and after, at SS (setup) and FF (hold), in ps
(``make eco-paths-count-saturate``):

.. code-block:: none

   output                          SS 2.0   SS 2.1   FF 2.0   FF 2.1
   count enable _13132_/Y           167.9    168.0     53.9     54.0
   read data bit 1 _12937_/Y        388.1    347.4     24.0     37.3
   read data bit 0 _12923_/Y        439.6    439.6     78.2     78.6
   spare_2_oai21_0, spare_2_inv_0   unused   451.4    unused    87.2
   spare_2_inv_1, spare_2_nand2_0   unused   347.4    unused    37.3

Hand-offs and CI
----------------

After the run, ``make handoff`` built the 2.1 views in 36 s, 35 files, and ``make handoff-2.0``
(34 s), ``make handoff-1.3`` (38 s), ``make handoff-1.2`` (43 s), ``make handoff-1.1`` (36 s) and
``make handoff-1.0`` (37 s) built the earlier ones. The hand-offs kept from the earlier releases
were lost with this machine's build cache, so the earlier releases were built again from a
second fresh clone at the 2.0 release commit ``e4f8da5`` (clean ``make signoff``, SIGNOFF PASS for
all its configurations and own checks, then ``make handoff`` and ``make handoff-1.3`` to
``-1.0`` there). Compared by sha256:

.. code-block:: none

   handoff-2.0 (7f7bf0f) against handoff (e4f8da5): 35 files, 31 identical, the 4 SPEF files
     equal but for their *DATE line
   handoff-1.3, -1.2, -1.1, -1.0 (7f7bf0f) against the same at e4f8da5: 33 files each, all identical
   handoff (2.1) against handoff-2.0: the 17 files of the partition identical, the 18 of the top
     and its reports changed

The fresh-session timing of the 2.1 views reads the sign-off's parasitics and the port skew,
and equals the flat check:

.. code-block:: none

   mode          corner        check         handoff       signoff_top   signoff_part  flat_check    gap
   func          SS            setup         33.9          110.9         34.1          33.9          0.0
   func          FF            hold          3.9           4.1           8.3           3.9           0.0
   shift         SS            setup         943.5         943.6         9034.1        943.5         0.0
   shift         FF            hold          3.9           4.1           8.3           3.9           0.0

CI (``.ci/run`` from a fresh clone with an empty ``HOME``) passed at the release commit
``7f7bf0f`` in 504 s. It runs ``signoff run --only lock,design,bench`` under the 2.1
configuration, whose bench takes the case ``ignored_count`` on the 2.1 patched RTL.

Not checked
-----------

- The 2.1 top is not signed off by the sign-off command: its goal ``cells_added`` stays open on
  the tool's count, and the mask layer check stands in for it.
- No test patterns are made in this project; the chip's patterns must be generated on the 2.1
  netlist, since capture responses change where a pattern reads ID or fires an ignored strobe
  at 255.
- The sign-off mutant draw left the changed lines alone; eight hand mutants stand for them (work
  record).
- Power and IR drop rest on the SRAM's typical-only view and are estimates.
- The open items of release 2.0 that the change does not touch stand: the rtl check of the
  partition rests 451 compare points on random cycles, the hand-off's SS and FF parasitics are
  one extraction, and the partition's scan enable nets reach 41 loads.
