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

Both levels have reached GDS and been through the full sign-off command, and each gave
**SIGNOFF PASS** on the layouts built from the scripts of commit `f546f54` (records in [runs/](runs/README.rst),
figures in `runs/signoff.csv`). The project's own checks (flat timing across the hierarchy,
scan shift through all 28 chains, the four-state reset check, clock skew at the crossing
registers, cell counts) passed on the same layouts. The design is **not yet declared signed
off**, for two reasons that stand in [signoff/pending](signoff/pending):

- `make signoff`, which rebuilds both levels from a clean checkout and runs everything in one
  go, has not been run end to end yet. The runs above were made stage by stage from the same
  scripts.
- The top's IR figure (2.071% of its 2.5% share) is fed over the M9 supply pins, not over the
  bump sites that the plan asks for.

RTL freeze is declared at commit `cf2a2c3`. The table below gives the targets of the
requirements against the measured figures; the last column names the check that measured them.
The project's own checks are described in [doc/verification.rst](doc/verification.rst).

The design is smaller than the requirements estimated: a partition synthesizes to 10,824 cells
(12,260 after layout) against the estimate of about 26,000, and the top to 7,541 (13,066 after
layout) against about 12,000. Every unit is at full width, and the requirements forbid logic
added to reach a size, so `LANES` stays at 24 (see the first run record).

| target | required | partition | top | run |
|---|---|---|---|---|
| core clock, setup at SS with OCV | 1.0 GHz, slack >= 0 | +36.3 ps | +58.1 ps | signoff |
| hold at FF | slack >= 0 | +8.9 ps | +5.8 ps | signoff |
| flat timing across both levels | slack >= 0 | | setup +35.9 ps (SS), hold +5.8 ps (FF) | `scripts/flat_timing.tcl` |
| clk to axi_clk skew at crossing registers | <= 30 ps | | 15.8 ps (SS), 20.7 ps (FF) | `scripts/clock_skew.tcl` |
| AXI clock | 500 MHz, divided from `clk` | | met (in the setup figure) | signoff |
| scan shift | 100 MHz, chains <= 1,000 flops | 3 chains of 648 to 649 | 4 chains of 346 to 568; all 28 shift | signoff shift mode, `scripts/check_layout.tcl`, `scripts/scan_shift` |
| port budgets | din 400, dout 450, AXI 1,000, frame 500 ps | 600 ps own budget | met | signoff sdc, slack |
| throughput | 1 GS/s | | 1.0 GS/s | bench `workload` |
| latency | <= 44 cycles | 20 (pin to pin) | 30 | bench, every sample |
| outline | square / about 2:1 | 97.74 um square | 491.3 x 211.7 um (2.32:1) | `scripts/check_layout.tcl` |
| utilization | 53% at start | 53.0% start, 56.5% final | | signoff placement |
| routing layers | M1-M5 / M1-M7, M8-M9 power | M2-M5 signals, M5 pins | M2-M7 signals, M9 pins | signoff routing |
| channels | <= 12 um | | 11.988 um | `scripts/check_layout.tcl` |
| NE keep-out | 60 x 60 um, no cells, no M1-M7 | | blockages in place, empty | `scripts/check_layout.tcl` |
| static IR drop | 3% in all (0.5% + 2.5%) | 0.451% | 2.071% over the M9 pins (bump model open) | signoff ir (SRAM power 4 mW each, an estimate) |
| banned cells | 0 in every final netlist | 0 | 0 | `scripts/cell_count.py` |
| SLVT share | <= 28% | 14.4% | 10.3% | `scripts/cell_count.py` |
| DRC, LVS | no error beyond a stock block's | pass | pass | signoff drc, lvs |
| coverage, mutants | 90% lines and branches | 100%, 100% | 99.6%, 99.5%; mutants 100% and 90% | signoff |
| power on the workload | | 17.5 mW | 143.7 mW with the partitions | signoff power (SRAM model typical only: an estimate) |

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
| `make handoff` | the top's GDS, LEF, Liberty, netlists, SPEF and SDC in `build/handoff/` |

`make ci` runs the model's self-checks, checks that the committed cases are the generator's
output, checks the restricted cell list, runs `signoff run --only
lock,design,bench,coverage,mutants` on both levels, takes the partition through global
placement with its timing and layout checks and proves the placed netlist equal to the RTL, takes
the top through placement on early partition views, and runs `signoff run --early` on both
levels. It takes about seven minutes on this machine.
