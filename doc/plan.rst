Fafe-DPD design plan
====================

Fafe-DPD is an eight-phase neural-network digital predistortion engine. It takes one complex
sample per core cycle from the crest-factor stage (16-bit I and Q with a valid) and returns one
predistorted sample per cycle to the DAC interpolator, so it sustains 1 GS/s at the 1.0 GHz core
clock. The network is evaluated by eight identical hardened partitions (``dpd_partition``,
instances ``u_partition_0`` to ``u_partition_7``) under one top level (``dpd_top``). Each
partition takes a new sample every eight cycles, computes it on a 24-lane INT8 MAC array from
weights held in two 64x256 SRAMs, and hands its result back to a merge stage that restores
sample order.

This document is the specification. The register map and the behaviour seen at the ports are in
the interface specification (*Fafe-DPD interface*); where the two overlap, this document defines
the arithmetic and the interface specification defines the bus protocol.

Data flow
---------

.. code-block:: none

   din --> input stage --> vector bus --> repeater --> 8 partitions --> result repeaters --> merge --> dout
            (envelope,       (phase p to                (MAC array,                          (AND-OR by
             taps, scale)     partition p)               2 SRAMs)                             res_valid)

   AXI4-Lite --> loader (staging, request handshake) --> weight bus --> repeater --> 8 partitions
   frame_swap --> bank control (arm, window, bank tag) --> tags on every vector

We use these terms below:

- *sample n* is the din value sampled at rising ``clk`` edge n (whether ``din_valid`` is high
  or not); every edge carries one slot.
- A *set* is one of eight weight sets, chosen per sample by ``frame_pa_state``.
- A *bank* is one of the two SRAMs of a partition. The *active* bank is read by new samples;
  the *shadow* bank is written by the loader.
- A *word* is one 256-bit SRAM word. Word address ``{set[2:0], pass[2:0]}``.

Number format
-------------

The network follows *Neural Transmitter with Co-Optimized Digital Front End Functions*, section
4.3.1: a real-valued fully connected network with ReLU activations and a weighted skip
connection from the input layer to the output layer, with the real part, imaginary part and
envelope of the current sample and of M delayed samples as inputs. We use M = 3, hidden layers
of 8 and 6 neurons, and a clipped ReLU (0 to 127 in INT8).

Weights are INT8 with power-of-two steps, following the quantization of section 4.3.2 of the
same document, where the step of a weight matrix is 2^(floor(log2(max|W|)) - 6). Because every
step is a power of two, every rescaling in the datapath is a rounding shift with saturation,
and the host states each shift as a field of the weight set.

All arithmetic below is on integers. ``rshift(a, s)`` is a rounding right shift:
``a`` for ``s`` = 0, otherwise ``floor((a + 2^(s-1)) / 2^s)`` computed without overflow.
``sat(a, lo, hi)`` clamps ``a`` to ``[lo, hi]``.

Input stage
-----------

Envelope
~~~~~~~~

The envelope is computed by CORDIC vectoring with 8 iterations and a constant gain
correction. All values are two's complement. For sample (I, Q):

1. ``X0 = |I| * 4`` and ``Y0 = Q * 4`` (two guard bits; ``|-32768|`` is 32768).
2. For k = 0 to 7: if ``Yk >= 0``, ``X(k+1) = Xk + (Yk >> k)`` and ``Y(k+1) = Yk - (Xk >> k)``;
   otherwise ``X(k+1) = Xk - (Yk >> k)`` and ``Y(k+1) = Yk + (Xk >> k)``. ``>>`` is an
   arithmetic shift (floor). ``X8`` is below 2^19, so 20-bit signed registers hold every step.
3. ``E = min(floor((X8 * 19898 + 2^16) / 2^17), 65535)``. 19898 / 2^15 is 1/K for the
   8-iteration CORDIC gain K = 1.64676, and the further 2^2 removes the guard bits.

E is a 16-bit unsigned value. Its error against ``sqrt(I^2 + Q^2)`` is within 2 LSB plus
4.1 x 10^-5 of the magnitude over every input pair (worst 3.84 LSB at I = 31568,
Q = -32613). The reference model uses the integer procedure above, not the square root.

Taps and scaling
~~~~~~~~~~~~~~~~

The tap line holds I, Q and E of the three samples before the current one, unscaled. A sample
with ``din_valid`` low enters as I = Q = E = 0. A sample with ``din_valid`` high enters with its
values whether or not a bank has been loaded yet. The 12-input vector of sample n is

.. list-table::
   :header-rows: 1

   * - element
     - value
   * - x[3m + 0], m = 0..3
     - ``sat(floor((I(n-m) * 2^s + 128) / 256), -128, 127)``
   * - x[3m + 1]
     - ``sat(floor((Q(n-m) * 2^s + 128) / 256), -128, 127)``
   * - x[3m + 2]
     - ``sat(floor((E(n-m) * 2^s + 128) / 256), 0, 127)``

where s (0 to 7) is the active input shift attached to sample n. All four taps of a vector are
scaled with the newest sample's shift, so that a swap that changes the shift never mixes two
scalings in one vector. On the vector bus, x[k] is ``smp_vec[8k+7:8k]``.

Tags and phase
~~~~~~~~~~~~~~

Each sample is tagged when it is sampled with

- its set, ``frame_pa_state`` sampled at the same edge;
- its bank, the active bank tag at that edge;
- its shift, the active input shift at that edge;
- its valid, ``din_valid`` and the *loaded* flag (a swap has made a loaded bank active since
  the last core reset). A sample taken while loaded is 0 gives no output.

A 3-bit phase counter runs every core cycle from the end of core reset. The vector of the
sample taken at phase p goes to partition p, whose ``smp_load`` is high for that one cycle. So
every partition starts a sample exactly every eight cycles, valid or not, and a bubble never
shifts the schedule.

Partition network
-----------------

Arithmetic
~~~~~~~~~~

For a sample with vector x, set k and bank b, let ``W(p)`` be the word at address ``{k, p}`` of
bank b, ``w(p, l)`` its signed byte ``W(p)[8l+7:8l]`` (lane l = 0..23) and ``f(p, i)`` its signed
16-bit field ``W(p)[192+16i+15 : 192+16i]`` (i = 0..3). Then

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - quantity
     - definition
   * - layer 1, j = 0..7
     - ``a1[j] = b1[j] + sum(k=0..11) w(j/2, 12*(j%2) + k) * x[k]``;
       ``h1[j] = sat(rshift(a1[j], sh1), 0, 127)``
   * - layer 2, j = 0..5
     - ``a2[j] = b2[j] + sum(k=0..3) w(5, 4j+k) * h1[k] + sum(k=0..3) w(7, 4j+k) * h1[4+k]``;
       ``h2[j] = sat(rshift(a2[j], sh2), 0, 127)``
   * - skip sum, o = 0, 1
     - ``S[o] = sum(k=0..11) w(6, 12o+k) * x[k]``
   * - layer-3 sum
     - ``T[o] = sum(k=0..5) w(4, 12o+k) * h2[k]``
   * - output
     - ``a3[o] = b3[o] + (S[o] << as) + (T[o] << at)``, taken modulo 2^24 as a signed value;
       ``y[o] = sat(rshift(a3[o], sh3), -32768, 32767)``

``res_i`` is y[0] and ``res_q`` is y[1]. Biases are sign-extended. With ``align_sel`` = 0 the skip
sum is the coarser one: ``as = align``, ``at = 0``. With ``align_sel`` = 1, ``as = 0`` and
``at = align``. ``align`` is 0 to 5. With that bound every sum fits the 24-bit accumulators
(the largest is 12 x 2^14 x 2^5 + 6 x 127 x 128 + 2^15, below 2^23), so the modulo never
acts on weights within the format. Values 6 and 7 are not supported; the hardware shifts by
them and wraps at 24 bits, and the model does the same.

Word layout
~~~~~~~~~~~

Word ``pass`` of a set holds the 24 lane weights of that pass in bits 191:0, lane l in bits
8l+7:8l. The four 16-bit fields above them carry the set's 16 biases and its control field:

.. list-table::
   :header-rows: 1

   * - word (pass)
     - lanes 0..11
     - lanes 12..23
     - f0 [207:192]
     - f1 [223:208]
     - f2 [239:224]
     - f3 [255:240]
   * - 0 (L1a)
     - neuron 0, x[0..11]
     - neuron 1, x[0..11]
     - b1[0]
     - b1[1]
     - control
     - b2[4]
   * - 1 (L1b)
     - neuron 2
     - neuron 3
     - b1[2]
     - b1[3]
     - b2[5]
     - unused
   * - 2 (L1c)
     - neuron 4
     - neuron 5
     - b1[4]
     - b1[5]
     - unused
     - unused
   * - 3 (L1d)
     - neuron 6
     - neuron 7
     - b1[6]
     - b1[7]
     - unused
     - unused
   * - 4 (L3)
     - lanes 0..5: out 0, h2[0..5]; 6..11 unused
     - lanes 12..17: out 1, h2[0..5]; 18..23 unused
     - unused
     - unused
     - unused
     - unused
   * - 5 (L2a)
     - lanes 4j..4j+3: neuron j, h1[0..3], j = 0..5
     -
     - b2[0]
     - b2[1]
     - b2[2]
     - b2[3]
   * - 6 (skip)
     - out 0, x[0..11]
     - out 1, x[0..11]
     - b3[0]
     - b3[1]
     - unused
     - unused
   * - 7 (L2b)
     - lanes 4j..4j+3: neuron j, h1[4..7], j = 0..5
     -
     - unused
     - unused
     - unused
     - unused

