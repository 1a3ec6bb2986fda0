Verification
============

The design is verified at the ports of ``dpd_top`` by one self-checking testbench
(``tb/dpd_tb.sv``) against a bit-exact reference model (``model/dpd_model.py``). Both were
written from the specification, not from the RTL. The partitions are tested where they stand,
through the top's ports, and the sign-off command runs the same bench on the RTL, on the
synthesized netlists and on the final netlists.

Reference model and cases
-------------------------

The model follows the plan step by step in integers: CORDIC envelope, unscaled taps scaled with
the newest sample's shift, the network of each weight set, requantize, merge order, the 30-cycle
latency, bank control and the outcome of every AXI request. ``model/gen_cases.py`` turns eight
scenarios into case files under ``tests/cases/`` with fixed seeds, and CI checks that the
committed files are exactly its output. Each case holds the port stimulus of every core cycle,
the AXI actions with deadlines and expected responses, and the expected ``dout`` of every cycle.
``model/test_model.py`` checks the model itself (envelope bound, saturation, a hand-computed
network, the alignment example of review finding R1, the shift-swap case S2, address after a
refused commit).

Bench runs
----------

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - run
     - what it checks
     - review findings
   * - ``workload``
     - all 64 words loaded, one swap, then 2,200 back-to-back samples with set changes;
       prints ``FIGURE gsps`` and ``FIGURE latency_cycles``
     - R2
   * - ``bubbles``
     - random bursts and gaps with junk in invalid slots, a set change on every sample, a
       distinct layer-2 shift per set, mixed AW/W order
     - R2
   * - ``swaps``
     - armed swaps on the exact sample, strobes during a load, commit and shift write while
       armed and in the window, retries, overruns and ignored strobes on both cycle parities,
       two-cycle strobes, the ignored count wrapping
     - R7, R8, R14, S4
   * - ``shift_swap``
     - constant I = 4096 across a shift change from 2 to 1, then nine more shift changes
     - S2
   * - ``core_reset``
     - core reset alone in traffic and in mid-load after odd and even word counts, outputs low
       until the next armed swap, an access and a sample in the first cycle after release
     - R4, S1
   * - ``axi_reset``
     - AXI reset alone after odd and even word counts and while armed, at both ``axi_clk``
       phases; samples flow on the old weights; first access after release
     - R5, R6
   * - ``extremes``
     - 16 directed sets: every layer shift 0 to 15, saturation of the outputs, clipping of the
       hidden layers, all full-scale input pairs, distinct biases everywhere, junk in unused
       lanes and fields, every input shift on both banks
     - R3
   * - ``align``
     - alignment 0 to 5 in both directions with both sums weighted alike
     - R1
   * - ``protocol``
     - the bench's own directed AXI run: ID, strobes, write orders, same-cycle read and write,
       held responses, unmapped and read-only addresses, arm and commit rules, core and AXI
       resets cutting a write, first access after each reset
     - R4, R5, R6, S4
   * - ``reset_swap``
     - fourteen three-cycle core resets in full traffic, each followed by an ARM write at the
       first edge that accepts it and a strobe 1 to 6 cycles later; STATUS after each strobe,
       and every output against the workload's expected values
     - R4, S1, I5

Every run also checks the AXI protocol (valid held until ready with a stable payload, one
response per request, ready gating by the resets) and that ``dout`` is zero while
``dout_valid`` is low. The RTL carries assertions on the partition's schedule (one pass per
stage, no accumulator shared, every operand written four slots before it is read) and on the
merge (at most one result per cycle).

For releases 2.3, 3.1 and 4.1 the bench patches in ``eco/axi_reset`` add 24 AXI resets to the
``protocol`` run, after its directed part and a reset of both domains. Each reset holds
``axi_rst_n`` low at one, two or three ``axi_clk`` edges with a write or read response waiting
(``BREADY`` or ``RREADY`` low until the first edge that samples the port high, or one edge
longer), or with a CTRL write or a commit handshaken one or two edges before the port falls. A
write and an ID read are raised right after the first edge that samples the port high. From the
edge after the first one that samples the port low, ``BVALID`` and ``RVALID`` may be high only
at the edges that answer those new transfers, and the read must return the ID. STATUS reads
0x100 before the rounds, so stale read data cannot pass. The protocol monitor's rule that a
response is held until accepted does not apply while the port is low or was low at the last
edge. The rounds fail on the 2.1 and 4.0 RTL at edge A1 and pass with the patch, and they catch
each of these hand mutants of the patch: the gate from the second stage alone, from the first
stage alone, either output left ungated, and the ready outputs taken from the gated outputs.

Coverage and mutants
--------------------

CI runs the sign-off command's coverage and mutant checks on both levels. Both pass: coverage
reaches the bars at both levels, and the mutant draws were caught 30 of 30 and 20 of 20 at the
partition and 30 of 30 and 18 of 20 at the top. The two survivors at the top are both in the
partition sequencer, and each changes behaviour only in a state that the top never produces:

