Fafe-DPD interface
==================

This is what is seen at the ports of ``dpd_top`` and at the pins of ``dpd_partition``, and
the register map of the AXI4-Lite slave. The arithmetic behind the sample ports is in the
design plan (*Fafe-DPD design plan*).

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 24 8 10 58

   * - port
     - dir
     - clock
     - function
   * - ``clk``
     - in
     -
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     -
     - core reset, active low, asynchronous to ``clk``
   * - ``axi_clk``
     - in
     -
     - AXI clock, ``clk`` divided by 2, rising edges near those of ``clk`` (Integration)
   * - ``axi_rst_n``
     - in
     -
     - AXI reset, active low, asynchronous to ``axi_clk``
   * - ``din_valid``
     - in
     - clk
     - a sample is present this cycle
   * - ``din_i[15:0]``, ``din_q[15:0]``
     - in
     - clk
     - sample, two's complement
   * - ``dout_valid``
     - out
     - clk
     - a result is present this cycle
   * - ``dout_i[15:0]``, ``dout_q[15:0]``
     - out
     - clk
     - result, two's complement; zero while ``dout_valid`` is low
   * - ``frame_swap``
     - in
     - clk
     - frame-timer strobe; a rising edge requests a bank swap
   * - ``frame_pa_state[2:0]``
     - in
     - clk
     - PA operating state; selects the weight set of the sample taken in the same cycle
   * - ``s_axi_awaddr[7:0]``, ``s_axi_awvalid``, ``s_axi_awready``
     - in, in, out
     - axi_clk
     - write address channel (byte address, bits 1:0 ignored)
   * - ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``, ``s_axi_wvalid``, ``s_axi_wready``
     - in, in, in, out
     - axi_clk
     - write data channel
   * - ``s_axi_bresp[1:0]``, ``s_axi_bvalid``, ``s_axi_bready``
     - out, out, in
     - axi_clk
     - write response channel (OKAY 0, SLVERR 2)
   * - ``s_axi_araddr[7:0]``, ``s_axi_arvalid``, ``s_axi_arready``
     - in, in, out
     - axi_clk
     - read address channel
   * - ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``, ``s_axi_rvalid``, ``s_axi_rready``
     - out, out, out, in
     - axi_clk
     - read data channel
   * - ``scan_en``
     - in
     -
     - scan shift enable; 0 in mode ``func``
   * - ``scan_in[27:0]``, ``scan_out[27:0]``
     - in, out
     -
     - scan chains; outputs are low in the RTL

The AXI4-Lite slave has no ``AWPROT`` or ``ARPROT``; an interconnect may leave them
unconnected.

Sample ports
------------

A sample is taken at every rising ``clk`` edge outside core reset. With ``din_valid`` high, and
once an armed swap has made a loaded bank active since the last core reset, its result appears
on ``dout`` exactly 30 cycles later with ``dout_valid`` high. Every other cycle gives
``dout_valid`` low and zero data, 30 cycles later. ``frame_pa_state`` is taken with the sample
and may change between any two samples.

When a core reset begins, the results due at the first ``clk`` edge that samples ``rst_n`` low
and at the edge after it still appear on ``dout``. No result appears after them until an armed
swap has made a loaded bank active again.

Partition pins
--------------

All pins are on the south edge of the partition's own frame. Inputs are registered at the
pins; outputs come from registers at the pins.

.. list-table::
   :header-rows: 1
   :widths: 26 8 66

   * - pin
     - dir
     - function
   * - ``clk``
     - in
     - core clock
   * - ``rst_n``
     - in
     - synchronous reset, active low, from a register of the top
   * - ``smp_load``
     - in
     - one cycle high: the vector bus holds this partition's next sample
   * - ``smp_valid``, ``smp_bank``, ``smp_set[2:0]``
     - in
     - tags of that sample
   * - ``smp_vec[95:0]``
     - in
     - x[0..11], x[k] in bits 8k+7:8k
   * - ``wgt_we``
     - in
     - one cycle high: write ``wgt_data`` at ``wgt_addr`` of bank ``wgt_bank``
   * - ``wgt_bank``, ``wgt_addr[5:0]``, ``wgt_data[255:0]``
     - in
     - bank, word address ``{set, pass}`` and word
   * - ``res_valid``
     - out
     - one cycle high, 20 cycles after the ``smp_load`` of a valid sample
   * - ``res_i[15:0]``, ``res_q[15:0]``
     - out
     - result; zero while ``res_valid`` is low
   * - ``scan_en``, ``scan_in[2:0]``, ``scan_out[2:0]``
     - in, in, out
     - three scan chains

