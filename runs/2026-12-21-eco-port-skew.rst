ECO port_skew: 25 ps between the clock ports
=============================================

Releases 1.0 and 1.1 ask the chip to hold the rising edges of ``clk`` and ``axi_clk`` within
6.8 and 6.6 ps of each other at the block's ports. That figure was derived from the plan's 30 ps
crossing budget less the skew that the block's own trees leave, and the block was never timed
with a port skew. ``axi_clk`` comes from a divider on the chip, and its tree will not hold two
ports of four blocks that close across corners. Release 1.2 makes the block take up to 25 ps of
skew either way, at every corner and in both modes, by a timing ECO on the routed top of
release 1.1. The RTL, the bench, the released constraints and the 1.0 and 1.1 scripts are
unchanged, and so is the function.

The constraint
--------------

``constraints/dpd_top.port_skew.sdc`` is read after each mode's released constraints by the new
sign-off configuration (``signoff/dpd_top_port_skew.toml``) and by the ECO's timing. It raises
the uncertainty of the paths between the two clocks, in both directions, by 25 ps: 55 ps for
setup and 33 ps for hold. Setup and hold of every crossing path thus see the worse sign of the
skew, and no other path changes. The skew holds in mode ``shift`` too, where the two clocks are
clocks of their own at 100 MHz on the same chip tree, and where the scan chains do not cross
but the functional crossing paths are still timed.

We first entered the skew as a source latency range on ``axi_clk`` (early -25 ps, late +25 ps).
The sign-off command refused it in mode ``func``, where ``axi_clk`` is a generated clock:

.. code-block:: none

   FAIL  sdc          20 of 21 items passed
           fail no_help/func: axi_clk: a source latency on a generated clock replaces the measured one

The range also spread ``axi_clk`` against itself where no common clock pin takes it out again:
the AXI inputs' budgets count from one register's clock arrival, which took the early edge,
while the capturing registers took the late one. In our own timing on the flow's extraction, 45
endpoints behind the AXI inputs and ``scan_in[27]`` lost 50 ps of hold that way (worst -29.9 ps
at FF), although the AXI master runs on ``axi_clk`` and sees no skew against it. The uncertainty acts only on the
crossing paths and passes the sdc check.

The worst crossing hold path of the 1.1 top at FF, on the 1.1 sign-off's netlist and
parasitics, without and with the skew (``make measure-port-skew``):

.. code-block:: none

   Startpoint: u_axi_slave.staging[2].data[13]$_SDFFE_PP0P_ (clocked by axi_clk)
   Endpoint: u_loader.word_data[77]$_DFF_P_ (clocked by clk)
      7.5  243.2 ^ u_loader.word_data[77]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      8.0  251.2   clock uncertainty
      3.5  254.8   library hold time
          254.8   data required time
         -263.2   data arrival time
            8.4   slack (MET)

   (with dpd_top.port_skew.sdc)
      7.5  243.2 ^ u_loader.word_data[77]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     33.0  276.2   inter-clock uncertainty
      3.5  279.8   library hold time
          279.8   data required time
         -263.2   data arrival time
          -16.6   slack (VIOLATED)

Measure
-------

The sign-off command's timing of the 1.1 top under the 1.2 configuration
(``signoff run ... -D top_dir=build/eco/result_reset --only timing``):

.. code-block:: none

   FAIL  slack        34 of 36 items passed
     fail hold/func/FF: -0.016491 ns (at least 0), u_axi_slave.staging[2].data[13]$_SDFFE_PP0P_/QN
          to u_loader.word_data[77]$_DFF_P_/D; 204 of 7068 endpoints miss, by 1.382 ns in all
     fail hold/shift/FF: -0.016491 ns (at least 0), ... 204 of 7068 endpoints miss, by 1.382 ns in all
   PASS  sdc          21 of 21 items passed
   figures: setup_slack_ns=0.083054 hold_slack_ns=-0.016491

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup: failing endpoints, worst
     - hold: failing endpoints, worst
   * - ``func``, SS
     - 0, +83.1 ps
     - 0, +29.6 ps
   * - ``func``, TT
     - 0, +223.7 ps
     - 0, +6.4 ps
   * - ``func``, FF
     - 0, +282.2 ps
     - 204, -16.5 ps (ECO timing: 215, -16.6 ps)
   * - ``shift``, SS, TT and FF
     - 0, +946.2 ps at SS
     - as ``func``