- ``dpd_sequencer.v`` line 158, the enable of ``previous_shift2`` inverted. The copy then
  follows ``current_shift2`` in every cycle but the one that loads it. Because ``smp_load``
  comes exactly every eight cycles, the value read at the layer-2 requantize is the same in
  both versions. It would differ only with loads closer or further apart than eight cycles,
  which the free-running phase counter never gives.
- ``dpd_sequencer.v`` line 39, the reset of ``load_delay`` stuck off. Passes in flight at a
  core reset then finish after it. Even in the ``reset_swap`` run the first loaded sample is
  taken 10 cycles after the release and enters its partition's slot history 9 cycles later,
  while no pass from before the reset is left in the 13-cycle history more than 12 cycles
  after the release. The leftover passes only meet samples taken with *loaded* clear, whose
  reads are disabled and whose results are never marked valid, so no port shows the
  difference.

The ``reset_swap`` run was written to give the ``load_delay`` mutant its best chance. It plays the
workload case up to its last bus action, which leaves all 64 words in bank 1 with an input
shift of 0, and then applies 14 core resets in full traffic:

- ``rst_n`` is low for three cycles, and the distance between resets grows by one cycle each
  round, so that the restarted phase counter meets every old phase.
- The ARM write is presented while the slave still stalls, and its handshake completes at the
  first edge that accepts it.
- In the first six rounds the strobe comes 1 to 6 cycles after that handshake. Strobes up to
  3 cycles after it are ignored, as STATUS shows, and the earliest swap comes at 4. The other
  eight rounds use that offset.
- A core reset clears both shifts and keeps the SRAMs, so every swap restores the workload's
  settings. Each output is compared with the workload's expected output of the same line, and
  ``dout_valid`` must stay low until the result of the first loaded sample.

The run prints these counts, from the first ``clk`` edge that samples ``rst_n`` high. The
spread of one cycle follows the ``axi_clk`` phase at the release.

.. list-table::
   :header-rows: 1

   * - event
     - core cycles after the release
   * - ARM write handshake
     - 4 or 5
   * - strobe that swaps
     - 8 or 9
   * - first sample taken with *loaded* set
     - 10 or 11
   * - its ``dout_valid``
     - 40 or 41

The figures inside the partitions come from a simulation of the mutant with a probe on every
partition's slot history, which the bench cannot see. In that simulation the partition's
schedule assertions fire, because leftover slots overlap the new invalid ones. The mutant
check builds its mutants without assertions, so this does not count as a catch.

The run passes in the simulator and in the sign-off command's bench and mutant checks on the
RTL. With ``rst_n`` low for only two cycles it fails: one result of a sample taken before the
reset reaches ``dout`` five cycles after ``rst_n`` falls, because the result repeaters leave
reset at the edge at which the partitions enter it and take the last result that a partition
presents. The interface specification (*Fafe-DPD interface*, Integration) therefore requires
the core reset to stay low for at least three ``clk`` cycles (design review I5), and the run
keeps three.

Own checks
----------

These cover what the sign-off command does not measure. Each was seen to fail on a bad input.

.. list-table::
   :header-rows: 1

   * - check
     - command
     - bad input it failed on
   * - cell list and counts
     - ``make check-celllist``; ``scripts/cell_count.py`` on every netlist
     - ``tests/cases/celllist_bad.v`` (HAxp5, NAND2x1p5)
   * - floorplan, pins, keep-out, macros, layers, scan chains
     - ``scripts/check_layout.tcl``
     - doctored databases (a pin moved, an SRAM unmirrored, a chain cut, a partition moved)
   * - unconstrained endpoints after placement
     - ``make check-timing-partition``, ``make check-timing-top``
     - an SDC without output delays
   * - equivalence of the placed partition with its RTL
     - ``make equivalence-partition``
     - a netlist with one gate changed
   * - flat timing across both levels, each mode and corner
     - ``make flat-timing``
     - ``tests/cases/timing_bad_top.v`` and its SPEF (unannotated drivers, a hold miss)
   * - scan shift through every chain of the final netlists
     - ``make scan-shift``
     - ``tests/cases/scan_shift_bad.v`` (a broken chain, a flop with its scan enable tied low)
   * - no unknown control output after reset, four-state
     - ``make xprop``
     - ``tests/cases/xprop_bad_top.v`` (an output register without reset)
   * - port-register insertion and clk to axi_clk skew at crossing registers
     - ``make clock-skew``
     - a netlist without ``dout`` registers and with 94.8 ps of crossing skew
   * - hand-off SDC stands alone; fresh-session timing of the hand-off views
     - ``make check-handoff-checks``
     - ``tests/cases/handoff_sdc_bad.sdc`` (a port budget left to a procedure),
       ``tests/cases/view_timing_bad.sdc`` and ``view_timing_bad.spef``
   * - drop maps read every line of a voltage file
     - ``make check-drop-map``
     - ``tests/cases/drop_map_bad.csv`` (a row cut short), a missing file, a table without rows

