ECO count_saturate: a saturating ignored-strobe count, made in metal from spare cells
=====================================================================================

STATUS[15:8] counts the frame strobes that come while no bank is armed, modulo 256 up to release
2.0. A host that reads STATUS less often than every 256 frames could read a small count after a
burst of ignored strobes. From release 2.1 the count stops at 255, which reads as "255 or more",
and the ID's low byte gives the block revision, 0x02 (ID 0x4450_4402). The change came after the
2.0 base layers were fixed, so it is made in metal and vias alone, from the spare cells that
release 2.0 placed. It is the first use of those spares. The figures below are from the
development runs at commit ``b2e2240``; the release record gives those of the clean run.

The patch
---------

``eco/count_saturate/rtl.patch`` is applied after the three 1.1 patches, since the 2.0 top is a
layout of the 1.1 RTL. In ``dpd_bank_ctrl`` the increment of the count waits for
``ignored_full`` (all eight bits set), and the clear keeps its priority, so a clear with an
ignored strobe in its cycle still gives 1, also at 255. In ``dpd_axi_slave`` the ID constant
becomes 0x4450_4402. ``eco/count_saturate/tb.patch`` changes the bench's ID constant, reads the
2.1 bus actions of the released cases from ``tests/cases/revision2/`` (each case reads ID, and
``swaps`` reads the count after 258 ignored strobes) and adds the run ``ignored_count``. The
model takes the rule of each release as an option, and the released cases regenerate unchanged
(``make check-cases``).

The case ``ignored_count`` (3,618 cycles, 820 ignored strobes, 83 bus actions) reads the count
at 200, then at 255 after 260 and after 305 strobes, clears it at 255 with a strobe in the
clear's own cycle (1) and one cycle before it (0), clears it alone at 255 (0), counts to 120
and takes a core reset (0, then 3 after three more strobes), and reads ID at the start and after
the reset. On the 1.1 RTL and on the 2.0 top's final netlist it fails at the first read:

.. code-block:: none

   case ignored_count: 3618 cycles, 83 AXI actions from tests/cases/ignored_count.axi.hex
   cycle 18: action 0: read of 00 gave 44504401, expected 44504402 under mask ffffffff
   BENCH FAIL

and with the ID expectation set back to 0x4450_4401 in a scratch copy, at the count:

.. code-block:: none

   cycle 1968: action 69: read of 10 gave 0001040c, expected 0001ff0c under mask ffffffff
   BENCH FAIL

It passes on the patched RTL and on the 2.1 netlist. Eight hand mutants of the changed lines
(saturation at 254, no saturation, the clear losing the strobe of its cycle at 255 and always, a
clear blocked at 255, ID 0x01 and 0x03, a core reset that leaves the count) each fail the case.
The sign-off mutant draw under the 2.1 configuration caught 30 of 30 and 19 of 20, the survivor
being ``previous_shift2`` as before; none of its mutants fell on the changed lines.

The mapping
-----------

The 2.0 netlist was read around the two changes. The count's eight registers load through one
enable, the output of an AO21 (``_13132_``, net ``_07632_``) that is
``idle AND strobe OR clear OR NOT reset_n``, where ``idle`` (``_02717_``) is no bank armed and no
swap window. Each bit's next state is an AO32, ``(enable AND reset_n AND NOT clear AND
next_i) OR (bit_i AND NOT enable)``, with ``NOT enable`` from one inverter. Bit 0's AO32
(``_13135_``) takes as ``next_0`` a second AO32, ``(clear AND strobe AND idle) OR (NOT bit_0 AND
NOT clear)``, so a clear loads the strobe, and its hold term is the same as the other bits'. So
when the enable is low every bit holds, and the change only has to drop the enable at 255
outside a clear or reset: ``idle`` at the AO21's A1 becomes ``idle AND (count below 255)``. The
OR chain of bits 0 to 6 inverted (``_07655_``), which feeds bit 7's XOR, with bit 7's QN gives
"count below 255".

