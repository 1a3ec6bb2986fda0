# Fafe-DPD

Fafe-DPD is an eight-phase neural-network digital predistortion engine for ASAP7 at a 1.0 GHz
core clock. It takes one complex sample per cycle (16-bit I and Q), forms the envelope and the
memory taps, and hands each sample in turn to one of eight identical hardened partitions. Each
partition evaluates a 12-8-6-2 network with a weighted input-to-output skip on a 24-lane INT8
MAC array, with its weights in two 64x256 SRAMs (active and shadow). A merge stage restores
sample order, so the block returns one predistorted sample per cycle, exactly 30 cycles after
its input. Weights are loaded over AXI4-Lite into the shadow banks of all partitions at once
and swapped in by a frame-timer strobe.

![routed top of releases 1.2 and 1.3](runs/pictures/top_route_port_skew.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and register map are in
[doc/interface.rst](doc/interface.rst), the review of the plan is in
[doc/design_review.rst](doc/design_review.rst), verification is described in
[doc/verification.rst](doc/verification.rst) and integration in
[doc/integration.rst](doc/integration.rst).

## Releases

A release is named by its commit: the first commit at which a clean `make signoff` from a
fresh clone gives SIGNOFF PASS for every configuration with the own checks passing, `make
handoff` builds its views and CI passes.

| release | commit | what changed | verdicts |
|---|---|---|---|
| 1.0 | `743b4c0` | first release: partition and top signed off, hand-off views | SIGNOFF PASS partition (28 checks) and top (29 checks), own checks pass, hand-off built, CI pass ([record](runs/2026-12-21-release-1.0.rst)) |
| 1.1 | `0aabca0` | functional ECO on the routed 1.0 top: a core or AXI reset of one clock edge is taken (design review I5 and I8); 5 cells added, 18 nets rerouted, no cell moved; RTL and bench changes as patches in [eco/result_reset](eco/result_reset) | SIGNOFF PASS partition, 1.0 top and ECO top (30 checks), own checks pass on the ECO top, hand-off built, CI pass ([record](runs/2026-12-21-release-1.1.rst)) |
| 1.2 | `e426965` | timing ECO on the routed 1.1 top: the block takes up to 25 ps of skew between the `clk` and `axi_clk` ports either way (design review I10); 428 delay buffers added, 675 nets rerouted, no cell moved, removed or resized; function as 1.1 | SIGNOFF PASS partition, 1.0 top, 1.1 top and 1.2 top (30 checks) with the port skew in, own checks pass on the 1.2 top, hand-off built, CI pass ([record](runs/2026-12-21-release-1.2.rst)) |
| 1.3 | `8b13a7b` | partition built again with minimum input delays measured on the routed 1.2 top (design review B1 to D4): 521 of the 530 hold buffers behind its input pins gone, 519 cells and 2.3% of cell area fewer; the routed 1.2 top unchanged, streamed and timed with it; function as 1.1 | SIGNOFF PASS 1.0 partition, 1.3 partition (29 checks), 1.0, 1.1, 1.2 and 1.3 tops (29 checks) with the port skew in, own checks pass on the 1.3 top, hand-off built, CI pass ([record](runs/2026-12-21-release-1.3.rst)) |

Earlier releases stay buildable: the RTL and bench of 1.0 are frozen, the 1.1 patches, the
released constraints and the 1.0 partition's scripts and outputs are unchanged, `make signoff`
still rebuilds and signs off every earlier top, and `make handoff-1.0`, `make handoff-1.1` and
`make handoff-1.2` build their views, equal by hash to those of the releases.

## Status

**Release 1.3 is signed off.** One clean `make signoff` from a fresh clone (empty `build/`,
empty `HOME`) at commit `8b13a7b` rebuilt both partitions and the top to GDS, applied the two
ECOs to the routed top in turn, and gave **SIGNOFF PASS** for the 1.0 partition, the 1.3
partition, and the 1.0, 1.1, 1.2 and 1.3 tops, the last two with 25 ps of skew between the
clock ports in both modes. Every own check passed on the three ECO and 1.3 tops: flat timing
across the hierarchy in both modes at SS and FF (with the port skew on the 1.2 and 1.3 tops),
the partition input budget check, scan shift through all 28 chains, the four-state reset check
(with eight-cycle and one-edge resets), clock skew at the port and crossing registers, cell
counts, the count of the partition's hold buffers by place, the layout checks of the final
databases, the equivalence of each ECO netlist with the patched RTL, and the bad inputs of
every own check. The run took 78 minutes on eight threads (record
[2026-12-21-release-1.3](runs/2026-12-21-release-1.3.rst), work record
[2026-12-21-hold-budget](runs/2026-12-21-hold-budget.rst)).

Still open, as the run records list them ([signoff/pending](signoff/pending) is empty):

- Power and IR drop rest on the SRAM's typical-only view (estimates). The sign-off adds 4 mW to
  each SRAM on top of the 2.8 mW of its view, so each counts about 6.8 mW.
- The power saved by release 1.3 is small (12 uW a partition, 0.1 mW at the top), because the
  removed hold buffers switched little; the saving is mostly area.
- One mutant of the ECO tops' control draw survives (two of the 1.0 top's), reasoned
  unreachable in [doc/verification.rst](doc/verification.rst).
