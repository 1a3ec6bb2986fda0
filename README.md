# Fafe-DPD

Fafe-DPD is an eight-phase neural-network digital predistortion engine for ASAP7 at a 1.0 GHz
core clock. It takes one complex sample per cycle (16-bit I and Q), forms the envelope and the
memory taps, and hands each sample in turn to one of eight identical hardened partitions. Each
partition evaluates a 12-8-6-2 network with a weighted input-to-output skip on a 24-lane INT8
MAC array, with its weights in two 64x256 SRAMs (active and shadow). A merge stage restores
sample order, so the block returns one predistorted sample per cycle, exactly 30 cycles after
its input. Weights are loaded over AXI4-Lite into the shadow banks of all partitions at once
and swapped in by a frame-timer strobe. Release 3.0 is a 1.1 GHz speed grade of the same block,
one sample per 909 ps cycle. Release 4.0 is a derivative with 32 weight sets in each bank,
selected by a 5-bit PA state, on 256x256 SRAMs and new outlines for both levels. Release 2.2 is
the 1.0 GHz part with each weight SRAM clocked only in the cycles that access it, which takes
22 mW off the block at sustained traffic. Releases 2.3, 3.1 and 4.1 are 2.2, 3.0 and 4.0 with a
metal-only change of their routed tops that holds `BVALID` and `RVALID` low from the edge after
the AXI reset port is first sampled low, so that no response from before an AXI reset is
offered after it; they are the blocks to integrate.

