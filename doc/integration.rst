Integration notes
=================

Fafe-DPD reaches the chip as one hard block, ``dpd_top``, 491.292 x 211.68 um on ASAP7. It holds
eight copies of the hardened partition ``dpd_partition`` (97.74 um square, two 64x256 SRAMs
each) in two rows around a 12 um middle channel, with the input stage and weight loader in a
pocket at the southwest corner and the merge stage in a pocket at the northeast corner, below a
60 x 60 um keep-out. These notes give what the chip needs beyond the port list and register map
of the interface specification (*Fafe-DPD interface*), which stays the reference for behaviour
at the ports.

Releases 2.3, 3.1 and 4.1 are the blocks to integrate: 2.3 at 1.0 GHz, 3.1 the 1.1 GHz grade and
4.1 the 32-set derivative. Each is release 2.2, 3.0 or 4.0 with its routed top changed in metal
and vias alone, from four spare cells, so that ``BVALID`` and ``RVALID`` are low from the edge
after the first one that samples ``axi_rst_n`` low and no response from before an AXI reset is
offered after it (see Resets). No cell is added, moved or resized, the base layers, outline,
pins and partitions are those of the release that each changes, and the ID register reads as
there, so software cannot tell 2.3 from 2.2, 3.1 from 3.0 or 4.1 from 4.0. Their views are
collected by ``make handoff-2.3``, ``make handoff-3.1`` and ``make handoff-4.1`` and replace those
of 2.2, 3.0 and 4.0 without a change on the chip's side. The chip's scan patterns must be
generated on the 2.3 top netlist (with the 2.2 partition netlist), the 3.1 top netlist (with the
3.0 partition's) or the 4.1 netlists. The paragraphs below describe the releases that these
change.

Release 2.2 is the 1.0 GHz part with each weight SRAM clocked only in the cycles that access
it. It keeps the ports, pins, outline, abstract and routed top of release 2.1 and draws 22 mW
less at sustained traffic, and its power and drop are stated for the block in service, not as
an average over a run that is mostly weight load (see SRAM clock gates). Its views are collected
by ``make handoff-2.2``.

Release 3.0 is the 1.1 GHz speed grade of the block, for transmitters whose DAC interpolator
runs at 1.1 GS/s. It takes ``clk`` at 909 ps and ``axi_clk`` at 1,818 ps, half of ``clk``, with the
function, register map, latency and ports of release 2.1. Its top is the routed 2.1 top
unchanged, with the partition laid out again for the shorter period in the same outline and
pins (run record *Speed grade: 1.1 GHz*). The views of release 2.1 are collected by ``make
handoff-2.1``.

Release 2.1 is the routed top of release 2.0 changed in metal
and vias alone, from five of its spare cells: the ignored-strobe count in STATUS[15:8] stops at
255, and the ID reads 0x4450_4402 (run record *ECO count_saturate*). No cell is added, moved or
resized, the base layers are those of 2.0, and the partition is that of 2.0. Release 2.0 laid
both levels out again with groups of spare cells, so that a later logic fix can be made in metal
alone (see Spare cells below). Its partition is built from its released RTL with the input hold
budgets of release 1.3, and its top from the RTL of release 1.1 on the released floorplan, with
the released outline, pins, keep-out, channels, power grid and bumps, and with 25 ps of skew
between the clock ports in its constraints from the first timing (run record *Spare cells: both
levels laid out again*). The function of 2.0 is that of release 1.1. Release 1.3 is the routed top of release 1.2 (commit
``e426965``) with the partition built again with input hold budgets measured on that top (run
record *Partition input hold budgets*). Release 1.2 is release 1.1 (commit ``0aabca0``) with a
timing ECO on the routed top, which lets the chip deliver ``axi_clk`` up to 25 ps early or late
against ``clk`` at the ports (run record *ECO port_skew: 25 ps between the clock ports*).
Release 1.1 is release 1.0 (commit ``743b4c0``) with a functional ECO that lets a core or AXI
reset of one clock edge act (run record *ECO result_reset: a reset of one clock edge on the
released top*). The outline, pins and abstract of the six releases are the same, so their views
can be exchanged without a change on the chip's side, and release 3.0 keeps them too. The views
of release 3.0 are collected by ``make handoff``, and those of releases 2.1, 2.0, 1.3, 1.2, 1.1
and 1.0 by ``make handoff-2.1`` and the like. The figures below are of release 2.1, which are
those of release 2.0 unless they name another. Those of release 3.0 stand under Speed grade.

Software must tell the releases apart by ID[7:0]: 0x02 from release 2.1, 0x01 before. From 2.1
the ignored-strobe count holds at 255 until it is cleared, where earlier releases wrap to 0, so
255 means 255 or more strobes since the last clear or core reset. Host code that took the number
of ignored strobes as a difference modulo 256 of two reads must read the count and then clear it
(write 1 to STATUS[5]). A strobe in the cycle of the clear is kept, so the count then reads 1,
also from 255. Scan patterns made for 2.0 expect the old values where they fire an ignored
strobe at 255 or read ID, so the chip's patterns must be generated on the 2.1 netlist.

Floorplan
---------

The data flow runs from west to east. Samples enter at the west edge into the input pocket,
pass the CORDIC and tap scaling, and go as vectors to a repeater stage in the middle of the
channel, which feeds all eight partitions. Results come back through result repeaters in the
same place and meet in the merge stage in the northeast pocket, beside the ``dout`` pins. The
AXI4-Lite slave and the loader sit in the input pocket too, and the weight bus takes the same
repeaters as the vectors.

.. figure:: ../runs/pictures/top_units.png

   Placed top, from the final database. Routing is hidden.

.. list-table::
   :header-rows: 1

   * - colour
     - unit
     - instances
   * - yellow
     - input stage (taps, scaling, vector register)
     - ``u_input_stage``
   * - red
     - CORDIC
     - ``u_input_stage.u_cordic``
   * - dark green
     - weight loader
     - ``u_loader``
   * - blue
     - AXI4-Lite slave
     - ``u_axi_slave``
   * - magenta
     - bank control
     - ``u_bank_ctrl``
   * - green
     - vector, weight and result repeaters
     - ``vector_repeat_*``, ``weight_repeat_*``, ``result_repeat_*``
   * - cyan
     - merge and output registers
     - ``u_merge``
   * - purple
     - partitions P0 to P7
     - ``u_partition_0`` to ``u_partition_7``

Registers are shaded by instance name, since synthesis keeps the hierarchy in register names
only. Each anonymous cell takes the colour of the nearest register whose input it feeds, or of
the register that drives it where it feeds only ports or partition pins. The grey areas are the
placement regions of the two pockets, and the pale square at the northeast corner is the
keep-out. The pocket's cells are padded during placement, by 8 sites on each side for the
input stage and 4 for the loader, the AXI slave and the bank control, and the unnamed gates in
front of the pocket's registers are held in the pocket with them. The pocket logic therefore
spreads from the channel down the pocket to about y = 51 um, towards its pins on the west and
south edges, and the channel above the pocket carries only the buses and their repeaters.

Partitions
~~~~~~~~~~

Every partition has its pins on the south edge of its own frame. The north row is placed R0 and
the south row MX, so every pin edge faces the middle channel. The north row is shifted west by
the keep-out width, which frees the northeast corner without moving a partition out of the rows.

.. list-table::
   :header-rows: 1

   * - instance
     - row
     - orientation
     - origin x, y (um)
   * - ``u_partition_0`` to ``u_partition_3``
     - south
     - MX
     - 62.208, 171.936, 281.664, 391.392 at y = 2.16
   * - ``u_partition_4`` to ``u_partition_7``
     - north
     - R0
     - 2.16, 111.888, 221.616, 331.344 at y = 111.78

The partition pitch is 109.728 um, so the channels in a row are 11.988 um wide, and the middle
channel is 11.88 um. The positions and orientations above were read from the top's final
database of the clean run. The top's layout check, which also found no partition pin off the
channel edge, was not part of the clean run.

.. figure:: ../runs/pictures/partition_units.png

   Placed partition, from its final database, pin edge at the bottom.

.. list-table::
   :header-rows: 1

   * - colour
     - unit
   * - green, dark green
     - MAC lanes 0 to 11 and 12 to 23 (weight, product and multiplier logic)
   * - red
     - operand registers, reduce adders and accumulators
   * - yellow
     - activation buffer
   * - cyan
     - sequencer
   * - magenta
     - bank mux and 256-bit weight register
   * - purple
     - requantize (logic in front of the activation and result registers)
   * - blue
     - pin registers
   * - hatched
     - SRAM banks 0 and 1

Note that the weight input registers (blue, at the top of the spine) sit next to the weight
register and not at the pins, so the weight bus crosses the partition before its first register.
The partition's timing views include this wire, and its sign-off met timing with it.

Input hold budgets
~~~~~~~~~~~~~~~~~~

From release 1.3 the partition takes a minimum input delay per interface, counted from its mean
register clock arrival (*Fafe-DPD design plan*, Partition input hold budgets). Each is the
earliest arrival that the routed 1.2 top delivers at any instance at FF, against the capture
clock as the top's hold check takes it, less 5 ps for what moves when the partition is laid out
again, rounded down to 5 ps. The scan inputs keep 0, since their launch is the top's own
``scan_in`` port, which shares no clock path with the capture. The budgets bind the top that
drives the partitions, not the chip, except through the scan ports:

.. list-table::
   :header-rows: 1

   * - interface
     - minimum input delay
     - the 2.0 top delivers at FF
     - the 1.3 top
   * - ``wgt_*``
     - 30 ps
     - 31.1 ps
     - 38.1 ps
   * - ``smp_*``
     - 45 ps
     - 53.9 ps
     - 53.2 ps
   * - ``rst_n``
     - 75 ps
     - 86.6 ps
     - 80.7 ps
   * - ``scan_in[2:0]``, ``scan_en``
     - 0
     - 2.6 ps (scan inputs)
     - 6.5 ps (scan inputs)

Each partition's scan chains start straight at the top's ``scan_in`` ports, so the chip must keep
the top's own minimum input delay of 0 on those ports, which the hand-off SDC states. The views
of the partition carry the hold time of its own paths, not these budgets, so a top laid out anew
must hold its partition inputs to them in its own flow, as the 2.0 top's ECO does. The budget
check and flat timing on the 2.0 top both pass (run record *Release 2.0*).

Pins
----

The sample, clock, reset, AXI and frame-timer pins are placed by hand along the input pocket.
The ``dout`` and scan pins are placed by the tool on their edges. The positions below are pin
centres read from the top's final database of the clean run. All signal pins are on M4 (west and
east edges) and M5 (south edge), and the north edge carries no pin.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - edge
     - layer
     - position along the edge (um)
   * - clocks and resets
     - ``clk``, ``rst_n``, ``axi_clk``, ``axi_rst_n``
     - west
     - M4
     - y 87.9 to 93.9
   * - sample input
     - ``din_valid``, ``din_i``, ``din_q``
     - west
     - M4
     - y 31.0 to 71.1
   * - sample output
     - ``dout_valid``, ``dout_i``, ``dout_q``
     - east
     - M4
     - y 111.9 to 114.9
   * - AXI4-Lite
     - ``s_axi_*`` (98 pins)
     - south
     - M5
     - x 4.1 to 56.9
   * - frame timer
     - ``frame_swap``, ``frame_pa_state``
     - south
     - M5
     - x 57.5 to 59.1
   * - scan
     - ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - M5
     - x 62.2 to 469.7
   * - supply
     - ``VDD``, ``VSS``
     - over the die
     - M9
     - see Supply

