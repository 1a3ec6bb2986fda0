Power at sustained traffic
==========================

Every released power and IR figure averages the whole ``workload`` run of the bench, and most
of that run is the weight load before the swap. We measured the power and static drop of the
released levels of releases 2.0 to 4.0 over two windows of the same run instead: the traffic
window, from the first valid sample in to the last sample out, and the load window, from reset
release to the swap strobe. The databases are the released ones, whose DEF hashes equal those
of the release 4.0 record (partitions ``8e0795f6``, ``554ca42b`` and ``d30bbddf``, tops
``5215157d``, ``7031d047`` and ``2f396850``), and each measurement configuration differs from
its released one in the window alone. All power and drop figures here rest on the SRAM's
typical-only Liberty view and are estimates.

Windows
-------

``scripts/workload_windows.py`` derives both windows from a case's stimulus and expected files
and a period. The bench drives line L at the falling edge at L periods and reads the output of
line L one period later, so the traffic window ends one period after the last line with
``dout_valid``. The load window ends at the last swap strobe before the first valid sample, and
a case without one has no load window. The script stops with a message on a case with no valid
sample (``tests/cases/windows_bad``, ``make check-power-measure-checks``):

.. code-block:: none

   case tests/cases/workload: 12584 lines at 1 ns
     reset released at line 8, swap strobe line 10344
     din_valid on lines 10346 to 12545, dout_valid on lines 10376 to 12575
   window     from line  to line     from_ns       to_ns
   traffic        10346    12576   10346.000   12576.000
   load               8    10344       8.000   10344.000

   workload_windows FAIL tests/cases/windows_bad: no valid sample after the reset release at line 4

Release 3.0 takes its period from its design description (0.909 ns), which gives 9,404.514 to
11,431.584 ns for traffic and 7.272 to 9,402.696 ns for load. The traffic window holds 2,230
cycles (17.7% of the run) and the load window 10,336 (82.1%).

Method
------

``scripts/power_window_config.py`` copies a released configuration into ``build/measure/`` and
edits two kinds of line: it adds ``from_ns`` and ``to_ns`` to ``[power]``, and in a top it
points the partition's ``[[macro]]`` ``report`` at the partition's run over the same window.
The includes of the locked limits stay as they are, and every copy passes ``signoff validate``.
For the 2.1 top the whole difference is::

   29c29
   < report = "build/signoff/dpd_partition_spares/report.json"
   ---
   > report = "build/measure/dpd_partition_spares_load/report.json"
   60a61,63
   > # load window, lines 8 to 10344 of tests/cases/workload at 1 ns
   > from_ns = 8.0
   > to_ns = 10344.0

``signoff run CONFIG --only power,ir`` runs on its own: the power check simulates the workload
on the final netlist and extracts the parasitics itself. That serves the tops. A partition's run
needs ``lvs`` as well, because a top takes a partition's power only from a report whose inputs
include the hash of the partition's GDS, and neither power nor ir reads the GDS. The first
partition run, with ``power,ir`` alone, listed no GDS among its inputs. Of the checks that read
the GDS, lvs is the quickest (30 s). With it the top's power check says::

   note: each dpd_partition counts with the 20.65 mW of its own run

As a check of the method, the released 2.0 partition configuration run with ``--only power,ir``
over the whole run gave 17.418 mW and 0.34414% / 0.33886%, equal to release 2.0. Every verdict
is SIGNOFF PARTIAL, with power, ir and (in the partitions) lvs passing.

``make measure-power`` (``flow/power_measure.mk``) writes the configurations, runs the levels
with partitions before their tops (at most two at a time with ``-j 2``), and prints the tables
below. ``scripts/power_units.py`` reads a run's ``report.json``, ``power/instances.tsv`` and
netlist. Registers keep the unit of their name. The combinational cells of the final netlists
have flat names (``_12253_``), so each is counted with the units whose registers, clock gates,
SRAM pins or partition pins it feeds, and split evenly where it feeds several. The clock tree is
every cell found going back from a clock pin. The requantizer has no registers, so its logic is
counted with the activation buffer and the result pin registers that take its results. The
script stops on a missing file or column and on a line it cannot read::

   power_units FAIL tests/cases/power_units_bad.tsv line 5: 3 fields, not 6

2.0 partition
-------------

Group figures (the partition of releases 2.0 and 2.1):