Read data bits 0 and 1 load ``value`` through AO32 gates at A1 in the cycle that a read address
is taken. The index-0 decode ``_07422_`` (read address bits 7 to 2 not all zero, an OR2 of two
OR gates) enters bit 0 only at the B input of the OA21 ``_12923_``, the term of the ADDR
register, and bit 1's value (``_07436_``, a NAND2) has no index-0 term. Bit 1 gains it, and bit
0 loses it by a tie at that input.

The stage finds each of these by query from the named registers and ports and checks its cell
type and sources, and takes for each gate the nearest unused spare of its kind. All five come
from group 2, beside the AXI slave in the input pocket.

.. list-table::
   :header-rows: 1
   :widths: 22 18 24 26 10

   * - gate of the change
     - spare (group 2)
     - pins joined (cut from)
     - output net and loads (cut from)
     - reach
   * - ``room_n = NOT((_07655_ OR bit7_n) AND idle)``
     - ``spare_2_oai21_0`` OAI21x1
     - A1 ``_07655_``, A2 ``_01698_`` (bit 7 QN), B ``_02717_`` (all from ``spare_2_low``)
     - ``eco_count_room_n`` to the inverter
     - 14.6 um
   * - ``room = idle AND count below 255``
     - ``spare_2_inv_0`` INVx2
     - A ``eco_count_room_n`` (``spare_2_low``)
     - ``eco_count_room`` to ``_13132_/A1`` (``_02717_``)
     - 13.1 um
   * - ``NOT value_1``
     - ``spare_2_inv_1`` INVx2
     - A ``_07436_`` (``spare_2_low``)
     - ``eco_read_value1_n`` to the NAND2
     - 4.0 um
   * - ``value_1 OR index 0``
     - ``spare_2_nand2_0`` NAND2x1
     - A ``eco_read_value1_n``, B ``_07422_`` (both ``spare_2_low``)
     - ``eco_read_value1`` to ``_12937_/A1``, the load gate of read data bit 1 (``_07436_``)
     - 8.2 um
   * - constant 1 in place of ``NOT index 0``
     - ``spare_2_tiehi`` TIEHIx1
     - none
     - ``eco_id_bit0_high`` to ``_12923_/B`` (``_07422_``)
     - 7.2 um

The reach is from the spare to the farthest cell that it joins (limit 55 um at the top). No
repair was needed, so no spare buffer is used. Eleven nets are rerouted: the four new signal
nets and the tie's net, the five nets that gain or lose a pin (``_07655_``, ``_01698_``,
``_02717_``, ``_07436_``, ``_07422_``) and ``spare_2_low``, which loses seven spare inputs. The
goal of at most 11 in the configuration was set from this count before its first sign-off run.

The ECO stage
-------------

``flow/top/count_saturate.tcl`` starts only from the routed 2.0 top, whose DEF hash stands in
``eco/count_saturate/start.sha256``. It lifts ``dont_touch`` from the five spares and the tie net
for the edit alone, cuts and joins the pins with database commands inside an incremental global
route, destroys the wires of every net whose pins changed, and routes them globally and in
detail. Every other wire within 15 um of a changed net's cells (3,151 nets) is held as a special
wire during the route, as in release 1.1, and ``scripts/def_splice.py`` then puts the start
wiring back on every net but the eleven, which it found unchanged. No cell is inserted, moved,
resized or refilled. The detailed route left one violation after its first pass and none after
the second; the spliced layout has none. On eight threads the edit and route took 5 s, the
splice 3 s, the finish session with its extraction and timing 5 s and the GDS merge 6 s.

.. code-block:: none

   eco spare spare_2_oai21_0 OAI21x1_ASAP7_75t_L reach 14.6 um
   eco nets_changed 11: _01698_ _02717_ _07422_ _07436_ _07655_ eco_count_room eco_count_room_n
     eco_id_bit0_high eco_read_value1 eco_read_value1_n spare_2_low
   eco drc_violations 0
   def_splice: 11 nets keep their new wiring, 0 others got the start wiring back
   eco drc_after_splice 0