``make check-own-checks`` runs each of these on its bad input and requires the failure.

Release 1.1
-----------

Release 1.1 changes the top by a functional ECO (``eco/result_reset``), and its RTL and bench
changes are patches that make applies to a copy of the frozen files. The sign-off command judges
the copy under ``signoff/dpd_top_result_reset.toml``, which CI also runs with the checks that need
only the sources. The patched bench keeps the ten runs above unchanged and adds one:

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - run
     - what it checks
     - review findings
   * - ``short_reset``
     - the workload case up to its last action, then eight core resets in full traffic, low
       across one and two ``clk`` edges in turn and at both ``axi_clk`` phases, each followed by
       an ARM write at the first edge that accepts it and a strobe 4 to 6 cycles later; a core
       reset that no ``axi_clk`` edge sees must not stall the slave. Then two loads into the
       shadow bank, cut by AXI resets low across one ``axi_clk`` edge after an even and an odd
       number of requests, each followed by a write and a read at the first edge that accepts
       them and the staging registers, ADDR, CTRL and STATUS read back. Every output is
       compared with the workload's expected value of its line throughout.
     - I5, I8, E1

The run fails on the 1.0 RTL and on the 1.0 final top netlist (with the partitions as RTL),
at the first one-edge core reset, with the symptom of review finding I5:

.. code-block:: none

   cycle 10448: expected valid 0 i 0 q 0, got valid 1 i 2619 q -4772
   cycle 10449: expected valid 0 i 0 q 0, got valid 1 i 410 q -1334
   cycle 10524: first dout_valid after the reset at line 10448, expected 10486
   BENCH FAIL

Both values are the workload's expected outputs of lines 10448 and 10449, so they are results of
samples taken before the reset. With only the result repeaters fixed and the loader as in 1.0,
the run fails at the second cut load, where a request that was never sent set the shadow input
shift (review finding I8):

.. code-block:: none

   cycle 11496: read of 04: 00000003 response 0, expected 00000000 response 0 under mask ffffffff

The use of each of the two new registers was also taken out of the patched RTL alone, and the run failed
with the matching symptom each time. The four-state check runs on the patched RTL with the
frozen bench (both resets low for eight cycles) and with the patched bench (each reset low
across one edge of its clock). The one-edge variant fails on the 1.0 RTL, where ``dout_valid``
is unknown for two cycles after the reset, and passes on the patched RTL.

The ECO netlist is proved equal to the patched RTL by the equivalence job of the top
(``make equivalence-result-reset``), with the partitions compared at their pins, and the
sign-off command's equiv and rtl checks compare it with a synthesis of the patched RTL and with
the patched RTL. The mutant draw of the patched copy put no mutant on the new logic. Its one
survivor is the first of the two 1.0 survivors above (``previous_shift2``), and the second is now
set aside by the command's rule.

The ECO's own checks fail on bad inputs too (``make check-eco-checks``): the patch check on a
patch that applies only with an offset (``tests/cases/eco_offset_bad.patch``), the start check on
a wrong hash (``tests/cases/eco_start_bad.sha256``), the wiring splice on a list of rerouted nets
without one of the new nets, and the one-edge four-state check on the 1.0 RTL.

Release 1.2
-----------

Release 1.2 changes no function. Its top is the routed 1.1 top with delay buffers added on
the paths from ``axi_clk`` into ``clk`` (run record *ECO port_skew: 25 ps between the clock
ports*), and its sign-off configuration, ``signoff/dpd_top_port_skew.toml``, reads the patched
RTL and bench of release 1.1. The bench, coverage and mutant checks of the 1.2 configuration
therefore run on exactly the sources that ``signoff/dpd_top_result_reset.toml`` runs on, and CI
runs them once, under the 1.1 configuration. For the 1.2 configuration CI runs only the lock and
design checks. The full sign-off run of the 1.2 top repeats every function check, and its
gate-level runs take the 1.2 netlist.

The ECO netlist is proved equal to the patched RTL of 1.1 by the same equivalence job
(``make equivalence-port-skew``). The own checks run on the 1.2 top as on the others, with one
difference: flat timing reads the port skew constraints after each mode's constraints. The clock
skew check still measures the block's own trees from the ports, against the plan's 30 ps, since
the port skew is the chip's and is timed by the constraints.

Two checks of the ECO fail on bad inputs (``make check-port-skew-checks``): flat timing with the
port skew on the 1.1 top, whose paths into the loader's word registers miss hold at FF, and the
start check on a wrong hash (``tests/cases/eco_port_skew_start_bad.sha256``).

Release 1.3
-----------