The figures are the sign-off's. Both modes give the same hold figures, since the skew and the
crossing paths are the same in both. The ECO's timing session, one corner alone on the same
netlist and parasitics, counts 215 endpoints at FF where the sign-off counts 204, and 1,523 ps
in all against 1,382; it is the more pessimistic of the two, and the ECO works from it. Every
failing endpoint is a register of the loader on ``clk`` fed from the AXI slave on ``axi_clk``:

.. list-table::
   :header-rows: 1

   * - launch (``axi_clk``)
     - capture (``clk``)
     - failing at FF
   * - ``u_axi_slave.staging[*].data``
     - ``u_loader.word_data``
     - 183
   * - ``u_axi_slave.write_data``, ``write_strobe``
     - ``u_loader.word_data``
     - 27
   * - ``u_axi_slave.word_address``
     - ``u_loader.word_address``
     - 4
   * - ``u_axi_slave.request_toggle``
     - ``u_loader.request_seen``
     - 1

Nothing fails from the loader back to the AXI slave (worst hold at FF with ``axi_clk`` late
+11.7 ps), on the reset synchronizers or anywhere else, and no setup path fails at any corner.
The crossing paths have 306.9 ps of setup slack at SS or more with the skew.

Derived targets
---------------

The fix is hold delay at the inputs of the loader's registers. A ``BUFx2_ASAP7_75t_R``, the
slowest buffer on the restricted list, gives 12 to 14 ps at FF with the early derate, driving
one register input. No endpoint is under 3 ps at TT, so the FF lists decide every chain. A trial
on this top showed that the first buffer on an endpoint gains much less: its sharp output raises
the register's hold time by up to 7 ps where the old net arrived slowly (``word_data[139]``:
hold time 1.9 ps before, 8.0 ps after, for 12.3 ps more arrival), so one buffer gained 5.7 to
17.3 ps and two gained 19.7 to 27.9 ps. The stage therefore credits the first buffer with 5.5 ps
and each further one with 12 ps at FF (8 and 16 ps at TT). Endpoints left alone lost up to 1.1
ps where a net that they share was routed anew, so every endpoint under 3 ps of hold slack at FF
or TT gets buffers:

.. list-table::
   :header-rows: 1

   * - buffers
     - endpoints (hold slack at FF)
   * - 1
     - 68 (-2.4 to +2.9 ps)
   * - 2
     - 177 (-14.4 to -2.6 ps)
   * - 3
     - 2 (-16.6 and -15.7 ps)

That is 428 buffers on 247 endpoints. Each endpoint's old input net loses its register pin and is
routed anew, and each buffer drives a new net, so 675 nets are rerouted. The sites allow every
buffer in the fill (below), so no cell moves. These bounds went into the configuration as goals
(``cells_added`` at most 428, ``nets_rerouted`` at most 675, ``cells_moved``, ``cells_removed``
and ``cells_resized`` 0) before its first full sign-off run.

The ECO stage
-------------

The make rule checks that ``build/eco/result_reset/final.def`` has the hash recorded with this
ECO (``eco/port_skew/start.sha256``, the 1.1 final DEF that the clean run of release 1.1 rebuilt
byte for byte) and that the 1.1 sign-off run read that DEF. ``flow/top/port_skew_timing.tcl``
then times the 1.1 sign-off's netlist and parasitics one corner a session and lists every hold
endpoint within 20 ps of a miss. ``flow/top/port_skew.tcl`` reads the routed 1.1 database, sizes
each chain from those lists, and for each endpoint puts the chain between the register input
and its net, every buffer in the clear fill site nearest the register pin. A site is clear when
no M1 wire comes within 40 nm of the buffer's M1 pins and obstructions; the fill near the loader
has room, so the buffers lie a median 0.53 um and at most 3.61 um from their register pins. Only
the fillers under the buffers are removed. The stage routes only the 675 changed nets, with every
other wire near them held as a special wire, and ``scripts/def_splice.py`` then puts the 1.1
wiring back on every other net, as for release 1.1. ``flow/top/port_skew_finish.tcl`` checks the
spliced layout (no violation), writes the final database and extracts it, and the flow times it
one corner a session.

.. code-block:: none

   eco: group axi_clk clk u_axi_slave u_loader: 247 endpoints
   eco: 247 endpoints, 428 buffers
   eco: 428 buffers placed, median 0.53 um and at most 3.61 um from their register pin
   eco: 675 nets to route
   eco: 5518 nets held with 156728 shapes
   eco drc_violations 0
   def_splice: 675 nets keep their new wiring, 12 others got the start wiring back
   eco drc_after_splice 0

