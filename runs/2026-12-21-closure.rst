Closure: the input pocket, the top's drop at the bumps, and a clean sign-off
============================================================================

Four clean ``make signoff`` runs were made, each from a fresh clone with an empty ``build/``
and an empty ``HOME``, at eight threads. The first, at commit ``7126809``, rebuilt the layouts
of the earlier records and gave SIGNOFF PASS at both levels with every own check passing. It
showed the two faults that this record is about: the ECO's detailed route at the top took
752 s, and the top's drop was judged over its M9 supply pins, not at the plan's bumps. The
second, at ``c495a1a``, carried the fixes below and failed one check at the top, which the third,
at ``8680333``, passed. CI then failed on that layout's placement with early partition views,
and the fourth run, at ``24a2e28``, carries the fix for that as well.

Input pocket
------------

The pocket (60 x 98 um) holds the input stage, the loader, the AXI slave and the bank control,
about 510 um^2 of cells in a tenth of its area. All of their outputs leave it at its NE corner,
into the middle channel, and the placer put every one of its cells within about 45 um of that
corner at the full density of 0.6, with the lower part of the pocket empty. The pins followed
the cells: the floorplan's pin placer was run again after placement and moved the ``din`` pins
to y = 97 to 100 and the AXI pins to x = 32 to 62, the corner nearest the cells.

The global route found the congestion at the corner itself. Of the 2,245 tracks of overflow
against the adjusted capacity, 1,427 lay in the pocket and its mouth, in a band at y = 96 to
102 um near x = 50 to 62 um where every net turns east. The detailed router took detours there,
and after the tree the input stage missed setup on six paths, the worst at -63.2 ps:

.. code-block:: none

   Startpoint: u_input_stage.tap_e[19]$_DFF_P_
   Endpoint: u_input_stage.vector_data[69]$_DFF_P_
      2   23.3  367.0  238.8  592.1 ^ u_input_stage.tap_e[19]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                               -63.2   slack (VIOLATED)

So the misses were in the pocket, on a 23 fF detour out of a x1 flop, not on the channel buses
that the earlier record suspected. We judged each idea at placement and global route, and the
ones that passed there through the back end:

.. list-table::
   :header-rows: 1

   * - trial
     - result
   * - density 0.35 for the whole top
     - overflow tripled (7,142 tracks), the channels filled; pocket unchanged
   * - pocket cells padded by 8 sites, pins left to the placer
     - WNS at global route -95 ps (from -295); cells still at the corner
   * - pins placed by hand along the pocket
     - cells stay at the corner; the pull of the outputs wins
   * - pins by hand, every pocket cell padded by 16 sites
     - routes in 174 s, no setup miss before the ECO, but the crossing skew reached -39.8 ps at SS
   * - pins by hand, only the input stage padded
     - the detailed route had not converged after 480 s (iteration 10); stopped
   * - pins by hand, input stage 16 sites, loader and AXI slave 8
     - routes in 169 s, but the crossing skew after the ECO was 33.0 ps at FF
   * - pins by hand, input stage 16 sites, loader and AXI slave 4, ECO balancing by size and kind
     - routes in 151 s, no setup miss before the ECO, crossing skew 28.9 ps; signed off at
       ``8680333``, but CI's placement check on early partition views failed (below)
   * - as above, and the pocket's unnamed logic joins its group; input stage 8 sites
     - routes in 30 s, +110.5 ps before the ECO, crossing skew 20.8 ps, placement check on early
       views -24.6 ps; taken

The crossing skew limit (review R12) decided the padding of the loader and the AXI slave, whose
registers form the crossing between ``clk`` and ``axi_clk``. As they spread, the local arrivals
of the two trees drift apart, and the two corners scale them differently: the ``clk`` trunk is
mostly wire and the ``axi_clk`` chain mostly cells. A chain buffer of one size moves the skew by
a fixed ratio between SS and FF (19.4 and 12.6 ps for BUFx8 SLVT, 30.8 and 16.5 ps for BUFx4
RVT), so the ECO now tries each size of the first chain buffer and each kind of added buffer in
place, undoes them, and keeps the one that brings the worst skew lowest over both corners.

CI at ``c8403d5``, the commit after the sign-off at ``8680333``, failed the top's placement check
on early partition views:

