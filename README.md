# Fafe-DPD

Fafe-DPD is an eight-phase neural-network digital predistortion engine for ASAP7 at a 1.0 GHz
core clock. It takes one complex sample per cycle (16-bit I and Q), forms the envelope and the
memory taps, and hands each sample in turn to one of eight identical hardened partitions. Each
partition evaluates a 12-8-6-2 network with a weighted input-to-output skip on a 24-lane INT8
MAC array, with its weights in two 64x256 SRAMs (active and shadow). A merge stage restores
sample order, so the block returns one predistorted sample per cycle, 30 cycles after its input.
Weights are loaded over AXI4-Lite into the shadow banks of all partitions at once and swapped in
by a frame-timer strobe.

![placed partition](runs/pictures/partition_place.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and register map are in
[doc/interface.rst](doc/interface.rst), and the review of the plan is in
[doc/design_review.rst](doc/design_review.rst).

## Status

Not signed off. The figures below come from commit `COMMIT`; each names the run in
[runs/](runs/) that made it.

STATUS_TABLE

## Using it

Needed on the machine: the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), the
synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), Verilator, Python 3 with NumPy and pytest, and the
sign-off command `signoff`, whose verdict is the project's sign-off.

| command | what it does |
|---|---|
| `make ci` | the test command: everything CI runs (below) |
| `make place-partition` | partition from RTL through placement, into `build/dpd_partition/` |
| `make place-top` | top from RTL through placement, into `build/dpd_top/` |
| `make signoff` | both levels to GDS, then the sign-off command and the project's own checks |

`make ci` runs the model's self-checks, the cell-list check, `signoff run --only
lock,design,bench,mutants` on both levels, the partition flow through placement with its
timing and layout checks, equivalence of the placed partition netlist with its RTL, and
`signoff run --early` on both levels.

Tool-specific commands and options are kept in [tools/](tools/).