A write and a read of the same bank in one cycle does not occur, because the bank control
refuses writes while a sample in flight reads the shadow bank. Should it occur, the write is
done and the read data of that pass is undefined.

Register map
------------

Byte addresses; bits 1:0 of the address are ignored. Reads of unlisted offsets return zero
with SLVERR, and writes to them or to read-only registers do nothing and return SLVERR.

.. list-table::
   :header-rows: 1
   :widths: 10 12 10 68

   * - offset
     - name
     - access
     - content
   * - 0x00
     - ID
     - RO
     - 0x4450_4402 from release 2.1, 0x4450_4401 in releases 1.0 to 2.0. Bits 7:0 give the
       block revision.
   * - 0x04
     - CTRL
     - RW, request
     - [2:0] shadow input shift; other bits read 0
   * - 0x08
     - ADDR
     - RW
     - [5:0] word address ``{set, pass}`` of the next commit; other bits read 0
   * - 0x0C
     - ARM
     - RW, request
     - [0] armed; write 1 to arm, 0 to disarm; other bits read 0
   * - 0x10
     - STATUS
     - read; write 1 to clear, by request
     - see below
   * - 0x20 to 0x3C
     - STAGE0 to STAGE7
     - RW
     - word bits 32i+31:32i in STAGEi; a write to STAGE7 also commits the word (a request)

STATUS:

.. list-table::
   :header-rows: 1

   * - bits
     - name
     - meaning
   * - 0
     - armed
     - the shadow bank is armed for the next strobe
   * - 1
     - window
     - swap window open; commits and shift writes are refused
   * - 2
     - bank
     - bank tag given to new samples (the active bank)
   * - 3
     - loaded
     - an armed swap has happened since the last core reset; ``dout_valid`` can rise
   * - 4
     - overrun
     - sticky: a strobe came inside the swap window; write 1 to clear
   * - 5
     -
     - write 1 to clear the ignored-strobe count; reads 0
   * - 15:8
     - ignored
     - count of strobes ignored while not armed and outside the swap window, cleared by a core
       reset. From release 2.1 the count stops at 255, which reads as 255 or more. Releases 1.0
       to 2.0 count mod 256.
   * - 18:16
     - shift
     - active input shift
   * - others
     -
     - read 0

STAGEi and ADDR honour ``WSTRB`` byte by byte. CTRL, ARM and STATUS writes take the data as
given and ignore ``WSTRB``. A write to STAGE7 updates the enabled bytes of STAGE7 and then
commits all eight staging registers. A refused commit leaves STAGE7 as it was before the
write, so repeating the write retries the same word.

Transfers
---------

The slave handles one write and one read at a time; a write and a read proceed independently.

- ``AWREADY`` is high while no write address is held, no write is in progress, the AXI reset is
  not active, and the core reset was not active at the last ``axi_clk`` edge. ``WREADY``
  likewise for write data. The slave sees the core reset through one ``axi_clk`` register, so
  that its ready outputs come from ``axi_clk`` flops and fit the output budget. It therefore
  stalls up to one AXI cycle after the core side enters reset and resumes one AXI cycle after it
  leaves. A core reset of one ``clk`` cycle that falls between two ``axi_clk`` edges is not
  seen by the slave at all. A request that reaches the core side while it is in reset is
  answered SLVERR. Address and data may arrive in either order or in the same cycle; the write
  is performed once both are held.
- A write to ADDR or STAGE0 to STAGE6 takes effect at the ``axi_clk`` edge after the later of the
  two handshakes, and ``BVALID`` rises with it. A write to ID or to an unlisted offset is refused
  at the same edge.
- A request (CTRL, ARM, STATUS, STAGE7) is sent at that edge and executed by the core side
  within two core cycles; ``BVALID`` rises at the first ``axi_clk`` edge after the answer, with
  OKAY or SLVERR. A request takes effect on CTRL, ARM and STATUS when the core side executes it,
  after the edge at which it is sent and before the edge at which ``BVALID`` rises, so a read
  handshaken in between returns either value. A commit answered OKAY changes STAGE7 and ADDR at
  the edge at which ``BVALID`` rises. The next write is accepted only after the ``BREADY``
  handshake.