.. code-block:: none

   -123.8 Startpoint: frame_pa_state[0] (input port clocked by clk)
          Endpoint: u_input_stage.input_set[0]$_DFF_P_
   check-timing: worst_slack_clk -123.8 ps is below -50 ps

The path ran from the pin at (58, 0) um up to the pocket's mouth, east along the channel and
down the channel between P0 and P1 to an AND gate at (161, 51) um, and back to its register at
(59, 52) um. Only the named registers belonged to the pocket's group; the 4,017 cells that
synthesis leaves unnamed (the gates in front of the registers) were free, so the placer put
many of them in the channel above the pocket's mouth, where the buses must pass, and some much
further. Every unnamed cell whose loads all lie in the group now joins it. That also cleared the
mouth: the overflow of the pocket and its mouth went from 1,401 tracks to none. With the input
stage padded by 16 sites its multiplier paths then stood at -60.7 ps on early views, so its
padding was halved to 8 sites.

.. list-table::
   :header-rows: 1

   * - top, at eight threads
     - ``7126809``
     - ``8680333``
     - ``cd324f7``
   * - global route overflow (tracks over the adjusted capacity), of which pocket and mouth
     - 2,245, 1,427
     - 2,220, 1,401
     - 1,643, 0
   * - WNS at global route after placement, ideal clock
     - -294.7 ps
     - -109.1 ps
     - -42.8 ps
   * - hold buffers after the tree
     - 200
     - 33
     - 173
   * - route stage
     - 248 s
     - 151 s
     - 30 s
   * - WNS after the detailed route, before the ECO
     - -63.2 ps (6 endpoints)
     - +46.4 ps
     - +110.5 ps
   * - ECO stage
     - 752 s
     - 34 s
     - 8 s
   * - WNS after the ECO (flow's extraction)
     - +38.4 ps
     - +46.3 ps
     - +110.5 ps
   * - crossing skew after the ECO, SS and FF
     - -18.5 to 2.5, -2.1 to 18.4 ps
     - -28.9 to -2.9, -5.1 to 13.9 ps
     - -19.0 to 1.4, -1.1 to 20.8 ps

The overflow that remains has free tracks, which the detailed router uses. What changed is
where the cells stand: the pocket's cells spread from the channel down to y = 51 um at a lower
density, the channel above the mouth carries only buses and their repeaters, and the router
finishes without detours.

Top IR drop at the bumps
------------------------

The plan's bump model is now in the sign-off configuration: for each rail a 48 um array of
16 um pads on its M9 straps, VDD and VSS offset by 18 um in x and 24 um in y, each pad fed at
points every 4 um along the strap under it (50 VDD bumps with 230 points, 40 VSS bumps with 200
points). ``scripts/bump_sources.py`` writes the list from the final DEF, and ``make signoff``
stops if the committed list no longer matches the grid.

On the old mesh (M8 and M9 straps of 1.6 um at a 24 um pitch for each rail) the drop at the
bumps was over the top's share:

.. code-block:: none

   fail drop/VDD: 3.0594 % (at most 2.5), 21.4 mV at u_partition_3 (438.635, 51.03)
   fail drop/VSS: 2.632 % (at most 2.5), 18.4 mV at u_partition_3 (440.883, 51.03)

The current map shows the cause. The sign-off puts each partition's 17.5 mW in at the partition,
and it reaches the bumps along the M8 straps and then the M9 straps, up to 24 um each way. The
kit's M8 and M9 have 0.4 ohm a square, so a 1.6 um strap has 0.25 ohm/um, and the largest
currents (2 to 3 mA) flow in the M8 straps at y = 42.8 and 66.8 um beside the partitions. The
mesh was made as dense as the kit allows on those two layers: straps of 2.0 um (the LEF's
MAXWIDTH) at a 12 um pitch for each rail, so each layer carries 2.5 times the metal. The
sources stayed at the plan's pitch.

.. list-table::
   :header-rows: 1

   * - top, drop per rail
     - VDD
     - VSS
   * - old mesh, fed over the 20 and 21 M9 supply pins (earlier record)
     - 2.071%
     - 2.047%
   * - old mesh, at the bumps
     - 3.06%
     - 2.63%
   * - new mesh, at the bumps (clean runs at ``8680333`` and ``24a2e28``)
     - 1.77%
     - 1.905%

The partition's own drop stays 0.396% on VDD and 0.451% on VSS of its 0.5% share. Its hot spot
is at (38.8, 50.8) um, where the MAC logic sits densest under the spine between the two SRAMs,
at the partition's placement density of 0.65. A lower density there, or M5 straps at half the
5.4 um pitch, would move it; neither was needed.

Clean sign-off
--------------

The second clean run, at ``c495a1a``, gave SIGNOFF PASS at the partition and failed one check
at the top:

.. code-block:: none

   FAIL  electrical   11 of 13 items passed, 238 s
           fail slew/func/SS: 5 pins over; worst rebuffer3776/A 0.4144 ns (at most 0.32)
   SIGNOFF FAIL dpd_top (not signed off): 28 passed; failed: electrical

The five pins are the loads of one net of the ``scan_en`` buffer tree, driven by a BUFx2 at
x = 119 um and stretched by the detailed route to loads 150 um away (42 fF of wire). The flow's
repairs leave a net under case analysis alone, and ``scan_en`` is held at 0 in mission mode, so
only the tree's first build in placement had sized it. The ECO now frees ``scan_en`` for its
slew and capacitance repair as it already did for hold. A sign-off run of the electrical and
slack checks on the repaired layout passed, and the third clean run followed. The fourth adds
the pocket's unnamed logic to its group (above).

.. list-table::
   :header-rows: 1

   * - clean ``make signoff``
     - ``7126809``
     - ``c495a1a``
     - ``8680333``
     - ``24a2e28``
   * - wall time (both levels, eight threads)
     - 2,775 s
     - 2,189 s
     - 2,150 s
     - 1,993 s
   * - partition flow to views, sign-off
     - 40 s, 8 min
     - 40 s, 8 min
     - 40 s, 8 min
     - 40 s, 8 min
   * - top flow to GDS (route, ECO)
     - 17 min (248 s, 752 s)
     - 4 min (145 s, 12 s)
     - 4 min (151 s, 34 s)
     - 1.5 min (30 s, 9 s)
   * - top sign-off (its drc check)
     - 21 min (20 min)
     - 23 min (22 min)
     - 22 min (22 min)
     - 22 min (22 min)
   * - partition verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
   * - top verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF FAIL, electrical
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - own checks
     - pass
     - pass
     - pass
     - pass
   * - top setup at SS, hold at FF
     - +58.1 ps, +5.8 ps
     - +54.1 ps, +7.3 ps
     - +54.2 ps, +7.3 ps
     - +117.5 ps, +3.5 ps
   * - flat setup at SS, hold at FF
     - +35.9 ps, +5.8 ps
     - +35.9 ps, +7.2 ps
     - +35.9 ps, +7.2 ps
     - +35.9 ps, +3.5 ps
   * - crossing skew (own check), SS and FF
     - 15.8 ps, 20.7 ps
     - 22.4 ps, 19.7 ps
     - 22.3 ps, 20.0 ps
     - 21.2 ps, 23.2 ps
   * - top IR drop, VDD and VSS
     - 2.071%, 2.047% (pins)
     - 1.77%, 1.905% (bumps)
     - 1.77%, 1.905% (bumps)
     - 1.77%, 1.905% (bumps)
   * - top cells after layout, SLVT share
     - 13,066, 10.3%
     - 13,694, 8.9%
     - 13,697, 8.9%
     - 12,909, 10.7%

The last run's verdict lines:

.. code-block:: none

   SIGNOFF PASS dpd_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dpd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: both levels and the own checks passed
   exit 0 after 1993 s

So the design was signed off at ``8680333`` and again, with the pocket's unnamed logic held in
the pocket, at ``24a2e28``, whose figures the README and ``runs/signoff.csv`` give. CI passed at
``24a2e28`` (495 s). Each run writes its figures to ``runs/signoff.csv``
(``--record``), so the record check is not applicable in these runs; the committed file holds
the figures of the last one.

What failed or went unchecked
-----------------------------

- The SRAM view is typical only, so power and drop are estimates. The sign-off adds 4 mW to each
  SRAM on top of the 2.8 mW of its Liberty view, so each SRAM counts about 6.8 mW, more than the
  4 mW that the requirements assume.
- The global-route experiments above were made with four threads and the back-end trials of the
  last three rows with four and eight threads, which gave equal results.
- The old mesh's drop at the bumps was read from a run that shared its layout with a back-end
  trial being rewritten, on the same grid; it stands as the figure before the fix, not as a
  sign-off result.