![the routed top of releases 2.1 and 3.0, the spares in use in red and the rerouted nets in yellow](runs/pictures/eco_top.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and register map are in
[doc/interface.rst](doc/interface.rst), the review of the plan is in
[doc/design_review.rst](doc/design_review.rst), verification is described in
[doc/verification.rst](doc/verification.rst) and integration in
[doc/integration.rst](doc/integration.rst).

## Releases

A release is named by its commit: the first commit at which a clean `make signoff` from a
fresh clone gives SIGNOFF PASS for every configuration with the own checks passing, `make
handoff` builds its views and CI passes. Release 2.1 is named by the commit of its clean run,
at which every configuration but the 2.1 top passed and that top is SIGNOFF OPEN on one item of
the tool (see Status): it is released with that item open, not signed off. Release 3.0 is named
by the commit of its clean run, at which both 3.0 configurations and every configuration of 2.0
and before passed and the 2.1 top stayed OPEN as released. Release 4.0 likewise, with both
derivative configurations. Release 2.2 likewise, with both 2.2
configurations and every configuration of 4.0 and before as released. Releases 2.3, 3.1 and 4.1
are named by one commit likewise, with their three top configurations and every configuration
of 2.2 and before as released.

| release | commit | what changed | verdicts |
|---|---|---|---|
| 1.0 | `743b4c0` | first release: partition and top signed off, hand-off views | SIGNOFF PASS partition (28 checks) and top (29 checks), own checks pass, hand-off built, CI pass ([record](runs/2026-12-21-release-1.0.rst)) |
| 1.1 | `0aabca0` | functional ECO on the routed 1.0 top: a core or AXI reset of one clock edge is taken (design review I5 and I8); 5 cells added, 18 nets rerouted, no cell moved; RTL and bench changes as patches in [eco/result_reset](eco/result_reset) | SIGNOFF PASS partition, 1.0 top and ECO top (30 checks), own checks pass on the ECO top, hand-off built, CI pass ([record](runs/2026-12-21-release-1.1.rst)) |
| 1.2 | `e426965` | timing ECO on the routed 1.1 top: the block takes up to 25 ps of skew between the `clk` and `axi_clk` ports either way (design review I10); 428 delay buffers added, 675 nets rerouted, no cell moved, removed or resized; function as 1.1 | SIGNOFF PASS partition, 1.0 top, 1.1 top and 1.2 top (30 checks) with the port skew in, own checks pass on the 1.2 top, hand-off built, CI pass ([record](runs/2026-12-21-release-1.2.rst)) |
| 1.3 | `8b13a7b` | partition built again with minimum input delays measured on the routed 1.2 top (design review B1 to D4): 521 of the 530 hold buffers behind its input pins gone, 519 cells and 2.3% of cell area fewer; the routed 1.2 top unchanged, streamed and timed with it; function as 1.1 | SIGNOFF PASS 1.0 partition, 1.3 partition (29 checks), 1.0, 1.1, 1.2 and 1.3 tops (29 checks) with the port skew in, own checks pass on the 1.3 top, hand-off built, CI pass ([record](runs/2026-12-21-release-1.3.rst)) |
| 2.0 | `e4f8da5` | both levels laid out again with spare cell groups for metal-only changes (design review S1 to S6): the partition from its RTL with the 1.3 hold budgets and 16 groups, the top from the 1.1 RTL on the released floorplan and pins with the port skew from its first timing and 12 groups; hand-off SPEF from the sign-off's extraction and hand-off SDC with the port skew; function as 1.1 | SIGNOFF PASS 1.0, 1.3 and 2.0 partitions (29 checks), 1.0, 1.1, 1.2, 1.3 and 2.0 tops (30 checks), own checks pass on the 2.0 top, hand-off built, CI pass ([record](runs/2026-12-22-release-2.0.rst)) |
| 2.1 | `7f7bf0f` | metal-only functional ECO on the routed 2.0 top from five spare cells: the ignored-strobe count in STATUS[15:8] saturates at 255 and ID reads 0x4450_4402; no cell added, removed, moved or resized, 11 nets rerouted, M2 to M5 and V1 to V4 changed, no base layer; RTL and bench changes as patches in [eco/count_saturate](eco/count_saturate); partition as 2.0 | SIGNOFF PASS for every configuration of 2.0 and before; **SIGNOFF OPEN** for the 2.1 top (29 checks pass, the goal `cells_added` open on a pending row with a 'tool:' reason, the mask layer check standing in); own checks pass on the 2.1 top, hand-off built, CI pass ([record](runs/2026-12-22-release-2.1.rst)) |
| 3.0 | `76e6a73` | 1.1 GHz speed grade (`clk` 909 ps, `axi_clk` 1,818 ps, still half of `clk`): the partition laid out again from its RTL at 909 ps in the 2.0 outline, pins and spare plan; the routed 2.1 top unchanged (DEF hash), streamed and timed with it; function as 2.1 | SIGNOFF PASS for every configuration of 2.0 and before and for both 3.0 configurations (partition 29 checks, top 30 checks); the 2.1 top SIGNOFF OPEN as released; own checks pass on the 3.0 top, hand-off built, CI pass ([record](runs/2026-12-22-release-3.0.rst)) |
| 4.0 | `1028d89` | 32-set derivative: 32 weight sets in each bank selected by `frame_pa_state[4:0]`, ADDR at 8 bits mod 256, ID 0x4450_5302, two `fakeram7_256x256` per partition; both levels laid out anew on new outlines (partition 120.15 um square, top 579.8 x 256.5 um) with their own bumps; RTL and bench changes as patches in [derivative/sets32](derivative/sets32) after those of 2.1 (design review H1 to H3, K1 to K9) | SIGNOFF PASS for both 4.0 configurations (partition 28 checks, top 29 checks) and for every configuration of 3.0 and before as released (the 2.1 top OPEN on its tool row); own checks pass on the 4.0 top, hand-off built, CI pass ([record](runs/2026-12-23-release-4.0.rst)) |
| 2.2 | `db7e63a` | SRAM clock gates: each partition's weight SRAMs clocked only in the cycles that access them, from the 2.1 RTL with the patches in [eco/low_power](eco/low_power); the partition laid out again in the 2.0 outline, pins and spare plan with an abstract equal to 2.0's byte for byte; the routed 2.1 top unchanged (DEF hash); power and drop signed off over the traffic window, 22.091 mW less than 2.1 at sustained traffic | SIGNOFF PASS for both 2.2 configurations (partition 30 checks, top 31 checks) and for every configuration of 4.0 and before as released (the 2.1 top OPEN on its tool row); own checks pass on the 2.2 top, hand-offs of 1.0 to 4.0 equal by hash, 2.2 hand-off built, CI pass ([record](runs/2026-12-24-release-2.2.rst)) |
| 2.3 | `9a25752` | metal-only functional ECO on the routed 2.1 top from four spare cells: `BVALID` and `RVALID` low from the edge after the first one that samples `axi_rst_n` low until the synchronized reset has cleared them, so no response from before an AXI reset is offered after it; no cell added, removed, moved or resized, 12 nets rerouted, M2 to M7 and V1 to V6 changed, no base layer; RTL and bench changes as patches in [eco/axi_reset](eco/axi_reset) after those of 2.2; partition as 2.2 | SIGNOFF PASS for the 2.3 top (31 checks) and for every configuration of 2.2 and before as released (the 2.1 top OPEN on its tool row); own checks pass on the 2.3 top, hand-off built, CI pass ([record](runs/2026-12-24-release-2.3.rst)) |
| 3.1 | `9a25752` | the 3.0 speed grade with the 2.3 top: the routed 2.3 top with the 3.0 partitions at 909 ps; function as 2.3 | SIGNOFF PASS for the 3.1 top at 909 ps (31 checks); own checks pass at the grade's clocks, hand-off built, CI pass ([record](runs/2026-12-24-release-2.3.rst)) |
| 4.1 | `9a25752` | the same metal-only ECO on the routed 4.0 top from four spare cells, 12 nets rerouted, no base layer; patches in [eco/axi_reset](eco/axi_reset) after those of 4.0; partition as 4.0 | SIGNOFF PASS for the 4.1 top (31 checks); own checks pass, hand-off built, CI pass ([record](runs/2026-12-24-release-2.3.rst)) |

Earlier releases stay buildable: the RTL and bench of 1.0 are frozen, the 1.1 and 2.1 patches
and the released constraints are unchanged, the released partitions and tops rebuild byte for
byte, `make signoff` still rebuilds and signs off every earlier top, and `make handoff` (3.0),
`make handoff-sets32` (4.0), `make handoff-2.2`, `make handoff-2.1`, `make handoff-2.0`, `make
handoff-1.3`, `make handoff-1.2`, `make handoff-1.1` and `make handoff-1.0` build their views,
equal by hash to those built at the release commits (SPEF date lines aside), which
[runs/handoff.sha256](runs/handoff.sha256) lists with those of `make handoff-2.3`, `make
handoff-3.1` and `make handoff-4.1` (`make check-handoff-hashes`). Release 2.3 is the part for
1.0 GHz with eight sets, release 3.1 the part for 1.1 GHz and release 4.1 the 1.0 GHz part with
32 sets; 2.2, 3.0 and 4.0 stay buildable and keep the response fault at a short AXI reset.

## Status

**Releases 2.3, 3.1 and 4.1, AXI reset responses, are signed off: SIGNOFF PASS for their three
tops.** A response waiting at an AXI reset, or one that the core side gave to a request sent
just before it, was offered to the master after a reset of one or two edges in 2.2, 3.0 and 4.0.
The RTL patch in [eco/axi_reset](eco/axi_reset) hides both response valids from the edge after
the port is first sampled low until the synchronized reset has cleared them, and the bench's
protocol run adds 24 AXI resets that fail on the 2.1 and 4.0 RTL and pass with the patch (in
CI). The change is made in metal from four spare cells on the routed 2.1 top, which 2.3 (with
the 2.2 partitions) and 3.1 (with the 3.0 partitions) share, and on the routed 4.0 top: no cell
added, removed, moved or resized, twelve nets rerouted on each, M2 to M7 and V1 to V6 changed
and no base layer. One clean `make signoff` from a fresh clone (empty `build/`, empty `HOME`)
at commit `9a25752` rebuilt every released level byte for byte and gave SIGNOFF PASS for the
2.3, 3.1 and 4.1 tops and every configuration of 2.2 and before as released, the 2.1 top OPEN on
its tool row. Two top runs that the machine's memory stopped, with five runs side by side, were
made again by their own targets in the same clone and passed. Every own check passed on the
three ECO tops: flat timing across both levels with the port skew, the partition input budgets,
scan shift, the four-state checks, crossing skew, counts, the layout check, the bump sources,
the crossing slack at fixed port skews, the mask layers against the released top and the spare
checks; `make handoff-2.3`, `make handoff-3.1` and `make handoff-4.1` built their views, and the
hand-offs of 1.0 to 4.0 and 2.2 equal their listed hashes (record
[2026-12-24-release-2.3](runs/2026-12-24-release-2.3.rst), development record
[2026-12-24-eco-axi-reset](runs/2026-12-24-eco-axi-reset.rst)). The AXI reset port's crossing
is listed with its reason and printed as not verified, since its first synchronizer stage now
also gates the outputs.

**Release 2.2, SRAM clock gates, is signed off: SIGNOFF PASS for its partition and its top.**
One clean `make signoff` from a fresh clone (empty `build/`, empty `HOME`) at commit `db7e63a`
rebuilt every released level byte for byte and gave SIGNOFF PASS for both 2.2 configurations
and every configuration of 4.0 and before as released, the 2.1 top OPEN on its tool row. Every
hand-off view of 1.0 to 4.0 equals its listed hash, `make handoff-2.2` built the 2.2 views, and
the list now holds them; four reports of the 1.x hand-offs differed from it only in a flat-check
column that the old list's build lacked, and were listed again (record
[2026-12-24-release-2.2](runs/2026-12-24-release-2.2.rst)). The 2.2 partition
(variant `low_power`) is laid out from the 2.1 RTL with the patches in
[eco/low_power](eco/low_power), in the outline, pins and spare plan of release 2.0 with an
abstract equal to 2.0's byte for byte, and the routed 2.1 top is kept unchanged (DEF hash) and
streamed with it. Power and drop are signed off over the traffic window of the workload, from
the first valid sample in to the last sample out. At traffic the partition draws 17.892 mW
against 20.653 mW for the 2.0 partition (2.761 mW less, target 2.4) and the top 150.608 mW
against 172.699 mW for the 2.1 top (22.091 mW less, target 19), with drops of 0.289% / 0.284%
and 1.811% / 1.949% (VDD / VSS). Of the saving, 2.732 mW per partition rests on the SRAM view's
clock energy, which the view charges on every edge whether the macro is accessed or not, and
0.029 mW is the cells' and the tree's (run records
[2026-12-23-power-measure](runs/2026-12-23-power-measure.rst),
[2026-12-23-low-power-layout](runs/2026-12-23-low-power-layout.rst)). The own checks of the 2.1
top pass on the 2.2 top, with the gate activity check, which holds every SRAM clock edge to the
accesses in four bench runs on the RTL and the final netlists, the four-state check of the gates
after reset, the insertion window and the SRAM clock arrival check.