The equivalence job of the 1.1 ECO proves the ECO netlist equal to a synthesis of the patched
RTL, with the partitions compared at their pins (``make equivalence-count-saturate``, 3 s).

.. image:: pictures/eco_top.png

.. image:: pictures/eco_spares.png

The routed 2.1 top with the spares in use (red) and the rerouted nets (yellow) in the input
pocket at the southwest corner, and a close-up of 24 x 20 um around group 2, where
``spare_2_low`` also runs to the group's other spares. Other routing is hidden.

Timing through the change
-------------------------

Worst slack through the outputs of the touched gates and the spares, in mission mode with the
port skew, on the sign-off netlists and parasitics (``make eco-paths-count-saturate``), in ps:

.. list-table::
   :header-rows: 1

   * - output
     - setup at SS, 2.0
     - setup at SS, 2.1
     - hold at FF, 2.0
     - hold at FF, 2.1
   * - count enable ``_13132_/Y`` (from ``frame_swap``)
     - 167.9
     - 168.0
     - 53.9
     - 54.0
   * - load gate of read data bit 1 ``_12937_/Y``
     - 388.1
     - 347.4
     - 24.0
     - 37.3
   * - ADDR term of read data bit 0 ``_12923_/Y``
     - 439.6
     - 439.6
     - 78.2
     - 78.6
   * - ``spare_2_oai21_0`` and ``spare_2_inv_0``
     - unused
     - 451.4
     - unused
     - 87.2
   * - ``spare_2_inv_1`` and ``spare_2_nand2_0``
     - unused
     - 347.4
     - unused
     - 37.3

The read of bit 1 gains the inverter and the NAND2 (31.7 ps at SS) behind the read mux, from
``s_axi_araddr[2]``, and it is now the worst ``axi_clk`` setup path of the flat check (347.4 ps
against 367.7 ps in 2.0). The count enable's worst path still comes from ``frame_swap``, whose
pin the change leaves alone. Nothing else moved: the worst setup and hold of both clocks, the
crossing skew and the crossing slack at fixed skews are those of 2.0.

.. list-table::
   :header-rows: 1

   * - figure
     - 2.0 top
     - 2.1 top
   * - setup at SS, hold at FF (sign-off)
     - +110.9 ps, +4.0 ps
     - +110.9 ps, +4.1 ps
   * - flat timing, setup at SS, hold at FF, with the port skew
     - +33.9 ps, +3.9 ps
     - +33.9 ps, +3.9 ps
   * - crossing skew, SS and FF (limit 30 ps)
     - 24.4 ps, 22.4 ps
     - 24.4 ps, 22.4 ps
   * - placed cells, SLVT share, banned
     - 13,728, 9.2%, 0
     - 13,728, 9.2%, 0
   * - power on the workload (estimate)
     - 143.02 mW
     - 143.02 mW
   * - static IR drop, VDD and VSS (estimates)
     - 1.762%, 1.897%
     - 1.762%, 1.897%

Crossing slack with ``axi_clk`` 25 ps early, on time and 25 ps late at its port (``make
port-skew-figures-count-saturate``), which release 2.0 did not measure; the 2.0 top gives the same
figures within 0.1 ps:

.. list-table::
   :header-rows: 1

   * - corner
     - least crossing slack, 25 ps early
     - on time
     - 25 ps late
     - largest skew, late and early
   * - SS
     - 77.7 ps
     - 75.9 ps
     - 50.9 ps
     - 75.9 ps, 102.7 ps
   * - TT
     - 33.0 ps
     - 54.1 ps
     - 29.1 ps
     - 54.1 ps, 58.0 ps
   * - FF
     - 3.9 ps
     - 28.9 ps
     - 15.9 ps
     - 40.9 ps, 28.9 ps

At FF an ``axi_clk`` 25 ps early leaves 3.9 ps of hold from ``axi_clk`` into ``clk``; the block
takes up to 28.9 ps early and 40.9 ps late there.

Spares left and mask layers
---------------------------