From south to north the west edge carries ``din_valid`` at y = 31.0 um, then I and Q of each
bit side by side from bit 15 up to bit 0, and then ``axi_rst_n``, ``axi_clk``, ``rst_n`` and
``clk`` 6 to 12 um below the middle channel. Along the south edge the AXI channels follow one
another from west to east (AW, W, B, AR, R), then the frame-timer pins.

The port budgets of the plan (*Fafe-DPD design plan*, Budgets) hold at these pins. They count
from the mean clock arrival at the port registers, and external drivers and loads are taken as
BUFx4 and 10 fF.

Keep-out
--------

The keep-out covers x 431.292 to 491.292 um and y 151.68 to 211.68 um and is reserved for the
process and temperature monitor. It carries a placement blockage and routing blockages on M1 to
M7, and the final database of the clean run has no cell in it. The chip may route over it on
M8 and M9 only.

The block's own power grid crosses the keep-out on those two layers, and no other shape of the
block does. Inside it lie these stripes, all 2.0 um wide:

- M9 ``VDD`` at x = 432.16, 444.16, 456.16, 468.16 and 480.16 um. The stripe at 432.16 um
  straddles the west edge of the keep-out.
- M9 ``VSS`` at x = 438.16, 450.16, 462.16, 474.16 and 486.16 um.
- M8 ``VDD`` at y = 156.16, 168.16, 180.16, 192.16 and 204.16 um, ending at x = 481.16 um.
- M8 ``VSS`` at y = 162.16, 174.16, 186.16 and 198.16 um.