- The rtl check rests 458 of 6,398 compare points of each partition (the accumulators) on
  random cycles, not on a proof.
- The chip must hold `axi_clk` within 28.0 ps early and 36.8 ps late of `clk` at the ports
  (measured on the 1.2 top, which 1.3 keeps, [doc/integration.rst](doc/integration.rst)). The
  skew was timed as one value at every corner.
- After an AXI reset of one edge, a transfer presented at the first `axi_clk` edge that samples
  `axi_rst_n` high is dropped; the interface states the AXI4 rule that forbids it (design review
  E1).

The RTL of release 1.0 is frozen (RTL freeze at commit `cf2a2c3`), release 1.1 changes it only
through [eco/result_reset](eco/result_reset), and releases 1.2 and 1.3 do not change it. The
table gives the targets of the requirements against the figures of the clean run at commit
`8b13a7b` (figures in `runs/signoff.csv`): the partition of release 1.3 and the top of release
1.3, timed with 25 ps of skew between the clock ports. The last column names the check that
measured each figure; the project's own checks are described in
[doc/verification.rst](doc/verification.rst). Power and IR drop rest on the SRAM's typical-only
view and are estimates.

The design is smaller than the requirements estimated. A partition synthesizes to 10,824 cells
(12,260 after layout in 1.0 to 1.2, 11,741 in 1.3) and the top to 7,541 (12,909 after layout in
1.0, 12,914 in 1.1, 13,342 in 1.2 and 1.3). Every unit is at full width, and the requirements
forbid logic added to reach a size, so `LANES` stays at 24 and the planned sizes are 11,000 and
7,500 (*Fafe-DPD design plan*, Area and cell list).

