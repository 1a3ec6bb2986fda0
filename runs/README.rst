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
