Design review
=============

The plan was reviewed twice before RTL by readers who had only the requirements and the plan.
Each finding below came with a failing case. The table gives the fix now in the specification
and the testbench run, assertion, script or sign-off run that covers it. Bench runs are the
``+test=`` runs of ``tb/dpd_tb.sv``; their cases are listed in ``tests/cases/README.rst``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Skip and layer-3 sums have different LSBs (steps 2^-7 and 2^-5): 2048 + 512 is wrong at
       either scale, so every output is wrong.
     - serious
     - Per-set alignment shift (0 to 5) with a select bit on the output accumulators' adder;
       output bias at the finer scale.
     - bench ``align`` (skip coarser, equal, finer); model self-test of the example
   * - R2
     - A repeater stage on only the far partitions makes two results leave in one cycle and
       moves the latency.
     - serious
     - One repeater register on the vector bus and on each result bus, in the RTL, equal for
       all eight.
     - assertion in ``dpd_merge`` (one ``res_valid`` per cycle); every bench run checks the
       30-cycle latency on every sample
   * - R3
     - L2a starts six neurons and needs 96 bias bits; its word has 64.
     - serious
     - b2[4] and b2[5] live in words 0 and 1 and are held until L2a; layout given bit by bit.
     - bench ``extremes`` (distinct non-zero biases on every neuron of every layer and set)
   * - R4
     - Core reset alone resets the core copy of the commit toggle: a phantom word after an odd
       count, a lost word after an even one.
     - serious
     - The copy follows the toggle while either reset is active; an unexecuted request is
       answered SLVERR.
     - bench ``core_reset`` (odd and even word counts), ``protocol``
   * - R5
     - AXI reset alone clears the toggle, broadcasts a zero word and resets the shadow shift.
     - serious
     - As R4 on the AXI side; the shadow shift lives on the core side behind the request
       handshake.
     - bench ``axi_reset`` (odd and even word counts, then a swap and a frame of samples)
   * - R6
     - The AXI slave completes handshakes for up to 6 ns after its reset asserts.
     - serious
     - Superseded by case S3: both assertion and release are synchronized, and the handshake
       outputs are gated by the same synchronized reset that clears the slave, so no port
       accepts a transfer while the logic behind it is in reset.
     - bench ``protocol`` (resets at both phases of ``axi_clk``), ``axi_reset``
   * - R7
     - One-cycle core events are missed by the AXI side about half the time.
     - serious
     - Core-to-AXI signals are toggles or levels held two cycles; sticky status stays on the
       core side.
     - bench ``swaps`` (overruns and ignored strobes on even and odd core cycles)
   * - R8
     - A strobe in mid-load makes a half-written bank active.
     - serious
     - Arm bit written after the last word; only an armed strobe swaps; commits refused while
       armed.
     - bench ``swaps`` (strobe in mid-load, commit while armed)
   * - R9
     - One chain per partition holds about 1,900 flops against the 1,000 limit.
     - serious
     - Three chains per partition, 28 scan ports at the top.
     - ``scripts/check_layout.tcl`` (chain count and length on the placed partition)
   * - R10
     - A cell list that bans only ``xp`` keeps NAND2x1p5 and the x2p67DC clock gates, and the
       stock adder map places HAxp5 past the list.
     - serious
     - Pattern ``x[0-9]*p[0-9]+``, no stock adder map, FILLERxp5 stated as a filler.
     - ``make check-celllist`` (seen to fail on ``tests/cases/celllist_bad.v``); count on every
       synthesized netlist
   * - R11
     - A 2.0% top share of the IR budget fails against a measured 2.7% top drop.
     - serious
     - 0.5% partition and 2.5% top; bumps at most 50 um apart per rail, each a set of points.
     - sign-off ir at both levels: 0.451% in the partition, 1.905% at the top fed at the
       plan's bumps (run record *Closure*)
   * - R12
     - A small ``axi_clk`` tree leaves about 100 ps of skew at FF on the AXI-to-core paths.
     - minor
     - ``axi_clk`` tree built to the ``clk`` insertion, skew at most 30 ps at SS and FF.
     - ``scripts/clock_skew.tcl`` on the routed top (21.2 ps at SS, 23.2 ps at FF in the
       closure run); hold-buffer count in the run records
   * - R13
     - The T = 5 fallback costs two cycles, and the T = 4 schedule can be two cycles shorter.
     - minor
     - Both schedules corrected in the plan.
     - assertions in ``dpd_sequencer``
   * - R14
     - A two-cycle strobe falls inside its own window and raises a false overrun.
     - minor
     - Act on the rising edge.
     - bench ``swaps`` (two-cycle strobe)
   * - R15
     - A gated flop with its enable low never sees the synchronous reset.
     - minor
     - The clock-gate wrapper ORs the domain's reset into the enable.
     - sign-off gate-level runs from three random starts and all ones, both levels

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - After a core reset bank 0 becomes active with old, partial or never-written contents,
       and valid outputs are produced from it.
     - serious
     - A *loaded* flag, cleared by core reset and set by an armed swap, masks the sample valid;
       STATUS[3] shows it.
     - bench ``core_reset``
   * - S2
     - The tap line stores scaled values, so the three vectors after a shift change mix two
       scalings (shift 2 to 1 on I = 4096 gives 32, 64, 64, 64).
     - serious
     - The tap line stores I, Q and E unscaled; all four taps are scaled with the newest
       sample's shift.
     - bench ``shift_swap``; model self-test
   * - S3
     - An asynchronously asserted reset used as a synchronous reset reaches some flops of a
       register set in one cycle and others in the next, so a write can land in the kept bank.
     - serious
     - Two plain flops synchronize assertion and release in each domain; every synchronous
       reset, stall and port gate comes from their output.
     - RTL has no asynchronous flop; sign-off crossings (reset scheme) on the final netlists
   * - S4
     - Whether a refused commit advances the word address is open, so retries can shift a
       whole load by two words.
     - serious
     - The address advances only after a written word; a refused request leaves address and
       staging unchanged.
     - bench ``swaps`` and ``protocol`` (commit while armed and in the window, then retry)
   * - S5
     - Insertion delay has no budget and can use up the ``dout`` output time once the top tree
       is built.
     - serious
     - Budget derived in the plan (port budgets from the mean arrival; 30 ps spread at the
       port registers; partition tree at most 150 ps); merge and output registers in the
       northeast pocket on the trunk's east end.
     - sign-off clocks and slack checks on the routed top (port skew 11 ps, ``dout`` budget
       met)