Chip wires over the keep-out must keep clear of these stripes, which the abstract shows.

Supply
------

The top has one supply and one ground. M8 and M9 carry power only. M9 stripes run north to south
over the whole die and are the supply pins, M8 stripes run east to west, and M7 straps
(0.288 um at a 5.4 um pitch) bring the supply down to the rows and the partitions. Over each
partition, M6 straps pick up the partition's M5 supply pins. On M8 and M9 each rail has 2.0 um
stripes at a 12 um pitch, and the stripes of the two rails alternate 6 um apart.

.. list-table::
   :header-rows: 1

   * - net
     - layer
     - stripes
     - stripe centres (um)
     - width, extent (um)
   * - ``VDD``
     - M9 (pins)
     - 40
     - x = 12.16 + 12k, k = 0 to 39
     - 2.0, y 2.151 to 209.529
   * - ``VSS``
     - M9 (pins)
     - 41
     - x = 6.16 + 12k, k = 0 to 40
     - 2.0, y 2.151 to 209.529
   * - ``VDD``
     - M8
     - 17
     - y = 12.16 + 12k, k = 0 to 16
     - 2.0, x 5.916 to 486.804 (to 481.16 for the five stripes over the keep-out)
   * - ``VSS``
     - M8
     - 17
     - y = 6.16 + 12k, k = 0 to 16
     - 2.0, x 3.216 to 487.16

Note that a 16 um pad centred on an M9 stripe of one rail also lies over the two neighbouring
stripes of the other rail, which run 5 to 7 um from its centre. The chip's bump must therefore
connect down to M9 on the stripe of its own rail only.

IR drop budget
~~~~~~~~~~~~~~

The static drop limit is 3% of the 0.7 V supply per rail (21 mV). A cell inside a partition sees
the top's drop at the partition pins plus the partition's own, so the budget is split between
the levels, with 0.5% (3.5 mV) inside a partition and 2.5% (17.5 mV) in the top's grid.

The top's share is judged at the bump model of the plan (*Fafe-DPD design plan*, Budgets, IR
drop). Each rail has a 48 um array of 16 um pads on its own M9 stripes, and the ``VSS`` array is
offset from the ``VDD`` array by 18 um in x and 24 um in y. The analysis feeds each pad at points
every 4 um along the M9 stripe under it, about 5 points a bump.

.. list-table::
   :header-rows: 1

   * - rail
     - bumps
     - pad centres (um)
     - feed points
   * - ``VDD``
     - 50 (10 x 5)
     - x = 24.16 + 48i, i = 0 to 9, and y = 9.84 + 48j, j = 0 to 4
     - 230
   * - ``VSS``
     - 40 (10 x 4)
     - x = 42.16 + 48i, i = 0 to 9, and y = 33.84 + 48j, j = 0 to 3
     - 200

The pads of the lowest and highest ``VDD`` rows reach past the ends of the stripes and get 4
points each. Three pads lie over the keep-out, ``VDD`` at (456.16, 153.84) and
(456.16, 201.84) um and ``VSS`` at (474.16, 177.84) um. A chip bump map with another pitch or
offset, or without bumps over the keep-out, needs the top's drop analysed again.

.. list-table::
   :header-rows: 1

   * - level
     - rail
     - limit
     - drop
     - from
   * - partition
     - ``VDD``
     - 0.5% (3.5 mV)
     - 0.396% (2.77 mV)
     - partition sign-off, fed over its M5 pins
   * - partition
     - ``VSS``
     - 0.5% (3.5 mV)
     - 0.451% (3.16 mV)
     - partition sign-off, fed over its M5 pins
   * - top
     - ``VDD``
     - 2.5% (17.5 mV)
     - 1.769% (12.4 mV)
     - top sign-off, fed at the bumps (48 um pitch)
   * - top
     - ``VSS``
     - 2.5% (17.5 mV)
     - 1.905% (13.3 mV)
     - top sign-off, fed at the bumps (48 um pitch)
   * - both
     - ``VDD``
     - 3% (21 mV)
     - 2.166% (15.2 mV)
     - sum of the two levels
   * - both
     - ``VSS``
     - 3% (21 mV)
     - 2.356% (16.5 mV)
     - sum of the two levels

In the top's analysis each partition enters as one point near its centre, and the worst drop of
both rails lies on those points, on ``VDD`` at ``u_partition_5`` (159.1, 160.7 um) and on ``VSS``
at ``u_partition_3`` (440.9, 51.0 um).

All drop figures are estimates, because the SRAM model is typical only. The power check of the
partition sign-off adds 4 mW to each SRAM on top of the 2.8 mW that its Liberty view gives, so
each SRAM counts about 6.8 mW. On the workload the partition draws 17.5 mW and the top 143.6 mW
with its eight partitions, both at TT.

.. figure:: ../runs/pictures/partition_drop_VSS.png

   Static drop on the partition's ``VSS``, worst per bin, with the worst point marked. The grey
   areas under the SRAMs hold no cell pin.

.. figure:: ../runs/pictures/top_drop_VSS.png

   Static drop on the top's ``VSS`` at the bumps, worst per bin, with the worst point marked. The
   partitions are grey, and the dot in each is its supply point.

.. figure:: ../runs/pictures/top_drop_VDD.png

   Static drop on the top's ``VDD`` at the bumps, drawn in the same way.

The drop maps are made by ``make drop-maps`` from the sign-off voltage files of the clean run.

Clocks
------

``axi_clk`` is ``clk`` divided by two, and the chip delivers both with aligned rising edges.
The paths between the two domains are timed as synchronous at one core period, with no
synchronizer and no exception, so the alignment is part of the block's timing.

Insertion delay
~~~~~~~~~~~~~~~

The figures below are from the clean run, from the clock skew check on the routed top
(*Verification*, Own checks) and, for the last row, from the partition sign-off. The means are
taken over all port registers of each clock (83 for ``clk``, 84 for ``axi_clk``), as the clocks
check of the top sign-off takes them, so they need not lie inside the ranges of the rows above.

.. list-table::
   :header-rows: 1

   * - clock
     - registers
     - SS (ps)
     - FF (ps)
   * - ``clk``
     - ``din`` port registers
     - 312.0 to 329.4
     - 212.5 to 228.4
   * - ``clk``
     - ``dout`` port registers
     - 337.3 to 343.3
     - 232.4 to 235.8
   * - ``clk``
     - mean over the top's port registers
     - 330.8
     - 226.4
   * - ``axi_clk``
     - AXI port registers
     - 328.9 to 337.9
     - 206.4 to 213.1
   * - ``axi_clk``
     - mean over the AXI port registers
     - 343.8
     - 218.7
   * - ``clk``
     - partition port registers, from the partition clock pin (mean; 1.0 to 1.2: 136.0 and
       92.2)
     - 135.3
     - 91.6

