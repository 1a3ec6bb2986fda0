Integration notes
=================

Fafe-DPD is handed over as one hard block, ``dpd_top``, with its eight partitions inside. These
notes cover what chip integration needs beyond the port list of the interface specification.

Views
-----

``make handoff`` collects the views of the top into ``build/handoff/``:

.. list-table::
   :header-rows: 1

   * - view
     - file
     - written from
   * - layout
     - ``dpd_top.gds``
     - the final top database merged with the partitions' and the kit's cells
   * - abstract
     - ``dpd_top.lef``
     - the final top database
   * - timing
     - ``dpd_top_SS.lib``, ``dpd_top_TT.lib``, ``dpd_top_FF.lib``
     - one session a corner, from constraints without the driving cell
   * - netlist
     - ``dpd_top.v`` and ``dpd_partition.v``
     - the final databases of both levels
   * - parasitics
     - ``dpd_top_SS.spef``, ``dpd_top_FF.spef`` and the partition's
     - the sign-off extraction
   * - constraints
     - ``dpd_top.func.sdc``, ``dpd_top.shift.sdc``
     - the committed constraints

Clocks and resets
-----------------

- ``axi_clk`` must be ``clk`` divided by two, with rising edges aligned at the ports. The block
  times the paths between them as synchronous at one core period, so the chip's clock skew
  between the two ports must stay within the 30 ps of setup uncertainty.
- ``rst_n`` and ``axi_rst_n`` are asynchronous. Each is synchronized inside, in assertion and
  release, so each clock must run for two cycles for its reset to take effect.
- In mode ``shift`` both clocks run at 100 MHz and ``scan_en`` is high.

Floorplan
---------

- The die is 491.292 x 211.68 um. The 60 x 60 um northeast corner is kept free of cells and of
  routing on M1 to M7 for the process and temperature monitor.
- Sample inputs and the clocks and resets are on the west edge, sample outputs on the east
  edge, and the AXI, frame and scan ports on the south edge.
- Signals use M1 to M7. M8 and M9 carry the power mesh, with the supply pins on M9.

Power
-----

The static IR budget of 3% is shared as 0.5% inside each partition and 2.5% at the top. The
top's share assumes bumps on M9 at most 50 um apart for each rail. SRAM power is taken as
4 mW for each macro, because the kit's SRAM model has no power data.

Scan
----

28 chains: ``scan_in[3k+2:3k]`` and ``scan_out[3k+2:3k]`` serve partition k (three chains of
about 650 flops), ``scan_in[26:24]`` the top's ``clk`` flops (three chains of about 570) and
``scan_in[27]`` its ``axi_clk`` flops (about 350). Each chain is clocked by one clock, shifts on
the rising edge, and inverts at some stages, so patterns must be generated from the netlist.
The four reset-synchronizer flops are not scanned.
