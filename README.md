# Fafe-DPD

Fafe-DPD is an eight-phase neural-network digital predistortion engine for ASAP7 at a 1.0 GHz
core clock. It takes one complex sample per cycle (16-bit I and Q), forms the envelope and the
memory taps, and hands each sample in turn to one of eight identical hardened partitions. Each
partition evaluates a 12-8-6-2 network with a weighted input-to-output skip on a 24-lane INT8
MAC array, with its weights in two 64x256 SRAMs (active and shadow). A merge stage restores
sample order, so the block returns one predistorted sample per cycle, exactly 30 cycles after
its input. Weights are loaded over AXI4-Lite into the shadow banks of all partitions at once
and swapped in by a frame-timer strobe.

![routed top](runs/pictures/top_route.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and register map are in
[doc/interface.rst](doc/interface.rst), the review of the plan is in
[doc/design_review.rst](doc/design_review.rst), verification is described in
[doc/verification.rst](doc/verification.rst) and integration in
[doc/integration.rst](doc/integration.rst).

## Status

**Signed off.** One clean `make signoff` from a fresh clone (empty `build/`, empty `HOME`)
rebuilt both levels to GDS, ECO included, and gave **SIGNOFF PASS** at the partition (28 checks)
and at the top (29 checks), and every own check passed: flat timing across the hierarchy in
both modes at SS and FF, scan shift through all 28 chains, the four-state reset check, clock
skew at the port and crossing registers, and the cell counts of the final netlists. The run
took 33 minutes on eight threads, at commit `24a2e28`. Release 1.0 (tag `v1.0`) is a later
commit with the same design inputs, tagged only after it passed the same run, `make handoff`
and CI; its record is [2026-12-21-release-1.0](runs/2026-12-21-release-1.0.rst).

Still open, as the run records list them ([signoff/pending](signoff/pending) is empty):

- Power and IR drop rest on the SRAM's typical-only view (estimates). The sign-off adds 4 mW to
  each SRAM on top of the 2.8 mW of its view, so each counts about 6.8 mW.
- Two mutants of the top's control draw survive, both reasoned unreachable in
  [doc/verification.rst](doc/verification.rst).
- The rtl check rests 458 of 6,398 partition compare points (the accumulators) on random
  cycles, not on a proof.
- The chip must hold the `clk` and `axi_clk` port edges within about 6.8 ps
  ([doc/integration.rst](doc/integration.rst)); the block was not timed with a port skew.

RTL freeze is declared at commit `cf2a2c3`; the RTL has not changed since. The table gives the
targets of the requirements against the figures of the clean run at commit `24a2e28`
(run record [2026-12-21-closure](runs/2026-12-21-closure.rst), figures in `runs/signoff.csv`).
The last column names the check that measured each figure; the project's own checks are
described in [doc/verification.rst](doc/verification.rst). Power and IR drop rest on the SRAM's
typical-only view and are estimates.

The design is smaller than the requirements estimated. A partition synthesizes to 10,824 cells
(12,260 after layout) and the top to 7,541 (12,909 after layout). Every unit is at full
width, and the requirements forbid logic added to reach a size, so `LANES` stays at 24 and the
planned sizes are 11,000 and 7,500 (*Fafe-DPD design plan*, Area and cell list).

| target | required | partition | top | run |
|---|---|---|---|---|
| core clock, setup at SS with OCV | 1.0 GHz, slack >= 0 | +36.3 ps | +117.5 ps | signoff slack |
| hold at FF | slack >= 0 | +8.9 ps | +3.5 ps | signoff slack |
| flat timing across both levels | slack >= 0 | | setup +35.9 ps (SS), hold +3.5 ps (FF) | `scripts/flat_timing.tcl` |
| clk to axi_clk skew at crossing registers | <= 30 ps (plan) | | 21.2 ps (SS), 23.2 ps (FF) | `scripts/clock_skew.tcl` |
| AXI clock | 500 MHz, divided from `clk` | | met (in the setup figure) | signoff slack |
| scan shift | 100 MHz, chains <= 1,000 flops | 3 chains of 648 to 649 | 4 chains of 346 to 568; all 28 shift | signoff shift mode, `scripts/scan_shift` |
| port budgets | din 400, dout 450, AXI 1,000, frame 500 ps | 600 ps own budget | met | signoff sdc, slack |
| throughput | 1 GS/s | | 1.0 GS/s | bench `workload` |
| latency | <= 44 cycles | 20 (pin to pin) | 30 | bench, every sample |
| outline | square / about 2:1 | 97.74 um square (9,553 um^2) | 491.3 x 211.7 um (2.32:1, 103,997 um^2) | signoff goals |
| utilization | 53% at start | 53.0% start, 56.5% final | | signoff placement |
| routing layers | M1-M5 / M1-M7, M8-M9 power | M2-M5 signals, M5 pins | M2-M7 signals, M9 pins | signoff routing |
| channels | <= 12 um | | 11.988 um | `scripts/check_layout.tcl` (CI) |
| NE keep-out | 60 x 60 um, no cells, no M1-M7 | | blockages in place, empty | `scripts/check_layout.tcl` (CI) |
| static IR drop | 3% in all (0.5% + 2.5%) | 0.396% VDD, 0.451% VSS | 1.77% VDD, 1.905% VSS at the plan's bumps | signoff ir (estimates) |
| banned cells | 0 in every final netlist | 0 | 0 | `scripts/cell_count.py` |
| SLVT share | <= 28% | 14.4% | 10.7% | `scripts/cell_count.py` |
| DRC, LVS | no error beyond a stock block's | pass | pass | signoff drc, lvs |
| coverage, mutants | 90% lines and branches | 100%, 100%; mutants all caught | 99.6%, 99.5%; two reasoned survivors | signoff |
| power on the workload | | 17.5 mW | 143.6 mW with the partitions | signoff power (estimate) |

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
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on each, and the project's own checks |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and a stand-alone SDC per mode of both levels, their timing, IR and cell-list reports, and a fresh-session timing of the views, in `build/handoff/` (after `make signoff`) |
| `make pictures`, `make runs-pictures` | layout pictures shaded by unit and drop maps, and their copies in `runs/pictures/` |
| `make bump-sources` | the bump array of the top's IR analysis, written from the final grid into `signoff/dpd_top.bumps.toml` |

`make ci` runs the model's self-checks, checks that the committed cases are the generator's
output, checks the restricted cell list, runs `signoff run --only
lock,design,bench,coverage,mutants` on both levels, takes the partition through global
placement with its timing and layout checks and proves the placed netlist equal to the RTL, takes
the top through placement on early partition views, and runs `signoff run --early` on both
levels. It takes about eight minutes on this machine.