The top's clock-tree stage report, before routing, gave 188.2 to 193.7 ps at SS and 132.1 to
137.3 ps at FF from ``clk`` to the partition clock pins. Because the port budgets count from the
mean arrival, the insertion itself is removed from the port timing. What remains is the spread
of the port registers around the mean, at most 18.8 ps for ``clk`` and 14.9 ps for ``axi_clk`` at
SS (clocks check of the top sign-off).

Skew between the clock ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.2 the block is timed with up to 25 ps of skew between the ``clk`` and
``axi_clk`` ports in either direction, at every corner and in both modes. The skew is entered as
25 ps more uncertainty on the paths between the two clocks (``constraints/dpd_top.port_skew.sdc``,
read after each mode's constraints), so setup and hold of each crossing path see its worse sign,
and the 1.2 sign-off passes with it. The table gives the worst slack of the crossing paths on the
1.2 top with ``axi_clk`` a fixed 25 ps early, on time and 25 ps late at its port, with the
released 30 ps and 8 ps of uncertainty and no more, from the sign-off's netlist and parasitics
(``make port-skew-figures``):

.. list-table::
   :header-rows: 1

   * - corner
     - ``axi_clk`` at the port
     - setup, ``axi_clk`` to ``clk``
     - hold, ``axi_clk`` to ``clk``
     - setup, ``clk`` to ``axi_clk``
     - hold, ``clk`` to ``axi_clk``
   * - SS
     - 25 ps early / on time / 25 ps late
     - 355.5 / 330.5 / 305.5 ps
     - 86.4 / 111.4 / 136.4 ps
     - 463.2 / 488.2 / 513.2 ps
     - 82.3 / 57.3 / 32.3 ps
   * - TT
     - 25 ps early / on time / 25 ps late
     - 572.3 / 547.3 / 522.3 ps
     - 34.4 / 59.4 / 84.4 ps
     - 607.9 / 632.9 / 657.9 ps
     - 69.9 / 44.9 / 19.9 ps
   * - FF
     - 25 ps early / on time / 25 ps late
     - 690.9 / 665.9 / 640.9 ps
     - 3.0 / 28.0 / 53.0 ps
     - 684.8 / 709.8 / 734.8 ps
     - 61.8 / 36.8 / 11.8 ps

Every slack moves one for one with the skew. The block therefore takes ``axi_clk`` up to
28.0 ps early (hold into ``clk`` at FF) and up to 36.8 ps late (hold into ``axi_clk`` at FF) at
its port, against ``clk``, and the chip must hold the port skew within these limits at every
corner. The rule replaces the 6.6 ps of release 1.1 (6.8 ps for 1.0), which still holds for
those releases: on the 1.1 top the same measurement gives 8.4 ps early and 36.7 ps late.
On the 2.1 top the least crossing slack at FF is 3.9 ps with ``axi_clk`` 25 ps early and
15.9 ps with it 25 ps late, so the block takes up to 28.9 ps early and 40.9 ps late (SS: 102.7
and 75.9 ps, TT: 58.0 and 54.1 ps). The 2.0 top gives the same figures within 0.1 ps
(``make port-skew-figures-count-saturate``).

The skew inside the block is not part of this figure. The clock skew check still holds the
crossing register pairs within the plan's 30 ps, measured from the ports: on the 1.2 top at
most 20.4 ps at SS and 23.5 ps at FF (1.1: 21.2 ps and 23.4 ps). The ECO changed no clock tree
cell or clock wire. We did not trace the change; the rerouted signal wires beside the clock
wires would explain it.

Speed grade
~~~~~~~~~~~

Release 3.0 runs ``clk`` at 909 ps (1.1 GHz), and it needs ``axi_clk`` at half of ``clk``, so
at 550 MHz (1,818 ps), with the same aligned rising edges and the same 25 ps of port skew at
most. 1.1 GHz has no whole divider to 500 MHz, and a chip that kept ``axi_clk`` at 500 MHz
beside a 1.1 GHz ``clk`` would break every path between the two domains, since they are timed
as synchronous. The AXI port budgets stay 1.0 ns each way as seen from outside the block, now
of an 1,818 ps period, and the other port budgets keep their absolute values (``din`` 400 ps,
``dout`` 450 ps, frame 500 ps), so they take a larger share of the shorter period. The hand-off
constraints of release 3.0 give the clocks and budgets as stated here (``make
check-handoff-speed-grade``).

On the grade's top the crossing slack with ``axi_clk`` a fixed 25 ps early, on time and 25 ps
late at its port, at 1,818 ps (``make port-skew-figures-speed-grade``):

.. list-table::
   :header-rows: 1

   * - corner
     - ``axi_clk`` at the port
     - setup, ``axi_clk`` to ``clk``
     - hold, ``axi_clk`` to ``clk``
     - setup, ``clk`` to ``axi_clk``
     - hold, ``clk`` to ``axi_clk``
   * - SS
     - 25 ps early / on time / 25 ps late
     - 255.7 / 230.7 / 205.7 ps
     - 77.7 / 102.7 / 127.7 ps
     - 386.8 / 411.8 / 436.8 ps
     - 100.9 / 75.9 / 50.9 ps
   * - TT
     - 25 ps early / on time / 25 ps late
     - 475.4 / 450.4 / 425.4 ps
     - 33.0 / 58.0 / 83.0 ps
     - 530.5 / 555.5 / 580.5 ps
     - 79.1 / 54.1 / 29.1 ps
   * - FF
     - 25 ps early / on time / 25 ps late
     - 593.9 / 568.9 / 543.9 ps
     - 3.9 / 28.9 / 53.9 ps
     - 606.3 / 631.3 / 656.3 ps
     - 65.9 / 40.9 / 15.9 ps

Hold does not move with the period, so the grade takes ``axi_clk`` up to 28.9 ps early and
40.9 ps late at FF, as release 2.1 does. Setup between the domains keeps over 200 ps at SS.
The grade's partition keeps the outline, pins, abstract and input hold budgets of release 2.0,
and its mean register clock arrival stands 1.4 ps earlier at FF and 0.5 ps later at SS than
that of release 2.0, so the top delivers every partition input at or after its budget (weights
32.3 ps, samples 55.7 ps and reset 88.7 ps at FF).

Scan shift
~~~~~~~~~~

In mode ``shift`` both clocks run at 100 MHz (10 ns) and ``scan_en`` is high. Each chain is
clocked by one clock, so the two clocks need no fixed relation while shifting.

Resets
------

``rst_n`` and ``axi_rst_n`` are active low and asynchronous. Each may assert and release at any
time and in any order. Each enters a two-flop synchronizer of its own domain, which adds two edges
of that domain's clock to both assertion and release, and the partitions leave reset two core
cycles after the top. With the clocks running, a reset is taken when its port is low at one
rising edge of its domain's clock (release 1.1). Release 1.0 needs the core reset low for at
least three ``clk`` cycles and the AXI reset for at least two ``axi_clk`` cycles. The rules in
detail are in *Fafe-DPD interface*, sections Ordering rules and Integration.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - reset
     - what it does alone
     - first access allowed
   * - ``rst_n``
     - Clears the sample pipeline, the bank tag (bank 0 active), loaded, arm, the window, both
       input shifts, overrun and the ignored count. The SRAM contents and the staging and
       address registers are kept. ``dout_valid`` stays low until an armed swap. The AXI slave
       stalls, and a request that was sent but not executed is answered SLVERR.
     - A sample in the first cycle after release, which gives ``dout_valid`` low. AXI transfers
       resume one ``axi_clk`` cycle after the core side leaves reset, and a word committed then
       still reaches every partition.
   * - ``axi_rst_n``
     - Clears the AXI handshake, staging and address registers. A request handshaken before the
       first edge that samples ``axi_rst_n`` low may still be executed (a commit then writes its
       word), and the reset makes no request of its own. From releases 2.3, 3.1 and 4.1
       ``BVALID`` and ``RVALID`` are low from the edge after the first one that samples
       ``axi_rst_n`` low, and a response from before the reset is never offered after it. All
       other core state is kept, and samples flow on.
     - An AXI access whose VALID rises after the first ``axi_clk`` edge that samples
       ``axi_rst_n`` high, as AXI4 requires. Its response is the first B or R transfer after
       the reset (releases 2.3, 3.1 and 4.1).

Any release order works. After a core reset the host must load the weights and the input shift
again, arm, and wait for a strobe before ``dout_valid`` rises.

Weight loading
--------------

Weights are written over AXI4-Lite into the shadow bank of all eight partitions at once, and a
frame-timer strobe makes them active. The host sequence is:

1. Write ``ADDR`` with the first word address, ``{set, pass}``.
2. For each word, write ``STAGE0`` to ``STAGE7``. The write to ``STAGE7`` commits the word and
   its OKAY response advances the address by one.
3. Write the shadow input shift to ``CTRL``.
4. Write 1 to ``ARM``.
5. Let the frame timer raise ``frame_swap``. The armed bank becomes active, and arm clears.

A commit or shift write is refused with SLVERR while the bank is armed, while the swap window is
open (``STATUS[1]``) and while the core side is in reset. A refusal leaves the address and the
staging registers unchanged, so the host retries by repeating the ``STAGE7`` write (or the
``CTRL`` write) once ``STATUS`` shows the bank disarmed and the window closed.

.. list-table::
   :header-rows: 1

   * - strobe
     - outcome
   * - armed, outside the window
     - Swap. The window opens for 32 core cycles.
   * - not armed, outside the window
     - Ignored. The ignored count (``STATUS[15:8]``) increments and stops at 255 (mod 256 in
       releases 1.0 to 2.0).
   * - inside the window
     - Ignored. The sticky overrun bit (``STATUS[4]``) is set. An arm written in the window still
       arms the bank, and the first strobe after the window swaps.
   * - high for several cycles
     - One rising edge, one event.
   * - during a core reset, or high across its end
     - Ignored, and no rising edge is seen.

Latency
~~~~~~~

The latency is exactly 30 core cycles for every sample. A sample taken at rising ``clk`` edge n
appears on ``dout`` from edge n + 30, with ``dout_valid`` high in the cycle after that edge. It
does not change with bubbles, set changes or swaps, and the feedback receiver can align against
it directly. A swap applies to the sample taken two edges after the edge that first sees
``frame_swap`` high, so the first output computed with the new weights leaves 32 edges after
that edge. The bench checks the 30 cycles on every sample of every run, on the RTL and on the
final netlists.

Scan
----

The top has 28 chains, all shifting on the rising edge at 100 MHz. Scan patterns must be
generated from the final netlists, because some chains invert.

.. list-table::
   :header-rows: 1

   * - ports
     - chains
     - clock
     - flops per chain
     - inverting
   * - ``scan_in[3k+2:3k]``, ``scan_out[3k+2:3k]``, partition k = 0 to 7
     - 24
     - ``clk``
     - 648, 648, 649
     - the third chain of each partition
   * - ``scan_in[26:24]``, ``scan_out[26:24]``
     - 3
     - ``clk``
     - 568, 569, 569 (568 each in release 1.0)
     - chains 25 and 26 (none in release 1.0)
   * - ``scan_in[27]``, ``scan_out[27]``
     - 1
     - ``axi_clk``
     - 346
     - none

The four reset-synchronizer flops and, from release 2.0, the spare flops are not scanned. ``scan_en`` must be 0 in mission mode. The
``scan_out`` ports follow the last flop of their chain in mission mode too, and the last flop of
chain 26 is one of the ``dout`` output registers, so ``scan_out[26]`` follows a ``dout`` bit. The scan shift check shifted patterns through
all 28 chains of the final netlist in simulation.

Spare cells
-----------

From release 2.0 both levels carry groups of spare cells for metal-only changes after the base
layers are fixed (*Fafe-DPD design plan*, Spare cells). A group holds two ``INVx2``, a
``BUFx2``, a ``BUFx4``, two ``NAND2x1``, two ``NOR2x1``, an ``AOI21x1``, an ``OAI21x1``, an
``AOI22x1`` and an ``XOR2x1`` (LVT), a ``TIELOx1`` and a ``TIEHIx1``, and one ``SDFHx1`` (RVT)
for each clock whose registers lie in its area.

.. list-table::
   :header-rows: 1

   * - level
     - groups
     - spare cells
     - spare flops
     - reach to a group (limit)
     - reach to a spare flop (limit)
   * - partition
     - 16
     - 239 in each copy
     - 15, ``clk``
     - 29.3 um (32 um)
     - 13.7 um (20 um)
   * - top
     - 12 (3 in the input pocket)
     - 177
     - 6 ``clk``, 3 ``axi_clk``
     - 44.8 um (55 um)
     - ``clk`` 37.9 um, ``axi_clk`` 19.3 um (45 um)

Every spare is named ``spare_<group>_<kind>_<index>``, the ties ``spare_<group>_tielo`` and
``spare_<group>_tiehi``, and the flops ``spare_<group>_flop_<clock>``. Every logic input and the
flops' D, SI and SE pins are on the group's net ``spare_<group>_low``, which its ``TIELOx1``
drives. Outputs are open. Each spare flop's clock pin is on an ungated leaf net of its clock
tree, beside registers of that clock, and the flops are outside the scan chains.

A metal-only ECO uses a spare as follows:

- Cut the spare's inputs off the tie net and wire them to the logic to be changed, and take its
  output to the load. A constant comes from the group's ``TIEHIx1`` or the tie net. No cell is
  added, moved or removed, so the base layers stay as they are, and the ECO's sign-off
  configuration can hold them with ``keep = ["base_layers"]`` in its [frozen] table.
- A register added by the ECO takes its domain's synchronous reset like every other register:
  gate its D with the reset synchronizer's output in a NAND2 and an inverter, or inside the
  AOI21 or OAI21.
- Splice a spare flop taken into use into the nearest chain in metal, so that the block stays
  fully scanned: cut the chain between two of its flops, take the first one's QN to the spare's
  SI and the spare's QN to the second one's SI, and join its SE to the nearest scan enable net.
  The scan patterns must then be generated again from the ECO's netlist.
- Take the spare nearest the logic. At SS a x1 spare pays about 5 ps for each fF of wire, about
  9 ps for every 10 um that the fix adds, and the ``BUFx4`` about a quarter of that, so a fix
  with little slack drives its long leg with the ``BUFx4``.

A fix inside the partition is made once, in the partition's own layout, which all eight copies
share, and new partition views go with it.

Release 2.1 took five spares of group 2, beside the AXI slave: an ``OAI21x1`` and an ``INVx2``
on the count's enable, an ``INVx2`` and a ``NAND2x1`` on read data bit 1, and the ``TIEHIx1`` on
read data bit 0, each within 15 um of the logic it serves. 172 spares are left at the top, group
2 keeping eight logic spares, its ``TIELOx1`` and both flops, and the reach to the groups left is
still 44.8 um. The partition's spares are all free.

Views
-----

``make handoff`` collects the views of release 2.1 after ``make signoff``, from the databases
that the sign-off runs read, and refuses to copy a file whose hash differs from those runs. The
partition's files are those of release 2.0. ``make handoff-2.0``, ``make handoff-1.3``, ``make
handoff-1.2``, ``make handoff-1.1`` and ``make handoff-1.0`` do the same for the earlier releases
into ``build/handoff-2.0`` and the like, each equal by hash to its release's hand-off (from 2.0 on,
but for the date line of each SPEF).