.. list-table::
   :header-rows: 1

   * - figure
     - whole run
     - load window
     - traffic window
   * - ``power_mw``
     - 17.418
     - 16.748
     - 20.653
   * - ``internal_power_mw``
     - 8.027
     - 7.720
     - 9.575
   * - ``switching_power_mw``
     - 1.111
     - 0.746
     - 2.804
   * - ``leakage_power_mw``
     - 0.280
     - 0.282
     - 0.274
   * - ``clock_power_mw``
     - 0.870
     - 0.870
     - 0.869
   * - ``sequential_power_mw``
     - 2.243
     - 2.064
     - 3.190
   * - ``combinational_power_mw``
     - 0.647
     - 0.177
     - 2.839
   * - ``macro_power_mw``
     - 13.659
     - 13.638
     - 13.755
   * - drop VDD / VSS
     - 0.344% / 0.339%
     - 0.336% / 0.335%
     - 0.391% / 0.360%

Internal, switching and leakage power are those of the instances in the table, while
``macro_power_mw`` and ``power_mw`` include the 4 mW that the limits add to each SRAM
(``macro_mw``). The worst VDD point at traffic is the cell ``_18547_`` at (37.746, 51.03),
1.8 um from the clock leaf buffer that holds it over the whole run and in the load window.

By unit, in mW, without the 8 mW that sign-off adds for the two SRAMs (registers / logic):

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - load window
     - traffic window
   * - SRAM bank 0, view
     - 1
     - 2.819
     - 2.819
   * - SRAM bank 1, view
     - 1
     - 2.819
     - 2.936
   * - MAC array
     - 7,865
     - 1.334 / 0.106
     - 2.225 / 2.466
   * - clock tree (buffers and inverters)
     - 50
     - 0.867
     - 0.866
   * - weight bank (weight register and bank mux)
     - 921
     - 0.311 / 0.023
     - 0.513 / 0.126
   * - activation buffer (with the hidden requantizer)
     - 1,439
     - 0.234 / 0.022
     - 0.237 / 0.143
   * - sequencer
     - 212
     - 0.103 / 0.020
     - 0.103 / 0.026
   * - pin registers (with the output requantizer)
     - 1,206
     - 0.064 / 0.005
     - 0.094 / 0.063
   * - spare cells
     - 239
     - 0.018
     - 0.018
   * - output port buffers
     - 74
     - 0.000
     - 0.015
   * - clock gates ``u_sample_gate``, ``u_weight_gate`` with their enables
     - 7
     - 0.002
     - 0.002
   * - all instances
     - 12,014
     - 8.748
     - 12.653

The cell counts include shares of cells that feed several units. Bank 1 is the shadow bank in
the load window, written one word at a time (``we_in`` high 0.6% of the window), and the active
bank in traffic, read in 98.7% of the cycles. Bank 0 is the active bank until the swap, but no
sample arrives before it, so it is idle in both windows and in the whole run. Each SRAM counts
6.819 mW (6.936 mW for bank 1 at traffic) with the 4 mW added.

Leakage by threshold voltage, from the cells' suffix: LVT 2,930 cells 4.96 / 3.77 uW (load /
traffic), RVT 7,594 cells 1.09 / 0.86 uW, SLVT 1,488 cells 18.59 / 11.82 uW, and the two SRAMs
257.8 uW together, 91% to 94% of the partition's leakage.

2.1 top
-------

Group figures of the top of release 2.1 (the 2.0 top gives the same figures to the last digit
in both windows, since the 2.1 change is in metal only):

.. list-table::
   :header-rows: 1

   * - figure
     - whole run
     - load window
     - traffic window
   * - ``power_mw``
     - 143.02
     - 136.859
     - 172.699
   * - ``internal_power_mw``
     -
     - 2.073
     - 3.598
   * - ``switching_power_mw``
     -
     - 0.772
     - 3.856
   * - ``leakage_power_mw``
     -
     - 0.027
     - 0.021
   * - ``clock_power_mw``
     -
     - 1.193
     - 1.188
   * - ``sequential_power_mw``
     -
     - 1.550
     - 2.300
   * - ``combinational_power_mw``
     -
     - 0.128
     - 3.988
   * - ``macro_power_mw`` (eight partitions at their own runs)
     -
     - 133.988
     - 165.224
   * - drop VDD / VSS
     - 1.762% / 1.897%
     - 1.694% / 1.824%
     - 2.091% / 2.250%

Internal, switching and leakage cover the top's own cells, since the partitions count in
``macro_power_mw`` with the power of their own runs. The worst points are at
``u_partition_5`` (VDD) and ``u_partition_3`` (VSS) in both windows.