The control field (word 0, bits 239:224) is ``{align_sel, align[2:0], sh3[3:0], sh2[3:0],
sh1[3:0]}`` from bit 15 down to bit 0. Unused bits and lanes are ignored by the hardware; the
operand of an unused lane is zero.

L2a starts all six layer-2 neurons and its word has room for four biases, so b2[4] and b2[5]
come from words 0 and 1, read earlier for the same sample and held in a register.

Pass schedule
~~~~~~~~~~~~~

Each partition has an eight-slot sequencer aligned to ``smp_load``. In every slot it reads one
word from the bank of the sample that the pass belongs to and issues one pass of 24
multiplies. The turnaround T from a pass to the first pass that can read its results is four
slots (operand and weight register, multiply, reduce and accumulate, requantize).

.. list-table::
   :header-rows: 1

   * - slot
     - pass (word)
     - sample
     - work
     - needs
   * - 0 to 3
     - L1a to L1d (0 to 3)
     - current
     - two layer-1 neurons x 12 inputs each
     - x
   * - 4
     - L3 (4)
     - previous
     - both outputs x 6 inputs, onto the skip sums
     - L2b, slot 7 of the previous frame
   * - 5
     - L2a (5)
     - current
     - six neurons x h1[0..3]
     - L1a, L1b
   * - 6
     - skip (6)
     - current
     - both outputs x 12 inputs
     - x
   * - 7
     - L2b (7)
     - current
     - six neurons x h1[4..7]
     - L1c, L1d

So two samples are in flight in a partition. The sequencer keeps the bank and set of both. 180
of the 192 MAC slots carry work. Each 12-lane half of the array forms three 4-lane sums that
are added (L1, skip, L3) or kept apart (L2). One pair of output accumulators serves: the skip
pass loads them with the output bias at slot 6, L3 adds at slot 4 of the next frame, and the
result is requantized before the next sample's skip pass reloads them.

Lane count
~~~~~~~~~~

``LANES`` = 24. The requirements accept 24 to 28 after trial synthesis. A count above 24 only
pays if the schedule folds the skip products into the L1 and L2 passes, which changes the word
layout; the record of the first synthesis gives the count that decided it.

Merge and latency
-----------------

Partition p presents the result of its sample with ``res_valid`` high for one cycle, and the
eight partitions run one cycle apart, so at most one ``res_valid`` is high in any cycle. The
merge is an AND-OR by ``res_valid`` into the output register. ``dout_i`` and ``dout_q`` are
zero in a cycle where ``dout_valid`` is low.

The latency is exactly 30 core cycles for every sample: a sample taken at edge n appears on
``dout`` from edge n + 30 (``dout_valid`` high during the cycle after that edge).

.. list-table::
   :header-rows: 1

   * - stage
     - register edges after the input register
     - cycles
   * - input register (edge n)
     - 0
     - 1
   * - CORDIC, two iterations a stage
     - 1 to 4
     - 4
   * - gain correction, two stages
     - 5, 6
     - 2
   * - scaling into the vector register
     - 7
     - 1
   * - vector repeater register
     - 8
     - 1
   * - partition input register (slot 0 is the cycle after it)
     - 9
     - 1
   * - partition: result register at its pins
     - 28 (partition input register + 19)
     - 19
   * - result repeater register
     - 29
     - 1
   * - merge and output register
     - 30
     - 1

Within a partition the result register is loaded 19 edges after the input register that takes
the sample: ``smp_load`` high in cycle c gives ``res_valid`` high in cycle c + 20. The total of
30 leaves 14 cycles against the limit of 44.

Weight loading and bank control
-------------------------------

The host writes a word into eight staging registers over AXI4-Lite, and the write of the last
one commits it. A commit, like every other write that changes core-side state (input shift,
arm, status clear), is a *request*: the AXI side holds the request and toggles a request bit,
the core side compares that bit with its own copy every cycle, executes the request in one
cycle, and answers with an acknowledge toggle and a result (OKAY or SLVERR). The AXI side then
gives the write response. A word commit puts the word, its address and the shadow bank on the
weight bus for one cycle; the bus passes one repeater register and is registered at every
partition's pins, so the word reaches all eight shadow banks at once.

The host loads all 64 words (or the sets it changes), writes the shadow input shift, and sets
the arm bit. A rising edge of ``frame_swap`` with the bank armed then swaps:

- the bank tag flips, the shadow input shift is copied to the active one (the shadow keeps its
  value), *loaded* is set and arm is cleared, all for the sample taken two edges after the edge
  that first sees ``frame_swap`` high (D = 2);
- the swap window opens at that same edge and stays open for 32 core cycles, which covers the
  last read of every sample tagged with the old bank (at most 24 cycles after the swap) and the
  broadcast pipeline. With S the edge that first sees ``frame_swap`` high, a strobe first seen
  at S + 2 to S + 33 is an overrun, and one first seen at S + 34 or later is judged as usual.

``frame_swap`` is ignored while the core reset is active, and a strobe held high across the end
of a core reset is not a rising edge. An arm written inside the window arms the bank, so a
strobe still inside the window is an overrun and the first strobe after it swaps.

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - word commit or shift write, not armed, outside the window
     - executed, OKAY; the word address advances by one (mod 64) after a word
   * - word commit or shift write while armed or in the window
     - refused with SLVERR; address and staging registers unchanged, so repeating the last
       staging write retries the same word
   * - strobe, armed, outside the window
     - swap
   * - strobe, not armed, outside the window
     - ignored; the ignored-strobe count increments and stops at 255 (mod 256 in releases 1.0
       to 2.0)
   * - strobe in the window
     - ignored; the sticky overrun bit is set
   * - strobe held high for several cycles
     - one rising edge, one event
   * - arm or disarm write, status clear
     - executed, OKAY, at any time outside core reset

Writes go to the bank that the current bank tag does not name. Because commits are refused
while armed and within the window, a word never lands in a bank that a sample in flight still
reads, and a bank never goes active half loaded.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
     - reaches
   * - ``clk``
     - 1.000 ns
     - 10 ns
     - all but the AXI front end, all partitions
   * - ``axi_clk``
     - 2.000 ns, generated from ``clk`` divided by 2
     - 10 ns, own clock
     - AXI4-Lite slave, staging and address registers

The chip divides ``axi_clk`` from ``clk`` and delivers both with their rising edges close
together. Paths between the two are synchronous and timed at one core period, with no
synchronizer and no exception. From release 1.2 they are timed with up to 25 ps of skew between
the two ports in either direction, entered as 25 ps more uncertainty on the crossing paths, in
both modes. Releases 1.0 and 1.1 were timed with no port skew. Signals from the core side to the AXI side are toggles or levels held for at least
two core cycles, never one-cycle pulses, so that the AXI side sees each of them at its next
edge.

Each domain has an active-low reset port (``rst_n``, ``axi_rst_n``) that may assert and release
at any time. A reset synchronizer in each domain (``dpd_reset_sync``) synchronizes both
assertion and release through two plain flops, and every flop of the domain takes a synchronous
reset from its output. No flop sees a reset that changes between clock edges, so a reset that
asserts close to an edge cannot leave part of a register set updated. The acceptance of
``din_valid`` and ``frame_swap`` is gated by the same synchronized reset, and the AXI slave's
ready outputs by its own domain's synchronized reset, so no port accepts a transfer while the
logic behind it is in reset. The slave also stalls while the core side is in reset. It sees the
core reset one ``axi_clk`` register later, so that its outputs fit the AXI output budget, and a
request that slips through in that cycle is refused by the core side. An AXI handshake may
still complete at the two ``axi_clk`` edges between the AXI reset port falling and the
synchronized reset asserting, and the reset then drops that transfer without a response. The
master must therefore raise a VALID only after the first ``axi_clk`` edge that samples
``axi_rst_n`` high, as AXI4 requires of ARESETn. After an AXI reset of one edge a handshake at
that first edge itself would be dropped. The partitions take the core reset as a registered signal
(``partition_reset_n``) and register it once more at their pins, so they enter and leave reset
two cycles after the top.

A reset is taken when its port is low at one rising edge of its domain's clock. Two registers
make that hold for the shortest reset (release 1.1):

