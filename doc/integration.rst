Integration notes
=================

Fafe-DPD reaches the chip as one hard block, ``dpd_top``, 491.292 x 211.68 um on ASAP7. It holds
eight copies of the hardened partition ``dpd_partition`` (97.74 um square, two 64x256 SRAMs
each) in two rows around a 12 um middle channel, with the input stage and weight loader in a
pocket at the southwest corner and the merge stage in a pocket at the northeast corner, below a
60 x 60 um keep-out. These notes give what the chip needs beyond the port list and register map
of the interface specification (*Fafe-DPD interface*), which stays the reference for behaviour
at the ports.

Both levels gave SIGNOFF PASS in their recorded sign-off runs (run records *Partition back end
and first sign-off runs* and *Top placement, back end and sign-off*). The block is not yet
declared signed off. The top's IR drop has not yet been analysed with the bump model below, and
the clean rebuild of both levels in one run has not been made. The views for the chip are
collected by ``make handoff``.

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
keep-out. The pocket logic sits at the north edge of its region, next to the channel, and leaves
the lower part empty.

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
channel is 11.88 um. The top's layout check confirmed these positions, the orientations and that
no partition pin lies off the channel edge.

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

Pins
----

The pin positions below are taken from the top's final database. All signal pins are on M4
(west and east edges) and M5 (south edge), and the north edge carries no pin.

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
     - y 78.8 to 96.3
   * - sample input
     - ``din_valid``, ``din_i``, ``din_q``
     - west
     - M4
     - y 96.8 to 99.9
   * - sample output
     - ``dout_valid``, ``dout_i``, ``dout_q``
     - east
     - M4
     - y 111.9 to 114.9
   * - AXI4-Lite
     - ``s_axi_*`` (98 pins)
     - south
     - M5
     - x 2.2 to 62.1
   * - frame timer
     - ``frame_swap``, ``frame_pa_state``
     - south
     - M5
     - x 21.7 to 41.5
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

The port budgets of the plan (*Fafe-DPD design plan*, Budgets) hold at these pins. They count
from the mean clock arrival at the port registers, and external drivers and loads are taken as
BUFx4 and 10 fF.

Keep-out
--------

The keep-out covers x 431.292 to 491.292 um and y 151.68 to 211.68 um and is reserved for the
process and temperature monitor. It carries a placement blockage and routing blockages on M1 to
M7, and the top's layout check found no cell in it. The chip may route over it on M8 and M9
only.

The block's own power grid crosses the keep-out on those two layers. Inside it lie the M9
stripes of ``VDD`` at x = 450.16 and 474.16 um and of ``VSS`` at x = 438.16, 462.16 and 486.16 um,
and the M8 stripes of ``VDD`` at y = 162.16 and 186.16 um and of ``VSS`` at y = 174.16 and
198.16 um, all 1.6 um wide. Chip wires over the keep-out must keep clear of these stripes, which
the abstract shows.

Supply
------

The top has one supply and one ground. M8 and M9 carry power only. M9 stripes run north to south
over the whole die and are the supply pins, M8 stripes run east to west, and M7 straps
(0.288 um at a 5.4 um pitch) bring the supply down to the rows and the partitions. Over each
partition, M6 straps pick up the partition's M5 supply pins.

.. list-table::
   :header-rows: 1

   * - net
     - pin layer
     - stripes
     - stripe centres (um)
     - width, extent (um)
   * - ``VDD``
     - M9
     - 20
     - x = 18.16 + 24k, k = 0 to 19
     - 1.6, y 2.151 to 209.529
   * - ``VSS``
     - M9
     - 21
     - x = 6.16 + 24k, k = 0 to 20
     - 1.6, y 2.151 to 209.529

The stripes of the two nets alternate 12 um apart, so a 16 um pad centred on a stripe of one
net stays 3.2 um clear of the stripes of the other.

IR drop budget
~~~~~~~~~~~~~~