Release 1.3 changes no function either. Its partition is built again from the same RTL, with
minimum input delays taken from the routed 1.2 top (*Fafe-DPD design plan*, Partition input hold
budgets), and its top is the routed 1.2 top, unchanged, timed with the new partition's views.
The new configurations, ``signoff/dpd_partition_hold_budget.toml`` and
``signoff/dpd_top_hold_budget.toml``, read the partition's own RTL and bench and the patched
RTL and bench of release 1.1, on which CI already runs the function checks under the 1.0
partition and 1.1 configurations. CI runs only the lock and design checks under the two new
configurations, and takes the new partition through global placement with its timing and
layout checks, the equivalence proof of the placed netlist and the early check. The full
sign-off runs repeat every function check, and their gate-level runs take the new netlists.

The own checks run on the 1.3 top as on the 1.2 top, with the new partition's netlist, views
and parasitics. Two checks are new:

- the budget check (``make budget-check-hold-budget``) times the top with the new partition's
  views, one mode and corner a session, and takes the earliest arrival at every partition input
  against the capture clock as the hold check takes it, counted from the new partition's mean
  register clock arrival. Every interface must reach its budget in both modes at FF, TT and SS.
- the hold buffer count (``make hold-buffers-hold-budget``) sorts the new partition's hold
  buffers by place and holds those behind its input pins to the count predicted before the first
  layout (22).

Three checks fail on bad inputs (``make check-hold-budget-checks``): the budget check on a weight
budget of 40 ps (``tests/cases/hold_budget_bad.sdc``), above the 38.1 ps that the top delivers at
FF, the hold buffer count on the released partition (530 behind its input pins), and the check
of the routed 1.2 top's hash on a wrong hash.

Release 2.0
-----------

Release 2.0 lays both levels out again with spare cell groups (*Fafe-DPD design plan*, Spare
cells). Its function is that of release 1.1: the top is synthesized from the patched copy of
the RTL that the ECO tops take, and the partition from its own RTL, which no release changed.
The new configurations, ``signoff/dpd_partition_spares.toml`` and
``signoff/dpd_top_spares.toml``, read those sources and benches, on which CI already runs the
function checks under the 1.0 partition and 1.1 configurations. CI runs only the lock and
design checks under the two new configurations, and takes the 2.0 partition, spares included,
through global placement with its timing and layout checks, the equivalence proof of the placed
netlist and the early check. The full sign-off runs repeat every function check, with the
gate-level runs, the equivalence and the rtl check on the new netlists, spares in place.

The own checks run on the 2.0 top as on the 1.3 top, with the 2.0 partition's netlist, views and
parasitics: flat timing in both modes at SS and FF with the port skew, the budget check against
the 1.3 budgets, scan shift through every chain, the four-state check with the long and the
one-edge resets, clock skew at the port and crossing registers, cell counts, the layout check of
the final top, the bump sources and the count of the partition's hold buffers behind its input
pins. Two are new:

- the spare check (``make spare-check-partition``, ``make spare-check-top``) reads each level's
  final database and counts the spares by kind and group against the planned mix, and checks
  the ties, the open outputs, the scan pins, the clock of each spare flop (an ungated leaf of
  its clock), the reach and the cell list.
- the count of the top's hold buffers by the clocks of their paths (``make
  crossing-buffers-spares``) gives the buffers that the crossing needs, beside the same count on
  the 1.2 top. It is a figure for the release record, not a pass condition.

Both fail on bad inputs (``make check-spares-checks``): the spare check on the 1.3 partition,
which has no spares, and the buffer count on a name that matches no cell. The hand-off of 2.0
compares its fresh flat session with the flat check and fails on a gap over 1 ps, which a set
of sessions with one row 1.5 ps off shows (``tests/cases/view_timing_bad_gap``).

A spare that a later ECO takes into use is not covered by these runs. That ECO's own sign-off
configuration, with its [frozen] base layers, and its own checks cover it.

Release 2.1
-----------

Release 2.1 stops the ignored-strobe count at 255 and reads revision 2 in the ID, by a metal-only
ECO of the routed 2.0 top (record ``runs/2026-12-22-eco-count-saturate.rst``). Its copy takes the
three 1.1 patches and then ``eco/count_saturate/rtl.patch`` and ``tb.patch``.

- The model takes each release's rule as an option, the released rule by default, so every
  released case regenerates byte for byte. The generator also writes the 2.1 bus actions of the
  eight released cases into ``tests/cases/revision2/`` (every case reads ID, and ``swaps`` reads
  the count after 258 ignored strobes), with the stimulus, outputs and action timing checked
  equal, and the 2.1 bench reads a case's actions from there when they exist.