.. list-table::
   :header-rows: 1

   * - folder
     - contents
   * - ``build/handoff/dpd_top/``
     - GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF at SS and FF, and one SDC for each mode
   * - ``build/handoff/dpd_partition/``
     - the same set for the partition, which the top's netlist instantiates eight times
   * - ``build/handoff/reports/``
     - each level's setup report at SS and hold report at FF in both modes, IR report, drop map
       and cell-list report, and the worst slacks of a fresh timing session of the views

The SDC of each mode stands alone: every port delay is a plain value at its reference clock
(``-max`` resolved at SS and ``-min`` at FF, the corners at which setup and hold are signed
off), with the clocks, derates, uncertainties, driving cells, loads, case analysis and each
timing exception with its reason. From release 2.0 the top's SDC carries the port skew as the
sign-off times it, as clock uncertainty between ``clk`` and ``axi_clk``, and each level's SPEF is
the sign-off's own extraction. The sign-off extracts with one set of RC rules for the slow and
the fast corner, so the SS and FF files of a level are one extraction under two names. Timed
flat from these files alone, the views of release 2.1 (as those of 2.0) give 33.9 ps of setup
slack at SS and 3.9 ps of hold slack at FF in mode ``func``, the flat check's figures to the 0.1 ps that both
report. The hand-off
fails on a gap over 1 ps. Port budgets count from the mean arrival at the port registers in the
project's constraints, which a plain number cannot follow, so the output ports read up to
30.5 ps worse at SS under the hand-off SDC (measured on release 1.2). The partition's SDC holds
the input hold budgets as plain ``-min`` values after the released ones. The Liberty views are
written from the flow's own extraction without the port skew, since the crossing paths lie
inside the block, where no view holds them. Releases 1.3 and before hand off the flow's
extraction and SDC without the port skew (release 1.3: 26.4 ps of setup slack and 6.5 ps of
hold slack flat, against the flat check's 31.4 ps and 3.0 ps).

Release 3.0 writes the Liberty views of both levels from the sign-off runs' layouts and
parasitics instead, one corner a session, the top's with the grade's mission mode and the port
skew. Timed with those views in place of the partitions, from the hand-off's top netlist, SPEF
and constraints, the 3.0 top gives 19.6 ps of setup slack at SS and 3.9 ps of hold slack at FF,
the flat check's figures (``make check-handoff-speed-grade``).

32-set derivative
-----------------

Release 4.0 is a derivative with 32 weight sets per bank, for a transmitter that adapts its PA
over more operating states than eight. It is a block of its own, with its own outline, pins,
bumps and hand-off (``make handoff-sets32``, into ``build/handoff-sets32``). Function, clocks,
resets, modes, port budgets, latency and the register map are those of release 2.1 but for the
items below (*Fafe-DPD interface*, section "32-set derivative").

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - derivative
   * - ID (0x00)
     - 0x4450_5302, which software reads to tell the derivative from the eight-set part
       (0x4450_4402)
   * - PA state
     - ``frame_pa_state[4:0]``, on the south edge of the pocket beside ``frame_swap``, taken
       with the sample and its set for that sample, with the 500 ps input budget of the frame
       control
   * - ADDR (0x08)
     - 8 bits, ``{set[4:0], pass[2:0]}``, advancing mod 256
   * - full load of one bank
     - 256 words, 12.8 us at 500 MHz with the master ready at every edge; at least 12.9 us
       between strobes for a host that reloads all sets between them
   * - top outline
     - 579.798 x 256.500 um (148,718 um^2), the keep-out at x 519.798 to 579.798, y 196.5 to
       256.5; M1 to M7 for signals, M8 and M9 for power
   * - partition
     - 120.15 um square, two ``fakeram7_256x256`` each, eight copies as in release 2.0 (south
       row MX, north row R0, pin edges facing the middle channel)
   * - pins
     - the edges of the released top: samples and clocks west, AXI, frame control and scan
       south, ``dout`` east below the keep-out
   * - bumps
     - a 48 um array for each rail on the M9 straps, VDD from (24.16, 105.84) and VSS from
       (42.16, 81.84), 72 VDD and 60 VSS pads of 16 um (``signoff/dpd_top_sets32.bumps.toml``,
       written from the final DEF by ``make bump-sources-sets32``)
   * - skew between the clock ports
     - ``axi_clk`` within 25 ps of ``clk`` either way, the skew that the derivative is timed
       with
   * - partition clock insertion
     - mean register clock arrival 92.7 ps at FF, 106.9 ps at TT and 133.8 ps at SS inside the
       partition (release 2.0: 87.7 and 127.8 ps); the top's trees are balanced to it

The derivative computes what release 2.1 computes, sample for sample, for a host that keeps the
upper PA state bits and ADDR bits 7:6 at 0 and writes ADDR before a load that follows 64
commits. A host that loads only changed sets must rewrite in the shadow bank every set of the
last two loads.

SRAM clock gates
----------------

Release 2.2 is the 1.0 GHz part with each weight SRAM clocked only in the cycles that access it
(plan, *SRAM clock gates*). Its function, register map (ID 0x4450_4402), ports, pins, outline,
abstract, clocks, port budgets, port skew, latency, power grid and bumps are those of release
2.1, and its top is the routed 2.1 top unchanged. Its views are collected by ``make
handoff-2.2`` (into ``build/handoff-2.2``) and replace those of 2.1 without a change on the
chip's side. The chip's scan patterns must be generated on the 2.2 partition netlist with the
2.1 top.

Power at sustained traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every figure of release 2.1 and before averages the whole ``workload`` run, 82% of which is the
weight load before the swap. The chip's supply and power budget must take the traffic-window
figures: the block in service, from the first valid sample in to the last sample out. The
sign-off adds a fixed 4 mW to each SRAM on top of its view's power, 8 mW in every partition's
figure, which no design change removes. All figures rest on the SRAM's typical-only view and
are estimates.

.. list-table::
   :header-rows: 1

   * - figure, mW
     - 2.0 partition, load
     - 2.2 partition, load
     - 2.0 partition, traffic
     - 2.2 partition, traffic
   * - total (``power_mw``)
     - 16.748
     - 11.373
     - 20.653
     - 17.892
   * - SRAMs, with the fixed 8 mW (``macro_power_mw``)
     - 13.638
     - 8.277
     - 13.755
     - 11.023
   * - registers (``sequential_power_mw``)
     - 2.064
     - 2.015
     - 3.190
     - 3.110
   * - logic (``combinational_power_mw``)
     - 0.177
     - 0.192
     - 2.839
     - 2.856
   * - clock tree and gates (``clock_power_mw``)
     - 0.870
     - 0.890
     - 0.869
     - 0.902
   * - leakage (``leakage_power_mw``, SRAMs included)
     - 0.282
     - 0.289
     - 0.274
     - 0.279

.. list-table::
   :header-rows: 1

   * - figure, mW
     - 2.1 top, load
     - 2.2 top, load
     - 2.1 top, traffic
     - 2.2 top, traffic
   * - total (``power_mw``)
     - 136.859
     - 93.853
     - 172.699
     - 150.608
   * - eight partitions, at their own runs
     - 133.988
     - 90.982
     - 165.224
     - 143.133
   * - the top's own cells
     - 2.871
     - 2.871
     - 7.475
     - 7.475
   * - of which clock tree
     - 1.193
     - 1.193
     - 1.188
     - 1.188

In service the 2.2 partition saves 2.761 mW and the top 22.091 mW. Of the partition's saving,
2.732 mW is the clock energy of the idle SRAM's view (1.345 pJ on each edge of ``clk``, with no
condition on ``ce_in``), and 0.029 mW is the cells' and the tree's. That part holds only for a
macro that also draws its clock energy while ``ce_in`` is low; a production macro that gates its
own clock inside would save little of it, and its supply plan should then take the 2.1 figures
less about 0.03 mW per partition. The static drop at traffic is 0.289% (VDD) and 0.284% (VSS)
in the partition and 1.811% and 1.949% at the top, within the shares of 0.5% and 2.5%.

