ECO result_reset: a reset of one clock edge on the released top
===============================================================

Release 1.0 (commit ``743b4c0``) needs the core reset low for three ``clk`` cycles, because the
result repeaters leave reset at the edge at which the partitions' own pin registers take it
(review finding I5). We changed the released top by a functional ECO, so that a reset of one
edge of its clock is enough in both domains. The RTL of 1.0 is frozen: the change is
``eco/result_reset/rtl.patch``, which make applies to a copy, and the stage
``flow/top/result_reset.tcl`` edits the routed top that the 1.0 sign-off read. The partition is
untouched. The figures below are from the ECO database at commit ``08d072b``, whose final DEF
and GDS the clean run of the release record reproduced.

The patch
---------

- ``dpd_top``: a register ``partition_pin_reset_n``, the copy of the partitions' reset pin
  register, and the result repeaters' valid bits held in reset while ``core_reset_n``,
  ``partition_reset_n`` or the copy is low. For a reset of N edges the three are low at edges
  1 to N, 2 to N+1 and 3 to N+2 after the synchronizer, and the partitions stop sending results
  from edge 3 on, so the windows meet for every N. No existing signal is low at edge N+2 after a
  one-edge reset, so the register cannot be left out.
- ``dpd_loader``: a register ``axi_reset_late_n``, ``axi_reset_n`` one ``clk`` cycle late, gating
  the request compare. The bench found this second minimum: an AXI reset of one ``axi_clk`` edge
  clears the request toggle at the edge at which it ends, and in the next ``clk`` cycle the
  loader executed a request that nobody sent (review finding I8). Again no existing signal marks
  that cycle.
- ``dpd_merge``: its assertion starts one cycle after a reset (finding I9, simulation only).

The bench patch adds the run ``short_reset`` and the four-state check a variant with one-edge
resets (*Verification*, Release 1.1). The specification says which reset rule holds for which
release (*Fafe-DPD design plan*, Clocks and resets; *Fafe-DPD interface*, Integration). The
reference model states no reset length, so it is unchanged.

Failing on 1.0, passing on 1.1
------------------------------

The run ``short_reset`` on the 1.0 RTL, and on the 1.0 final netlist with the partitions as RTL,
at the first one-edge core reset:

.. code-block:: none

   cycle 10448: expected valid 0 i 0 q 0, got valid 1 i 2619 q -4772
   cycle 10449: expected valid 0 i 0 q 0, got valid 1 i 410 q -1334
   BENCH FAIL

and on the patched RTL with the loader left as in 1.0, at the second cut load:

.. code-block:: none

   cycle 11496: read of 04: 00000003 response 0, expected 00000000 response 0 under mask ffffffff

On the patched RTL and in the sign-off command's gate-level runs of the ECO netlist (three
random starts and all ones) the run passes:

.. code-block:: none

   cycle 10622: core reset at edge 10621 not seen by the AXI side
   cycle 10704: reset released at edge 10622, ARM handshake +2, strobe +8, first loaded sample +10, dout_valid +40
   cycle 11500: AXI reset at edge 11446 cut a load after 1 words and 4 staged
   BENCH PASS

The four-state check with one-edge resets reads ``dout_valid x`` at cycles 5 and 6 on the 1.0
RTL and passes on the patched RTL.

The ECO stage
-------------

The stage starts only if ``build/dpd_top/final.def`` has the hash recorded with 1.0
(``eco/result_reset/start.sha256``). That is the hash of the 1.0 top's final DEF, which a clean
rebuild of the 1.0 design inputs reproduced byte for byte before the ECO was written. It finds the logic by query: the core and AXI reset trees
from their synchronizers, the eight AND gates that feed the repeaters' valid bits (the input on
the core reset tree is the one that moves), the inverter from ``partition_reset_n`` to the
partitions, the compare gate of the request toggle and its polarity, and the scan successor of
each register that a new one follows. It adds five cells:

.. list-table::
   :header-rows: 1

   * - cell
     - why
     - placed
   * - ``partition_pin_reset_n$_DFF_P_`` (SDFHx1)
     - the copy register, scanned behind ``partition_reset_n``
     - (320.5, 111.8) um, 25.6 um from its target
   * - ``eco_result_reset`` (NOR3x2)
     - ``result_reset_n`` from the three resets, taken inverted
     - (290.7, 105.8) um
   * - ``eco_result_reset_buffer`` (BUFx6f)
     - drives the three repeater gates 80 to 167 um west; the NOR3 alone gave them 386 ps of slew
       at SS, over the 320 ps limit
     - (289.9, 106.7) um
   * - ``u_loader.axi_reset_late_n$_DFF_P_`` (SDFHx1)
     - the late AXI reset, scanned behind ``request_seen``
     - (46.3, 53.7) um
   * - ``eco_request_gate`` (OR2x2)
     - the compare output (the request, inverted) ORed with the late reset's QN, feeding the
       compare's three loads
     - (46.9, 54.8) um