- The case ``ignored_count`` takes the count to 255 and past it, clears it at 255 with an
  ignored strobe in the clear's own cycle and one cycle before it, clears it alone, resets the
  core in mid-count and reads ID. A STATUS write is placed on a known cycle (``exact`` in the
  model) only when the action before it has surely ended, so that it can meet a strobe. The pair
  of clears with the strobe in and one cycle before the clear's cycle pins that cycle: a clear
  one cycle early or late fails one of them.
- The case fails on the 1.1 RTL and on the 2.0 top's netlist (the ID, and with the old ID
  expected, the count at 255), and passes on the patched RTL and on the 2.1 netlist. Hand
  mutants of each changed line fail it. The bench runs twelve cases and runs, the sign-off's
  limit, so a further run must replace one.

CI adds ``signoff run --only lock,design,bench`` under ``signoff/dpd_top_count_saturate.toml``
(``make function-count-saturate``), which runs the 2.1 bench with the new case on the patched RTL.
The full sign-off repeats it with coverage, mutants and the gate-level runs of the ECO netlist.

The own checks of the 2.0 top run on the 2.1 top with the 2.0 partition (``make
own-checks-count-saturate``). Four are new or changed:

- the spare check reads the spares in use from the ECO, checks that each drives a load and has
  no input left on its tie net, and gives the counts and reach of the spares left. It fails on
  the 2.0 top with the same list (``make check-count-saturate-checks``).
- ``scripts/mask_layers.py`` (``make mask-layers-count-saturate``) compares the streamed 2.0 and
  2.1 tops cell by cell and layer by layer and fails on a base layer or a placed cell that
  differs. It fails on the 1.3 top (``make check-mask-layers-checks``).
- ``scripts/eco_paths.tcl`` (``make eco-paths-count-saturate``) gives the worst setup at SS and
  hold at FF through the touched gates and the spares in use, on the sign-off netlists and
  parasitics of both tops. It is a figure for the record.
- ``make port-skew-figures-count-saturate`` gives the crossing slack with ``axi_clk`` 25 ps
  early, on time and late, as for release 1.2.

The start check refuses a DEF of another hash (``tests/cases/eco_spares_start_bad.sha256``, the
1.3 top under the 2.0 hash). No test patterns are made in this project, so the capture
responses that the change alters are not covered; scan shift through every chain is.

Release 3.0
-----------

Release 3.0 is the 1.1 GHz speed grade with the function of release 2.1. The RTL, bench,
cases and patches are those of 2.1. The grade's design descriptions give ``clk`` at 0.909 ns,
so the sign-off runs the 2.1 bench at 909 ps (``axi_clk`` at 1,818 ps, toggled with ``clk`` in
the bench), and the workload's FIGURE line reads 1.1 GS/s against the goal of 1.1. The gate-level
runs, power and IR of both grade configurations run at that clock too. CI adds ``signoff run
--only lock,design,bench`` under ``signoff/dpd_top_speed_grade.toml`` and ``--only lock,design``
under the grade's partition (``make function-speed-grade``), and takes the grade's partition
through global placement with its timing and layout checks, its equivalence with the RTL and
its early sign-off.

The own checks of the 2.1 top run on the grade's top with the grade's partition, with the
grade's mission-mode constraints wherever a check times paths (``make own-checks-speed-grade``):
flat timing in both modes at SS and FF with the port skew, the partition input budget check,
scan shift through all 28 chains, the four-state checks with the long and the one-edge resets,
crossing skew, cell counts with the SLVT share of each level, the layout checks of the top and
of the final partition (its scan enable tree included), the bump sources, the spare check of
both levels and the partition's hold buffers. Four are new:

- ``scripts/insertion_check.py`` (``make partition-clock-speed-grade``) holds the new partition's
  mean register clock arrival, from sessions of its views, to the plan's window around that of
  release 2.0 (1.1 ps later and 25 ps earlier at FF, 150 ps later and 120 ps earlier at SS). It
  fails on a partition whose tree is 5 ps late (``tests/cases/insertion_bad``).
- ``scripts/path_classes.tcl`` and ``scripts/path_table.py`` (``make measure-speed-grade``, ``make
  paths-speed-grade``) sort the setup endpoints within 150 ps of failing into classes, with the
  worst path's clock, cell and wire delay and the SLVT share of each class, on the sign-off
  netlists and parasitics before and after. They give figures for the records.
- ``scripts/handoff_clock_check.py`` (``make check-handoff-speed-grade``, after ``make handoff``
  and ``make handoff-2.1``) reads the grade's hand-off constraints of mode ``func`` and fails
  unless ``clk`` has 909 ps, ``axi_clk`` is ``clk`` divided by two at the ``clk`` port and the AXI
  port delays are those of the 2.1 hand-off, which resolves the same 1.0 ns budgets on the same
  top. It fails on the 2.1 hand-off.