- ``ARREADY`` is high while no read is pending, under the same reset conditions as ``AWREADY``. Read data is taken
  at the edge of the ``AR`` handshake, and ``RVALID`` stays high until ``RREADY``.
- Responses stay valid, with unchanged content, until accepted or until an AXI reset drops them
  (Integration).

Ordering rules
--------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - case
     - outcome
   * - AW before W, W before AW, both in one cycle
     - the same write; the order is free
   * - read and write of one register, read handshake at or before the edge at which the write
       takes effect
     - the read returns the value before the write
   * - read after the write response
     - the read returns the written value
   * - commit or shift write while armed
     - SLVERR; address and staging unchanged
   * - commit or shift write in the swap window
     - SLVERR; address and staging unchanged
   * - strobe during a commit
     - if armed, the commit is refused; if not armed and outside the swap window, the strobe is
       ignored and counted, and the commit proceeds
   * - strobe while not armed and outside the swap window
     - ignored, counted in STATUS[15:8]
   * - strobe in the swap window, first seen at a ``clk`` edge from S + 2 to S + 33, where S is
       the edge that first sees a swapping strobe
     - ignored and sets overrun, and the count is unchanged. A strobe first seen at S + 34 or
       later is judged as usual.
   * - ``frame_pa_state`` change between two samples
     - each sample uses the set sampled with it
   * - arm written while already armed, disarm while not armed
     - no change, OKAY
   * - request and strobe
     - a strobe first seen at or after the edge at which a request's ``BVALID`` rises comes after
       the request. One seen earlier may come before or after it, with the outcome of that order.
       The next two rows give the outcome where both fall in one cycle.
   * - arm write executed in the same cycle as a swap
     - the swap wins; the bank is left disarmed
   * - ignored or overrun strobe in the same cycle as the clear of its status field
     - the event wins: overrun stays set, or the count restarts at 1 (from 255 as well)
   * - core reset in the same cycle as a strobe or a clear
     - the reset wins: the count and overrun are 0
   * - core reset alone during a load
     - every request sent before or during the reset is answered (SLVERR if not executed);
       staging and address registers kept; bank 0 active, ``loaded`` clear, so the host must
       reload and swap; SRAM contents kept but never used before that swap. A word answered
       OKAY in the last two cycles before the reset may not have been written, which the reload
       covers.
   * - AXI reset alone during a load
     - staging, address and handshakes cleared. A request handshaken before the first edge that
       samples ``axi_rst_n`` low may still be executed (a commit then writes its word), and the
       reset makes no request of its own. ``BVALID`` and ``RVALID`` are low from the edge after the
       first one that samples ``axi_rst_n`` low, and no response to a transfer handshaken before
       the reset is offered after it (releases 2.3, 3.1 and 4.1; Integration). The core side is
       otherwise unchanged (banks, status flags and the ignored-strobe count kept), and samples
       flow on.
   * - access in the first cycle after a reset ends
     - accepted and performed normally, for a reset of any length in release 1.1 and of the
       minimum lengths of Integration in release 1.0. An AXI access counts from the first
       ``axi_clk`` edge after the one that samples ``axi_rst_n`` high.
   * - sample in the first cycle after core reset ends
     - taken; gives ``dout_valid`` low, because no swap has happened yet

Integration
-----------

- ``axi_clk`` must be ``clk`` divided by two, with rising edges close together at the ports;
  the paths between them are timed as synchronous. From release 1.2 the rising edge of
  ``axi_clk`` may come up to 28.0 ps before or 36.8 ps after that of ``clk`` (6.6 ps either way
  for release 1.1, 6.8 ps for 1.0), as *Integration notes* derives.
- Both resets may assert and release at any time, with their clocks running. From release 1.1
  a reset is taken when its port is low at one rising edge of its domain's clock, so the core
  reset needs one ``clk`` edge and the AXI reset one ``axi_clk`` edge, and every rule of this
  document holds for such a reset.
- The AXI master raises ``AWVALID``, ``WVALID`` or ``ARVALID`` only after the first ``axi_clk``
  edge that samples ``axi_rst_n`` high, as AXI4 requires of ARESETn. A handshake completed
  while the synchronized AXI reset has not yet asserted, that is at the two ``axi_clk`` edges
  after ``axi_rst_n`` is first sampled low, is dropped by that reset without a response. After
  a reset of one edge this includes the first edge that samples ``axi_rst_n`` high.