The static drop limit is 3% of the 0.7 V supply per rail (21 mV). A cell inside a partition sees
the top's drop at the partition pins plus the partition's own, so the budget is split between
the levels, with 0.5% (3.5 mV) inside a partition and 2.5% (17.5 mV) in the top's grid.

The top's share assumes the chip's bumps. The analysis feeds each rail at bump sites on M9 at
most 50 um apart, and each bump enters as a set of points on the M9 stripes under a 16 um pad.
The bump array for this analysis is being configured now, so its pitch and the top's drop are
placeholders below.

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
     - **TBD** (closure run)
     - top sign-off with bumps at a pitch of **TBD** um
   * - top
     - ``VSS``
     - 2.5% (17.5 mV)
     - **TBD** (closure run)
     - top sign-off with bumps at a pitch of **TBD** um
   * - both
     - each
     - 3% (21 mV)
     - **TBD** (sum of the two levels)
     -

The recorded top sign-off, fed over the M9 supply stripes and not over bumps, gave 2.071% on
``VDD`` and 2.047% on ``VSS``. It does not stand for the top's share and will be replaced. In
that run each partition enters as one point, and the worst drop lies on those points.

All drop figures are estimates, because the SRAM model is typical only. The power check of the
partition sign-off adds 4 mW to each SRAM on top of the 2.8 mW that its Liberty view gives, so
each SRAM counts about 6.8 mW. On the workload the partition draws 17.5 mW and the top 143.7 mW
with its eight partitions, both at TT.

.. figure:: ../runs/pictures/partition_drop_VSS.png

   Static drop on the partition's ``VSS``, worst per bin, with the worst point marked. The grey
   areas under the SRAMs hold no cell pin.

The drop maps are made by ``make drop-maps`` from the sign-off voltage files. The top's map
follows from the closure run.

Clocks
------

``axi_clk`` is ``clk`` divided by two, and the chip delivers both with aligned rising edges.
The paths between the two domains are timed as synchronous at one core period, with no
synchronizer and no exception, so the alignment is part of the block's timing.

Insertion delay
~~~~~~~~~~~~~~~

The figures below are from the recorded top sign-off (clocks check), the clock skew check on the
routed top (*Verification*, Own checks) and, for the last row, the recorded partition sign-off.

.. list-table::
   :header-rows: 1

   * - clock
     - registers
     - SS (ps)
     - FF (ps)
   * - ``clk``
     - ``din`` port registers
     - 323.5 to 326.2
     - 218.3 to 221.4
   * - ``clk``
     - ``dout`` port registers
     - 336.5 to 340.5
     - 229.9 to 232.5
   * - ``clk``
     - mean over the top's port registers
     - 329.4
     - 225.3
   * - ``axi_clk``
     - AXI port registers
     - 331.9 to 340.0
     - 209.9 to 215.5
   * - ``axi_clk``
     - mean over the AXI port registers
     - 337.3
     - 217.6
   * - ``clk``
     - partition port registers, from the partition clock pin (mean)
     - 136.0
     - 92.2

The top's clock-tree stage report, before routing, gave 182.1 to 193.5 ps at SS and 127.4 to
137.7 ps at FF from ``clk`` to the partition clock pins. Because the port budgets count from the
mean arrival, the insertion itself is removed from the port timing. What remains is the spread
of the port registers around the mean, at most 11.1 ps for ``clk`` and 5.5 ps for ``axi_clk`` at
SS.

Skew between the clock ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The constraints define ``axi_clk`` at its own port as ``clk`` divided by two, with no latency
between the ports. Any skew that the chip adds between the two ports therefore moves every
crossing register pair by the same amount and is not in the block's timing. We derive the
chip's share from two figures:

- The crossing paths carry 30 ps of setup and 8 ps of hold uncertainty.
- The clock skew check holds the crossing register pairs within 30 ps. It measured at most
  15.8 ps at SS and 20.7 ps at FF (455 pairs from ``axi_clk`` to ``clk``, 37 the other way),
  which leaves 9.3 ps.