- ``scripts/liberty_timing.tcl`` (in the same target) times the top from the 3.0 hand-off's
  netlist, SPEF and constraints with each partition as its hand-off Liberty view, written from
  the sign-off's parasitics, and fails if its worst setup at SS or hold at FF in mode ``func``
  stands more than 1 ps from the flat check. It fails against a flat figure 5.4 ps away
  (``tests/cases/liberty_timing_bad``).

Flat timing at 909 ps fails on the 2.1 top with the 2.0 partitions, as its bad input (``make
check-speed-grade-checks``). The crossing slack with ``axi_clk`` 25 ps early, on time and late is
measured on the grade's top at 1,818 ps at SS, TT and FF (``make port-skew-figures-speed-grade``).
The equivalence check and the gate-level runs of the grade's top are those of the sign-off,
against the synthesis of the 2.1 patched RTL, since the top's netlist is the 2.1 netlist. No
RTL changed, so no new mutant or review of RTL was needed.

Release 4.0: 32-set derivative
------------------------------

The derivative holds 32 weight sets per bank (*Fafe-DPD interface*, 32-set derivative). Its
copy takes the patches of releases 1.1 and 2.1 and then ``derivative/sets32/rtl.patch`` and
``tb.patch``. The bench patch was written from the interface, not from the RTL patch.

Model and cases
~~~~~~~~~~~~~~~

The model takes the set count as an option, 8 by default, so every released case regenerates
byte for byte. With 32 sets the word address is ``{set, pass}`` of eight bits, ADDR counts mod
256, the PA state has five bits and ID reads 0x4450_5302. The model refuses a sample whose set
does not exist and a 32-set part with a rule older than release 2.1.

A stimulus line carries ``frame_pa_state[4:3]`` in bits 41:40, above the released layout, so a
released line reads as one with those bits at 0. The bench widens its stimulus to 44 bits and
reads the released files unchanged.

The generator writes the derivative's bus actions of all nine released cases into
``tests/cases/sets32/revision/``. It checks that the stimulus, the outputs and the timing of
every action equal those of release 2.1, and that an action differs only where it reads ID or
ADDR. Every case reads ID, and ``workload`` reads ADDR after its 64 commits (0x40 where 2.1
reads 0). ``make check-cases`` compares the whole of ``tests/cases/``, the derivative's folder
included, with the generator's output. The new cases are these.

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - case
     - cycles
     - what it checks
   * - ``all_sets``
     - 43,664
     - one sequential load of all 256 words with distinct weights in every set, ADDR read 0
       after it, then each set in turn for 40 samples, 0 up to 31 and down again
   * - ``set_changes``
     - 44,680
     - the 32 sets loaded in random order with mixed AW/W order, then a new set on every sample:
       0 and 31 alternating, both ramps and 40 shuffled rounds of all 32 values, then bursts with
       junk in the invalid slots
   * - ``shadow_set31``
     - 11,304
     - set 31 loaded into the shadow bank at words 248 to 255 while samples run on sets 3, 12
       and 30, then swapped in with set 31 on the first sample of the new bank and set 30 on the
       last of the old one. Set 31 is then loaded into the other bank and swapped back, with set
       31 on both sides of the swap
   * - ``wide_address``
     - 13,282
     - ADDR written with all ones, under WSTRB byte 0 alone and the upper bytes alone, loads
       across words 63, 127 and 191, the wrap after word 255 with the load going on at word 0,
       a refused commit at 0xD3 that keeps ADDR, samples on the eight sets so loaded
   * - ``resets32``
     - 11,892
     - a core reset in traffic on sets 9, 22 and 31 and one after five words of set 31 (ADDR
       read 0xB8 and 0xFD after them), then an AXI reset in traffic and one after three words of
       set 22 (ADDR read 0), each followed by an access in the first cycle after its release

Bench runs
~~~~~~~~~~

Both levels have twelve runs, the sign-off's limit. A run may play several cases in turn
(``+test=core_reset+axi_reset+resets32``). Each case starts at an even cycle after one or two
lines with both resets low, since its actions assume the ``axi_clk`` phase of its line numbers.
The derivative's cases stand in ``tests/cases/sets32/``, and a released case takes its actions
from ``tests/cases/sets32/revision/``.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - level
     - runs
   * - top
     - ``workload``, ``bubbles``, ``swaps``, ``shift_swap``, ``core_reset+axi_reset+resets32``,
       ``extremes``, ``align``, ``protocol``, ``reset_swap``, ``short_reset``, ``ignored_count``,
       ``all_sets+set_changes+shadow_set31+wide_address``
   * - partition
     - the nine released runs, ``all_sets``, ``set_changes+shadow_set31``,
       ``wide_address+resets32``

The ``protocol`` run reads ADDR at eight bits (0xFF after all ones, 0xC7 after a write of byte 0
alone) and commits at words 63 and 255, and ``reset_swap`` and ``short_reset`` play the
derivative's actions of ``workload``. The ``workload`` run is the released case, so ``FIGURE
gsps`` and the activity for power come from sets 0 to 7.