By unit, in mW (registers / logic):

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - load window
     - traffic window
   * - eight partitions (their own runs)
     - 8
     - 133.988 (16.748 each)
     - 165.224 (20.653 each)
   * - input stage
     - 4,534
     - 0.930 / 0.021
     - 1.520 / 1.440
   * - repeaters (vector, weight and result, with the buses to the partitions)
     - 5,580
     - 0.461 / 0.084
     - 0.607 / 2.223
   * - clock tree (buffers and inverters)
     - 204
     - 1.188
     - 1.184
   * - merge
     - 328
     - 0.040 / 0.000
     - 0.066 / 0.227
   * - output port buffers
     - 236
     - 0.003
     - 0.090
   * - AXI slave (with eight staging gates)
     - 1,382
     - 0.079
     - 0.058
   * - bank control
     - 127
     - 0.028
     - 0.028
   * - loader (with its word gate)
     - 1,129
     - 0.021
     - 0.017
   * - spare cells, resets, weight repeater gate
     - 209
     - 0.016
     - 0.016
   * - top's own share
     - 13,728
     - 2.871 (2.1%)
     - 7.475 (4.3%)

Leakage of the top's own cells: LVT 1,316 cells 2.26 / 2.01 uW, RVT 11,146 cells 1.84 /
1.82 uW, SLVT 1,266 cells 22.61 / 16.96 uW.

Every level
-----------

Power and drop of every released level over the traffic window beside its whole-run figure
(power from ``runs/signoff.csv``; that file holds no drop, so the drop is the release's, from
the README and the release records), with the load window for comparison:

.. list-table::
   :header-rows: 1

   * - level
     - whole run: power, drop VDD / VSS
     - traffic window
     - load window
   * - 2.0 partition (also 2.1's)
     - 17.418 mW, 0.344% / 0.339%
     - 20.653 mW (+18.6%), 0.391% / 0.360%
     - 16.748 mW (-3.8%), 0.336% / 0.335%
   * - 2.0 top
     - 143.019 mW, 1.762% / 1.897%
     - 172.699 mW (+20.8%), 2.091% / 2.250%
     - 136.859 mW (-4.3%), 1.694% / 1.824%
   * - 2.1 top
     - 143.019 mW, 1.762% / 1.897%
     - 172.699 mW (+20.8%), 2.091% / 2.250%
     - 136.859 mW (-4.3%), 1.694% / 1.824%
   * - 3.0 partition (1.1 GHz)
     - 18.595 mW, 0.291% / 0.275%
     - 22.512 mW (+21.1%), 0.296% / 0.290%
     - 17.779 mW (-4.4%), 0.291% / 0.275%
   * - 3.0 top (1.1 GHz)
     - 152.796 mW, 1.881% / 2.025%
     - 188.314 mW (+23.2%), 2.279% / 2.452%
     - 145.383 mW (-4.9%), 1.798% / 1.936%
   * - 4.0 partition
     - 17.458 mW, 0.273% / 0.269%
     - 20.707 mW (+18.6%), 0.273% / 0.286%
     - 16.785 mW (-3.9%), 0.273% / 0.266%
   * - 4.0 top
     - 143.443 mW, 1.323% / 1.373%
     - 173.473 mW (+20.9%), 1.571% / 1.632%
     - 137.211 mW (-4.3%), 1.272% / 1.320%

Every drop stays within its limit (0.5% in a partition, 2.5% at the top). The two levels
together stay within the plan's 3% at traffic: 2.48% / 2.61% for 2.1 (VDD / VSS), 2.58% /
2.74% for 3.0 and 1.84% / 1.92% for 4.0.

SRAM view
---------

The view of ``fakeram7_64x256`` (``fakeram7_256x256`` has the same power tables) gives its
``clk`` pin 1.345 pJ of internal energy on each rising and each falling edge, at both input
slews and under no ``when`` condition, so 2.69 pJ each cycle whether the macro is accessed or
not. At 1.0 GHz that is 2.690 mW (2.959 mW at 1.1 GHz). ``ce_in``, ``we_in``, ``addr_in`` and
``wd_in`` take 0.013 pJ a transition, ``rd_out`` has no internal power, and leakage is 128.9 uW.
An idle SRAM thus draws 2.819 mW of view power at 1.0 GHz, which is what both banks show in
``instances.tsv`` when idle. At traffic ``ce_in`` of the active bank toggles 2.7 million times a
second, 0.035 uW, and its extra 0.117 mW is the switching of the ``rd_out`` nets. A read costs
the view nothing beyond its clock.

What stands out
---------------

- Sustained traffic draws 18.6% (partitions) to 23.2% (3.0 top) more than the released
  whole-run figures, and the load window 3.8% to 4.9% less. The whole run is 82% load, so the
  released figures lie close to the load.
- Every drop at traffic stays within its limit, but the 3.0 top reaches 2.452% on VSS against
  2.5%, with 0.048% left, and 2.74% of the plan's 3% with its partition.
- The SRAMs take 13.76 of the partition's 20.65 mW at traffic (67%) and 13.64 of 16.75 mW at
  load (81%), and at the top 16 SRAMs take 110.0 of 172.7 mW at traffic (64%). Of each SRAM's
  6.8 mW, 4 mW is the flat sign-off addition and 2.69 mW its clock pin, and neither depends on
  access. Bank 0 is never accessed in the workload and still counts 6.819 mW.
- The clock trees draw the same power in both windows (0.87 mW in the partition, 1.19 mW at the
  top), 4.2% and 0.7% of traffic power. The only clock gates are those of the pin registers,
  the AXI staging registers, the loader and the weight repeater, so the MAC array's registers
  draw 1.33 mW with no sample to work on.
- The top's own cells draw 2.87 mW at load and 7.48 mW at traffic, the growth mostly in the
  input stage and in the buses to the partitions.

Causes and what they are worth
------------------------------

Each figure below is from the tables above, per partition unless it names the top.

.. list-table::
   :header-rows: 1

   * - cause
     - traffic window
     - load window
     - timing it costs
     - taken
   * - clock of an SRAM that is not accessed (the view's 2.69 mW on ``clk``)
     - 2.69 mW, the shadow bank (21.5 mW at the top)
     - 5.36 mW, both banks but for 64 writes (42.9 mW at the top)
     - a gate in place of each SRAM's clock buffer, sized to its delay
     - yes, release 2.2
   * - the 4 mW that sign-off adds to each SRAM
     - 8 mW
     - 8 mW
     - none possible
     - no: no design change removes it
   * - MAC array registers clocked with no sample
     - 0 (every slot is busy)
     - up to 1.33 mW
     - an enable into every lane register, a gate on each lane's clock
     - no: nothing at sustained traffic, which the supply is planned from
   * - weight register loaded in every cycle
     - 0 (read in 98.7% of the cycles)
     - up to 0.31 mW
     - a gate on 256 registers at the SRAM read path
     - no, as above
   * - clock trees
     - 0.87 mW (1.19 mW at the top)
     - the same
     - follows the gates above
     - no: the tree feeds registers that are busy in service
   * - leakage
     - 0.27 mW, 0.26 mW of it the SRAMs'
     - the same
     - none for the SRAMs
     - no: 5 to 20 uW is the cells' own
   * - the top's input stage and repeaters with the buses to the partitions
     - 5.79 mW
     - 1.50 mW
     - none: they carry the samples
     - no

Only the idle SRAM clock is worth a change at sustained traffic. The other removable powers
live in the load window alone, and together come to under 1.7 mW per partition there.

Runs
----

Each run had four threads, at most two side by side, while other runs shared the machine. The
first run of the 2.0 partition's traffic window, with ``power,ir`` alone (176 s), gave the same
figures as the one below and was run again with lvs for the top.

.. list-table::
   :header-rows: 1

   * - run
     - checks
     - time
   * - ``dpd_partition_spares_traffic``
     - power, ir, lvs
     - 194 s
   * - ``dpd_partition_spares_load``
     - power, ir, lvs
     - 170 s
   * - ``dpd_partition_spares`` (whole run, method check)
     - power, ir
     - 190 s
   * - ``dpd_top_count_saturate_traffic``, ``_load``
     - power, ir
     - 280 s, 304 s
   * - ``dpd_top_spares_traffic``, ``_load``
     - power, ir
     - 341 s, 318 s
   * - ``dpd_partition_speed_grade_traffic``, ``_load``
     - power, ir, lvs
     - 186 s, 208 s
   * - ``dpd_top_speed_grade_traffic``, ``_load``
     - power, ir
     - 317 s, 297 s
   * - ``dpd_partition_sets32_traffic``, ``_load``
     - power, ir, lvs
     - 244 s, 240 s
   * - ``dpd_top_sets32_traffic``, ``_load``
     - power, ir
     - 382 s, 415 s

Not checked
-----------

- Power and drop rest on the SRAM's typical-only view and on the 4 mW that the limits add to
  each SRAM, and are estimates. The activity comes from a run without cell delays, so glitch
  power is left out.
- The whole-run figures of the tops and of the 3.0 and 4.0 partitions were not measured again
  here. Their power is that of ``runs/signoff.csv`` and their drop that of the release records.
  Only the 2.0 partition was run over the whole run, and it reproduced its release.
- The full tables were made for the 2.0 partition and the 2.1 top only.
- The goals, the record check and every other check were left out of these runs, so no
  verdict here is a sign-off.
- The derivative's workload uses sets 0 to 7, so its SRAM address bits 7:6 never toggle, as at
  its release.