The spare check now takes the spares in use from the ECO (``build/eco/count_saturate/
spares_used.txt``): each must drive a load and have no input left on its tie net, and the
counts and reach are those of the spares left. It fails on the 2.0 top with the same list,
where those spares drive nothing.

.. code-block:: none

   spare_check PASS in_use: 5 spares in use from build/eco/count_saturate/spares_used.txt
   spare_check PASS logic_reach: 44.75 um (limit 55), worst load_slew1578 to group 1
   spare_check dpd_top: 172 spares left in 12 groups, 9 flops, logic reach 44.75 um,
     flop reach clk 37.91 um, axi_clk 19.28 um

Group 2 keeps 8 logic spares of 12 (an AOI21, an AOI22, two buffers, a NAND2, two NOR2 and the
XOR2), its TIELO and its two flops.

``scripts/mask_layers.py`` compares the streamed 2.0 and 2.1 tops cell by cell and layer by
layer, and fails on any base layer (the 36 layers of the kit's layer map below M1, V0 and the
boundary, text and die area included) or on a placed cell that differs. Eight layers differ,
all in the top cell, and no cell was placed, removed or moved. M1 differs only in the pads of
19 added and 16 removed V1 vias, which lie inside existing pins, so its flat shapes are equal.

.. code-block:: none

   mask_layers differs 20/0 M2 drawing [metal] in dpd_top: xor 46 shapes 0.2288 um2, ...
   mask_layers PASS 8 of 44 layers differ under dpd_top, metal: 20/0 M2 drawing, 21/0 V1 drawing,
     25/0 V2 drawing, 30/0 M3 drawing, 35/0 V3 drawing, 40/0 M4 drawing, 45/0 V4 drawing,
     50/0 M5 drawing, no base layer differs

The check fails on the 1.3 top against the 2.0 top, whose base layers differ
(``make check-mask-layers-checks``).

Sign-off of the ECO
-------------------

``signoff/dpd_top_count_saturate.toml`` includes the locked top limits and bump list, reads the
patched copy and the 2.0 partition's views, times both modes with the port skew, and holds
ports, pins, pin order, outline, placement, clock tree and base layers against the 2.0 top's
final DEF. Its goals were written before its first sign-off run: no cell added, removed, moved
or resized, at most 11 nets rerouted, 13,728 placed cells and 143.1 mW.

The frozen check passes all seven kept items, base layers included, and reports
``nets_rerouted=11``, ``cells_removed=0``, ``cells_moved=0`` and ``cells_resized=0``, but
``cells_added=1``. No cell was added: the start and final databases list the same 596,268
instances with the same masters and places, and the check's own base-layer item passes. The
only instance whose netlist line changed from no pin to a pin is ``spare_2_tiehi``, which in
2.0 drives no net (``TIEHIx1_ASAP7_75t_R spare_2_tiehi ();``). The figure counts an instance
without connections as absent: the 2.0 sign-off, started from the 1.0 top, gave
``cells_added=1872`` where the 2.0 top has 1,884 instances that the 1.0 top lacks, fillers and
taps aside, and the difference is its twelve unconnected ``TIEHIx1`` cells. The goal stays at 0, the item is
pending with a reason that starts with 'tool:', and the mask layer check (no placed cell added,
removed or moved, no base layer changed) stands in for it. The design keeps the tie: it is the
cell that the spare plan provides for a constant, and a logic spare used as a tie would only
hide the count.

What was not checked
--------------------

- No test patterns are made in this project. Capture responses change where a pattern fires an
  ignored strobe at 255 or reads ID, so the chip's patterns must be generated on the 2.1
  netlist. Scan shift passes through all 28 chains of the 2.1 top.
- The sign-off mutant draw left the changed lines alone; the hand mutants above stand for them.
- The model's handling of a clear and an ignored strobe in the same cycle changed with this
  release (the strobe now wins, as in the RTL). The released cases never had that overlap, so
  they regenerate unchanged, but the model disagreed with the RTL there before.
