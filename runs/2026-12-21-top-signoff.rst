Top placement, back end and sign-off
====================================

``dpd_top`` through placement on early partition views, then clock trees, routing, a scripted
ECO stage, fill and GDS on the partition's final views, then the full sign-off command.
Commits ``a522d5b`` (placement) and ``a9ef3a0`` (back end).

Placement
---------

.. list-table::
   :header-rows: 1

   * - placement run
     - clk WNS / TNS (ps)
     - axi_clk WNS (ps)
   * - no placement regions
     - -33.3 / -82.1
     - +428.1
   * - regions for the input pocket, the channel repeaters and the merge
     - -27.2 / -37.5
     - +148.6
   * - pins placed again after scan stitching, views closing every partition layer
     - +33.1 / 0
     - +429.2

Without regions the placer spread the input stage and the repeaters along the channel, and the
vector and result buses took two long hops. The ports added by scan stitching had landed at the
east end of the south edge until the pins were placed again after stitching.

Back end
--------

- The ``clk`` tree reaches the top's port registers with 329.4 ps of mean latency at SS (the
  sign-off's clocks check; 337.3 ps is ``axi_clk``'s) and 18.9 ps of skew at the top's own
  registers; port skew 11 ps. The first repair after
  the tree added 200 hold buffers.
- ``axi_clk`` is built to the ``clk`` insertion. The ECO stage measures the skew between the two
  at the registers of every crossing path and tries longer ``axi_clk`` chains; none improved on
  the tree as built, which leaves 18.5 ps at SS and 18.4 ps at FF (limit 30 ps).
- Routing after the tree left six setup misses at SS (-63.2 ps, TNS -177 ps), mostly long
  wires of the buses across the channel. The ECO stage resizes and buffers on the routed
  database, with 37 new cells, and reroutes only the touched nets: +38.4 ps at SS after it, no
  router violation.

Sign-off
--------

The first full run on the routed top failed two checks besides the run record:

.. code-block:: none

   FAIL  structure  2 constant outputs not listed under [[allow]]: s_axi_bresp[0], s_axi_rresp[0]
                    4 unread inputs not listed under [[allow]]: s_axi_araddr[0], s_axi_araddr[1], ...
   FAIL  electrical slew/func/SS: 6 pins over; worst u_axi_slave.write_data[31]$_DFFE_PP_/D 0.3811 ns (at most 0.32)

Bit 0 of both AXI responses is always 0, because the slave answers OKAY and SLVERR only, and
the interface ignores address bits 1:0; both are listed under ``[[allow]]`` with these reasons.
The slew misses were on long nets from the south-edge AXI pins into the pocket, and the ECO
stage now repairs slew on the routed database as well.

The second full run, with ``--record``, on the layout after the ECO stage's slew repair:

.. code-block:: none

   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  levels       1 of 1 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS dpd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - first full run
     - recorded run
   * - setup, func, SS
     - +71.2 ps
     - +58.1 ps
   * - hold, func, FF
     - +5.0 ps
     - +5.8 ps
   * - slew misses (SS)
     - 6 pins
     - 0
   * - flat timing across both levels (own script), setup SS / hold FF
     - not run
     - +35.9 ps / +5.8 ps
   * - clk to axi_clk skew at crossing registers (own script), SS / FF
     - not run
     - 15.8 ps / 20.7 ps
   * - IR drop (fed over the M9 supply pins)
     - 2.071%
     - 2.071%
   * - power on the workload, with the partitions
     - 143.7 mW
     - 143.7 mW
   * - cells / area, SLVT share, banned
     - 13,282 / 1,825 um^2
     - 13,066 / 1,822 um^2, 10.3%, 0
   * - scan chains shifted (own script)
     - not run
     - 28 of 28

Left open: the IR figure is fed over the M9 supply pins, not over bump sites at most 50 um
apart as the plan asks (listed in ``signoff/pending``). Placement piles the pocket's cells at
its north and east edges while its lower part stays empty, which is the congestion at the
pocket's mouth that makes the ECO's detailed route slow (about 700 s).

.. image:: pictures/top_route.png
