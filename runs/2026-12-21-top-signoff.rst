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

- The ``clk`` tree reaches the partition pins and the top flops with 337 ps of mean latency at
  SS and 18.9 ps of skew at the top's own registers; port skew 11 ps. The first repair after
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

RESULT_TABLE

Not run here: the flat timing and clock-skew scripts on the final databases (their results are
in the README's table where run).

.. image:: pictures/top_route.png