The traffic-window figures of the released levels, for blocks already on a chip (run record
*Power at sustained traffic*):

.. list-table::
   :header-rows: 1

   * - level
     - released figure (whole run)
     - traffic window
     - drop at traffic, VDD / VSS
   * - 2.0 and 2.1 partition
     - 17.418 mW
     - 20.653 mW
     - 0.391% / 0.360%
   * - 2.0 and 2.1 top
     - 143.019 mW
     - 172.699 mW
     - 2.091% / 2.250%
   * - 3.0 partition (1.1 GHz)
     - 18.595 mW
     - 22.512 mW
     - 0.296% / 0.290%
   * - 3.0 top (1.1 GHz)
     - 152.796 mW
     - 188.314 mW
     - 2.279% / 2.452%
   * - 4.0 partition
     - 17.458 mW
     - 20.707 mW
     - 0.273% / 0.286%
   * - 4.0 top
     - 143.443 mW
     - 173.473 mW
     - 1.571% / 1.632%

Timing
~~~~~~

The 2.2 partition's mean register clock arrival is 88.4 ps at FF, 101.9 ps at TT and 127.6 ps at
SS (2.0: 87.7, 101.5, 127.8 ps), inside the window that the routed top's budgets allow. Its
SRAMs are clocked 21 to 29 ps ahead of it. Its views give the top +91.7 ps of setup at SS, on
a partition's scan output to the top's ``scan_out`` port, and +4.1 ps of hold at FF; flat across
both levels the block has +29.2 ps of setup at SS and +3.9 ps of hold at FF with the port skew.