The first trial named each buffer's net after the buffer itself, and the sign-off's extraction
left 254 of those nets without parasitics, so the nets now end in ``_out``. The first full sign-
off run of the ECO, stopped before its DRC, failed the grid check and could not run the IR
check: the 1.1 database was read from a DEF, which carries no supply connection rules, so the
buffers and the new fill had no supply net. The stage now gives the rules again and fails if any
supply pin is left on no net.

.. image:: pictures/eco_port_skew.png

The loader and AXI slave (30 x 50 um of the input pocket): the 428 buffers in red, mostly under
the loader's word registers at the north end of the pocket, and their nets in yellow, most of them
the staging nets rerouted from the AXI slave below.

Sign-off
--------

``signoff/dpd_top_port_skew.toml`` includes the top's locked limits and bump list, reads the
patched RTL and bench of release 1.1 and their synthesis, and reads the port skew file after
each mode's constraints. Its ``[frozen]`` table, against the 1.1 final DEF, keeps ports, pins,
pin order, outline, placement, clock tree and logic (only buffers may differ), with no
exception. The first full run on the final database, made before the rows of
``runs/signoff.csv`` were committed, passed every check but the record:

.. code-block:: none

   PASS  slack        36 of 36 items passed
   PASS  sdc          21 of 21 items passed
   PASS  frozen       7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        8 of 8 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for dpd_top_port_skew: run once with --record, and commit it
   figures: setup_slack_ns=0.082845 hold_slack_ns=0.003041 cells_added=428 cells_removed=0
            cells_resized=0 cells_moved=0 nets_rerouted=675

The clean run of the release record gave SIGNOFF PASS with these figures.

.. list-table::
   :header-rows: 1

   * - figure (port skew in for both tops)
     - 1.1 top
     - 1.2 top
   * - sign-off setup at SS, hold at FF, both modes
     - +83.1 ps, -16.5 ps (204 endpoints)
     - +82.8 ps, +3.0 ps
   * - sign-off hold at SS and TT
     - +29.6 ps, +6.4 ps
     - +29.6 ps, +16.4 ps
   * - flat timing, setup at SS, hold at FF
     - hold fails at FF (bad input of the flat timing check)
     - +35.9 ps, +3.0 ps
   * - largest port skew, ``axi_clk`` early and late (own figures)
     - 8.4 ps, 36.7 ps
     - 28.0 ps, 36.8 ps
   * - crossing skew inside the block, SS and FF (limit 30 ps)
     - 21.2 ps, 23.4 ps
     - 20.4 ps, 23.5 ps
   * - worst clock slew at TT (limit 60 ps)
     - 56.15 ps
     - 56.21 ps
   * - cells after layout, SLVT share, banned
     - 12,914, 10.7%, 0
     - 13,342, 10.4%, 0
   * - cell area
     - 1,824.0 um^2
     - 1,855.2 um^2
   * - static IR drop, VDD and VSS (estimates)
     - 1.769%, 1.905%
     - 1.769%, 1.905%
   * - power on the workload (estimate)
     - 143.6 mW
     - 143.6 mW

At TT the worst hold path of the 1.1 top with the skew is a crossing path (+6.4 ps); the
buffers raise it to +16.4 ps, where another path is the worst, as without the skew. The own
checks passed on the 1.2 top: flat timing with the skew in both modes at SS and FF, scan shift
through all 28 chains, the four-state checks on the patched RTL, the clock skew check, cell
counts, the layout check of the final database, the bump sources, and the equivalence of the
1.2 netlist with the patched RTL (``make equivalence-port-skew``, 3 s). The flat timing check
failed as it must on the 1.1 top with the skew (hold of ``clk`` at FF).

What was not checked
--------------------

- The skew was timed as a fixed 25 ps in both directions at every corner. A chip whose skew
  changes with the corner gets the figures of *Integration notes*, Skew between the clock ports,
  which are measured at each corner.
- The hand-off's Liberty views of the top were written from the mission-mode constraints without
  the skew. The crossing paths lie inside the block, so no view holds them, and the chip can only
  keep to the skew figures.
- The sign-off's timing of the 1.2 top reads the partition by its Liberty views; the flat timing
  check takes the partitions' netlists and parasitics.