- A partition keeps sending results until its pin register has taken the reset. The top holds a
  copy of that register (``partition_pin_reset_n``), and the result repeaters' valid bits stay
  in reset while the core reset, ``partition_reset_n`` or the copy is low. So no result from
  before a reset reaches ``dout`` after the reset has acted, however short the reset.
- An AXI reset of one ``axi_clk`` edge clears the request toggle at the edge at which it ends.
  The loader takes a request only while ``axi_reset_n`` was also high one ``clk`` cycle before
  (``axi_reset_late_n``), so the cleared toggle is never taken for a request.

Release 1.0 lacks both registers and needs the core reset low for at least three ``clk`` cycles
and the AXI reset for at least two ``axi_clk`` cycles.

The synchronized AXI reset clears ``BVALID`` and ``RVALID`` only two edges after the port is
first sampled low, which for a reset of one or two edges is after the master has left reset.
From releases 2.3, 3.1 and 4.1 both outputs are therefore gated by the two synchronizer stages:
the first stage, which holds the port as the last edge sampled it, hides them from the edge after
that sample, and the second keeps them hidden until the synchronized reset has cleared the
response registers. The AW, W and AR channels stay on the synchronized reset, so a low pulse that
no edge samples still has no effect. The first stage thus feeds logic besides the second, which
the sign-off's synchronizer rule does not allow: the crossing is listed with its reason, and the
bench resets the AXI side for one to three edges with a response waiting or a request on its way.

.. list-table::
   :header-rows: 1

   * - event
     - effect
   * - core reset alone
     - sample pipeline, phase counter, bank tag (bank 0 active), loaded, arm, window, active and
       shadow input shift, overrun and ignored-strobe count cleared; SRAM contents kept;
       ``dout_valid`` low until an armed swap after the reset; the AXI slave accepts nothing;
       a request that was sent but not executed is answered SLVERR
   * - AXI reset alone
     - AXI handshake, staging and address registers cleared; a request handshaken before the
       reset may still be executed (*Fafe-DPD interface*, Ordering rules); all other core-side
       state kept; the sample path runs on

The core side's copy of the request toggle follows the AXI side's toggle while either reset is
active, and the AXI side's copy of the acknowledge follows likewise. So a reset on one side
never makes a request appear that was not sent, nor loses an answer.

Clock gates are ``dpd_clock_gate`` wrappers around the kit's integrated clock gate with its test
enable on ``scan_en``. Each ORs its domain's reset into the enable, so every gated flop sees
reset.

Floorplan
---------

Partition
~~~~~~~~~

Square, 53% starting utilization (synthesized standard-cell area plus both SRAMs over the core
area). The requirements estimated 26,000 cells. The first synthesis gave 10,824 cells and
1,513 um^2, with every unit at full width. The floorplan script counts each SRAM by its LEF
footprint (33.25 x 46.8 = 1,556 um^2, against 1,517 um^2 in its Liberty view), so the core is
(1,513 + 2 x 1,556) / 0.53 = 8,727 um^2, a 93.42 um square in whole rows and a 97.74 um die. Signal routing M1 to M5, supply pins on M5.

- All signal pins on the south edge of the partition's own frame, inputs and outputs
  interleaved by function so that the vector and weight buses enter at the middle.
- Both SRAMs along the north edge, their pin edges (west side of the macro, M4) facing a
  central spine that holds the bank mux and the 256-bit weight register. The west SRAM is
  mirrored so that both pin edges face the spine.
- The MAC lanes fill the southern half, nearer the pins; weights flow south from the spine and
  results leave from registers at the pins.

Top
~~~

About 491 x 212 um (2.3:1), set by four partitions and the 60 um keep-out in a row. The
floorplan script reads the partition size from its abstract and places everything on a
0.432 um grid, which is a whole number of sites and of M5 tracks, so that partition pins land
on the top's tracks. M1 to M7 for signals, M8 and M9 for power only.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - core margin
     - 2.16 um
   * - south-row shift (keep-out width on the grid)
     - 60.048 um
   * - partition pitch in a row
     - 109.728 um (channels of 11.988 um)
   * - middle channel
     - 11.88 um (44 rows)
   * - die
     - 2.16 + 60.048 + 3 x 109.728 + 97.74 + 2.16 = 491.292 um wide,
       2.16 + 2 x 97.74 + 11.88 + 2.16 = 211.68 um high
   * - keep-out
     - x 431.292 to 491.292, y 151.68 to 211.68

.. code-block:: none

           +---------+---------+---------+---------+--------+
           |   P4    |   P5    |   P6    |   P7    |keep-out|  60 x 60 um, NE corner
           |   R0    |   R0    |   R0    |   R0    +--------+
           |         |         |         |         | merge  |--> dout
           +---------+---------+---------+---------+--------+
           |====== middle channel, 12 um: buses on M6/M7 ====|
           +--------+---------+---------+---------+---------+
    din -->| input  |   P0    |   P1    |   P2    |   P3    |
           | stage  |   MX    |   MX    |   MX    |   MX    |
           | loader |         |         |         |         |
           +--------+---------+---------+---------+---------+
              ^ AXI, frame_*, scan

The north row is shifted 60 um west of the south row, so the keep-out at the northeast corner
needs no partition moved elsewhere. Channels between partitions are 12 um. North-row copies are
placed R0 and south-row copies MX, so every pin edge faces the middle channel. The keep-out
carries a placement blockage and routing blockages on M1 to M7.

Pins and the input pocket
~~~~~~~~~~~~~~~~~~~~~~~~~

The input stage, the loader, the AXI slave and the bank control sit in the SW pocket (60 x 98
um), and every one of their outputs leaves it at its NE corner, into the middle channel. The
pocket holds about 510 um^2 of cells, a tenth of its area.

- ``din_valid``, ``din_i`` and ``din_q`` are placed on the west edge over 40 um about the
  pocket's middle height, I and Q of each bit side by side from the MSB down. ``clk``,
  ``rst_n``, ``axi_clk`` and ``axi_rst_n`` sit above them, 6 to 12 um below the channel.
- The AXI channels follow one another along the pocket's south edge (AW, W, B, AR, R), then
  ``frame_swap`` and ``frame_pa_state``.
- ``dout`` pins and the scan ports are placed by the tool on their edges (east by the merge,
  south under the partitions).
- The pocket's group holds its named registers and also every unnamed cell whose loads all lie
  in the group, so the gates in front of the pocket's registers stay in the pocket and leave
  the channel at its mouth to the buses.
- Placement pads the pocket's cells, 8 sites on each side for the input stage and 4 for the
  loader, the AXI slave and the bank control. Without padding the placer packs them into the
  NE corner at the full density of 0.6, and the routes out of that corner overflow. The AXI
  slave and the loader get less padding because their registers form the crossing between
  ``clk`` and ``axi_clk``, and the skew between the two trees grows as those registers spread.

Power grid
~~~~~~~~~~

The top's mesh runs M1 and M2 rails, M7 straps over rows and partitions (0.288 um at 5.4 um),
M6 straps over the partitions only, which pick up the partition's M5 supply pins, and M8 and
M9 straps of 2.0 um, the widest that the kit allows, at a 12 um pitch for each rail. The kit's
M8 and M9 have 0.4 ohm a square, so with bumps up to 24 um from any point of the mesh the two
layers must be wide and dense. The supply pins of the top are the M9 straps.

Budgets
-------

Timing
~~~~~~

Setup at SS (0.63 V, 100 C), hold at FF, each with 5% OCV on cells and nets and 10% on the
SRAMs, whose view is typical only. Setup uncertainty 30 ps, hold uncertainty 8 ps.

.. list-table::
   :header-rows: 1

   * - port group
     - clock
     - edge
     - input delay (max)
     - output delay (max)
   * - ``din_*``
     - clk
     - west
     - 400 ps
     -
   * - ``dout_*``
     - clk
     - east
     -
     - 450 ps
   * - ``s_axi_*``
     - axi_clk
     - south
     - 1.0 ns
     - 1.0 ns
   * - ``frame_*``
     - clk
     - south
     - 500 ps
     -

Port budgets count from the mean clock arrival at the port registers. Minimum delays are 0.
External drivers are BUFx4 of the kit, external loads 10 fF.

The ``dout`` register's clock arrives after the clock port's insertion delay. Of the 1,000 ps
period, 450 ps output delay and 30 ps uncertainty leave 520 ps for clock-to-output and the
output buffer plus any insertion delay that the budget does not remove. Because the budget is
counted from the mean arrival at the port registers, insertion delay itself is removed; what
remains is the spread between the ``dout`` registers and the mean, held to 30 ps by the clocks
check. The merge and output registers sit in the northeast pocket next to the ``dout`` pins,
and their clock comes from the trunk's east end. The partition tree must stay within 150 ps of
insertion at SS so that the top's trunk, balanced to it, stays below 450 ps.

Partition pins are registered on both sides. The partition constraints give 600 ps of input
delay and 600 ps of output delay, so the top owns 600 ps of each cross-channel hop and the
partition keeps 370 ps for its pin register.