What was checked
----------------

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - item
     - result
     - from
   * - sign-off verdict
     - SIGNOFF PASS for the 1.0, 1.3 and 2.0 partitions and the 1.0, 1.1, 1.2, 1.3 and 2.0
       tops; SIGNOFF OPEN for the 2.1 top, every check passing but the goal ``cells_added``,
       which the sign-off miscounts (a pending item of the tool; no cell was added, and the mask
       layer check shows no placed cell and no base layer changed)
     - clean sign-off run of each configuration at the 2.1 release commit
   * - setup at SS, hold at FF, mode ``func``
     - top +110.9 ps and +4.1 ps with 25 ps of port skew (2.0: +110.9 ps and +4.0 ps),
       partition +34.1 ps and +8.3 ps (1.3: +32.6 ps and +9.2 ps)
     - clean sign-off run of each configuration
   * - skew between the clock ports
     - timed at 25 ps either way, in both modes at every corner; at a fixed skew the 2.1 top
       takes ``axi_clk`` up to 28.9 ps early and 40.9 ps late at FF
     - 2.1 top sign-off; crossing slack at a fixed skew on the 2.1 sign-off's netlist
   * - partition input hold budgets
     - the 2.1 top delivers every interface at or after its budget at FF, TT and SS
     - budget check on the 2.1 top
   * - flat timing across both levels
     - setup +33.9 ps (SS), hold +3.9 ps (FF) with the port skew (2.0: the same)
     - flat timing check
   * - port register spread around the mean (SS)
     - ``clk`` 13.0 ps, ``axi_clk`` 12.8 ps (limits 50 and 100 ps)
     - top sign-off, clocks check
   * - skew at the crossing registers
     - 24.4 ps (SS), 22.4 ps (FF), limit 30 ps (2.0: the same)
     - clock skew check
   * - spare cells
     - planned mix and count at both levels, ties, open outputs, no scan pin, ungated clock
       leaves, reach within the limits, none banned
     - spare check of both 2.0 levels, and of the 172 spares that 2.1 leaves
   * - reset
     - core and AXI resets of one clock edge taken, no result from before a reset on ``dout``
     - bench ``short_reset`` on RTL and netlists, four-state check with one-edge resets
   * - latency
     - 30 cycles on every sample
     - bench, RTL and netlists
   * - static IR drop, partition
     - 0.344% ``VDD``, 0.339% ``VSS`` (limit 0.5%; 1.3: 0.395% and 0.382%)
     - partition sign-off
   * - static IR drop, top
     - 1.762% ``VDD``, 1.897% ``VSS`` (limit 2.5%)
     - top sign-off, fed at the bumps
   * - static IR drop, both levels
     - 2.106% ``VDD``, 2.236% ``VSS`` (limit 3%)
     - sum of the two sign-offs
   * - scan
     - 28 chains shift, none longer than 649 flops
     - scan shift check
   * - keep-out, pin positions, partition placement, scan chains, routing layers
     - as given above
     - layout check of the final databases of the 1.1, 1.2, 1.3, 2.0 and 2.1 tops
   * - outline and pins
     - the 2.0 partition and top keep the released outline, pins and pin order; the 2.1 top
       also the 2.0 placement, clock tree and base layers
     - sign-off ``frozen`` against the 1.0 final DEFs, and the 2.1 top against the 2.0 one
   * - DRC, LVS
     - pass at both levels and on the ECO, 2.0 and 2.1 tops
     - clean sign-off run of each configuration