Found during implementation
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - I1
     - Gating the AXI ready outputs directly by the core reset synchronizer puts a path launched
       on an odd ``clk`` edge into the 1.0 ns AXI output budget, which it misses by about 210 ps.
     - serious
     - The slave sees the core reset through one ``axi_clk`` register; a request that slips
       through in that cycle is answered SLVERR by the core side.
     - bench ``protocol`` and ``core_reset``; sign-off slack at the top
   * - I2
     - The skip pass of a sample reads x after the next sample has overwritten the partition's
       pin register.
     - serious
     - The activation buffer keeps its own copy of x, loaded before the next sample arrives.
     - bench ``workload`` (every sample checked)
   * - I3
     - The next sample's word 0 overwrites the layer-2 shift before the layer-2 requantize of
       the current one.
     - serious
     - A second copy of the shift for the sample before, as for the output controls.
     - bench ``bubbles`` (a distinct layer-2 shift per set, a set change every sample)
   * - I4
     - The assertions fire from a random start state before the reset has acted, which fails
       the gate-level runs.
     - minor
     - The checks are armed by a flag that only the reset sets.
     - sign-off gate-level runs
   * - I5
     - A core reset held low for two ``clk`` cycles lets one result from before it reach
       ``dout`` five cycles after ``rst_n`` falls, because the top's result registers leave
       reset at the edge where the partitions enter it.
     - serious
     - Release 1.0: the interface requires the core reset to stay low for at least three
       ``clk`` cycles, so that both reset windows overlap. Release 1.1 (ECO): a copy of the
       partitions' reset pin register at the top (``partition_pin_reset_n``) holds the result
       repeaters' valid bits in reset until the partitions have taken the reset, so a reset of
       one ``clk`` edge clears the result path.
     - bench ``reset_swap`` (fourteen three-cycle resets in full traffic); in release 1.1 bench
       ``short_reset`` (one- and two-edge resets in full traffic at both ``axi_clk`` phases,
       failing on the 1.0 RTL and final netlist) and the four-state check with one-cycle resets
   * - I6
     - The input pocket's cells gather at its NE corner at full density, the routes out of the
       corner detour, six input-stage paths miss setup by up to 63 ps after routing, and the
       ECO's detailed route takes 752 s.
     - serious
     - Sample, clock and AXI pins placed by hand along the pocket; the pocket's unnamed gates
       held in its group; its cells padded (8 sites for the input stage, 4 for the loader and
       AXI slave, whose registers form the clock crossing); the ECO balances ``axi_clk`` by
       buffer size and kind.
     - run record *Closure*: route in 30 s, no setup miss before the ECO, ECO in 8 s, crossing
       skew within 30 ps at SS and FF
   * - I7
     - Fed at the plan's bumps, the top's mesh (M8 and M9 straps of 1.6 um at a 24 um pitch)
       drops 3.06% on VDD and 2.63% on VSS, over the top's 2.5% share.
     - serious
     - M8 and M9 straps of 2.0 um, the kit's widest, at a 12 um pitch for each rail.
     - sign-off ir of the top at the bumps (run record *Closure*)
   * - I8
     - An AXI reset low across one ``axi_clk`` edge clears the request toggle at the edge at
       which it ends. In the next ``clk`` cycle the loader sees the toggle differ from its copy
       with ``axi_reset_n`` already high and executes a request that was never sent. After an
       odd number of requests the shadow input shift took the cleared staging value.
     - serious
     - Release 1.0: the AXI reset must stay low for at least two ``axi_clk`` cycles. Release 1.1
       (ECO): the loader takes a request only while ``axi_reset_n`` was also high one ``clk``
       cycle before (``axi_reset_late_n``).
     - bench ``short_reset`` (two loads cut by one-edge AXI resets, after an even and an odd
       number of requests, then CTRL, STATUS and the staging registers read back)
   * - I9
     - In the four-state check with a one-cycle reset from an unknown start, the merge's
       assertion fires once, because it arms at the edge at which the reset acts and samples
       the valid bits from before that edge.
     - minor
     - The check runs from the second cycle after a reset (simulation only; the netlist is
       unchanged).
     - four-state check with one-cycle resets (``make xprop-result-reset``)
   * - I10
     - Releases 1.0 and 1.1 ask the chip to hold the ``clk`` and ``axi_clk`` port edges within
       6.8 and 6.6 ps, a figure derived from the constraints and the skew check and never timed.
       With 25 ps of port skew, 204 endpoints of paths from the AXI slave's staging and address
       registers into the loader's word registers miss hold at FF, by up to 16.5 ps.
     - serious
     - Release 1.2 (timing ECO on the routed 1.1 top): the block is timed with 25 ps of skew
       either way, and 428 delay buffers at the loader's register inputs close hold.
     - sign-off of the 1.2 top with the port skew in both modes, flat timing with the skew, and
       the crossing slack at 25 ps either way (run record *ECO port_skew: 25 ps between the
       clock ports*)