Partition input hold budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Up to release 1.2 every partition input had a minimum input delay of 0 from the partition's
mean register clock arrival. Hold repair then had to delay each input by the register's hold
time, the 8 ps uncertainty, the 8 ps repair margin and the input register's lateness against
the mean. Of the 578 hold buffers in the released partition, 530 sit behind input pins (326 on
the weight word and enables, 198 on the samples, 6 on reset and scan), 48 between internal
registers and none before an output. Those behind input pins hold 41.8 um^2 of the
1,795 um^2 of cell area.

The top delivers far more than 0 on most inputs. The weight and sample inputs are driven by
the top's repeater registers and the reset by the top's reset register, and each partition
scan chain starts straight at a top ``scan_in`` port. We measured the earliest arrival at every
input pin of the eight instances on the routed top of release 1.2, with its sign-off netlist
and parasitics, its 5% early and late derates, both modes and the 25 ps port skew loaded. The
arrival is counted as the partition's budget counts, from the mean register clock arrival
inside the partition. That is the capture clock at the instance's clock pin, as the top's hold
check takes it (late, less the pessimism of the clock path that it shares with the launch),
plus the partition's own mean register latency at that corner from a session of its view,
midway between early and late with the partition's derates (88.2, 101.7 and 127.7 ps at FF, TT
and SS). No partition input starts on ``axi_clk``, so the port skew changes none of these
paths, and both modes give the same figures. The worst instance binds:

.. list-table::
   :header-rows: 1

   * - interface
     - pins
     - FF
     - TT
     - SS
     - worst pin at FF
     - minimum input delay
   * - weight word and enables
     - ``wgt_*``
     - 37.6 ps
     - 54.2 ps
     - 82.2 ps
     - ``u_partition_1/wgt_data[241]``
     - 30 ps
   * - samples
     - ``smp_*``
     - 52.6 ps
     - 77.1 ps
     - 119.3 ps
     - ``u_partition_1/smp_load``
     - 45 ps
   * - reset
     - ``rst_n``
     - 80.3 ps
     - 117.8 ps
     - 179.4 ps
     - ``u_partition_2/rst_n``
     - 75 ps
   * - scan inputs
     - ``scan_in[2:0]``
     - 6.1 ps
     - 20.2 ps
     - 40.8 ps
     - ``u_partition_3/scan_in[1]``
     - 0 (unchanged)
   * - scan enable
     - ``scan_en``
     - untimed
     - untimed
     - untimed
     - held by case analysis in both modes
     - 0 (unchanged)

The budget of each interface is its FF figure less 5 ps, rounded down to a multiple of 5 ps.
Like the released budgets, each is set against a register clock pin near the mean arrival
(``-reference_pin``), so the reference follows the mean at every corner. That register stood
within 0.1 ps of the mean at FF, TT and SS in the view sessions of both the released
partition and the new one, and the view session fails if it stands more than 1 ps away. The
margin covers what moves when the partition is laid out again, above all the mean register
clock arrival once the tree is rebuilt. The partition of releases 1.0 to 1.2 is one and the
same. The new one is synthesized and placed exactly as that one, and its rebuilt tree moved the
mean 0.4 to 0.6 ps earlier. The difference between the partition's timing view and flat timing (hold
inside a partition reads 4 to 6 ps worse flat) is not counted again, because the partition
flow keeps its 8 ps hold repair margin on every path, the input paths included.

The scan inputs keep 0. Their launch is the top's own ``scan_in`` port, whose minimum input
delay is 0 from the top's mean register clock arrival, and the top's hold check gives such a
path no credit for a shared clock path, so only 6.1 ps remain at FF. FF binds at every other
interface too, since SDC gives one minimum delay for all corners and the top's arrivals at TT
and SS are 16 to 99 ps larger. The maximum input delays (600 ps) and the output budgets are
unchanged. The budgets stand in their own constraint file, read after each mode's constraints
by the partition variant of release 1.3.

The budgets are a rule for the top: every path into a partition input must arrive no earlier
than its interface's budget after the partition's mean register clock arrival, at every corner.
Two checks hold the top to it. The arrival measure above, run on the top with the new
partition's views and mean latency, must give every interface at least its budget in both
modes at FF, TT and SS. Flat timing of both levels at SS and FF, in both modes and with the
port skew, must meet hold, which also covers a partition whose own slack hides a shortfall.
Both run in every sign-off of the top, and any change to the top's layout, clock tree or
port constraints or to the partition needs both again.

A top that is laid out anew must meet the rule in its own flow, because the partition's views
carry the hold time of its own paths and not the budgets that its layout assumed. The top of
release 2.0 delivered the reset of one partition 3.6 ps and a sample enable 2.5 ps under their
budgets at FF, with 70 ps of hold slack by the views. Its ECO therefore measures every partition
input at FF as the arrival measure does, on the flow's extraction, and puts delay buffers in
front of each pin that reads less than its budget and an 8 ps margin, the margin of its hold
repair.

Latency
~~~~~~~

30 cycles against the limit of 44 (table above).

IR drop
~~~~~~~

Static drop within 3% per rail in all, shared as 0.5% inside a partition and 2.5% at the top,
because the two add. The analysis takes 4 mW for each SRAM and feeds the top's mesh at bump
sites on M9 at most 50 um apart for each rail, each bump as a set of points under its pad.

The bump model is a 48 um array for each rail, VDD and VSS offset by 18 um in x and 24 um in
y, so that each bump lands on an M9 strap of its own rail. Each bump is a 16 um pad, and the
analysis feeds it at points every 4 um along the M9 strap under the pad (about 5 points). The
array is written from the final DEF into the sign-off configuration by
``scripts/bump_sources.py`` (``make bump-sources``), which stops if a pad has no strap of its
rail under it. The partition's own drop is fed over its M5 supply pins, since the top's mesh
reaches them at every M6 strap.

Area and cell list
~~~~~~~~~~~~~~~~~~

The requirements estimated about 26,000 cells per partition and 12,000 at the top. The first
synthesis, with every unit at full width and ``LANES`` = 24, gave 10,824 and 7,541, so the
planned size is about 11,000 cells per partition and 7,500 at the top. The limit files state
``cells`` as twice the planned size (22,000 and 15,000), so that a synthesis setting that moves
the count by half never trips the size check. The outlines are limits too: at most 9,650 um^2
for the partition (the 97.74 um square) and 105,000 um^2 for the top (491.3 x 211.7 um).

The restricted cell list is generated
at build time from the installed kit and bans fractional-drive cells (drive suffix matching
``x[0-9]*p[0-9]+``), AND-OR and OR-AND gates with more than six inputs, latches other than the
integrated clock gates, and every SLVT sequential cell. ``FILLERxp5`` is a filler, not a
fractional-drive cell. Every final netlist holds no banned instance, and SLVT cells are at most
28% of its instances.

Scan
----

Full scan with SDFH flops, shifted at 100 MHz in mode ``shift`` (``scan_en`` = 1). Chains hold at
most 1,000 flops, one clock per chain, because the cell list bans lockup latches.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - ports
   * - partition (about 2,000 flops)
     - 3
     - ``scan_in[2:0]``, ``scan_out[2:0]``
   * - top, ``clk`` flops
     - 3
     - ``scan_in[26:24]``, ``scan_out[26:24]``
   * - top, ``axi_clk`` flops
     - 1
     - ``scan_in[27]``, ``scan_out[27]``

Partition k's chains use top ports ``scan_in[3k+2:3k]`` and ``scan_out[3k+2:3k]``. The scan
ports stand in the RTL with outputs tied low, and the chains are stitched by location after
global placement. The reset synchronizer flops stay out of the chains, so that no chain starts
or ends on a synchronizer stage.

Spare cells
-----------

Release 2.0 lays both levels out again with groups of spare cells, so that a logic fix after
the base layers are fixed can be made in metal and vias alone. A spare is an unused cell of the
restricted list, placed with the design, its inputs tied and its output open. A metal-only ECO
cuts a spare's inputs off the tie net, wires them to the logic to be changed and takes the
output to its load, and no cell moves.

Mix of a group
~~~~~~~~~~~~~~

The group is sized for the fixes that this block can be expected to need. A control fix in the
sequencer, the bank control, the loader, the AXI slave or the merge is a few gates and at most
one register: a qualified enable, an extra term in a condition, a changed select, or one more
pipeline or state bit. A timing fix is a hold delay or a stronger driver on one net.

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - serves
   * - ``INVx2``
     - 2
     - polarity of a term or a select
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - an extra term in an enable or a condition, or the reset term of a new register
   * - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - a qualified enable or clear in one cell
   * - ``AOI22x1``
     - 1
     - a 2:1 select with one of the inverters (the kit has no multiplexer cell)
   * - ``XOR2x1``
     - 1
     - a compare, as of a handshake toggle against its copy
   * - ``BUFx2``, ``BUFx4``
     - 1 each
     - a hold delay, or a stronger driver on a long or slow net
   * - ``SDFHx1`` (RVT)
     - 1 for each clock in the group's area
     - one more register
   * - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     - the tie of the group's inputs, and a constant for a fix