- In releases 2.3, 3.1 and 4.1 ``BVALID`` and ``RVALID`` are low from the ``axi_clk`` edge
  after the first one that samples ``axi_rst_n`` low, whatever ``BREADY`` and ``RREADY`` do. A
  response waiting at the reset, or one that the core side gives to a request handshaken before
  it, is dropped and never offered after the reset, so the next B or R transfer answers a write
  or read handshaken after the reset. A low pulse of ``axi_rst_n`` that no rising edge samples
  has no effect. In releases 1.0 to 2.2, 3.0 and 4.0 the responses are cleared only when the
  synchronized reset acts, two edges after the port is first sampled low, so after a reset of
  one or two edges a response from before it can still be offered at the first edges after it.
- Release 1.0 needs the core reset low for at least three ``clk`` cycles and the AXI reset for
  at least two ``axi_clk`` cycles. There a shorter core reset can let one or two results from
  before it reach ``dout``, because the partitions enter reset two cycles after the top's
  result registers, and a one-edge AXI reset can make the core side execute a request that was
  never sent.
- After a core reset the host must load the weights and the input shift into the shadow bank,
  arm, and wait for a strobe before ``dout_valid`` rises.
- A word committed in the first cycles after a core reset ends still reaches every partition,
  because the partitions leave reset before the weight bus can carry it.
- Release 2.2 changes nothing at the ports, the partition pins or the register map. Its SRAM
  clock gates are seen only in power.

32-set derivative
-----------------

The derivative (release 4.0) holds 32 weight sets in each bank instead of eight. Each
partition's two SRAMs are 256 words deep, the word address ``{set[4:0], pass[2:0]}`` is eight
bits wide, and the PA state that selects the set is five bits wide. Every other port, pin,
register, rule and timing of this document holds as for release 2.1, the saturating
ignored-strobe count included. The differences are these.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - derivative
   * - ``frame_pa_state[4:0]``
     - top port, south edge beside ``frame_swap``; selects one of 32 sets for the sample taken
       in the same cycle, and may change between any two samples
   * - ``smp_set[4:0]``
     - partition pin, the set tag of the sample
   * - ``wgt_addr[7:0]``
     - partition pin, word address ``{set, pass}`` of the word on the weight bus
   * - ID (0x00)
     - 0x4450_5302. Bits 31:8 tell the 32-set derivative from the eight-set part (0x445044),
       bits 7:0 give the revision of the function, as for the released part.
   * - ADDR (0x08)
     - [7:0] word address ``{set, pass}`` of the next commit; other bits read 0. The address
       advances by one, mod 256, after each word that is executed, so a sequential load of 256
       words fills all 32 sets and the address then reads 0 again.

A sample with set k reads the words at ``{k, pass}`` of its bank. The derivative computes
exactly what release 2.1 computes, sample for sample, for a host that keeps
``frame_pa_state[4:3]`` and bits 7:6 of every ADDR write at 0 and writes ADDR before any load
that follows 64 commits, since release 2.1 wraps the address from 63 to 0 and the derivative
goes on to 64. Its register reads differ by design in ID, and in ADDR once the address has
passed 63: after n commits from 0 the derivative reads n mod 256 where release 2.1 reads
n mod 64 (0x40 against 0 after 64).

A bank holds what was last written to it. A host that loads only the sets that it changes
must therefore write into the shadow bank every set changed since that bank was last active,
which is the sets of the last two loads, or a set updated one load earlier comes back from
the older copy after the next swap.

A full reload of one bank is 256 words of eight staging writes each. With the master ready at
every edge, a write of STAGE0 to STAGE6 takes three ``axi_clk`` cycles from one address
handshake to the next (the write takes effect and ``BVALID`` rises at the edge after the
handshake, the response handshake takes the next edge, and the address of the next write is
taken at the edge after that), and the committing write of STAGE7 four, because the core side
answers it first. A word takes 25 cycles and a bank 6,400 cycles, 12.8 us at 500 MHz, against
3.2 us for the 64 words of the released part.

The derivative is timed with ``axi_clk`` 25 ps early and late at its port, so it allows the
rising edge of ``axi_clk`` up to 25 ps before or after that of ``clk``, in place of the
allowance of Integration.