Review of release 1.1
---------------------

The ECO of release 1.1 (two registers that let a reset of one clock edge act, and the later
start of the merge's assertion) was reviewed by a reader who had only the
requirements, the plan, the interface specification and the patch. The reader worked core
resets of 1, 2, 3 and 10 edges at both ``axi_clk`` phases in full traffic, AXI resets of one
and two edges after odd and even request counts and overlapping core resets in both orders,
a request in the cycle after each reset ends, scan and a one-edge reset from an unknown start,
in simulation and by hand. The patch held in all of them: no result from before a core reset
reached ``dout`` (the 1.0 RTL let up to two through), no request was executed that was not sent
(the 1.0 RTL executed one after every one-edge AXI reset that followed an odd request count),
and latency after a reset stayed 30 cycles. One finding remained:

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - After an AXI reset of one edge, a master that presents a transfer at the first
       ``axi_clk`` edge that samples ``axi_rst_n`` high completes the handshake, and the
       synchronized reset, which asserts at the next edge, drops the transfer with no
       response. The ready outputs still follow the reset of two edges before.
     - serious
     - The interface states the AXI4 rule that a master raises VALID only after the first edge
       that samples ARESETn high, and that a handshake completed before the synchronized reset
       asserts is dropped. Ready gated by the synchronizer's first stage was rejected, because
       that stage can be metastable.
     - bench ``short_reset`` (the first write after each one-edge AXI reset is raised after
       that edge and taken at the first edge that the slave allows)


Review of release 1.3
---------------------

The new plan section *Partition input hold budgets* was reviewed three times, each time by a
reader who had only the requirements and that section, and the section was changed after each
review. The readers recomputed the budgets, margins and corner spreads by hand. The first
review read budgets of 25, 40 and 5 ps with a 10 ps margin and a midway clock at the instance's
pin, the second budgets of 30, 45, 65 and 10 ps with a 5 ps margin, and the third the budgets
of release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - If one minimum input delay were counted from the clock port with a single corner's
       latency, the TT latency would leave the weights 1.2 ps short at FF and the SS latency
       27.2 ps short.
     - serious
     - No change to the constraints: ``at_mean_arrival`` sets each budget against a register
       clock pin near the mean (``-reference_pin``), which follows the mean at every corner.
       The section now says so.
     - partition sign-off ``sdc`` and ``slack`` in both modes at SS, TT and FF (run record
       *Release 1.3*)
   * - B2
     - Flat timing does not check the rule itself: a pin 5 ps under its budget that feeds a
       register with buffers left in place passes flat timing, and a later partition that
       uses the whole budget then fails at the top.
     - serious
     - A check of its own: the arrival measure on the 1.3 top with the new partition's views
       and mean latency, every interface against its budget in both modes at FF, TT and SS.
     - ``make budget-check-hold-budget``, seen to fail on a weight budget of 40 ps
   * - B3
     - The scan inputs that start a chain are driven straight from the top's ``scan_in``
       ports. An integration that sets their minimum input delay below 0 breaks a scan
       budget above 0, and nothing says so.
     - serious
     - The scan inputs keep 0 (see C2).
     - partition sign-off port budgets
   * - B4
     - The control margin of 10.5 ps holds 6 ps of flat difference and 3 ps of late clock, and
       leaves 1.5 ps for the input registers' shift against the mean, which is not bounded.
     - minor
     - Reset and scan inputs apart. The scan inputs keep 0, and the reset budget leaves 5 ps
       against the capture clock as the hold check takes it.
     - budget check and flat timing of the 1.3 top
   * - B5
     - The corner spread was quoted as 16 to 66 ps; the control interface gives 15.4 ps.
     - minor
     - Text corrected with the final figures (16 to 99 ps).
     - none needed
   * - C1
     - The budget check compares arrivals taken against the midway clock at the instance's pin,
       which stands ahead of the late capture clock, so a top that uses up the margin passes.
     - serious
     - The measure and the check now take the capture clock as the top's hold check takes it
       (late, less the pessimism of the clock path shared with the launch). The budgets were
       derived again from those figures.
     - budget check of the 1.3 top
   * - C2
     - A scan input launched at a top ``scan_in`` port shares no clock path with its capture,
       so it gets the whole early and late spread: 15.5 ps against the midway clock is 6.1 ps
       against the late one, under a budget of 10 ps.
     - serious
     - The scan inputs keep a minimum input delay of 0.
     - partition sign-off port budgets, budget check of the 1.3 top
   * - C3
     - The budgets stand against one reference register, whose offset from the mean is not
       given. A register 1 ps after the mean would leave a scan budget of 10 ps short.
     - minor
     - The partition's view session now reports the reference register. It stood within
       0.1 ps of the mean at FF, TT and SS for the released and the new partition.
     - ``scripts/partition_clock_mean.tcl`` in ``make measure-hold-budget`` and the budget check
   * - C4
     - The 4 to 6 ps by which flat timing reads hold worse inside a partition was measured on
       internal paths. On an input path a shift of the whole partition tree between view and
       flat timing falls on the capture side alone.
     - minor
     - No change. The 8 ps repair margin stays on the input paths, and flat timing of both
       levels with their own parasitics judges the result.
     - flat timing of the 1.3 top in both modes at SS and FF
   * - D1
     - Flat timing may credit an input path with less of the partition's clock tree than an
       internal path. With 5% early and late derates on 88.2 ps of partition latency, up to
       8.8 ps at FF could fall on the capture side, against the 8 ps repair margin.
     - minor
     - The section states that the mean is midway between early and late with the
       partition's derates. Flat timing of both levels, which reads each level's own
       parasitics and takes no view, is the judge.
     - flat timing of the 1.3 top in both modes at SS and FF
   * - D2
     - The reset keeps 5.3 ps at FF. A move of the top's reset register, or a partition whose
       reference register drifts from the mean, is not on the list of changes that need the
       checks again.
     - minor
     - Both checks run in every sign-off of the top (``make signoff``), after any change to
       the top or the partition. The partition's view session now fails when the reference
       register stands more than 1 ps from the mean.
     - ``make budget-check-hold-budget``, ``scripts/partition_clock_mean.tcl``
   * - D3
     - The arrival measure is a project-written pass condition for the top, where the
       requirements give port budgets to the sign-off command.
     - minor
     - No change. The sign-off command states that it does not judge whether the budgets of
       two levels match, so the project's own check covers it, as flat timing does.
     - budget check of the 1.3 top
   * - D4
     - The section named release 1.0 as the base of the new partition, while the figures come
       from release 1.2.
     - minor
     - Text corrected: the partition of releases 1.0 to 1.2 is one and the same.
     - none needed

Review of release 2.0
---------------------

The new plan section *Spare cells* was reviewed once, by a reader who had only the requirements
and that section. The reader recomputed the mix's area, the counts and shares, the tiling and
the delay of a detour, and worked control fixes in the sequencer, the bank control and the AXI
slave through the section. The section was changed for each finding.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A spare flop hung on the nearest leaf that drives registers may sit behind a clock
       gate. A bank-control fix that adds a bit to the swap strobe would then clock only
       while the loader writes, and no metal fix can move it to a free leaf.
     - serious
     - The flow already hangs spare flops only on leaves reached from the clock port through
       buffers and inverters. The section now states the rule and why.
     - spare check ``flop_clocks`` on both levels, which fails on a flop behind a clock gate
   * - S2
     - A spare ``DFFHQNx1`` taken into use by a metal ECO is a functional register outside
       every chain, which breaks full scan.
     - serious
     - The spare flop is now the scan flop ``SDFHx1`` with SI and SE tied low, outside the
       chains. An ECO that takes it into use splices it into the nearest chain in metal, and
       the section says how.
     - spare check ``scan`` and ``count``, layout check ``scan_coverage``, scan shift through
       every chain of the 2.0 top
   * - S3
     - A state bit added on ``axi_clk`` with an asynchronous reset powers up unknown, needs
       gates that the mix lacks, and breaks equivalence against a synchronous netlist.
     - serious
     - No change to the mix. Every register of the block takes a synchronous reset from its
       domain's synchronizer, so an ECO register does too, with its reset term in a NAND2 and
       an inverter or inside the AOI21 or OAI21. The section says so.
     - none until an ECO uses a spare; its four-state check with the long and one-edge resets
       then covers the new register
   * - S4
     - The requirements estimate 26,000 cells a partition, at which 239 spares are 0.9% and
       below the section's own range. The reach of 32 um is 2.5 times the tiling, not twice.
     - minor
     - No change to the count: the plan's size after the first synthesis is about 11,000, and
       the section now names the 11,741 cells of release 1.3 and that correction. The ratio
       is stated as 2.2 to 2.5.
     - cell counts of the 2.0 partition in its sign-off run
   * - S5
     - The delay rule counted 10 um of wire only once and left out its resistance. At the
       partition's reach a fix routed out and back adds some 83 um of wire, and at the top's
       some 134 um, which costs a x1 gate about 0.1 and 0.2 ns at SS.
     - minor
     - The section now counts the route out and back on a grid (2 x 1.41 times the reach),
       the wire's own delay, and the cost on a x1 gate and on the ``BUFx4`` at each limit.
     - the reach figures of the spare check on both levels
   * - S6
     - A group's centre is a mean of cells and can fall inside a partition where two channels
       meet, and the detailed placement then scatters its cells.
     - minor
     - Each centre now moves onto the nearest placed cell before the group is placed, and the
       reach is measured from the group's placed cells.
     - spare check ``logic_reach`` on both levels, placement pictures of both levels

Review of release 2.1
---------------------

The change of release 2.1 (the ignored-strobe count stops at 255 and the ID reads revision 2,
made in metal from spare cells of the routed 2.0 top) was reviewed once before it was routed,
by a reader who had only the requirements, the interface change and the spare mapping table.
The reader worked the clear and strobe races at 0, 254 and 255, the resets, the four-state
start and scan through the mapping, checked the gate functions against the RTL change in a
small model of all 4,096 one-cycle cases, and listed what timing had to be measured. No fault
was shown; each finding names a case that the table's evidence left open.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - At 255 an ignored strobe now meets a low count enable, which 2.0 never gave. A form of
       bit 0's next-state gate that reads the strobe outside the enable would toggle 255 and
       254.
     - medium
     - None needed: bit 0's gate is an AO32 whose hold term is bit 0 and NOT enable, as for the
       other bits, so every bit holds when the enable is low. The mapping table now gives it.
     - equivalence of the 2.1 netlist with the patched RTL; case ``ignored_count`` on the 2.1
       netlist in the sign-off's gate-level runs
   * - C2
     - With the ID term tied off at the OA21 of read data bit 0, a read of index 0 depends on
       the rest of that cone, which was free at index 0 in 2.0. A decode that also passes
       index 0 would read 0x4450_4403 after ADDR bit 0 is set.
     - medium
     - None needed: the proof covers every index and register value.
     - equivalence of the 2.1 netlist with the patched RTL (the ECO's job and the sign-off's
       equiv check); ID reads of every case
   * - C3
     - The RTL patch is written against the 1.1 RTL while the ECO edits the 2.0 top.
     - medium
     - None needed: the 2.0 top is a layout of the 1.1 RTL, and the patch applies after the
       1.1 patches with no offset or fuzz.
     - ``make eco-source-count-saturate``, which refuses an offset or fuzz; equivalence
   * - C4
     - The mapping came with no bench change, so the saturation, the clear races at 255 and
       the new ID were untested, and every released case reads the old ID.
     - medium
     - The bench patch adds the case ``ignored_count`` and the 2.1 bus actions of the eight
       released cases.
     - case ``ignored_count``, which fails on the 1.1 RTL and the 2.0 netlist
   * - C5
     - The new gates lengthen paths at 1 GHz and 500 MHz and load five existing nets, and no
       timing figure was given.
     - medium
     - Measured on the routed 2.1 top: every path through the change meets at SS and FF with
       the port skew.
     - sign-off slack and electrical; worst paths through the change before and after
       (``make eco-paths-count-saturate``)
   * - C6
     - Capture responses of scan patterns made for 2.0 change: a pattern that fires an ignored
       strobe at 255 or reads ID expects the 2.0 value.
     - medium
     - No patterns are made in this project. Patterns for the chip must be generated on the 2.1
       netlist, and the integration notes say so.
     - scan shift through every chain of the 2.1 top; capture not covered
   * - C7
     - The interface did not say what an AXI reset alone does to the count, or which of a core
       reset and a clear wins.
     - low
     - The interface now keeps the count over an AXI reset alone and lets a core reset win
       over a strobe or a clear.
     - case ``ignored_count`` (core reset in mid-count); case ``axi_reset``
   * - C8
     - The mapping described all eight next-state gates as one AO32 form, which cannot load the
       strobe into bit 0 on a clear, and named the enable gate by net in one place and by
       instance in another.
     - low
     - The table in the ECO's record gives bit 0's gate and both names for every touched gate.
     - the ECO's record

Review of release 3.0
---------------------

The plan of the 1.1 GHz speed grade was read, before the work was filed, by one reader with only
the requirements and that plan. The plan was changed for each finding.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The sign-off hands the bench the period of the design description's first clock, so with
       the released descriptions the grade's bench, power and IR run at 1.0 GHz: the workload
       reads 1.0 GS/s and power is under-stated.
     - high
     - Design descriptions of the grade for both levels, written by make with ``clk`` at
       0.909 ns and ``axi_clk`` at 1.818 ns, named by the grade's configurations; power goals
       predicted at 1.1 GHz.
     - goal ``bench_gsps`` of at least 1.1 and power at 1.1 GHz in the sign-off of
       ``signoff/dpd_top_speed_grade.toml``
   * - G2
     - A partition laid out again moves its clock insertion, and with it every input arrival
       counted from its mean register clock arrival: on the 2.1 top the weight inputs have
       1.1 ps over their hold budget at FF, and a much earlier tree at SS takes setup from the
       hops into the partitions.
     - medium
     - An insertion target with tolerances each way at FF and SS in the plan (Speed grade,
       Clock insertion target), and the budget check on the unchanged top before any top ECO.
     - ``make partition-clock-speed-grade`` and ``make budget-check-speed-grade``; flat timing
       of the grade's top in both modes at SS and FF
   * - G3
     - The grade moves ``axi_clk`` to 550 MHz, since 1.1 GHz has no whole divider to 500 MHz; a
       chip that kept 500 MHz would break every crossing.
     - medium
     - The plan, the integration notes and the grade's hand-off constraints state that
       ``axi_clk`` must be half of ``clk``, with the AXI port delays unchanged as seen from
       outside.
     - the hand-off constraint check of release 3.0 (``make check-handoff-speed-grade``); the
       crossing slack at fixed skews at 1,818 ps (``make port-skew-figures-speed-grade``)

Review of release 4.0
---------------------

The job of the 32-set derivative was read, before it was filed, by one reader with the
requirements, the released plan and the job (H1 to H3). The plan's section for the derivative
was then read, before any layout was kept, by a fresh reader with only the requirements and
the plan (K1 to K9). The plan and the interface were changed for each finding.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - A correct derivative fails the released cases as they stand: every case reads ID
       (0x4450_4402 in the 2.1 revision), and ``workload`` reads ADDR as 0 after 64 commits,
       which the 8-bit address makes 0x40.
     - medium
     - ADDR advances mod 256, and a derivative revision of the released cases' bus actions is
       generated from the model, with stimulus and ``dout`` unchanged.
     - the derivative's bench runs of every released case on that revision; a model with the
       64-word wrap fails the revised ``workload`` (``make check-sets32-wrap``)
   * - H2
     - The derivative can end with scan enable nets of about 50 loads while every listed
       check passes, since the released tree stage lets timing repair rebuild that tree.
     - medium
     - The derivative's partition takes the grade's tree stage, and its top a tree stage that
       repairs the tree again with the fanout limit set (the first top read 46 loads).
     - the layout check of both final databases (``make check-layout-sets32``), seen to fail
       on the 2.0 partition's final database (53, ``make check-sets32-checks``)
   * - H3
     - Outlines derived from the SRAM's Liberty area come out about 1% small, so a die area
       goal taken from them fails a correct layout; the released plan quoted the Liberty area
       beside a core that came from the footprint.
     - low
     - Both outlines derived from the LEF footprint, the released derivation corrected.
     - the floorplan's printed core (115.83 um) and starting utilization 52.9% in the layout
       check; the ``die_area_um2`` goals of both sign-off runs
   * - K1
     - The goals 14,436 and 148,718 um^2 lie under the exact outlines (14,436.02 and
       148,718.19), so a layout that matches the plan fails its goal.
     - medium
     - Goals at the outline rounded up to the next square micron, 14,437 and 148,719.
     - the ``die_area_um2`` goals of both sign-off runs
   * - K2
     - A host that loads 64 words twice with one ADDR write gets sets 8 to 15 on the
       derivative and sets 0 to 7 on release 2.1, so the claimed equality with 2.1 fails; ADDR
       reads differ from 2.1 whenever the address has passed 63, not only after 64 commits.
     - medium
     - The interface states the host's conditions for equal results (ADDR written before a
       load that follows 64 commits) and the reads that differ.
     - the derivative's bench runs of every released case, with their ``dout`` unchanged
   * - K3
     - The change list widened seven set registers of the input stage where eight carry the
       set to the repeater, so PA state 8 would run with set 0.
     - medium
     - The list names the set of the vector register; all eight are 5 bits in the RTL.
     - the case with the PA state changing every sample over all 32 values, each set loaded
       with distinct weights
   * - K4
     - With the logic area up from 5,690 to 7,913 um^2, 16 spare groups cannot meet the 32 um
       reach (35 to 39 um expected).
     - medium
     - 24 groups in the partition; the first layout with 16 read 44.0 um. The top's longer
       channels took 20 groups (60 um with 12, 57 um with 16).
     - the spare check of both final databases (``make spare-check-sets32``)
   * - K5
     - The interface carried over the allowance of 28.0 ps early and 36.8 ps late on
       ``axi_clk``, a figure of another layout, while the derivative is timed with 25 ps.
     - medium
     - The derivative allows 25 ps either way, the skew that it is timed with.
     - sign-off of the derivative's top with the port skew; the crossing slack at fixed skews
       (``make port-skew-figures-sets32``)
   * - K6
     - Under the transfer rules a word takes 25 ``axi_clk`` cycles, not 17, so a bank takes
       12.8 us; a frame timer set to the load time alone misses the arm.
     - medium
     - The interface and plan give 25 cycles a word, 12.8 us a bank, and a frame-timer minimum
       that adds the swap window, the shift and arm requests and D (12.9 us).
     - the bench's figure ``bank_load_ns`` of a full 256-word load (12,806 ns)
   * - K7
     - The plan had the budget check count every corner from the partition's FF insertion, so
       an SS arrival would read 39.5 ps late and pass wrongly.
     - low
     - Each corner's arrivals count from that corner's mean register clock arrival.
     - ``make budget-check-sets32``
   * - K8
     - Loading only the changed sets into one bank, then other sets into the other, brings a
       set updated one load earlier back from the older copy after the second swap.
     - low
     - The interface states that a partial load must rewrite every set of the last two loads.
     - not covered by a test; a rule of the interface
   * - K9
     - The figure of pins under each macro in option C was 130, where the spans give about 85.
     - low
     - Corrected; the choice of option A stands.
     - the plan's derivation

