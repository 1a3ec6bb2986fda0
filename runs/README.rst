Runs
====

RTL freeze is declared at commit ``cf2a2c3``. From then on an RTL change needs a reason from a
sign-off report, a review finding or a failing test, and goes into the record of the run that
shows it.

One row for each run that decided something. Slacks are at SS (setup) and FF (hold) in mode
``func`` unless a record says otherwise; placement-stage figures use placement parasitics and an
ideal clock. Area is standard-cell area without the SRAMs. Records are in this folder, one file
a run, named by date and subject.

.. list-table::
   :header-rows: 1

   * - record
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells / area (um^2)
   * - `2026-12-21-partition-trial <2026-12-21-partition-trial.rst>`_
     - partition
     - global and detailed placement
     - +24.6
     - 0
     - +21 (ideal clock)
     - not routed
     - not routed
     - 10,824 / 1,513 (synthesis)
   * - `2026-12-21-partition-signoff <2026-12-21-partition-signoff.rst>`_
     - partition
     - GDS, full sign-off: SIGNOFF PASS
     - +36.3
     - 0
     - +8.9
     - 0
     - 0
     - 12,260 / 1,795 (final)
   * - `2026-12-21-top-signoff <2026-12-21-top-signoff.rst>`_
     - top
     - placement on early partition views
     - +33.1 (clk), +429.2 (axi_clk)
     - 0
     - not timed (ideal clock)
     - not routed
     - not routed
     - 12,631 placed / 7,541 synthesized
   * - `2026-12-21-top-signoff <2026-12-21-top-signoff.rst>`_
     - top
     - GDS, full sign-off: SIGNOFF PASS
     - +58.1
     - 0
     - +5.8
     - 0
     - 0
     - 13,066 / 1,822 (final)
   * - `2026-12-21-closure <2026-12-21-closure.rst>`_
     - both, clean ``make signoff`` at ``7126809``
     - GDS, full sign-off: SIGNOFF PASS at both
     - +58.1 (top), +36.3 (partition)
     - 0
     - +5.8 (top), +8.9 (partition)
     - 0
     - 0
     - 13,066 / 1,822 (top)

   * - `2026-12-21-closure <2026-12-21-closure.rst>`_
     - top, trials of the pocket and the mesh
     - placement and global route, back end at four and eight threads
     - -294.7 to -95 at global route; +46.4 before the ECO
     - see record
     - see record
     - 1,804 to 6,070 gcell edges over the adjusted capacity, all with free tracks
     - 0
     - see record

   * - `2026-12-21-closure <2026-12-21-closure.rst>`_
     - both, clean ``make signoff`` at ``c495a1a``
     - GDS, full sign-off: partition PASS, top FAIL (electrical, slew of one scan enable net)
     - +54.1 (top)
     - 0
     - +7.3 (top)
     - 0
     - 0
     - 13,694 / 1,832 (top)

   * - `2026-12-21-closure <2026-12-21-closure.rst>`_
     - both, clean ``make signoff`` at ``8680333``
     - GDS, full sign-off: SIGNOFF PASS at both, own checks pass
     - +54.2 (top), +36.3 (partition)
     - 0
     - +7.3 (top), +8.9 (partition)
     - 0
     - 0
     - 13,697 / 1,832 (top); 12,260 / 1,795 (partition)

   * - `2026-12-21-closure <2026-12-21-closure.rst>`_
     - both, clean ``make signoff`` at ``24a2e28``
     - GDS, full sign-off: SIGNOFF PASS at both, own checks pass; CI pass
     - +117.5 (top), +36.3 (partition)
     - 0
     - +3.5 (top), +8.9 (partition)
     - 0
     - 0
     - 12,909 / 1,823 (top); 12,260 / 1,795 (partition)

   * - `2026-12-21-release-1.0 <2026-12-21-release-1.0.rst>`_
     - both, clean ``make signoff`` at ``743b4c0`` (release 1.0)
     - GDS, full sign-off: SIGNOFF PASS at both, own checks pass; hand-off built; CI pass
     - +117.5 (top), +36.3 (partition)
     - 0
     - +3.5 (top), +8.9 (partition)
     - 0
     - 0
     - 12,909 / 1,823 (top); 12,260 / 1,795 (partition)

   * - `2026-12-21-eco-result-reset <2026-12-21-eco-result-reset.rst>`_
     - top, ECO on the routed 1.0 top, first trial: flop and NOR3 only, nets rerouted whole, no
       wire held
     - routed ECO, flow timing only: 46 nets changed where 11 were needed, NOR3 output slew
       386 ps at SS
     - +35.1 (flow)
     - 0
     - +3.5 (flow)
     - 0
     - 0
     - 2 cells added
   * - `2026-12-21-eco-result-reset <2026-12-21-eco-result-reset.rst>`_
     - top, ECO with both registers, nearby wires held, start wiring put back
     - full sign-off of the ECO top, stopped in DRC: clocks failed (TT slew 60.18 ps, 4 pins),
       all other checks that ran passed
     - +71.6 (flow)
     - 0
     - +3.5 (flow)
     - 0
     - 0
     - 5 cells added
   * - `2026-12-21-eco-result-reset <2026-12-21-eco-result-reset.rst>`_
     - top, ECO as released: nets that only gain pins keep their wires
     - GDS, full sign-off of the ECO top: every check passes but record (no row yet)
     - +83.1
     - 0
     - +3.8
     - 0
     - 0
     - 12,914 / 1,824
   * - `2026-12-21-release-1.1 <2026-12-21-release-1.1.rst>`_
     - all, clean ``make signoff`` at ``0aabca0`` (release 1.1)
     - GDS, full sign-off: SIGNOFF PASS for the partition, the 1.0 top and the ECO top, own checks
       pass; hand-off built; CI pass
     - +83.1 (ECO top), +117.5 (1.0 top), +36.3 (partition)
     - 0
     - +3.8 (ECO top), +3.5 (1.0 top), +8.9 (partition)
     - 0
     - 0
     - 12,914 / 1,824 (ECO top); 12,260 / 1,795 (partition)
   * - `2026-12-21-eco-port-skew <2026-12-21-eco-port-skew.rst>`_
     - top, 1.1 top timed with the port skew as a source latency range on ``axi_clk``
     - sign-off timing only: sdc refuses a source latency on the generated clock, hold fails at
       FF
     - +83.1
     - 0
     - -27.7 (shift, FF)
     - 0
     - 0
     - 12,914 / 1,824
   * - `2026-12-21-eco-port-skew <2026-12-21-eco-port-skew.rst>`_
     - top, 1.1 top timed with the port skew as inter-clock uncertainty
     - sign-off timing only: hold fails at FF on 204 endpoints into the loader, sdc passes
     - +83.1
     - 0
     - -16.5
     - 0
     - 0
     - 12,914 / 1,824
   * - `2026-12-21-eco-port-skew <2026-12-21-eco-port-skew.rst>`_
     - top, ECO trial: 298 buffers (12 ps credited to each, target 2 ps), nets named as their
       buffers
     - sign-off timing only: parasitics fail on 254 buffer nets, 4 hold misses at FF
     - not recorded
     - 0
     - -4.5
     - 0
     - 0
     - 298 cells added
   * - `2026-12-21-eco-port-skew <2026-12-21-eco-port-skew.rst>`_
     - top, ECO trial: 414 buffers, first buffer credited 5.5 ps, target 2 ps
     - sign-off timing only: every timing check passes
     - +82.8
     - 0
     - +1.2
     - 0
     - 0
     - 414 cells added
   * - `2026-12-21-eco-port-skew <2026-12-21-eco-port-skew.rst>`_
     - top, ECO as released: 428 buffers, target 3 ps, supply rules given again
     - GDS, full sign-off of the 1.2 top: every check passes but record (no row yet)
     - +82.8
     - 0
     - +3.0
     - 0
     - 0
     - 13,342 / 1,855
   * - `2026-12-21-release-1.2 <2026-12-21-release-1.2.rst>`_
     - all, clean ``make signoff`` at ``e426965`` (release 1.2)
     - GDS, full sign-off: SIGNOFF PASS for the partition and the 1.0, 1.1 and 1.2 tops, the
       last with 25 ps of port skew; own checks pass; hand-offs built; CI pass
     - +82.8 (1.2 top), +83.1 (1.1 top), +117.5 (1.0 top), +36.3 (partition)
     - 0
     - +3.0 (1.2 top), +3.8 (1.1 top), +3.5 (1.0 top), +8.9 (partition)
     - 0
     - 0
     - 13,342 / 1,855 (1.2 top); 12,260 / 1,795 (partition)
   * - `2026-12-21-hold-budget <2026-12-21-hold-budget.rst>`_
     - partition variant, first layout: budgets 25, 40, 5 ps
     - GDS, full sign-off: every check passes but record (no row yet); 41 hold buffers behind
       the inputs against 22 predicted
     - +35.7
     - 0
     - +8.9
     - 0
     - 0
     - 11,771 / 1,756
   * - `2026-12-21-hold-budget <2026-12-21-hold-budget.rst>`_
     - partition variant, second layout: budgets 30, 45, 65, 10 ps
     - GDS, full sign-off: every check passes but record; 26 hold buffers behind the inputs
     - +33.4
     - 0
     - +9.1
     - 0
     - 0
     - 11,757 / 1,755
   * - `2026-12-21-hold-budget <2026-12-21-hold-budget.rst>`_
     - partition variant, third layout: hold repaired after detailed routing
     - GDS, flow's own timing only: 168 hold buffers, dropped
     - +26.8 (flow, SS)
     - 0
     - +10.5 (flow, FF)
     - 0
     - 0
     - 11,850 / 1,762
   * - `2026-12-21-hold-budget <2026-12-21-hold-budget.rst>`_
     - partition variant, final layout: budgets 30, 45, 75, 0 ps; the 1.3 top with it
     - GDS, full sign-off of the partition and of the 1.3 top: SIGNOFF PASS; 9 hold buffers
       behind the inputs
     - +32.6 (partition), +82.8 (top)
     - 0
     - +9.2 (partition), +3.0 (top)
     - 0
     - 0
     - 11,741 / 1,754 (partition)
   * - `2026-12-21-release-1.3 <2026-12-21-release-1.3.rst>`_
     - all, clean ``make signoff`` at ``8b13a7b`` (release 1.3)
     - GDS, full sign-off: SIGNOFF PASS for both partitions and the 1.0, 1.1, 1.2 and 1.3 tops,
       the last two with 25 ps of port skew; own checks pass; hand-offs built; CI pass
     - +82.8 (1.3 and 1.2 tops), +83.1 (1.1 top), +117.5 (1.0 top), +32.6 (1.3 partition),
       +36.3 (1.0 partition)
     - 0
     - +3.0 (1.3 and 1.2 tops), +3.8 (1.1 top), +3.5 (1.0 top), +9.2 (1.3 partition), +8.9
       (1.0 partition)
     - 0
     - 0
     - 13,342 / 1,855 (1.3 top); 11,741 / 1,754 (1.3 partition)
   * - `2026-12-22-spares <2026-12-22-spares.rst>`_
     - partition variant spares, first layout: spare flops as tree sinks
     - GDS, full sign-off: every check passes but goals (12,056 cells against 12,020) and
       record
     - +32.5
     - 0
     - +9.2
     - 0
     - 0
     - 12,056 / 1,779
   * - `2026-12-22-spares <2026-12-22-spares.rst>`_
     - partition variant spares, final layout: ``SDFHx1`` spares, flops hung after the tree
     - GDS, full sign-off: SIGNOFF PASS; 9 hold buffers behind the inputs
     - +34.1
     - 0
     - +8.3
     - 0
     - 0
     - 12,012 / 1,775
   * - `2026-12-22-spares <2026-12-22-spares.rst>`_
     - top variant spares, run g: trees and their repairs on the released constraints
     - GDS, full sign-off: hold -0.5 ps on 2 endpoints, clock slew 60.7 ps at TT on 6 pins
     - +122.2
     - 0
     - -0.5
     - 0
     - 0
     - 13,718 / 1,892
   * - `2026-12-22-spares <2026-12-22-spares.rst>`_
     - top variant spares, run n: crossing hold repaired in the ECO after the balance
     - GDS, full sign-off: SIGNOFF PASS, but the budget check failed (reset 71.4, samples 42.5
       ps at FF)
     - +110.9
     - 0
     - +4.0
     - 0
     - 0
     - 13,722 / 1,865
   * - `2026-12-22-spares <2026-12-22-spares.rst>`_
     - top variant spares, run o: partition inputs held to their budgets in the ECO
     - GDS, full sign-off: SIGNOFF PASS; every own check passes
     - +110.9
     - 0
     - +4.0
     - 0
     - 0
     - 13,728 / 1,865
   * - `2026-12-22-release-2.0 <2026-12-22-release-2.0.rst>`_
     - all, clean ``make signoff`` at ``e4f8da5`` (release 2.0)
     - GDS, full sign-off: SIGNOFF PASS for the 1.0, 1.3 and 2.0 partitions and the 1.0, 1.1,
       1.2, 1.3 and 2.0 tops, the last three with 25 ps of port skew; own checks pass;
       hand-offs built; CI pass
     - +110.9 (2.0 top), +82.8 (1.3 and 1.2 tops), +83.1 (1.1 top), +117.5 (1.0 top), +34.1
       (2.0 partition), +32.6 (1.3 partition), +36.3 (1.0 partition)
     - 0
     - +4.0 (2.0 top), +3.0 (1.3 and 1.2 tops), +3.8 (1.1 top), +3.5 (1.0 top), +8.3 (2.0
       partition), +9.2 (1.3 partition), +8.9 (1.0 partition)
     - 0
     - 0
     - 13,728 / 1,865 (2.0 top); 12,012 / 1,775 (2.0 partition)
   * - `2026-12-22-eco-count-saturate <2026-12-22-eco-count-saturate.rst>`_
     - 2.1 top: metal-only ECO on the routed 2.0 top, five spares of group 2, 11 nets rerouted
     - GDS, full sign-off: SIGNOFF FAIL on the goal cells_added (1, a count of the tool; no cell
       added) and the record (no row yet), every other check passes; own checks pass
     - +110.9
     - 0
     - +4.1
     - 0
     - 0
     - 13,728 / 1,865
   * - `2026-12-22-release-2.1 <2026-12-22-release-2.1.rst>`_
     - all, clean ``make signoff`` at ``7f7bf0f`` (release 2.1)
     - GDS, full sign-off: SIGNOFF PASS for the 1.0, 1.3 and 2.0 partitions and the 1.0, 1.1,
       1.2, 1.3 and 2.0 tops; SIGNOFF OPEN for the 2.1 top on the pending goal cells_added (a
       count of the tool), with the mask layer check standing in; own checks pass; hand-offs
       built, equal to those rebuilt at ``e4f8da5``; CI pass
     - +110.9 (2.1 top), +34.1 (2.0 partition)
     - 0
     - +4.1 (2.1 top), +8.3 (2.0 partition)
     - 0
     - 0
     - 13,728 / 1,865 (2.1 top)
   * - `2026-12-22-speed-grade-measure <2026-12-22-speed-grade-measure.rst>`_
     - 2.0 partition alone and flat in the 2.1 top, timed at 909 ps on their sign-off parasitics
     - timing only, no layout: 69 endpoints of the accumulate slot and 35 of the multiply slot
       fail, every top class meets
     - -57.1
     - -3,182.1 (partition alone, 104 endpoints)
     - +3.9 (flat, FF)
     - no new layout
     - no new layout
     - 12,012 / 1,775 (2.0 partition)
   * - `2026-12-22-speed-grade-layout <2026-12-22-speed-grade-layout.rst>`_
     - 3.0 partition (variant ``speed_grade``), twelve layouts at 909 ps in the 2.0 outline and
       pins; 3.0 top, the routed 2.1 top with it
     - GDS, full sign-off of both: every check passes but ``record`` (no row yet) and, at the
       top, ``levels`` on it; own checks pass
     - +23.2 (partition), +19.9 (top)
     - 0
     - +10.3 (partition), +4.1 (top)
     - 0
     - 0
     - 12,244 / 1,837 (partition), 13,728 / 1,865 (top)
   * - `2026-12-22-release-3.0 <2026-12-22-release-3.0.rst>`_
     - all, clean ``make signoff`` at ``76e6a73`` (release 3.0)
     - GDS, full sign-off: SIGNOFF PASS for the 3.0 partition and top at 909 ps and for every
       configuration of 2.0 and before; the 2.1 top SIGNOFF OPEN as released; own checks pass;
       hand-offs built, those of 2.1 to 1.0 equal to the ones rebuilt at ``7f7bf0f``; CI pass
     - +19.9 (3.0 top), +23.2 (3.0 partition)
     - 0
     - +4.1 (3.0 top), +10.3 (3.0 partition)
     - 0
     - 0
     - 13,728 / 1,865 (3.0 top), 12,244 / 1,837 (3.0 partition)
   * - `2026-12-22-sets32-layout <2026-12-22-sets32-layout.rst>`_
     - partition (4.0)
     - placement, floorplans A and C
     - +9.1 (A), +8.3 (C)
     - 0
     - not timed (ideal clock)
     - not routed
     - not routed
     - 10,742 / 1,505.5 (synthesis)
   * - `2026-12-22-sets32-layout <2026-12-22-sets32-layout.rst>`_
     - partition (4.0)
     - GDS, full sign-off: SIGNOFF PASS
     - +35.2
     - 0
     - +8.4
     - 0
     - 0
     - 12,163 / 1,785.1 (final)
   * - `2026-12-22-sets32-layout <2026-12-22-sets32-layout.rst>`_
     - top (4.0)
     - GDS, full sign-off: SIGNOFF PASS
     - +66.6 (clk)
     - 0
     - +6.4
     - 0
     - 0
     - 14,474 / 1,874.7 (final)
   * - `2026-12-23-release-4.0 <2026-12-23-release-4.0.rst>`_
     - all, clean ``make signoff`` at ``1028d89`` (release 4.0)
     - GDS, full sign-off: SIGNOFF PASS for the 4.0 partition and top and for every
       configuration of 3.0 and before; the 2.1 top SIGNOFF OPEN as released; own checks pass;
       hand-offs built, those of 3.0 to 1.0 equal to the ones rebuilt at ``76e6a73``; CI pass
     - +66.6 (4.0 top), +35.2 (4.0 partition)
     - 0
     - +6.4 (4.0 top), +8.4 (4.0 partition)
     - 0
     - 0
     - 14,474 / 1,874.7 (4.0 top), 12,163 / 1,785.1 (4.0 partition)
   * - `2026-12-23-power-measure <2026-12-23-power-measure.rst>`_
     - released 2.0 and 3.0 partitions, 4.0 partition, 2.0, 2.1, 3.0 and 4.0 tops
     - power and drop over the traffic and load windows of the workload on the released
       databases; every drop within its share, the 3.0 top at 2.452% (VSS) at traffic
     -
     -
     -
     -
     -
     - as released
   * - `2026-12-23-low-power-layout <2026-12-23-low-power-layout.rst>`_
     - partition of release 2.2 (``low_power``) and the routed 2.1 top with it
     - GDS, sign-off runs: SIGNOFF PASS for both; own checks pass; 17.892 and 150.608 mW at
       traffic
     - +29.8 (partition), +91.7 (top), +29.2 (flat)
     - 0
     - +8.5 (partition), +4.1 (top), +3.9 (flat)
     - 0
     - 0
     - 12,205 / 1,796.4 (partition)
   * - `2026-12-23-clean-run-2.2 <2026-12-23-clean-run-2.2.rst>`_
     - all, clean ``make signoff`` at ``58f6e47``, stopped after six sign-off runs; hand-offs of
       1.0 to 4.0 at ``1028d89``
     - every layout rebuilt equal to its release by DEF hash; six sign-off runs SIGNOFF PASS as
       released; hand-off hashes listed in ``runs/handoff.sha256``; 2.2 not released
     -
     -
     -
     -
     -
     - as released
   * - `2026-12-24-eco-axi-reset <2026-12-24-eco-axi-reset.rst>`_
     - top (2.3, 4.1)
     - metal-only ECO from four spares on the routed 2.1 and 4.0 tops; 2.3 sign-off run
     - +92.8 (2.3, sign-off)
     - 0
     - +4.4 (2.3, sign-off)
     - 0
     - 0
     - 13,728 (no cell added, 12 nets rerouted)
   * - `2026-12-24-release-2.2 <2026-12-24-release-2.2.rst>`_
     - both, every release
     - clean ``make signoff`` at ``db7e63a``: every configuration as released, both 2.2
       configurations SIGNOFF PASS; hand-offs of 1.0 to 4.0 and 2.2 by hash
     - +91.7 (2.2 top)
     - 0
     - +4.1 (2.2 top)
     - 0
     - 0
     - as released
   * - `2026-12-24-release-2.3 <2026-12-24-release-2.3.rst>`_
     - both, every release
     - clean ``make signoff`` at ``9a25752``: every configuration as released, the 2.3, 3.1 and
       4.1 tops SIGNOFF PASS; hand-offs of 1.0 to 4.1 by hash
     - +92.8 (2.3), +19.8 (3.1, 909 ps), +66.6 (4.1)
     - 0
     - +4.4 (2.3, 3.1), +6.5 (4.1)
     - 0
     - 0
     - as released; 13,728 (2.3, 3.1), 14,474 (4.1)