Each new cell takes a run of filler cells, and only those fillers are removed. M2 runs over
almost every fill site of the middle channel (108 of 1,666 sites of the row beside
``partition_reset_n`` have no M2 wire), so a site counts as free only where no M1 or M2 wire
comes within 40 nm of the cell's pin and obstruction shapes. The first trial placed the copy
register 4 um from its target over two nets' wires, which then had to be rerouted; the stage now
takes the nearest free site, which for that register is 25.6 um away. No cell of the start
database is moved.

Eighteen nets are routed: the five new ones and the thirteen whose pins change (for each new
register its clock leaf, scan enable, scan chain net and D net; the inverted core reset that
the NOR3 takes; the three core reset nets that lose a repeater gate; the compare output that
loses its loads to the OR2). The router moves wires that stand in the way, so the first trial
changed 46 nets. Holding every other wire near the changed nets as a special wire of the same
shapes kept the router off them, but the route then restarted on more tracks and came back with
78 held nets' own wires moved. The stage now writes the routed DEF, puts the start wiring back
on every net that the ECO did not change (``scripts/def_splice.py``), and a second session counts
the violations of the spliced layout (none) before the fill and the final database.

The first full sign-off of the ECO failed one check: clock slew at TT of 60.18 ps at
``u_bank_ctrl.ignored_count[6]`` (limit 60 ps), 4 of 2,056 clock pins over. The stage had rerouted
the whole clock leaf that the new loader register joins, and the new route of that leaf was
slower. Nets that only gain pins now keep their wires, and the router adds the branch; the
worst clock slew is again 56.15 ps, as in 1.0.

.. list-table::
   :header-rows: 1

   * - step
     - wall time (8 threads)
   * - edit, placement, global and detailed route of the 18 nets
     - 5.7 s of detailed route, 46 s for the session
   * - splice and check of the spliced layout
     - 4 s and 6 s
   * - GDS merge
     - 9 s

.. image:: pictures/eco_result.png

.. image:: pictures/eco_loader.png

The ECO's cells in red and their nets in yellow: the middle channel around ``partition_reset_n``
(48 x 20 um), and the input pocket around ``request_seen`` (18 x 12 um).

Sign-off of the ECO
-------------------

``signoff/dpd_top_result_reset.toml`` includes the 1.0 top's locked limits and bump list, reads
the patched copy, and has a ``[frozen]`` table against the 1.0 DEF that keeps ports, pins, pin
order, outline, placement and clock tree. The two new registers are new sinks of two clock
leaves, which the clock tree item would count; they are listed under ``except`` with that reason,
and no tree cell changed. The goals of no cell moved or removed were set before the first trial.
Those of at most 5 cells added and 18 nets rerouted were set from the derivation above once the
patch had its second register and the buffer, before any sign-off run of the ECO.

No timing repair was needed. In the flow's extraction every path through the new cells met at
both corners: setup through the NOR3 by 72.6 ps at SS, hold into the new registers by 22.6 ps
and out of them by 18.6 ps at FF.

.. code-block:: none

   PASS  frozen       7 of 7 items passed
           note: clock_tree: frozen.except allows 2 changes
   figures: cells_added=5 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=18

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 top
     - ECO top
   * - setup at SS, hold at FF (sign-off)
     - +117.5 ps, +3.5 ps
     - +83.1 ps, +3.8 ps
   * - flat timing, setup at SS, hold at FF
     - +35.9 ps, +3.5 ps
     - +35.9 ps, +3.8 ps
   * - crossing skew, SS and FF (limit 30 ps)
     - 21.2 ps, 23.2 ps
     - 21.2 ps, 23.4 ps
   * - worst clock slew at TT (limit 60 ps)
     - 56.15 ps
     - 56.15 ps
   * - cells after layout, flops, SLVT share, banned
     - 12,909, 2,054, 10.7%, 0
     - 12,914, 2,056, 10.7%, 0
   * - static IR drop, VDD and VSS (estimates)
     - 1.769%, 1.905%
     - 1.769%, 1.905%
   * - scan chains 25 and 26
     - 568 and 568 flops
     - 569 and 569 flops

The worst setup path at the top now runs from the core reset synchronizer through the NOR3 and
its buffer to ``result_repeat_valid[0]``, 167 um west of the gate. The equivalence job proves
the ECO netlist equal to the patched RTL, with the partitions compared at their pins
(``make equivalence-result-reset``, 4 s).

What was not checked
--------------------

- The new cells' scan chain positions were shifted through in simulation only, as for 1.0.
- The ECO is judged against the 1.0 DEF that this machine rebuilt. The recorded hash ties it to
  the release, but no 1.0 database from elsewhere was compared.
- The frozen check allows the two added clock sinks by name; the tree's other cells were
  compared.