**Every released power and drop figure is a whole-run average, and the whole run is 82% weight
load.** At sustained traffic every released level draws 19% to 23% more than its released
figure. Every traffic-window drop stays within its share; the 3.0 top reaches 2.452% on VSS
against 2.5% (run record [2026-12-23-power-measure](runs/2026-12-23-power-measure.rst), table
below).

**Release 4.0, the 32-set derivative, is signed off: SIGNOFF PASS for its partition and its
top.** One clean `make signoff` from a fresh clone (empty `build/`, empty `HOME`) at commit
`1028d89` rebuilt every released level byte for byte, laid out the derivative's partition
(variant `sets32`, 120.15 um square at 52.9% starting utilization, two `fakeram7_256x256` in the
north corners) and its top (579.8 x 256.5 um, the released arrangement with 11.61 um channels)
from the patched RTL of release 2.1, and gave SIGNOFF PASS for both, with the bench's workload at
1.0 GS/s, the 30-cycle latency, the released cases giving the released outputs on the
derivative, the derivative's own cases over all 32 sets, and a full bank load of 12.8 us. Every
own check passed on the 4.0 top: flat timing in both modes at SS and FF with the port skew
(+35.0 ps setup, +7.4 ps hold), the partition input budget check counted from the derivative
partition's own clock arrival, scan shift through all 28 chains, the four-state checks, crossing
skew 21.5 and 19.5 ps, cell counts and cell list, the layout checks of both final databases
with the scan enable tree at 32 loads, the bump sources, the spare checks of both levels, the
crossing slack at fixed port skews and the bad inputs (records
[2026-12-23-release-4.0](runs/2026-12-23-release-4.0.rst),
[2026-12-22-sets32-layout](runs/2026-12-22-sets32-layout.rst)).

**Release 3.0, the 1.1 GHz speed grade, is signed off: SIGNOFF PASS for its partition and its
top at 909 ps.** One clean `make signoff` from a fresh clone (empty `build/`, empty `HOME`) at
commit `76e6a73` rebuilt every released level byte for byte, laid out the grade's partition
(variant `speed_grade`) from its RTL at 909 ps in the outline, pins and spare plan of release
2.0, streamed the routed 2.1 top unchanged (checked by the hash of its DEF) with it, and gave
SIGNOFF PASS for both grade configurations, with the bench's workload at 1.1 GS/s and the
30-cycle latency at the grade's clock, power and IR at 1.1 GHz, and every configuration of 2.0
and before as released. The 2.1 top stays SIGNOFF OPEN on its tool row, as released. Every own
check passed on the 3.0 top at the grade's clocks: flat timing across the hierarchy in both
modes at SS and FF with the port skew (+19.6 ps setup, +3.9 ps hold), the partition input
budget check, the clock insertion check against release 2.0 (1.4 ps earlier at FF), scan shift
through all 28 chains, the four-state checks, crossing skew, cell counts and cell list (16.1%
SLVT in the partition), the layout checks with the scan enable tree at 32 loads, the bump
sources, the spare checks of both levels, the crossing slack at fixed port skews at 1,818 ps,
and the bad inputs (records [2026-12-22-release-3.0](runs/2026-12-22-release-3.0.rst),
[2026-12-22-speed-grade-measure](runs/2026-12-22-speed-grade-measure.rst),
[2026-12-22-speed-grade-layout](runs/2026-12-22-speed-grade-layout.rst)). The grade needs
`axi_clk` at half of `clk`, 550 MHz at 1.1 GHz ([doc/integration.rst](doc/integration.rst),
Speed grade).

**Release 2.1 is built, and its top is not signed off by the sign-off command: SIGNOFF OPEN on
one goal whose reason is the tool's.** One clean `make signoff` from a fresh clone (empty
`build/`, empty `HOME`) at commit `7f7bf0f` rebuilt every released level byte for byte, made
the metal-only ECO of release 2.1 on the routed 2.0 top, and gave **SIGNOFF PASS** for the 1.0,
1.3 and 2.0 partitions and the 1.0, 1.1, 1.2, 1.3 and 2.0 tops. The 2.1 top passed 29 checks
and is **SIGNOFF OPEN** on its goal `cells_added`: the sign-off's frozen figure counts the spare
TIEHI that the ECO connects as an added cell (1) because it had no connection in 2.0, while no
cell was added. The row is in [signoff/pending](signoff/pending) with a reason that starts with
'tool:', and the project's mask layer check (no placed cell added, removed or moved, no base
layer changed, only M2 to M5 and V1 to V4 differing) stands in for it. Every own check passed on
the 2.1 top: flat timing across the hierarchy in both modes at SS and FF with the port skew, the
partition input budget check, scan shift through all 28 chains, the four-state reset check
(eight-cycle and one-edge resets), crossing skew, cell counts and cell list, the layout checks,
the bump sources, the spare check of the spares left, the crossing slack at fixed port skews,
the equivalence of the ECO netlist with the patched RTL, and the bad inputs of each (record
[2026-12-22-release-2.1](runs/2026-12-22-release-2.1.rst), work record
[2026-12-22-eco-count-saturate](runs/2026-12-22-eco-count-saturate.rst)). Release 2.0 stays
signed off as it was.