We give the chip the smaller of the two, so it must hold the rising edges of ``clk`` and
``axi_clk`` within 8 ps of each other at the ports, at both corners. A larger skew needs the
block timed again with that skew entered as latency on ``axi_clk``.

Scan shift
~~~~~~~~~~

In mode ``shift`` both clocks run at 100 MHz (10 ns) and ``scan_en`` is high. Each chain is
clocked by one clock, so the two clocks need no fixed relation while shifting.

Resets
------

``rst_n`` and ``axi_rst_n`` are active low and asynchronous. Each may assert and release at any
time and in any order. Each enters a two-flop synchronizer of its own domain, which adds two edges
of that domain's clock to both assertion and release, and the partitions leave reset two core
cycles after the top. With the clocks running, the core reset must stay low for at least three
``clk`` cycles and the AXI reset for at least two ``axi_clk`` cycles. The rules in detail are in
*Fafe-DPD interface*, sections Ordering rules and Integration.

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
     - Clears the AXI handshake, staging and address registers and executes no request. All
       core state is kept, and samples flow on.
     - An AXI access in the first cycle after release.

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
     - Ignored. The ignored count (``STATUS[15:8]``) increments, mod 256.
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
     - 568 each
     - none
   * - ``scan_in[27]``, ``scan_out[27]``
     - 1
     - ``axi_clk``
     - 346
     - none

The four reset-synchronizer flops are not scanned. ``scan_en`` must be 0 in mission mode. The
``scan_out`` ports follow the last flop of their chain in mission mode too, and ``scan_out[26]``
is driven by the ``dout_q[9]`` output register. The scan shift check shifted patterns through
all 28 chains of the final netlist in simulation.

What was checked
----------------

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - item
     - result
     - from
   * - setup at SS, hold at FF, mode ``func``
     - top +58.1 ps and +5.8 ps, partition +36.3 ps and +8.9 ps
     - recorded sign-off of each level
   * - flat timing across both levels
     - setup +35.9 ps (SS), hold +5.8 ps (FF)
     - flat timing check
   * - port register spread around the mean (SS)
     - ``clk`` 11.1 ps, ``axi_clk`` 5.5 ps (limits 50 and 100 ps)
     - recorded top sign-off, clocks check
   * - skew at the crossing registers
     - 15.8 ps (SS), 20.7 ps (FF), limit 30 ps
     - clock skew check
   * - latency
     - 30 cycles on every sample
     - bench, RTL and netlists
   * - static IR drop, partition
     - 0.396% ``VDD``, 0.451% ``VSS`` (limit 0.5%)
     - recorded partition sign-off
   * - static IR drop, top
     - **TBD** (closure run)
     - top sign-off with bumps
   * - scan
     - 28 chains shift, none longer than 649 flops
     - layout check, scan shift check
   * - keep-out, pin edges, partition placement
     - as given above
     - top's layout check
   * - DRC, LVS
     - pass at both levels
     - recorded sign-off of each level

The following were not checked:

- The top's IR drop with the bump model. The present figure is fed over the supply stripes.
- Any skew between the ``clk`` and ``axi_clk`` ports. The 8 ps above is derived from the
  constraints and the skew check, not timed.
- Timing, power and drop with a characterized SRAM. Every figure that involves the SRAMs rests on
  their typical-only model and is an estimate: paths through the SRAMs (timed with a 10% derate),
  power and IR drop.
- Glitch power, dynamic drop and electromigration limits.
- The clean rebuild of both levels and every check in one run.

Placeholders
~~~~~~~~~~~~

These figures are filled in from the closure run of the top with bumps:

- the bump pitch of each rail
- the top's drop on ``VDD`` and on ``VSS``
- the total drop of each rail, partition and top together
- the drop map of the top