| target | required | partition (release 1.3) | top (release 1.3) | run |
|---|---|---|---|---|
| core clock, setup at SS with OCV | 1.0 GHz, slack >= 0 | +32.6 ps | +82.8 ps | signoff slack |
| hold at FF (and SS, TT) | slack >= 0 | +9.2 ps | +3.0 ps | signoff slack |
| skew between the `clk` and `axi_clk` ports | 25 ps either way (release 1.2) | | timed in; the block takes 28.0 ps early and 36.8 ps late (1.2 top) | signoff slack, `scripts/port_skew_slack.tcl` |
| flat timing across both levels | slack >= 0 | | setup +31.4 ps (SS), hold +3.0 ps (FF), with the port skew | `scripts/flat_timing.tcl` |
| partition input hold budgets | weights 30, samples 45, reset 75 ps (release 1.3) | | delivered: 38.1, 53.2, 80.7 ps at FF | `scripts/partition_arrival.tcl`, `scripts/arrival_table.py` |
| clk to axi_clk skew at crossing registers | <= 30 ps (plan) | | 20.4 ps (SS), 23.5 ps (FF) | `scripts/clock_skew.tcl` |
| AXI clock | 500 MHz, divided from `clk` | | met (in the setup figure) | signoff slack |
| scan shift | 100 MHz, chains <= 1,000 flops | 3 chains of 648 to 649 | 4 chains of 346 to 569; all 28 shift | signoff shift mode, `scripts/scan_shift` |
| port budgets | din 400, dout 450, AXI 1,000, frame 500 ps | 600 ps own budget | met | signoff sdc, slack |
| throughput | 1 GS/s | | 1.0 GS/s | bench `workload` |
| latency | <= 44 cycles | 20 (pin to pin) | 30 | bench, every sample |
| reset | a reset of one clock edge (release 1.1) | | core and AXI resets of one edge taken | bench `short_reset`, four-state check |
| outline | square / about 2:1 | 97.74 um square (9,553 um^2) | 491.3 x 211.7 um (2.32:1, 103,997 um^2) | signoff goals |
| utilization | 53% at start | 53.0% start, 56.1% final | | signoff placement |
| routing layers | M1-M5 / M1-M7, M8-M9 power | M2-M5 signals, M5 pins | M2-M7 signals, M9 pins | signoff routing |
| channels | <= 12 um | | 11.988 um | `scripts/check_layout.tcl` |
| NE keep-out | 60 x 60 um, no cells, no M1-M7 | | blockages in place, empty | `scripts/check_layout.tcl` |
| static IR drop | 3% in all (0.5% + 2.5%) | 0.395% VDD, 0.382% VSS | 1.768% VDD, 1.904% VSS at the plan's bumps | signoff ir (estimates) |
| banned cells | 0 in every final netlist | 0 | 0 | `scripts/cell_count.py` |
| SLVT share | <= 28% | 15.0% | 10.4% | `scripts/cell_count.py` |
| DRC, LVS | no error beyond a stock block's | pass | pass | signoff drc, lvs |
| coverage, mutants | 90% lines and branches | 100%, 100%; mutants all caught | 99.6%, 99.5%; one reasoned survivor | signoff |
| partition hold buffers behind input pins | at most 22, predicted (release 1.3) | 9 (release 1.2: 530) | | `scripts/hold_buffers.tcl` |
| cells, cell area (release 1.3) | below release 1.2 | 11,741 (12,260), 1,754.2 um^2 (1,795.1) | 13,342 (13,342) | signoff goals |
| power on the workload | below release 1.2 (release 1.3) | 17.480 mW (17.492) | 143.48 mW with the partitions (143.58) | signoff power (estimate) |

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
| `make signoff` | both levels from a clean checkout to GDS, the partition of release 1.3, the two ECOs on the routed top, the sign-off command on both partitions and the 1.0, 1.1, 1.2 and 1.3 tops, and the project's own checks |
| `make eco-result-reset` | the ECO of release 1.1 on the routed 1.0 top (after the 1.0 top is built), into `build/eco/result_reset/` |
| `make eco-port-skew` | the ECO of release 1.2 on the routed 1.1 top (after the 1.1 top's sign-off), into `build/eco/port_skew/` |
| `make measure-port-skew`, `make port-skew-figures` | the 1.1 top timed with the port skew, and the crossing slack of the 1.2 top with `axi_clk` 25 ps early, on time and late |
| `make partition-hold-budget` | the partition of release 1.3 (variant `hold_budget`), into `build/dpd_partition_hold_budget/` |
| `make measure-hold-budget` | the earliest arrival at every partition input on the routed 1.2 top, and the released partition's hold buffers by place (after `make signoff`) |
| `make handoff` | the release 1.3 hand-off: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and a stand-alone SDC per mode of the top and the partition, their timing, IR and cell-list reports, and a fresh-session timing of the views, in `build/handoff/` (after `make signoff`) |
| `make handoff-1.2`, `make handoff-1.1`, `make handoff-1.0` | the same for releases 1.2, 1.1 and 1.0, in `build/handoff-1.2/`, `build/handoff-1.1/` and `build/handoff-1.0/` |
| `make pictures`, `make runs-pictures` | layout pictures shaded by unit and drop maps, and their copies in `runs/pictures/` |
| `make pictures-result-reset`, `make runs-pictures-result-reset` | close-ups of the 1.1 ECO's cells and the routed 1.1 top, and their copies in `runs/pictures/` |
| `make pictures-port-skew`, `make runs-pictures-port-skew` | the 1.2 ECO's buffers in the input pocket and the routed 1.2 top, and their copies in `runs/pictures/` |
| `make runs-pictures-hold-budget` | the routed partition of release 1.3, copied into `runs/pictures/` |
| `make bump-sources` | the bump array of the top's IR analysis, written from the final grid into `signoff/dpd_top.bumps.toml` |

`make ci` runs the model's self-checks, checks that the committed cases are the generator's
output, checks the restricted cell list, runs `signoff run --only
lock,design,bench,coverage,mutants` on both levels and on the patched copy of release 1.1 after
checking that its patches apply to the frozen files exactly, takes the partition of release 1.3
through global placement with its timing and layout checks and proves the placed netlist equal
to the RTL, takes the top through placement on early partition views, and runs `signoff run
--early` on both levels. Releases 1.2 and 1.3 have the function of release 1.1 (the same patched
RTL and bench, and the partition's own RTL and bench), so CI runs no second function check for
them, only `signoff run --only lock,design` under their configurations (the 1.2 top, the 1.3
partition and the 1.3 top). It took 518 s (under 9 minutes) on this machine at commit
`8b13a7b`. The ECOs need the routed tops, which CI does not build, so CI runs no early check on
the ECO tops or the 1.3 top.