Still open, as the run records list them:

- CI takes 27 to 41 minutes on the current machine (1,637 s at `aaf174b` alone; 1,963 s at
  `fc55c85`; 2,461 s at `48233e7` alone, with an empty environment), over its 20 (see Using
  it).
- No check prints the worst paths through the nets that the AXI reset ECO changed (as `make
  eco-paths-count-saturate` does for 2.1); the sign-off runs and the flat check time them with
  the rest.
- The 2.1 top's goal `cells_added` (above), the one row of [signoff/pending](signoff/pending).
  Tried again on 2026-12-23 with the sign-off command 1.6d: it still reads 1.
- The 2.2 saving rests almost whole on the SRAM view's clock energy (2.732 of 2.761 mW per
  partition), which holds only for a macro that also draws that energy while `ce_in` is low
  ([doc/integration.rst](doc/integration.rst), SRAM clock gates).
- One control mutant of the 2.2 top that the sign-off sets aside by its rule, 96 (the
  sequencer's slot history kept through a partition reset, released RTL), adds SRAM reads that
  no output uses; the gate activity check counts them as accesses, so no check here catches it.
- The derivative's workload run, which gives the activity for power, is the released case on
  sets 0 to 7, so the SRAM address bits 7:6 never toggle in it; its power is somewhat low.
- Power and IR drop rest on the SRAM's typical-only view (estimates). The sign-off adds 4 mW to
  each SRAM on top of the 2.8 mW of its view, so each counts about 6.8 mW.
- One mutant of the ECO, 2.0 and 2.1 tops' control draw survives (two of the 1.0 top's),
  reasoned unreachable in [doc/verification.rst](doc/verification.rst). The draw left the lines
  that 2.1 changes alone; eight hand mutants of them each fail the case `ignored_count`.
- The rtl check rests 451 of 6,398 compare points of the 2.0 partition (the accumulators) on
  random cycles, not on a proof, 470 of the 3.0 partition's and 457 of the 4.0 partition's.
- The hand-off's SS and FF parasitics of each level are one extraction, as sign-off makes it
  with one set of RC rules. Up to release 2.1 the hand-off Liberty views are written from the
  flow's own extraction without the port skew; those of 3.0 from the sign-off's parasitics with
  it.
- The 2.0 partition's final scan enable tree has nets of up to 53 loads by the layout check of
  its final database (its record gave 41), over the 32 that its placement keeps. Slew and
  capacitance pass sign-off. The 3.0 partition keeps 32.
- No test patterns are made here; the chip's patterns must be generated on the 2.1 netlist (the
  4.0 netlist for the derivative, the 2.2 partition netlist with the 2.1 top for 2.2).
- The ECO of the 2.0 top, which 2.1 and 3.0 keep, held only the single-bit partition inputs to
  their hold budgets, since it reads each list of ports only up to its first bracket. The budget
  checks of the 2.0, 2.1 and 3.0 tops passed, so no released top delivers an input early. The
  released tops keep that ECO as it was, and the 4.0 top's reads the bus pins too.
- After an AXI reset of one edge, a transfer presented at the first `axi_clk` edge that samples
  `axi_rst_n` high is dropped; the interface states the AXI4 rule that forbids it (design review
  E1).

The chip must hold `axi_clk` within 25 ps of `clk` at the ports. The 2.1 top, timed with that
skew at every corner, was also measured at fixed skews: at FF it takes up to 28.9 ps with
`axi_clk` early and 40.9 ps late (3.9 ps of crossing slack at 25 ps early), which closes the
item that release 2.0 left open.

The RTL of release 1.0 is frozen (RTL freeze at commit `cf2a2c3`), releases 1.1 and 2.0 change
the top's RTL only through [eco/result_reset](eco/result_reset), release 2.1 through
[eco/count_saturate](eco/count_saturate) after those, release 2.2 the partition's RTL through
[eco/low_power](eco/low_power) after those, release 4.0 through
[derivative/sets32](derivative/sets32), and release 3.0 does not change it. Releases 2.3, 3.1 and
4.1 add [eco/axi_reset](eco/axi_reset) after the patches of 2.2, 2.1 and 4.0.

The table gives the targets of the requirements against the figures of the clean run at commit
`7f7bf0f` (figures in `runs/signoff.csv`), timed with 25 ps of skew between the clock ports:
the partition of release 2.0, which release 2.1 keeps, with release 1.3's figure in brackets,
and the top of release 2.1, with release 2.0's figure in brackets, where the two are compared,
release 3.0's partition and top at 1.1 GHz from the clean run at commit `76e6a73`, and the 4.0
derivative's partition and top from the clean run at commit `1028d89`, and release 2.2's partition
and top from the clean run at commit `db7e63a`, with the traffic-window figures of the
released levels measured on their released databases (`make measure-power`). The last column names the check that measured
each figure; the project's own checks are described in [doc/verification.rst](doc/verification.rst).
Power and IR drop rest on the SRAM's typical-only view and are estimates.

The design is smaller than the requirements estimated. A partition synthesizes to 10,824 cells
(12,260 after layout in 1.0 to 1.2, 11,741 in 1.3, 12,012 with 239 spares in 2.0) and the top to
7,541 (12,909 after layout in 1.0, 13,342 in 1.2 and 1.3, 13,728 with 177 spares in 2.0). Every
unit is at full width, and the requirements forbid logic added to reach a size, so `LANES` stays
at 24 and the planned sizes are 11,000 and 7,500 (*Fafe-DPD design plan*, Area and cell list).