The bench prints the time of a sequential load of a whole bank, from the ADDR write to the
response of the 256th commit (``FIGURE bank_load_ns``). In ``all_sets`` it takes 12,806 core
cycles, 12.8 us at 1.0 GHz: three ``axi_clk`` cycles for each staging write and four for each
commit, the 6,400 cycles that the interface derives, and three for the ADDR write.

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

Both configurations were run with ``signoff run CONFIG --only lock,design,bench,coverage,mutants``
on the patched copy, as ``make function-sets32`` runs them, and their mutants again with
``--seed 2``. All runs of a level take under 2 s of simulation (1.2 s at the top, 1.3 s at the
partition).

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 19 19

   * - configuration
     - lines
     - branches
     - mutants, all
     - mutants, control
   * - ``dpd_top_sets32``
     - 99.6% (513 of 515)
     - 99.5% (209 of 210)
     - 30 of 30
     - 19 of 20
   * - ``dpd_partition_sets32``
     - 100% (175 of 175)
     - 100% (95 of 95)
     - 30 of 30
     - 20 of 20
   * - ``dpd_top_sets32``, seed 2
     -
     -
     - 30 of 30
     - 20 of 20
   * - ``dpd_partition_sets32``, seed 2
     -
     -
     - 29 of 30
     - 20 of 20

The lines left at the top are ``dpd_cordic.v`` lines 114 and 115, as in release 2.1. Three
mutants survived in all:

- ``dpd_sequencer.v`` line 158, the enable of ``previous_shift2`` inverted (top, first draw). It
  is the survivor of the released top, reasoned above: loads come exactly every eight cycles.
- ``dpd_sequencer.v`` line 157, the output of ``current_shift2[3]`` inverted (partition, seed 2).
  The register's hold path takes the inverted output, so the bit flips in every cycle between
  two loads of word 0. Those come exactly every eight cycles, so the copy that
  ``previous_shift2`` takes at the next load is always right, and only ``previous_shift2``
  reads the register. It cannot be reached for the same reason as the first.
- ``dpd_loader.v`` line 79, ``~reset_n`` stuck at 0 in the answer of a request (top, seed 2). A
  request that reaches the core side in reset is then answered OKAY and not executed, and the
  AXI side counts the word. The ``protocol`` run cut commits with core resets from 2 to 5 cycles
  after the first VALID and took either answer. It now starts at 0 cycles, where the request is
  sent at the edge at which the core side enters reset, and requires SLVERR there. The mutant
  fails it, and the seed-2 draw of the top then catches 20 of 20.

Eight hand edits of lines that the RTL patch changes were each run in the simulator with the
derivative's bench, and each failed it:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - edit
     - runs that fail
   * - ADDR counts mod 64, the wrap of review finding H1
     - ``workload`` (ADDR 0 after 64 commits), ``protocol``, both runs of the new cases
   * - an ADDR write keeps bits 5:0
     - ``protocol``, both runs of the new cases
   * - an ADDR read gives bits 5:0
     - ``workload``, ``protocol``, both runs of the new cases
   * - ID of release 2.1
     - every run
   * - ``frame_pa_state[4:3]`` dropped at the input register
     - both runs of the new cases
   * - bit 3 of the set lost at the end of the set delay line
     - both runs of the new cases
   * - bit 4 of the previous sample's set stuck at 0 in the sequencer
     - both runs of the new cases
   * - bit 3 of the set in the SRAM read address stuck at 0
     - both runs of the new cases

``workload`` and ``protocol`` pass with the four edits of the set bits, as they must, since the
released cases keep the set below 8.

Review finding H1 is covered by ``make check-sets32-wrap``. The generator with the
model's ADDR wrapping at 64 words (``--address-words 64``) must fail on ``workload``, whose
derivative actions intend 0x40 after 64 commits, and the derivative's bench must fail on a copy
of those actions with that read at 0 (``read of 08 gave 00000040, expected 00000000``). The
generator as it is must write the committed actions, and the bench must pass on them.

Not checked here:

- The gate-level runs of the derivative's netlists, which the sign-off runs on the same bench.
- Traffic on sets 8 to 31 in the power workload. The ``workload`` run stays the released case,
  so bits 7:6 of the SRAM addresses do not toggle in the activity that power takes.
- Resets of one edge with sets above 7. ``reset_swap`` and ``short_reset`` play the released
  workload, and ``resets32`` holds each reset for 8 to 12 cycles.
- The four-state check, whose bench ties ``frame_pa_state`` to a 3-bit zero that the 5-bit port
  extends.
- The SRAM's behavioural model (``sim/fakeram7_256x256.v``), which all runs take as it is.

Release 2.2: SRAM clock gates
-----------------------------