The logic spares are LVT, so that a spare taken into a path at 1 GHz at SS is no slower than
the gates that synthesis placed beside it. The flop is the RVT scan flop that most registers
use. None of the cells is banned: every drive is a whole number, and no gate has more than four
inputs. A group holds 14 cells and its flops, 1.6 um^2 with one flop.

Every logic input and the flop's D, SI and SE inputs are tied to the group's ``TIELOx1``, which
drives nothing else. Outputs stay open. The logic cells and the ties are ``dont_touch``, so that
no repair sizes, buffers or removes them.

A register that an ECO adds takes the synchronous reset of its domain, as every register of the
block does, so its D is gated with the domain's reset synchronizer output by a NAND2 and an
inverter, or inside an AOI21 or OAI21 with the new term. The block's clocks run through reset,
so such a register clears as the others do.

Spare flops
~~~~~~~~~~~

A spare flop is clocked. Its clock pin sits on a leaf net of the clock tree, between registers
of its clock, so that a flop taken into use is clocked as its neighbours are and only its data
and scan pins need metal. A flop with an open clock pin would need a metal connection into the
tree, whose delay and skew the fix could not predict. The leaf must have no clock gate between
it and the root: a flop on a gated leaf clocks only when that gate's enable is on, and no metal
fix can free it. An ungated flop follows any enable through a select in front of its D.

The flop is taken off the clock while the tree is built, and hung afterwards on the nearest
ungated leaf net of its clock that already drives registers. As a sink of the tree builder,
the 15 flops of a partition changed its clustering from about 50 registers a leaf to about 17
and doubled the tree (50 to 116 buffers), which the spares must not cost.

A flop goes to each group whose area holds registers of that clock, so the partition's groups
carry ``clk`` flops and the top's pocket groups carry one for ``clk`` and one for ``axi_clk``.
The spare flops stay out of the scan chains, with SI and SE tied low. A tied flop in a chain
adds nothing to coverage, lengthens the chain and changes the test program with every layout.
A flop taken into use by a metal ECO is spliced into the nearest chain in metal as well: the
chain is cut between two of its flops, the spare's SI takes the first one's QN, its SE joins the
nearest scan enable net, and its QN drives the second one's SI. So the block stays fully
scanned. No chain holds more than 649 flops, far below the limit of 1,000.

Placement
~~~~~~~~~

The groups are placed from the data flow of each level after the first global placement, once
the scan chains are stitched and the timing-driven placement has settled. Each named unit below
seeds a group at the centre of its placed cells, and the remaining groups start at the cells
farthest from every group so far. The centres then move to the middle of the cells nearest to
them, until no centre moves by more than 0.05 um, and each centre finally moves onto the
nearest placed cell, since a mean of cells in two channels can fall inside a partition. So the
groups follow the density of the logic, and the datapath, which holds most of it, gets most of
the groups. The detailed placement sets the cells of a group on free sites round its centre. A
group inside a placement region joins that region, so that the pocket's fence keeps it.

.. list-table::
   :header-rows: 1

   * - level
     - seeds
     - groups
     - spares
     - share of cells
   * - partition
     - sequencer, weight bank (bank mux and weight register), activation buffer (the
       requantize stage writes it)
     - 16
     - 239 (16 x 14 and 15 flops)
     - 2.0%
   * - top
     - input stage, loader, AXI slave, merge, vector and result repeaters
     - 12
     - 177 (12 x 14 and 9 flops)
     - 1.3%

The partition's count follows from the share. A common range is 1 to 3% of the cells, and
the partition of release 1.3 has 11,741 cells (the requirements' estimate of 26,000 was
corrected to about 11,000 after the first synthesis, see *Area and cell list*). 2% of that is
235, or 16 groups. The top's count follows from the reach along its channels instead. Its logic
is the pocket, the merge and the repeaters, and the channels hold buffers of the buses. Twelve
groups put a group within 55 um of every cell, and 1.3% of the top's 13,519 cells (release 1.2
with the spares) is enough for the control fixes, which fall in the pocket and the merge.

Reach
~~~~~

The reach is the largest distance from the centre of a logic cell to the centre of its nearest
group (the mean of the group's placed cells), and from a register to the nearest spare flop of
its clock. It bounds the detour of a fix. A fix is routed to the group and back, on a grid, so
its added wire is up to 2 x 1.41 times the reach. At SS a x1 gate takes about 5.1 ps for each
fF of load and the ``BUFx4`` 1.3 ps, and the signal layers carry about 32 ohm and 0.17 fF a
micron.

.. list-table::
   :header-rows: 1

   * - level
     - logic area
     - even tiling
     - logic reach limit
     - flop reach limit
     - wire at the limit
     - cost on x1 / ``BUFx4``
   * - partition
     - 5,690 um^2 (core less both SRAMs)
     - 13 um
     - 32 um
     - 20 um
     - 90 um, 15.7 fF
     - 97 / 37 ps
   * - top
     - about 20,500 um^2 (pocket, merge, channels)
     - 29 um
     - 55 um
     - 45 um
     - 156 um, 27 fF
     - 190 / 86 ps

The cost is the load on the driver plus the wire's own delay (0.38 R C, 17 and 51 ps). A fix on
a path with less slack drives the long leg with the ``BUFx4``, or takes a group nearer its
logic than the limit. An even tiling of the logic area by the groups puts every cell within
half a tile's diagonal of a group. The partition's logic fills a T (the lanes and the spine),
and the input and output buffers stand at the pin edge, so its farthest cells lie 2.2 to 2.5
times the tiling's figure away. The top's logic lies along 12 um channels, where a group covers
a length of channel rather than a tile. The limits leave room for that shape, and the first
layout of each level met them (29.5 and 47.4 um). Registers lie closer to a spare flop than
gates to a group, because the partition's flops fill the lanes evenly and the top's sit in the
pocket and along the middle channel.

Checks
~~~~~~

An own check reads each final database and counts the spares by kind and group against this
mix, and checks that every spare input but a flop's clock is on its group's tie net, that no
spare output is loaded, that no spare reaches a scan pin or port, that each flop's clock is an
ungated tree net of its clock, that the reach meets the limits, and that no spare is banned.
The sign-off command asks for no entry for the spares.

Speed grade
-----------

Release 3.0 is a 1.1 GHz grade of the block for transmitters whose DAC interpolator runs at
1.1 GS/s. ``clk`` runs at 909 ps, one sample per cycle, and ``axi_clk`` stays divided by two
from it, so it runs at 550 MHz (1,818 ps). The chip must deliver ``axi_clk`` at half of ``clk``
for this grade, since 1.1 GHz has no whole divider to 500 MHz and a chip that kept 500 MHz would
break every crossing. The function, register map (ID 0x4450_4402), latency of 30 cycles and
issue interval of eight cycles are those of release 2.1. The absolute port budgets, the
uncertainties, the derates, the port skew of 25 ps, the hold budgets, scan, outlines, pins,
IR shares, cell list and SLVT cap are unchanged. The 1.0 GHz part stays release 2.1.

Each level of the grade has a mission-mode constraint file of its own with the clocks at 909
and 1,818 ps, arranged as the released one, and a design description with the same clocks,
written by make. The sign-off takes the bench's period from that description, so the bench,
the gate-level runs, power and IR of the grade run at 1.1 GHz.

Measured paths
~~~~~~~~~~~~~~

We timed the signed-off 2.0 partition alone, and flat inside the 2.1 top, at 909 ps on the
sign-off netlists and parasitics at SS. The table gives the worst setup slack of each class.

.. list-table::
   :header-rows: 1

   * - class
     - failing endpoints
     - worst slack
     - fix
   * - reduce and accumulate
     - 69
     - -57.1 ps
     - synthesis and repair at 909 ps with the three Vt flavours
   * - multiply slot
     - 35
     - -49.0 ps
     - as above
   * - requantize and operand select
     - 0
     - +0.4 ps
     - as above, for margin
   * - partition pins
     - 0
     - +5.9 ps
     - input budgets derived again (below)
   * - clock gate enables
     - 0
     - +17.3 ps
     - none needed
   * - SRAM read into the weight register
     - 0
     - over +150 ps
     - none needed
   * - top input stage (CORDIC)
     - 0
     - +19.6 ps
     - none, the top is kept
   * - top port paths
     - 0
     - +46.3 ps
     - none
   * - hops into and out of the partitions
     - 0
     - +122.3 ps, over +150 ps
     - none
   * - crossings between ``clk`` and ``axi_clk``
     - 0
     - over +150 ps
     - none

The two failing classes are cell delay almost entirely. On the worst accumulate path 888 ps of
the 1,042 ps arrival is cells (31 levels), 6 ps is wire, and the capture clock stands 26 ps
before the launch clock with the derates. Placement and the tree therefore cannot close it,
while a faster structure of the adder tree and faster cells can. No class needs an RTL change.
Hold does not move with the period, so the grade's top keeps the 2.1 top's hold slack (+3.9 ps
flat at FF).

Vt plan
~~~~~~~

Synthesis and repair take the LVT, RVT and SLVT flavours of the restricted list, as in every
release, and place SLVT where a path needs it. Synthesized at 909 ps, the partition takes 21.6%
SLVT, against the cap of 28%, and 16.1% after layout. The SLVT share rises on the paths of the
two failing slots, from 51% to 58% on the accumulate paths and from 25% to 30% on the multiply
paths, and most of the gain comes from the adder trees that synthesis builds for the shorter
period (23 levels on the worst accumulate path instead of 31). Flops, clock gates and the
tree keep their released flavours, since the cell list bans SLVT sequential cells.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

The partition's budgets are derived from what the routed 2.1 top delivers at 909 ps, counted
from the partition's mean register clock arrival at SS. The latest weight input arrives 643 ps
after it and the latest sample 656 ps, so data inputs get 660 ps, and the scan inputs, which
arrive up to 679 ps, get 680 ps. After an output pin the top takes at most 569 ps (scan
outputs) and 432 ps (results), so the outputs keep 600 ps. Shift mode keeps its released
budgets. The input hold budgets of release 1.3 stay.

Layout of the partition
~~~~~~~~~~~~~~~~~~~~~~~

The partition is laid out again from its RTL in the outline of release 2.0 (97.74 um square,
346 rows), with the pins of release 2.0 placed as that release's DEF has them and the spare
plan of release 2.0, so that the routed top takes it unchanged and the abstract is the same
file. The synthesized area rises to 1,552.4 um^2, so the starting utilization in that outline
is 53.4%, within half a point of 53%. The scan enable tree keeps the placement's limit of 32
loads to the end, because the grade's tree stage repairs it again after timing repair. The
groups of spares follow the logic placed before the tree, while each SRAM's clock buffer stands
beside the macro's clock pin at the top of the spine, 18 um above its last logic. After the
tree, the group nearest those buffers is moved into the empty top of the spine until both lie
within 28 um of it, inside the reach limit of 32 um.

Clock insertion target
~~~~~~~~~~~~~~~~~~~~~~

The input hold budgets count from the partition's mean register clock arrival, and the top's
paths into the partitions were timed against that of release 2.0 (87.7 ps at FF, 127.8 ps at SS,
in sessions of its views). A later tree moves every input arrival earlier by the same amount.
At FF the weight inputs arrive 31.1 ps after the mean against their budget of 30 ps, so the
tree may be at most 1.1 ps later at FF. An earlier tree takes hold margin from the paths out of
the partitions, whose hold slack at FF is over 25 ps. At SS the hops into the partitions have
122.3 ps of setup slack and the hops out over 150 ps. The grade's partition must therefore hold:

.. list-table::
   :header-rows: 1

   * - corner
     - target
     - earlier by at most
     - later by at most
   * - FF
     - 87.7 ps
     - 25 ps
     - 1.1 ps
   * - SS
     - 127.8 ps
     - 120 ps
     - 150 ps

The tree is built as in release 2.0. Rows beside an SRAM's halo on the spine side begin at the
halo and reach their first M5 strap only up to 5.4 um in, so their rails are fed from one side.
A tree buffer there drew 3.5 mV of static drop at 1.1 GHz, over the partition's 0.5%, so the
grade's tree stage moves tree buffers out of those stubs.

Top
~~~

The routed top of release 2.1 is taken unchanged, checked by the hash of its DEF, streamed with
the grade's partition and timed with its views. Every top class meets 909 ps with margin (table
above), so no timing ECO is needed and its base layers stay those of release 2.1.