Review of release 2.2
---------------------

The job of release 2.2 was read, before it was filed, by one reader with the requirements, the
released plan and a draft of the job (P1 to P7). The plan's section *SRAM clock gates* was then
read, before any layout, by two fresh readers with only the requirements and the plan (L1 to
L12, merged where both found the same fault). The plan was changed for each finding that holds.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - A goal on the whole ``workload`` run credits savings that do not exist in service: 82%
       of the run is the load, in which a gate on each SRAM's own accesses reads about 12.5 mW
       for the partition, while in service only the shadow bank can be stopped, about 2.7 mW.
       The same dilution lowers every released power and drop figure.
     - high
     - Power and drop measured and signed off over the traffic window.
     - the measure record's two windows; the 2.2 sign-off's power and drop on the traffic
       window
   * - P2
     - A gate enable that drops its bank select clocks both SRAMs on every access; every
       output, the equivalence and the sign-off's mutants stay clean, and the saving is lost.
     - medium
     - The gate activity check.
     - ``make gate-activity``, ``make gate-activity-netlists`` and the check's listed bad
       inputs (``make check-gate-activity-checks``)
   * - P3
     - Most of the saving rests on the SRAM view's unconditioned clock energy, which a
       production macro may not have, so a budget figure would overstate the saving.
     - medium
     - The saving split in the plan, the records and the integration notes.
     - the measure and release records' split; integration notes
   * - P4
     - A top goal set on its own lets the top's figure drift from the partition's.
     - low
     - The top's goal is eight partition goals, the top's own share and the allowance.
     - the top's ``power_mw`` goal
   * - P5
     - An SS late bound from setup slack alone would pass a tree that delivers a weight input
       under its hold budget at SS.
     - low
     - Each bound the tightest of setup, hold and the input budgets.
     - ``make partition-clock-low-power``, ``make budget-check-low-power``
   * - P6
     - An enable taken from a partition input is timed 56 ps optimistic in the partition's own
       run, since the top delivers samples up to about 656 ps at SS.
     - low
     - The plan gives the enables' figures from the measured arrivals.
     - flat timing at SS (``make flat-timing-low-power``)
   * - P7
     - The draft overstated the shadow bank's write rate.
     - low
     - A word takes 25 ``axi_clk`` cycles, so at most one write in 50 core cycles.
     - the gate activity counts (64 writes in ``workload``)
   * - L1
     - The SRAM clocks come from the trunk and do not move with the registers' tree, so a tree
       25 ps earlier at FF (inside the first window of 35.8 ps) takes the SRAM input hold from
       +20.7 to -4.3 ps and sends hold repair onto some 530 SRAM inputs. At SS the bound of
       84.9 ps left the SRAM inputs 2.1 ps, under the 8 ps repair margin.
     - medium
     - The window takes the SRAM input hold less the repair margin: 12.7 ps earlier at FF,
       79.0 ps at SS. A check measures each SRAM's clock arrival against the mean.
     - ``make partition-clock-low-power``, ``make sram-clock-low-power``, the latter seen to
       fail on an SRAM clocked 20 ps later (``make check-low-power-checks``)
   * - L2
     - The window had no TT row, its SS late bound took the weights alone while the scan
       inputs had 38.4 ps at SS and 16.3 ps at TT, and it allowed the tree past the plan's
       150 ps of partition insertion at SS (127.8 + 44.2 ps).
     - low
     - A TT row; every interface at every corner; SS later by at most 22.2 ps.
     - ``make partition-clock-low-power``
   * - L3
     - With the sample enable at +52 ps after the 656 ps arrivals, a tree 56 ps earlier at SS
       would pass the window and leave that enable failing; the partition is constrained at
       600 ps, below what the top delivers.
     - medium
     - Not a fault as measured: the 656 ps arrivals are sample and weight bus bits, while the
       two enables keep +355.4 and +386.2 ps flat across the 2.1 top at SS. The plan gives
       those figures and counts them in the SS bound; the partition keeps the released budget.
     - flat timing at SS (``make flat-timing-low-power``)
   * - L4
     - The load-window saving of 5.36 mW contradicts a schedule that reads a word in every
       slot, valid or not.
     - medium
     - The plan states that reads are issued only for valid samples (released RTL); with no
       valid sample in the load window, bank 0 is idle. Cells save 0.04 mW there, not 0.02.
     - the gate activity counts of ``workload`` (bank 0 clocked only in reset); the load
       window's power in the release record
   * - L5
     - If the drop analysis took the SRAM as its fixed 4 mW, the view's clock saving would not
       reach the drop; and scaling the drop by total power is unfounded, since the saving sits
       at one macro.
     - low
     - The plan states that the 4 mW is added to the view's power in both checks (the
       measured macro power is 8 mW plus the views'), and predicts the drop between the
       released traffic figure and that figure scaled by power.
     - the 2.2 sign-off's drop on the traffic window
   * - L6
     - "Edges against accesses" would fail a correct design in reset and shift, and counts
       from time 0 are undefined.
     - medium
     - The rule is an edge exactly when ``ce_in`` was high, ``rst_n_pin`` low or ``scan_en``
       high before it, compared cycle by cycle from the first cycle at which it is known.
     - ``make gate-activity``
   * - L7
     - The four-state check sees only control outputs, so an enable from an unreset register
       would pass it.
     - medium
     - Both reset benches run inside a harness that holds every SRAM gate's enable and gated
       clock to 0 or 1 after the partition's reset.
     - ``make xprop-low-power``, seen to fail on an enable from the unreset read select
       (``make check-low-power-checks``)
   * - L8
     - Mutants of an enable term change only power and survive, and one that removes the
       reset term can never be killed by the bench.
     - medium
     - Such mutants are set aside by the sign-off as changes of a RAM's pins while idle; the
       gate activity check is their test, with each class among its bad inputs. The reset term
       stays, since every gate sits behind the one wrapper.
     - ``make check-gate-activity-checks``; the top's mutant 93 (the gate's reset stuck on),
       set aside by the sign-off, is the bad input of an enable stuck at 1
   * - L9
     - The gate's clock lead was given as 40 ps at SS; the SRAM's lead and the gate's delay
       put it at 71 to 86 ps.
     - low
     - Corrected to about 86 ps, about 850 ps for the enable.
     - the clock gates class of ``make paths-low-power-2.2-SS-max``
   * - L10
     - 2% of 6.9 mW is 0.138 mW, not 0.16 mW; the load figure was 11.37 where the terms give
       11.35 mW.
     - low
     - The allowance given as 0.14 mW for the layout and 0.02 mW for the gate cells; the load
       figure corrected.
     - the partition's ``power_mw`` goal
   * - L11
     - The 3.0 plan's window took its SS late bound from setup alone, and its class table gave
       the gate enables +17.3 ps, a figure of the partition alone at the 600 ps budget.
     - low
     - No fault of the released part: its budget check passed at SS on every interface and its
       flat timing with the real arrivals passed (+19.6 ps). The 3.0 section stays as released;
       2.2 derives each bound as P5 asks.
     - the 3.0 release record's budget check and flat timing
   * - L12
     - The patches sit in ``eco/`` although the partition is laid out again, not changed on
       its database.
     - low
     - Kept: ``eco/`` holds every patch set of the 1.0 GHz part that make applies to a copy,
       and the plan says that 2.2 is laid out from the patched RTL. The job asks for a layout
       from RTL, so an ECO on the 2.0 database was not taken.
     - the plan's section *SRAM clock gates*