Release 2.2 puts a clock gate in front of each weight SRAM of every partition (plan, *SRAM
clock gates*). Its copy takes the patches of releases 1.1 and 2.1 and then
``eco/low_power/rtl.patch``, which adds the gates, and ``tb.patch``, which gives the partition's
configuration the three runs that release 2.1 added at the top (``reset_swap``,
``short_reset``, ``ignored_count``). The bench and cases are those of release 2.1 unchanged, and
every released output must come out sample for sample.

Function, coverage and mutants
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run --only lock,design,bench,coverage,mutants`` under both 2.2 configurations passed
on the patched RTL (``make function-low-power`` at commit ``b6b5cb8``, CI runs the partition's
in full and the top's bench):

.. list-table::
   :header-rows: 1

   * - configuration
     - bench runs
     - all modules
     - control logic
   * - ``dpd_partition_low_power``
     - 15 of 15
     - 30 of 30 caught (one equivalent replaced)
     - 20 of 20 caught (one equivalent replaced)
   * - ``dpd_top_low_power``
     - 16 of 16
     - 30 of 30 caught
     - 19 of 20 caught, 2 set aside, 1 survivor

The top's survivor is mutant 97, the enable of ``previous_shift2`` inverted, the survivor of the
released tops reasoned above. The sign-off set two mutants aside by its rule, without proof:
93, the gate's reset stuck asserted in ``u_bank0_gate`` of partition 0, which keeps that SRAM
clocked in every cycle and changes only its pins while idle, and 96, the slot history
(``load_delay``) kept through a partition reset in released sequencer RTL, which changes only
reads that no output uses. Mutant 93 is of the kind of the gate activity check's bad inputs (an
enable stuck at 1). Mutant 96 is not caught by any check here: the reads it adds are accesses
with ``ce_in`` high, so the gate activity check counts them as due.

Gate activity
~~~~~~~~~~~~~

A gate that opens in more cycles than it must changes only power, so neither the bench nor the
mutants can see it. ``scripts/gate_activity`` runs ``workload``, ``swaps``, ``core_reset`` and
``axi_reset`` inside ``tests/gate_activity_tb.sv``, which instantiates the bench and counts the
rising edges at the clock pin of all 16 SRAMs and at the output of each gate. An SRAM's clock
must rise at a ``clk`` edge exactly when its ``ce_in`` was high before that edge, the partition's
``rst_n`` port as registered once on ``clk`` was low, or ``scan_en`` was high. Every cycle is
compared from the first at which that rule is known (cycle 4), and every extra or missing edge,
and any unknown value after it, fails the run. On the patched RTL (``make gate-activity``) and on
the final netlists (``make gate-activity-netlists``: the routed 2.1 top with the 2.2 partition)
every SRAM is clocked exactly on its accesses and resets. In ``workload`` (12,579 cycles
compared) the bank in service takes 2,200 reads, 64 writes and 8 reset edges, and the other
bank only its 8 reset edges; without the gates each would see all 12,579.

The check failed on all 13 edits of ``tests/cases/gate_activity_bad.txt`` (``make
check-gate-activity-checks``, in CI): each bank gate's read or write enable term stuck at 0 and
at 1, each read and write select inverted, and the reset term lost. The five edits that only add
or drop edges (the four stuck at 1 and the lost reset term) pass the bench and fail only here.

Four-state checks
~~~~~~~~~~~~~~~~~

``make xprop-low-power`` runs both reset benches, the released one with resets of eight cycles
and the 2.1 copy with resets of one edge, on the patched RTL inside ``tests/xprop_gates_tb.sv``.
The harness also holds the enable and the gated clock of both gates of every partition to 0 or
1 at every falling edge once that partition has taken the reset (6,464 and 6,416 samples). It
failed on a copy whose bank 0 gate is enabled by the read select alone, a register that reset
leaves unknown (``make check-low-power-checks``).

Own checks of the 2.2 top
~~~~~~~~~~~~~~~~~~~~~~~~~

``make own-checks-low-power`` runs every own check of the 2.1 top on the 2.2 sign-off netlists
and parasitics, with the released constraints: flat timing in both modes at SS and FF with the
port skew, the partition input budget check at FF, TT and SS, scan shift through all 28 chains,
crossing skew, cell counts with the SLVT share of each level, the layout checks of the top and
of the final partition, the bump sources, the spare check of both levels, the partition's hold
buffers, the crossing slack at fixed port skews, the insertion check with the plan's window
(``make partition-clock-low-power``) and the SRAM clock check (``make sram-clock-low-power``).
The SRAM clock check measures each SRAM's clock arrival against the partition's mean register
clock arrival at FF, TT and SS and fails if it moves later than in release 2.0 by more than the
SRAM inputs' hold slack less the repair margin. It failed on an SRAM clocked 20 ps later
(``tests/cases/sram_clock_bad``). The final partition netlist and the routed top are each proved
equal to the 2.2 patched RTL (``make equivalence-partition-low-power``, ``make
equivalence-low-power``).