32-set derivative
-----------------

Release 4.0 is a derivative for a transmitter that adapts its PA over more operating states
than eight. Each bank holds 32 weight sets, selected by a 5-bit PA state, in a 256-word SRAM
(``fakeram7_256x256``, 33.25 x 84.0 um, with the timing views of the 64-word macro). Function,
register map apart from ID and ADDR, rate, latency of exactly 30 cycles, issue interval,
clocks, modes, port budgets and constraints are those of release 2.1. Both levels are laid out
again on new outlines. Releases 1.0 to 3.0 stay as they are. The interface changes are in
*Fafe-DPD interface*, section "32-set derivative".

RTL changes
~~~~~~~~~~~

The derivative's RTL is release 2.1 with the patches in ``derivative/sets32``, which make applies
to a copy. Every change widens the set or the word address.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - change
   * - ``dpd_top``
     - ``frame_pa_state[4:0]``; the set of the vector repeater and the word address of the
       weight repeater widen to 5 and 8 bits
   * - ``dpd_input_stage``
     - the set register at the input, its six-stage delay line and the set of the vector
       register widen to 5 bits, eight registers in all
   * - ``dpd_axi_slave``
     - ADDR is 8 bits and advances mod 256; ID reads 0x4450_5302
   * - ``dpd_loader``
     - commit and word address widen to 8 bits
   * - ``dpd_partition``
     - pins ``smp_set[4:0]`` and ``wgt_addr[7:0]`` and their pin registers
   * - ``dpd_sequencer``
     - set of the sample in the pin registers and of the previous sample widen to 5 bits, read
       address to 8
   * - ``dpd_weight_bank``
     - 8-bit addresses, two ``dpd_sram_256x256`` wrappers
   * - ``dpd_sram_256x256``
     - new wrapper around ``fakeram7_256x256``, as ``dpd_sram_64x256``

The schedule, the word layout and the arithmetic do not change, so the wider set and address
add 16 flops to the input stage, 2 x 2 + 2 x 2 to the top's repeaters and address registers,
and 12 to each partition. The simulation model of the SRAM
is ``sim/fakeram7_256x256.v``.

A full reload of one bank takes 256 words of 25 ``axi_clk`` cycles at best, 6,400 cycles or
12.8 us at 500 MHz (interface, section "32-set derivative"), four times the 3.2 us of the 64-word
load. A host that reloads all 32 sets between two strobes needs, after a swap, the 32-cycle swap
window, the 256 words, the shift and arm requests (4 cycles each) and the two cycles of D, so
the frame timer must leave at least 12.9 us between strobes, and more for any polling.

Partition size
~~~~~~~~~~~~~~

The first synthesis of the derivative's partition gave 10,742 cells, 1,953 flops and
1,505.5 um^2 of standard cells, 17.7% SLVT. Counting each SRAM by its LEF footprint
(33.25 x 84.0 = 2,793 um^2; its Liberty area is 2,752 um^2), the core at 53% starting
utilization is (1,505.5 + 2 x 2,793) / 0.53 = 13,380 um^2. In whole rows of 0.27 um that is a
115.83 um square (429 rows) in a 120.15 um die, 14,436 um^2, which the floorplan script prints
and the sign-off goal ``die_area_um2`` takes.

Partition floorplan
~~~~~~~~~~~~~~~~~~~

The macro's pins sit on its west edge in three bands: ``rd_out`` over the lowest 37 um, ``wd_in``
over the next 37 um, and address, enables and clock in the top 5 um. With both SRAMs 84 um high
in a 115.8 um core, only about 30 um of core height is left beside them in one direction, and
the choice is where that strip goes.

- A: the SRAMs in the north corners as in release 2.0, bank 0 mirrored (MY) and bank 1 upright
  (R0), pin edges facing a 45.3 um spine between the halos. ``rd_out`` is the band nearest the
  30 um strip at the pin edge, and the lanes fill the spine and the strip.
- C: the SRAMs in the south corners above a 10 um channel for the pin wiring, the 20 um strip
  at the north edge. ``rd_out`` then lies nearer the pins, but about 85 of the south-edge pins lie
  under each macro and must run under it in the channel, on M2 and M4 only.
- Rotated macros are not considered, since the pins are M4 shapes and would land on an edge
  that M4 runs along.