Release 3.0 passed the same list at 909 ps in the clean run at commit ``76e6a73``: SIGNOFF PASS
for its partition and top (partition +23.2 ps setup and +10.3 ps hold, top +19.9 ps and +4.1 ps),
flat timing +19.6 ps and +3.9 ps, the inputs delivered at or after their budgets, crossing skew
24.4 and 22.4 ps, static drop 0.291% and 0.275% in the partition and 1.881% and 2.025% at the top
(2.172% and 2.300% together, estimates), 28 chains shifting, the spare checks of both levels,
DRC and LVS. Its outline, pins, abstract and top netlist are those of release 2.1.

Release 4.0, the 32-set derivative, passed the same list on its own outlines in the clean run at
commit ``1028d89``: SIGNOFF PASS for its partition and top (partition +35.2 ps setup and +8.4 ps
hold, top +66.6 ps and +6.4 ps), flat timing +35.0 ps and +7.4 ps with the port skew, the
inputs delivered at or after their budgets (weights 38.0 ps, samples 50.4 ps, reset 93.1 ps at
FF), crossing skew 21.5 and 19.5 ps, static drop 0.273% and 0.269% in the partition and 1.323%
and 1.373% at the top at its own bumps (1.596% and 1.642% together, estimates), 28 chains
shifting, the spare checks of both levels, DRC and LVS. At fixed port skews it takes ``axi_clk``
up to 32.4 ps early and 38.7 ps late at FF (7.4 ps of crossing hold slack at 25 ps early), more
than the 25 ps that it allows.

Release 2.2 passed the same list in the clean run at commit ``db7e63a``: SIGNOFF PASS for its
partition and top (partition +29.8 ps setup and +8.5 ps hold, top +91.7 ps and +4.1 ps), flat
timing +29.2 ps and +3.9 ps with the port skew, static drop 0.289% in the partition and 1.949% at
the top over the traffic window (estimates), every SRAM clock edge on an access in four bench
runs, 28 chains shifting, DRC and LVS. Its outline, pins, abstract and top are those of release
2.1.

Releases 2.3, 3.1 and 4.1 passed the same list in the clean run at commit ``9a25752``, with
their partitions as in 2.2, 3.0 and 4.0: SIGNOFF PASS for the three tops (2.3 +92.8 ps setup and
+4.4 ps hold, 3.1 +19.8 ps and +4.4 ps at 909 ps, 4.1 +66.6 ps and +6.5 ps), flat timing with the
port skew +29.2 ps and +4.6 ps, +19.6 ps and +4.6 ps, and +35.0 ps and +7.4 ps, the inputs
delivered at or after their budgets as in 2.2, 3.0 and 4.0, crossing skew 24.0 and 22.6 ps (2.3,
3.1) and 21.5 and 19.5 ps (4.1), static drop at the top 1.949%, 2.025% and 1.373% (estimates), 28
chains shifting, the spare checks, DRC and LVS, and no base layer changed against the released
top. At fixed port skews the 2.3 and 3.1 tops take ``axi_clk`` up to 29.6 ps early and 41.0 ps
late at FF (4.6 ps of crossing hold slack at 25 ps early), and the 4.1 top 32.4 ps and 38.7 ps.

The following were not checked:

- The layout check on the final database of the 1.0 top. CI runs it on the placed top, and
  ``make signoff`` on the final databases of the ECO tops.
- The drop with the chip's own bump map. The figures above rest on the plan's bump array.
- A port skew that changes with the corner. The sign-off timed one value, 25 ps either way, at
  every corner; the limits above come from the slack at each corner.
- The crossing slack at a fixed port skew on releases 1.3 and 2.0 (their sign-offs timed the
  25 ps skew in both modes at every corner); it was measured on the 1.2 and 2.1 tops.
- Timing, power and drop with a characterized SRAM. Every figure that involves the SRAMs rests on
  their typical-only model and is an estimate: paths through the SRAMs (timed with a 10% derate),
  power and IR drop.
- Glitch power, dynamic drop and electromigration limits.