| target | required | partition (releases 2.0 and 2.1) | top (release 2.1) | speed grade (release 3.0) | 32-set derivative (release 4.0) | SRAM clock gates (release 2.2) | run |
|---|---|---|---|---|---|---|---|
| core clock, setup at SS with OCV | 1.0 GHz, slack >= 0 | +34.1 ps (+32.6) | +110.9 ps (+110.9) | 1.1 GHz (909 ps): partition +23.2 ps, top +19.9 ps | 1.0 GHz: partition +35.2 ps, top +66.6 ps | 1.0 GHz: partition +29.8 ps, top +91.7 ps | signoff slack |
| hold at FF (and SS, TT) | slack >= 0 | +8.3 ps (+9.2) | +4.1 ps (+4.0) | partition +10.3 ps, top +4.1 ps | partition +8.4 ps, top +6.4 ps | partition +8.5 ps, top +4.1 ps | signoff slack |
| skew between the `clk` and `axi_clk` ports | 25 ps either way (release 1.2) |  | timed in from the first placement; at fixed skews, up to 28.9 ps early and 40.9 ps late at FF (not measured) | timed in; at fixed skews at 1,818 ps, up to 28.9 ps early and 40.9 ps late at FF | timed in from the first placement; at fixed skews, up to 32.4 ps early and 38.7 ps late at FF | timed in; at fixed skews, up to 28.9 ps early and 40.9 ps late at FF | signoff slack, `make port-skew-figures-count-saturate` |
| flat timing across both levels | slack >= 0 |  | setup +33.9 ps (SS), hold +3.9 ps (FF), with the port skew (+33.9, +3.9) | setup +19.6 ps (SS), hold +3.9 ps (FF), with the port skew | setup +35.0 ps (SS), hold +7.4 ps (FF), with the port skew | setup +29.2 ps (SS), hold +3.9 ps (FF), with the port skew | `scripts/flat_timing.tcl` |
| partition input hold budgets | weights 30, samples 45, reset 75 ps (release 1.3) |  | delivered: 31.1, 53.9, 86.6 ps at FF (31.1, 53.9, 86.6) | delivered: 32.3, 55.7, 88.7 ps at FF; partition clock 1.4 ps earlier at FF (window -25 to +1.1 ps) | delivered: 38.0, 50.4, 93.1 ps at FF, counted from the derivative partition's own clock arrival (92.7 ps at FF) | delivered: 30.6, 53.2, 86.6 ps at FF, counted from the 2.2 partition's own mean (88.4 ps at FF, window -12.7 to +1.1 ps) | `scripts/partition_arrival.tcl`, `scripts/arrival_table.py` |
| clk to axi_clk skew at crossing registers | <= 30 ps (plan) |  | 24.4 ps (SS), 22.4 ps (FF) (24.4, 22.4) | 24.4 ps (SS), 22.4 ps (FF) | 21.5 ps (SS), 19.5 ps (FF) | 24.4 ps (SS), 22.4 ps (FF) | `scripts/clock_skew.tcl` |
| AXI clock | 500 MHz, divided from `clk` |  | met (in the setup figure) | 550 MHz, half of `clk` (the grade needs it so) | 500 MHz, met | 500 MHz, met | signoff slack |
| scan shift | 100 MHz, chains <= 1,000 flops | 3 chains of 648 to 649 | 4 chains of 346 to 569; all 28 shift | as 2.1; all 28 chains shift | partition 3 chains of 651, top 4 of 348 to 576; all 28 shift | partition 3 chains of 648 to 649; all 28 shift | signoff shift mode, `scripts/scan_shift` |
| port budgets | din 400, dout 450, AXI 1,000, frame 500 ps | 600 ps own budget | met | absolute budgets kept; partition inputs 660 ps (scan 680 ps), outputs 600 ps | as 2.1; `frame_pa_state[4:0]` at 500 ps | as 2.1 | signoff sdc, slack |
| throughput | 1 GS/s |  | 1.0 GS/s | 1.1 GS/s (goal 1.1) | 1.0 GS/s; a bank loads in 12.8 us | 1.0 GS/s | bench `workload` |
| latency | <= 44 cycles | 20 (pin to pin) | 30 | 30 | 30 | 30 | bench, every sample |
| reset | a reset of one clock edge (release 1.1) |  | core and AXI resets of one edge taken | as 2.1 | as 2.1, and each reset alone in mid-traffic and mid-load with 32 sets | as 2.1; every SRAM gate enable and gated clock at 0 or 1 after reset | bench `short_reset`, four-state check |
| outline | square / about 2:1 | 97.74 um square (9,553 um^2) | 491.3 x 211.7 um (2.32:1, 103,997 um^2) | 2.0 outline and pins, abstract byte for byte | partition 120.15 um square (14,436 um^2, goal 14,437); top 579.8 x 256.5 um (2.26:1, 148,718 um^2, goal 148,719) | 2.0 outline and pins, abstract byte for byte | signoff goals |
| utilization | 53% at start | 53.0% start, 56.3% final |  | 53.4% start, 56.7% final | 52.9% start, 54.9% final | 53.0% start, 56.2% final | signoff placement |
| routing layers | M1-M5 / M1-M7, M8-M9 power | M2-M5 signals, M5 pins | M2-M7 signals, M9 pins | as 2.0 | as 2.0 | as 2.0 | signoff routing |
| channels | <= 12 um |  | 11.988 um | as 2.1 | 11.610 um in the rows, 11.880 um between them | as 2.1 | `scripts/check_layout.tcl` |
| NE keep-out | 60 x 60 um, no cells, no M1-M7 |  | blockages in place, empty | as 2.1 | blockages in place, empty | as 2.1 | `scripts/check_layout.tcl` |
| static IR drop | 3% in all (0.5% + 2.5%) | 0.344% VDD, 0.339% VSS (0.395%, 0.382%) | 1.762% VDD, 1.897% VSS at the plan's bumps (1.762%, 1.897%) | partition 0.291% VDD, 0.275% VSS; top 1.881% VDD, 2.025% VSS (at 1.1 GHz) | partition 0.273% VDD, 0.269% VSS; top 1.323% VDD, 1.373% VSS at its own bumps | at traffic: partition 0.289% VDD, 0.284% VSS; top 1.811% VDD, 1.949% VSS | signoff ir (estimates) |
| banned cells | 0 in every final netlist | 0 | 0 | 0, 0 | 0, 0 | 0, 0 | `scripts/cell_count.py` |
| SLVT share | <= 28% | 12.4% (15.0%) | 9.2% (9.2%) | partition 16.1%, top 9.2% | partition 15.2%, top 8.4% | partition 14.3%, top 9.2% | `scripts/cell_count.py` |
| DRC, LVS | no error beyond a stock block's | pass | pass | pass, pass | pass, pass | pass, pass | signoff drc, lvs |
| coverage, mutants | 90% lines and branches | 100%, 100%; mutants all caught | 99.6%, 99.5%; one reasoned survivor | as 2.1 (same RTL and bench) | partition 100%, 100%, all mutants caught; top 99.6%, 99.5%, one reasoned survivor | partition 100%, 100%, all mutants caught; top 99.6%, 99.5%, one reasoned survivor, two set aside | signoff |
| spare cells (release 2.0) | planned mix, count and reach, restricted list | 239 in 16 groups, reach 29.3 um (32) and 13.7 um to a flop (20) | 177 in 12 groups; 5 in use from 2.1, 172 left, reach 44.8 um (55) and 37.9 um to a flop (45), as in 2.0 | partition 240 in 16 groups, reach 29.1 um and 12.4 um to a flop; top as 2.1 | partition 355 in 24 groups, reach 24.8 um and 11.4 um to a flop; top 289 in 20 groups, reach 52.4 um and 36.0 um to a flop | partition 240 in 16 groups, reach 28.8 um and 13.6 um to a flop; top as 2.1 | `scripts/spare_check.tcl` |
| partition hold buffers behind input pins | at most 22, predicted (release 1.3) | 9 (9) |  | 14 | not counted | 5 | `scripts/hold_buffers.tcl` |
| crossing hold buffers (release 2.0) | report against release 1.2 |  | 561 (570: 142 and the port_skew ECO's 428) | as 2.1 | not counted | as 2.1 | `scripts/hold_crossing.tcl` |
| cells, cell area | goals predicted before the first sign-off run | 12,012 (goal 12,020), 1,775.2 um^2 (1,785); 11,773 and 1,749.2 um^2 without spares (11,741, 1,754.2) | 13,728, goal 13,728 (13,728); 13,551 without spares | partition 12,244 (goal 12,300), 1,837.2 um^2 (1,845); top 13,728 (goal 13,728) | partition 12,163 (goal 12,180), 1,785.1 um^2 (1,795); top 14,474 (goal 14,540), 1,874.7 um^2 (1,890) | partition 12,205 (goal 12,220), 1,796.4 um^2 (1,806); top 13,728 (goal 13,728) | signoff goals |
| power on the workload | goals predicted before the first sign-off run | 17.418 mW (17.54; 17.480) | 143.02 mW with the partitions (goal 143.1; 143.02) | at 1.1 GHz: partition 18.595 mW (goal 18.6), top 152.8 mW (goal 153.0) | partition 17.458 mW (goal 17.9), top 143.44 mW (goal 147.0) | over the traffic window: partition 17.892 mW (goal 18.1), top 150.608 mW (goal 152.5) | signoff power (estimate) |
| power at sustained traffic (traffic window of the workload, release 2.2) | goals of 2.2; the released figures measured | 20.653 mW (whole run 17.418) | 172.699 mW (whole run 143.019) | partition 22.512 mW (18.595), top 188.314 mW (152.796) | partition 20.707 mW (17.458), top 173.473 mW (143.443) | partition 17.892 mW, top 150.608 mW | `make measure-power`, signoff power (estimates) |
| static IR drop at sustained traffic, VDD / VSS | 0.5% partition, 2.5% top | 0.391% / 0.360% | 2.091% / 2.250% | partition 0.296% / 0.290%, top 2.279% / 2.452% | partition 0.273% / 0.286%, top 1.571% / 1.632% | partition 0.289% / 0.284%, top 1.811% / 1.949% | `make measure-power`, signoff ir (estimates) |
| power saving at sustained traffic (release 2.2) | partition 2.4 mW, top 19 mW below 2.0 and 2.1 |  |  |  |  | partition 2.761 mW (2.732 of it the SRAM view's clock), top 22.091 mW | signoff power (estimates) |
| metal-only change (release 2.1) | no cell added, removed, moved or resized; base layers equal |  | none added, removed, moved or resized (`cells_added` reads 1, tool row); 11 nets rerouted (goal 11); M2 to M5 and V1 to V4 differ, no base layer | top unchanged from 2.1 (DEF hash) | not applicable (laid out anew) | top unchanged from 2.1 (DEF hash) | signoff frozen and goals, `scripts/mask_layers.py` |

Releases 2.3, 3.1 and 4.1 keep the partitions of 2.2, 3.0 and 4.0 and change twelve nets of the
routed top, so every partition figure above stands for them. Their tops against the targets, from
the clean run at commit `9a25752` (power and drop are estimates):

| target | required | 2.3 top (1.0 GHz) | 3.1 top (909 ps) | 4.1 top (32 sets) | run |
|---|---|---|---|---|---|
| setup at SS, hold at FF | slack >= 0 | +92.8 ps, +4.4 ps (2.2: +91.7, +4.1) | +19.8 ps, +4.4 ps (3.0: +19.9, +4.1) | +66.6 ps, +6.5 ps (4.0: +66.6, +6.4) | signoff slack |
| flat timing across both levels, with the port skew | slack >= 0 | +29.2 ps (SS), +4.6 ps (FF) | +19.6 ps, +4.6 ps | +35.0 ps, +7.4 ps | `scripts/flat_timing.tcl` |
| partition input hold budgets at FF | weights 30, samples 45, reset 75 ps | 30.6, 53.2, 86.6 ps | 32.3, 55.7, 88.7 ps | 38.0, 50.4, 93.1 ps | `scripts/partition_arrival.tcl`, `scripts/arrival_table.py` |
| clk to axi_clk skew at crossing registers | <= 30 ps | 24.0 ps (SS), 22.6 ps (FF) | 24.0 ps, 22.6 ps | 21.5 ps, 19.5 ps | `scripts/clock_skew.tcl` |
| skew between the clock ports | 25 ps either way | timed in; at fixed skews up to 29.6 ps early and 41.0 ps late at FF | as 2.3 | up to 32.4 ps early and 38.7 ps late at FF | signoff slack, port-skew figures |
| metal-only change | no cell added, removed, moved or resized; base layers equal | none; 12 nets rerouted; M2 to M7, V1 to V6 differ, no base layer | as 2.3 | none; 12 nets rerouted; M2 to M7, V1 to V6 differ, no base layer | signoff frozen, `scripts/mask_layers.py` |
| BVALID, RVALID at an AXI reset of one, two and three edges | low from the edge after the first low sample; no old response after it | bench `protocol`: 24 resets pass | as 2.3 | bench `protocol`: 24 resets pass | signoff bench |
| power, IR drop | 2.5% at the top | 150.61 mW, 1.949% over the traffic window | 152.80 mW, 2.025% at 1.1 GHz | 143.44 mW, 1.373% at its own bumps | signoff power, ir (estimates) |
| cells, SLVT share, banned cells | <= 28%, 0 | 13,728, 9.2%, 0 | 13,728, 9.2%, 0 | 14,474, 8.4%, 0 | `scripts/cell_count.py` |
| spare cells | planned reach, restricted list | 9 in use (5 from 2.1), 168 left in 12 groups, reach 44.8 um | as 2.3 | 4 in use, 285 left in 20 groups, reach 52.4 um | `scripts/spare_check.tcl` |
| DRC, LVS, coverage, mutants | no error beyond a stock block's; 90% lines and branches | pass, pass; 99.6% lines, 99.5% branches; mutants all caught, control 18 of 20 with the two survivors of 2.2 (the sequencer's lines 39 and 158, reasoned) | as 2.3 | as 2.3 | signoff |

## Using it

Needed on the machine: the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), the
synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst) (which also says which tool runs each step), OpenROAD,
KLayout, Verilator, Python 3 with NumPy and pytest, and the sign-off command `signoff`, whose
verdict is the project's sign-off.

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs (below) |
| `make place-partition`, `make place-top` | each level from RTL through placement, into `build/` |
| `make backend-partition` | partition clock tree, routing, fill, GDS and timing views |
| `make signoff` | both levels from a clean checkout to GDS, the partitions of releases 1.3, 2.0, 2.2 and 3.0, the two ECOs on the routed 1.0 and 1.1 tops, the top of release 2.0 and its metal-only ECO of release 2.1, the 2.2 and 3.0 tops, both levels of the 4.0 derivative, the metal-only ECOs of releases 2.3, 3.1 and 4.1, the sign-off command on the six partitions and then the 1.0, 1.1, 1.2, 1.3, 2.0, 2.1, 2.2, 2.3, 3.0, 3.1, 4.0 and 4.1 tops, three runs side by side (`SIGNOFF_JOBS`, about 12 GB each for a top; the 1.1 top alone between the waves, since the 1.3 top's GDS needs it), each run's figures compared with `runs/signoff.csv` (`SIGNOFF_JOBS=1 SIGNOFF_ARGS=--record` writes them instead), and the project's own checks |
| `make eco-result-reset` | the ECO of release 1.1 on the routed 1.0 top (after the 1.0 top is built), into `build/eco/result_reset/` |
| `make eco-port-skew` | the ECO of release 1.2 on the routed 1.1 top (after the 1.1 top's sign-off), into `build/eco/port_skew/` |
| `make measure-port-skew`, `make port-skew-figures` | the 1.1 top timed with the port skew, and the crossing slack of the 1.2 top with `axi_clk` 25 ps early, on time and late |
| `make partition-hold-budget` | the partition of release 1.3 (variant `hold_budget`), into `build/dpd_partition_hold_budget/` |
| `make measure-hold-budget` | the earliest arrival at every partition input on the routed 1.2 top, and the released partition's hold buffers by place (after `make signoff`) |
| `make handoff` | the release 3.0 hand-off (the grade's partition with the 2.1 top): GDS, LEF, Liberty at SS, TT and FF written from the sign-off runs' layouts and parasitics, netlist, the sign-off's SPEF at SS and FF, and a stand-alone SDC per mode with the grade's clocks and the port skew, of the top and the partition, their timing, IR and cell-list reports, and a fresh-session timing of the views held within 1 ps of the flat check, in `build/handoff/` (after `make signoff`) |
| `make handoff-2.1`, `make handoff-2.0` | the same for releases 2.1 and 2.0, with the Liberty views from the flow's extraction, in `build/handoff-2.1/` and `build/handoff-2.0/` |
| `make check-handoff-hashes` | every file of the hand-offs of releases 1.0 to 4.1 against its hash in `runs/handoff.sha256`, as built in the clean run of releases 2.3, 3.1 and 4.1 (after the hand-off targets); `make check-handoff-hashes-checks` shows the check failing on its bad inputs |
| `make check-handoff-speed-grade` | the 3.0 hand-off's clocks (909 ps, `axi_clk` half of `clk`) and AXI delays against the 2.1 hand-off, and its bad input (after both hand-offs) |
| `make handoff-1.3`, `make handoff-1.2`, `make handoff-1.1`, `make handoff-1.0` | the same for the earlier releases, with the flow's SPEF and the released SDC, in `build/handoff-1.3/` and the like |
| `make pictures`, `make runs-pictures` | layout pictures shaded by unit and drop maps, and their copies in `runs/pictures/` |
| `make pictures-result-reset`, `make runs-pictures-result-reset` | close-ups of the 1.1 ECO's cells and the routed 1.1 top, and their copies in `runs/pictures/` |
| `make pictures-port-skew`, `make runs-pictures-port-skew` | the 1.2 ECO's buffers in the input pocket and the routed 1.2 top, and their copies in `runs/pictures/` |
| `make runs-pictures-hold-budget` | the routed partition of release 1.3, copied into `runs/pictures/` |
| `make partition-spares`, `make top-spares` | the partition and the top of release 2.0 (variants `spares`), into `build/dpd_partition_spares/` and `build/dpd_top_spares/`; the top after the 1.0 top |
| `make own-checks-spares`, `make check-spares-checks` | the own checks of the 2.0 top, the spare check of both levels and the hold buffers by clock, and their bad inputs (after the 2.0 sign-off runs) |
| `make runs-pictures-spares` | placement pictures of both 2.0 levels with the spares marked, into `runs/pictures/` |
| `make eco-count-saturate` | the metal-only ECO of release 2.1 on the routed 2.0 top, into `build/eco/count_saturate/`, with its GDS |
| `make own-checks-count-saturate`, `make check-count-saturate-checks`, `make check-mask-layers-checks` | the own checks of the 2.1 top, the spare check of the spares left, the crossing slack at fixed port skews, and the bad inputs (after the 2.1 sign-off run) |
| `make eco-paths-count-saturate`, `make mask-layers-count-saturate` | the worst paths through the change on the 2.0 and 2.1 tops, and the mask layers that differ between them |
| `make runs-pictures-count-saturate` | the routed 2.1 top and a close-up of the spares in use, into `runs/pictures/` |
| `make partition-speed-grade`, `make top-speed-grade` | the partition of release 3.0 (variant `speed_grade`), into `build/dpd_partition_speed_grade/`, and the 3.0 top, the routed 2.1 top by hash with it, into `build/speed_grade/top/` |
| `make own-checks-speed-grade`, `make check-speed-grade-checks` | the own checks of the 3.0 top at the grade's clocks, the insertion check, and their bad inputs (after the 3.0 sign-off runs) |
| `make measure-speed-grade`, `make paths-speed-grade` | setup endpoints by class at 909 ps on the 2.0 partition and the 2.1 top, and on the 3.0 levels (after `make signoff`) |
| `make runs-pictures-speed-grade` | placement picture of the 3.0 partition with its spares, into `runs/pictures/` |
| `make partition-sets32`, `make top-sets32` | the derivative's partition and top (variants `sets32`) from the patched RTL, into `build/dpd_partition_sets32/` and `build/dpd_top_sets32/` |
| `make own-checks-sets32`, `make check-sets32-checks`, `make check-sets32-wrap` | the own checks of the 4.0 top and partition, and their bad inputs (after the 4.0 sign-off runs) |
| `make handoff-sets32` | the release 4.0 hand-off, as that of 3.0, in `build/handoff-sets32/` (after `make signoff`) |
| `make sram-paths-sets32`, `make runs-pictures-sets32` | the SRAM paths at placement of the kept floorplan and the trial, and the derivative's placement pictures into `runs/pictures/` |
| `make partition-low-power`, `make top-low-power` | the partition of release 2.2 (variant `low_power`) from the patched RTL, into `build/dpd_partition_low_power/`, and the 2.2 top, the routed 2.1 top by hash with it, into `build/low_power/top/` |
| `make own-checks-low-power`, `make check-low-power-checks` | the own checks of the 2.2 top and partition with the insertion window and the SRAM clock arrival check, and their bad inputs (after the 2.2 sign-off runs) |
| `make gate-activity`, `make gate-activity-netlists`, `make check-gate-activity-checks` | every SRAM clock edge against the accesses in four bench runs, on the patched RTL and on the final netlists, and the 13 bad inputs |
| `make measure-power`, `make measure-power-low-power` | power and drop of every released level, and of 2.2, over the traffic and load windows of the workload, with tables by group and unit (after `make signoff`) |
| `make paths-low-power` | endpoints by class, setup at SS and hold at FF, TT and SS, on the 2.0 partition and 2.1 top and on the 2.2 levels (after `make signoff`) |
| `make handoff-2.2` | the release 2.2 hand-off, as that of 3.0 at 1.0 GHz with the released constraints, in `build/handoff-2.2/` (after `make signoff`) |
| `make runs-pictures-low-power` | placement picture of the 2.2 partition with its spares, into `runs/pictures/` |
| `make eco-source-axi-reset`, `make function-axi-reset` | the patched sources of releases 2.3, 3.1 and 4.1 in `build/eco/axi_reset_*/`, and their benches (in CI) |
| `make eco-axi-reset`, `make eco-axi-reset-sets32` | the metal-only ECO on the routed 2.1 and 4.0 tops, into `build/eco/axi_reset/` |
| `make top-axi-reset-low_power`, `-speed_grade`, `-sets32`, `make synth-axi-reset` | the tops of 2.3, 3.1 and 4.1 streamed with their partitions, and the synthesis of the patched RTL that sign-off compares with |
| `make signoff-axi-reset-low_power` (and the like), `make own-checks-axi-reset` | their sign-off runs, and the own checks of each ECO top: flat timing, partition input budgets, scan shift, four-state reset check, clock skew, cell counts, layout check, bump list, crossing slack at fixed port skews, mask layers against the released top, and the spare check (after the sign-off runs) |
| `make handoff-2.3`, `make handoff-3.1`, `make handoff-4.1` | the hand-offs of releases 2.3, 3.1 and 4.1, as those of 2.2, 3.0 and 4.0 with the ECO top, in `build/handoff-2.3/` and the like (after `make signoff`); `make check-handoff-3.1` checks the 3.1 hand-off's clocks and AXI delays against the 2.3 hand-off, and its Liberty timing against the flat check |
| `make runs-pictures-axi-reset` | the routed 2.3 top and the spares in use, into `runs/pictures/` |
| `make bump-sources` | the bump array of the top's IR analysis, written from the final grid into `signoff/dpd_top.bumps.toml` |

`make ci` runs the model's self-checks, checks that the committed cases are the generator's
output, checks the restricted cell list, runs `signoff run --only
lock,design,bench,coverage,mutants` on both levels and on the patched copy of release 1.1 after
checking that its patches apply to the frozen files exactly, takes the partition of release 2.2
(spares included) through global placement with its timing and layout checks and proves the
placed netlist equal to its RTL, takes the top through placement on early partition views, and
runs `signoff run --early` on both levels. Releases 1.2, 1.3 and 2.0 have the function of
release 1.1 (the same patched RTL and bench, and the partition's own RTL and bench), so CI runs
no second function check for them, only `signoff run --only lock,design` under their
configurations (the 1.2 top, the 1.3 and 2.0 partitions and the 1.3 and 2.0 tops). Release 2.1
changes the function, so CI applies its patches after the 1.1 patches and runs `signoff run
--only lock,design,bench` under the 2.1 configuration, whose bench takes the case
`ignored_count` and the 2.1 reads of the released cases on the 2.1 patched RTL. Release 3.0 has
the function of 2.1 at 909 ps, so CI runs `signoff run --only lock,design,bench` under the 3.0
top's configuration, whose design description gives the bench 909 ps and the throughput figure
of 1.1 GS/s, and `--only lock,design` under the 3.0 partition's. Release 4.0 changes the
function, so CI applies its patches after those of 2.1, runs `signoff run --only
lock,design,bench,coverage,mutants` under both derivative configurations and checks that a model
with the 64-word address wrap fails the derivative's `workload` (`make check-sets32-wrap`).
Release 2.2 changes the partition's function, so CI applies its patches after those of 2.1, runs
`signoff run --only lock,design,bench,coverage,mutants` under the 2.2 partition's configuration
and `--only lock,design,bench` under the 2.2 top's (the top's coverage and mutants run in `make
signoff`), the gate activity check on the patched RTL with its bad inputs, the four-state check
with the gates' harness, the bad inputs of the SRAM clock check and of the window scripts, and
takes the 2.2 partition through global placement with its timing and layout checks, its
equivalence proof against the patched RTL and `signoff run --early`. The 2.2 partition takes its
pins from the 2.0 partition's final DEF, so CI builds that partition to its final database
first. To stay near 20 minutes CI takes only the latest partition variant through placement, so
the 3.0 and 4.0 partitions' flows are no longer in CI; their function checks are, and `make
signoff` lays both out. Releases 2.3, 3.1 and 4.1 change the top's function, so CI applies
their patches and runs `signoff run --only lock,design,bench` under the 2.3 and 4.1
configurations (3.1 has the RTL of 2.3). CI took 1,003 s (17 minutes) at commit `1028d89` on the machine of
release 4.0. On the current, slower machine it took 1,637 s (27 minutes) at commit `aaf174b` with
nothing else running, 1,963 s (33 minutes) at commit `fc55c85` and 2,461 s (41 minutes) at
commit `48233e7`, also alone, over the 20 minutes that it must keep; this is open.
The ECOs and the 2.0, 2.1, 3.0, 4.0 and later tops need the routed 1.0 top, which CI does not build, so
CI runs no early check on them.