Both were placed from the same synthesis with the same settings and judged at placement
(``make sram-paths-sets32``, run record of the derivative's layouts):

.. list-table::
   :header-rows: 1

   * - figure at placement
     - A
     - C
   * - worst setup slack
     - +9.1 ps (multiply)
     - +8.3 ps (accumulate of an output lane)
   * - SRAM read to the weight register
     - +586.3 ps
     - +597.7 ps
   * - weight register to its loads
     - +689.5 ps
     - +716.6 ps
   * - sequencer to SRAM address
     - +348.2 ps
     - +365.5 ps

In both the lanes gather in the spine next to ``rd_out``, and neither SRAM path binds. We keep
A: it needs no pin channel under the macros, every pin reaches the spine over the open south
strip, and the released floorplan script and layout checks serve it unchanged. The turnaround
(accumulate, requantize, operand select) stays inside the lane cluster and limits the
partition, as in release 2.0.

The pins keep the released order and spans on the south edge: the 361 bus pins (``clk``,
``smp_vec``, ``wgt_addr``, ``wgt_data``) over the middle 56% of the edge, 0.19 um apart, the
tags, reset, results and scan at either end. The power grid is the released one (M4 and M5 ring,
M5 straps at 5.4 um over the SRAM's M4 supply bars, M1 and M2 rails), with 0.5% of the IR
budget. The rows beside each SRAM halo on the spine side are fed from one side for up to 5.4 um
over the 84 um height, so the derivative takes the grade's tree stage, which moves tree buffers
out of those stubs, repairs the scan enable tree to 32 loads after timing repair, and brings the
spare group nearest the SRAM clock buffers, at the top of the spine, within reach. The spares
keep the mix and reach limits of release 2.0 (32 um to a group, 20 um to a spare flop), but the
logic area, the core less both SRAMs, grows from 5,690 to 7,913 um^2. At 16 groups the even
tiling is 15.7 um and, at the 2.2 to 2.5 times that the partition's shape gives, the reach
35 to 39 um. The first layout with 16 groups read 44.0 um, so the partition takes 24 groups
(12.8 um tiling, 28 to 32 um expected), about 2.9% of its cells. The plan also keeps three scan
chains of about 650 flops, the input hold budgets of release 1.3, and at most 28% SLVT.

Top floorplan
~~~~~~~~~~~~~

The released arrangement holds: two rows of four partitions with pin edges facing the middle
channel, the north row shifted west by the keep-out, the input pocket in the southwest and the
merge under the keep-out. On the 0.432 um grid:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - partition
     - 120.15 um square
   * - partition pitch in a row
     - 131.76 um (channels of 11.61 um)
   * - middle channel
     - 11.88 um (44 rows)
   * - die
     - 2.16 + 60.048 + 3 x 131.76 + 120.15 + 2.16 = 579.798 um wide,
       2.16 + 2 x 120.15 + 11.88 + 2.16 = 256.5 um high, 2.26:1, 148,718 um^2
   * - keep-out
     - x 519.798 to 579.798, y 196.5 to 256.5
   * - input pocket
     - 60 x 120 um

A single row of eight would be about 1,070 um long, and a 3 + 3 + 2 arrangement leaves a third
row that no channel serves, so the two rows stay. The top's M8 and M9 mesh is the released one
(2.0 um straps at 12 um for each rail), and its bump list is written from its own final DEF as a
48 um array for each rail (``signoff/dpd_top_sets32.bumps.toml``), with 2.5% of the IR budget.
``frame_pa_state[4:0]`` joins ``frame_swap`` on the south edge of the pocket. The top is timed
with the port skew of release 1.2 (25 ps either way on ``axi_clk``) from its first placement, so
the derivative allows ``axi_clk`` 25 ps early or late at its port, the skew that it is timed
with. Its spare groups keep the top's mix and limits (55 um to a group, 45 um to a spare
flop). Its channels are 18% longer than the released top's, and 12 groups left a cell 60 um
from a group and 16 groups 57 um, so the top takes 20. Its ECO holds every partition input to
the 1.3 hold budgets, counted from the derivative partition's mean register clock arrival in
its FF view. That insertion delay is a figure of the partition's layout and is stated in the
release record for FF, TT and SS, and the budget check on the routed top counts each corner's
arrivals from that corner's mean. The released ECO reads only the single-bit pins of the
budget list, so the derivative's ECO reads the bus pins too. The top's tree stage repairs the
scan enable tree again with the fanout limit set after its timing repair, as the partition's
does, and the setup repair on global routes holds the buffers at the top's ports.

Goals
~~~~~

The sign-off configurations ``signoff/dpd_partition_sets32.toml`` and
``signoff/dpd_top_sets32.toml`` include the derivative's limits. Their goals are written before
the first sign-off run of each: ``die_area_um2`` at most the outline derived above, rounded up
to the next square micron (14,436.02 and 148,718.19 um^2, so 14,437 and 148,719), ``bench_latency_cycles`` at most 30, and cells, cell area and workload power
predicted from the layouts. Power rests on the typical-only SRAM view and is an estimate.

SRAM clock gates
----------------

Release 2.2 lowers the power of the 1.0 GHz part in service. Its function, register map (ID
0x4450_4402), clocks, port budgets, latency of 30 cycles, outlines and pins are those of release
2.1, and the routed 2.1 top is kept. Releases 1.0 to 4.0 stay as they are.

Power at sustained traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~

The released power and drop figures average the whole ``workload`` run, and 82% of that run is
the load before the swap (run record *Power at sustained traffic*). The chip's supply is planned
from the block in service, so from release 2.2 power and drop are signed off over the traffic
window of ``workload``: from the first valid sample in to the last sample out, lines 10,346 to
12,575 of the case, 10,346 to 12,576 ns at 1.0 GHz. The load window runs from reset release to
the swap strobe, lines 8 to 10,344. ``scripts/workload_windows.py`` derives both windows from
the case.

The Liberty view of ``fakeram7_64x256`` gives its ``clk`` pin 1.345 pJ on each edge, rising and
falling, with no condition on ``ce_in``, and a ``ce_in`` toggle 0.013 pJ. An SRAM therefore
draws 2.69 mW at 1.0 GHz from its clock alone, whether it is accessed or not. The sign-off adds
a fixed 4 mW to each SRAM instance on top of its view's power, in the power figure and in the
drop analysis alike.

A partition starts a sample every eight cycles, valid or not, but its sequencer issues an SRAM
read only for a valid sample: the read enable of each slot is ANDed with the valid tag of the
sample that the pass belongs to (released RTL). In sustained traffic every slot therefore reads
the active bank, one word in every cycle, while the shadow bank is written only during a load,
one word in at least 50 core cycles. With no valid sample, as in the load window, neither bank
is read. The idle banks' clocks are the one large power that the function does not need.

RTL change
~~~~~~~~~~

The RTL is release 2.1 with the patches in ``eco/low_power``, which make applies to a copy as
it does the patches of releases 1.1 and 2.1. The partition is laid out again from that RTL.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - change
   * - ``dpd_weight_bank``
     - a ``dpd_clock_gate`` in front of each SRAM's clock (``u_bank0_gate``, ``u_bank1_gate``),
       enabled by that bank's access term, the same signal as its ``ce_in``; ports ``rst_n``
       and ``scan_en`` added
   * - ``dpd_partition``
     - the weight bank takes the pin-registered reset (``rst_n_pin``) and ``scan_en``

Each enable is ``(write_enable & bank select) | (read_enable & bank select)``, taken from the
weight pin registers (``wgt_we_pin``, ``wgt_bank_pin``) and the sequencer's read registers
(``read_enable``, ``read_bank``). No new enable comes from a partition input. Every clock gate of
the design sits behind the wrapper, which ORs the domain's reset into the enable and takes
``scan_en`` on the cell's test enable. So both SRAMs are clocked while ``rst_n_pin`` is low and
in shift mode, as in release 2.1. The gate's latch takes the enable while ``clk`` is low, so an
SRAM sees a rising edge of ``clk`` exactly when ``ce_in`` was high, ``rst_n_pin`` low or
``scan_en`` high before that edge, and no edge otherwise. The model of the macro holds ``rd_out``
while it is idle, and the weight register reads the bank that the last read selected, so every
output, cycle for cycle, is that of release 2.1. Every enable is 0 or 1 once the partition has
taken a reset of any length, since ``wgt_we_pin`` and ``read_enable`` are reset and each select is
ANDed with them. Before the first reset the enables are unknown, as every register is.

A gate that opens in more cycles than it must changes only power. The bench cannot see it, and
the sign-off sets such mutants aside as changes of a RAM's pins while idle. The gate activity
check (``scripts/gate_activity``, in CI) is their test. It runs ``workload``, ``swaps``,
``core_reset`` and ``axi_reset`` on the patched RTL and on the final netlists and, from the first
cycle at which the rule above is known, compares every SRAM clock pin and every gate output with
that rule in every cycle. An extra or a missing edge fails. Its bad inputs are each enable term
stuck at 0 and at 1, each bank select inverted and the reset term lost. The four-state check
runs both reset benches (eight cycles and one edge) inside a harness that also holds both gates'
enables and gated clocks of every partition to 0 or 1 once the partition has taken the reset.

Clock tree and timing
~~~~~~~~~~~~~~~~~~~~~

Since release 1.0 each SRAM's clock pin is taken off before the tree and fed from the trunk
below the root buffer through a BUFx4 SLVT of its own beside the pin. On the 2.0 partition that
clocks the macro 25.0 ps ahead of the mean register clock arrival at FF, 27.9 ps at TT and
35.2 ps at SS, and keeps hold repair off the 50 ps hold of its inputs. In release 2.2 the gate
takes that buffer's place. The tree stage takes the gate's clock input off before the tree,
feeds it from the trunk afterwards, and moves the gate beside the SRAM's clock pin. The wrapper
holds ``ICGx1`` RVT, which would take 179 ps at SS into the 25 fF of the macro's clock pin. The
tree stage sizes each SRAM gate to ``ICGx5`` LVT, 51 ps at SS and 28 ps at FF into that load, as
the buffer does (51 and 29 ps). The SRAM's clock arrival against the registers, and with it the
setup and hold of its pins, therefore stays that of release 2.0 as long as the registers' tree
lands inside the window below. On the signed-off 2.0 partition the SRAM inputs had +20.7 ps of
hold at FF, +44.9 ps at TT and +87.0 ps at SS, +225.0 ps of setup at SS, and the read into the
weight register over +300 ps. A check on the final layout (``make sram-clock-low-power``)
measures each SRAM's clock arrival against the mean at FF, TT and SS, and fails if it moves later
than release 2.0's by more than that hold slack less the 8 ps repair margin (12.7, 36.9 and
79.0 ps) or earlier by more than 200 ps.

The enable of a new gate starts at a register clocked at the mean arrival and must arrive
before the gate's own clock, which comes from the trunk about 86 ps before the mean at SS (the
SRAM pin's 35 ps lead and the gate's 51 ps), so about 850 ps of the period remain for two gates
of logic and a wire across the spine.

The gates that take an enable from a partition input are the released ones, ``u_sample_gate``
(``smp_load``) and ``u_weight_gate`` (``wgt_we``). The partition's own run times them with the
600 ps input budget (+108.3 ps at SS on the 2.0 partition). The latest inputs that the routed
2.1 top delivers are sample and weight bus bits, up to 656 ps after the partition's mean at SS.
The two enables themselves arrive far earlier: flat across the 2.1 top at SS they keep +355.4 ps
(``smp_load``) and +386.2 ps (``wgt_we``). Flat timing at SS times every enable with the real
arrivals.

Clock insertion target
~~~~~~~~~~~~~~~~~~~~~~

The top's paths into and out of the partitions were timed against the 2.0 partition's mean
register clock arrival (87.7 ps at FF, 101.5 ps at TT, 127.8 ps at SS, in sessions of its
views). A new tree moves every partition input arrival, counted from the mean, and every output
launch by the same amount, and it moves the registers against the SRAMs, whose clocks come from
the trunk. Each bound is the tightest of the setup slack, the hold slack and the input hold
budgets at that corner, measured on the signed-off 2.1 top with the 2.0 partitions at 1.0 GHz
(``make paths-low-power-2.1-SS-max`` and ``-FF-min``, ``-TT-min``, ``-SS-min``, ``make
budget-check-count-saturate``). The earliest input of each interface arrives after the mean by:

.. list-table::
   :header-rows: 1

   * - corner
     - weights (budget 30)
     - samples (45)
     - reset (75)
     - scan (0)
   * - FF
     - 31.1 ps
     - 53.9 ps
     - 86.6 ps
     - 2.6 ps
   * - TT
     - 47.3 ps
     - 78.9 ps
     - 122.0 ps
     - 16.3 ps
   * - SS
     - 74.2 ps
     - 113.1 ps
     - 184.7 ps
     - 38.4 ps

- Later: the least margin over its budget at each corner, 1.1 ps at FF (weights), 16.3 ps at
  TT (scan) and 38.4 ps at SS (scan), and at SS also the limit of 150 ps of partition insertion
  (Budgets), 150 - 127.8 = 22.2 ps. The hops out of the partitions have setup slack over 300 ps.
- Earlier: the hold slack of the hops out of the partitions (+35.8 ps at FF, +53.8 ps at TT,
  +84.9 ps at SS) and of the SRAM inputs less the 8 ps repair margin (12.7, 36.9 and 79.0 ps),
  and at SS the setup slack of the hops in (+213.3 ps) and of the gate enables from partition
  inputs (+355.4 ps).

.. list-table::
   :header-rows: 1

   * - corner
     - target
     - earlier by at most
     - later by at most
   * - FF
     - 87.7 ps
     - 12.7 ps
     - 1.1 ps
   * - TT
     - 101.5 ps
     - 36.9 ps
     - 16.3 ps
   * - SS
     - 127.8 ps
     - 79.0 ps
     - 22.2 ps

The FF bound of 1.1 ps is tight because the released ECO of the 2.0 top held only the
single-bit partition inputs to their budgets. The tree is built as in release 2.0, from the same
placement rules, so it should land within a picosecond of it. Should it land later at FF, the
fix (a tree with a later root buffer, or an ECO of the top's bus pins as release 4.0 made) goes
into this plan first. The tree stage is the grade's: the scan enable tree is repaired to 32 loads
after timing repair, tree buffers are moved out of the rail stubs beside the SRAM halos, and
the spare group nearest the SRAM clock drivers is brought within reach.

Layout
~~~~~~

The partition is laid out again from the patched RTL at 1.0 GHz as the variant ``low_power``,
in the outline of release 2.0 (97.74 um square, 346 rows), with the pins placed as the 2.0 DEF
has them, the spare plan of release 2.0, the input hold budgets of release 1.3 as minimum input
delays, and the released mission-mode constraints with their 600 ps input budget. Its sign-off
keeps the ports, pins, pin order and outline of the 2.0 partition, and its abstract must equal
the 2.0 partition's byte for byte. Three chains of about 650 flops, scan enable nets of at most
32 loads and at most 28% SLVT hold as in release 2.0. The routed 2.1 top is taken unchanged,
checked by the hash of its DEF, streamed with the new partition and timed with its views, with
the port skew of 25 ps either way. The sign-off's frozen table of the top cannot start from the
2.1 top itself, since the command refuses a start that is the final layout ("frozen.start is
the final layout itself"), so it compares with the 2.0 top that the 2.1 ECO started from, as
release 3.0 does, and make holds the 2.1 top to its hash. Should the new views break a top path, or the top's drop at
traffic exceed 2.5%, the fix goes into this plan first and the top then changes only by a
scripted ECO with its own goals and frozen table.

Predicted power and drop
~~~~~~~~~~~~~~~~~~~~~~~~

The released figures over each window come from the sign-off's power and drop checks on the
released databases, with only the window added (run record *Power at sustained traffic*). In
the traffic window the shadow bank is never accessed and the active bank is read in nearly
every cycle, so the gates take one SRAM's clock, 2.69 mW, off each partition. In the load window
bank 0 is idle and bank 1 takes 64 writes in 10,336 cycles, so the gates take off nearly both,
2 x 2.69 - 64 / 10,336 x 2.69 = 5.36 mW. The gates replace the two SRAM clock buffers, and each
stopped clock net of an idle bank saves about 0.02 mW of switching, so the standard cells and
the tree save about 0.02 mW in the traffic window and 0.04 mW in the load window. The sign-off's
fixed 4 mW for each SRAM stays in every figure. The top's own logic is unchanged, so the top
saves eight times the partition's saving. All figures rest on the SRAM's typical-only view and
are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - 2.0 partition / 2.1 top
     - 2.2 predicted
     - saving, SRAM view's clock
     - saving, cells and tree
   * - partition, traffic window
     - 20.653 mW
     - 17.94 mW
     - 2.69 mW
     - 0.02 mW
   * - partition, load window
     - 16.748 mW
     - 11.35 mW
     - 5.36 mW
     - 0.04 mW
   * - top, traffic window
     - 172.699 mW (own share 7.475 mW)
     - 151.0 mW
     - 21.5 mW
     - 0.2 mW
   * - top, load window
     - 136.859 mW (own share 2.871 mW)
     - 93.7 mW
     - 42.9 mW
     - 0.3 mW

The saving of the SRAM view's clock energy holds only for a macro that also draws its clock
energy while ``ce_in`` is low. A production macro that gates its own clock inside saves little
of it, so a supply plan for such a macro must take the released figure less the cells' saving.

The drop falls only where the current falls, at the idle SRAM of each partition and the rails
that feed it, while the worst drop may lie elsewhere. So we predict the drop of each level at
traffic at most its released traffic-window figure (0.391% for the partition, 2.250% at the
top), and no lower than those figures scaled by total power (0.34% and 1.97%), both within the
0.5% and 2.5% shares.

Goals
~~~~~

The configurations ``signoff/dpd_partition_low_power.toml`` and ``signoff/dpd_top_low_power.toml``
include the released limits of each level and sign off power and drop over the traffic window.
Their goals are written before the first sign-off run of each. ``power_mw`` of the partition is
the prediction, 17.94 mW, with 0.16 mW allowed: 2% of the 6.9 mW of logic and tree (0.14 mW)
for a new layout's repair buffers and placement, and 0.02 mW for the gate cells against the
buffers they replace. That is 18.1 mW. The top's is eight times the partition's goal plus the
top's own traffic share of 7.475 mW plus the same allowance, 152.435 mW, so 152.5 mW. Both lie
below the targets of release 2.2 (2.4 mW below 20.653 mW and 19 mW below 172.699 mW, so 18.253
and 153.699 mW). ``bench_latency_cycles`` is at most 30, ``die_area_um2`` at most the 2.0
outline, and cells and cell area are predicted from the layout.
