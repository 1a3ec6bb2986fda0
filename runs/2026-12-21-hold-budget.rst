Partition input hold budgets
============================

The partition of releases 1.0 to 1.2 budgets every data input with a minimum input delay of 0
from its mean register clock arrival, so hold repair delays every input far beyond what the top
needs. Release 1.3 replaces that minimum with a budget per interface measured on the routed 1.2
top, builds the partition again as the variant ``hold_budget`` in its released outline and pins,
and signs off the routed 1.2 top, unchanged, with it. The function, the interface and every
target stay as released.

Measure
-------

On the 1.2 sign-off build (``make measure-hold-budget``). The released partition's hold
buffers, by where they sit, with their power in the partition's sign-off workload:

.. list-table::
   :header-rows: 1

   * - place
     - cells
     - area (um^2)
     - power (uW)
   * - behind the weight word and enables
     - 326
     - 26.19
     - 0.6
   * - behind the samples
     - 198
     - 15.10
     - 10.7
   * - behind reset and scan inputs
     - 6
     - 0.52
     - 0.0
   * - before outputs
     - 0
     - 0
     - 0
   * - between internal registers
     - 48
     - 3.50
     - 1.2
   * - all
     - 578 of 12,260
     - 45.31 of 1,795.08
     - 12.5 of 17,492 (0.07%)

The buffers hold 2.5% of the cell area but only 0.07% of the workload power. The weights
change only while a bank is loaded, and the samples every eight cycles, while each partition's
two SRAMs take 13.7 mW of its 17.5 mW.

The earliest arrival at every input pin of the eight instances, on the 1.2 sign-off netlist and
parasitics with the port skew, one mode and corner a session, counted from the partition's mean
register clock arrival with the capture clock as the top's hold check takes it. The worst
instance of each interface, at FF, with the partition's mean latency of 88.2 ps from a session
of its FF view:

.. code-block:: none

   interface  mode   corner earliest_ps  pin (startpoint)
   reset      func   FF            80.3  u_partition_2/rst_n (partition_reset_n$_DFF_P_/QN)
   sample     func   FF            52.6  u_partition_1/smp_load (vector_repeat_load[1]$_DFF_P_/QN)
   scan       func   FF             6.1  u_partition_3/scan_in[1] (scan_in[10])
   weight     func   FF            37.6  u_partition_1/wgt_data[241] (weight_repeat_data[241]$_DFF_P_/QN)

Shift mode gives the same figures, TT and SS 16 to 99 ps more. By instance at FF (ps):

.. list-table::
   :header-rows: 1

   * - interface
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - weight
     - 105.9
     - **37.6**
     - 84.9
     - 130.3
     - 144.1
     - 49.0
     - 45.2
     - 123.6
   * - samples
     - 104.0
     - **52.6**
     - 69.4
     - 132.6
     - 142.3
     - 59.8
     - 64.1
     - 108.7
   * - reset
     - 207.9
     - 128.1
     - **80.3**
     - 139.9
     - 252.1
     - 197.9
     - 83.6
     - 98.2
   * - scan inputs
     - 24.7
     - 17.9
     - 13.0
     - **6.1**
     - 40.0
     - 26.9
     - 24.1
     - 29.3

Cause and fix
-------------

The cause is the budget of 0, not the input registers' place. Against a 0 budget every input
path needs the register's hold time, the 8 ps uncertainty and the 8 ps repair margin from the
partition alone, while the top's repeater registers deliver 37 ps or more. The weight input
registers do sit in the spine, on the weight clock gate's branch, about 18 ps after the
reference register at FF, and that lateness is why the weight inputs stay closest to the
margin. The fix is a minimum input delay per interface in its own constraint file,
``constraints/dpd_partition.hold_budget.sdc``, read after each mode's released constraints:
weights 30 ps, samples 45 ps, reset 75 ps, each the FF figure less 5 ps rounded down to 5 ps,
and the scan inputs at 0. The derivation is in the plan (*Fafe-DPD design plan*, Partition
input hold budgets) and was reviewed three times (design review B1 to D4).

Layouts of the variant
----------------------

The variant is synthesized and placed exactly as the released partition (``synth.v`` and
``place.def`` are identical) and differs from the clock tree stage on. We reached the final
budgets in four layouts, each a complete run of the variant's flow (about 35 s):

.. list-table::
   :header-rows: 1

   * - layout
     - budgets: weights, samples, reset, scan (ps)
     - behind inputs: weights, samples, reset and scan
     - internal
     - cells
     - cell area (um^2)
     - power (mW)
   * - released
     - 0, 0, 0, 0
     - 326, 198, 6
     - 48
     - 12,260
     - 1,795.1
     - 17.492
   * - first
     - 25, 40, 5, 5 (10 ps margin, midway clock)
     - 35, 0, 6
     - 48
     - 11,771
     - 1,756.2
     - 17.478
   * - second
     - 30, 45, 65, 10 (5 ps margin, midway clock)
     - 24, 0, 2
     - 49
     - 11,757
     - 1,755.4
     - 17.478
   * - third
     - as the second, hold repaired after detailed routing
     - 29, 0, 4
     - 135
     - 11,850
     - 1,761.8
     - not signed off
   * - final
     - 30, 45, 75, 0 (5 ps margin, capture clock)
     - 5, 0, 4
     - 50
     - 11,741
     - 1,754.2
     - 17.480

- The first budgets took a 10 ps margin that also counted the difference between the view and
  flat timing, which the partition's 8 ps repair margin already covers. The second took 5 ps and
  split reset from scan.
- In the first two layouts the repair on global routes buffered weight inputs that extraction
  times 10 ps better (``wgt_data_pin[60]$_DFF_P_/D``: 6.4 ps at FF on global routes, 16.6 ps
  extracted without its buffer; ``scripts/hold_buffer_need.tcl`` found all 24 weight buffers of
  the second layout unneeded on extraction). The third layout repaired hold after detailed
  routing instead, which inserted 145 buffers for 5 endpoints (tools notes), and was dropped.
- The second review showed that the midway clock at the instance's pin hides the late capture
  clock where the launch shares no clock path with it. Counted against the capture clock as the
  hold check takes it, the scan inputs get 6.1 ps instead of 15.5 ps, so they keep 0, and the
  reset 80.3 ps instead of 74.8 ps. With the scan budget at 0 the repair on global routes left 5
  weight buffers instead of 24. We did not trace why; the run is repeatable.

Predictions
-----------

Before the first layout, ``scripts/hold_budget_predict.tcl`` took the 530 input hold buffers out
of the released partition with the first budgets and repaired hold again as the clock tree stage
does, which put back 11. Allowing the routing stage as many again gave the goals of the
configuration, set before its first sign-off run and kept since: at most 22 hold buffers behind
the input pins, 11,780 cells, 1,760 um^2 and 17.49 mW. The final partition meets all four (9,
11,741, 1,754.2 um^2, 17.480 mW).

The later estimates fared worse. With the routing stage modelled as well, the estimate gave 40
for the first layout (41 found) and 3 for the second (26 found). From the second layout's
extracted slack we expected 2 for the third (33 found), and the configuration carried goals from
that estimate for the third layout, which was dropped before any sign-off run. For the final
layout we expected 28 (9 found). The routing stage's repair on global routes is what none of
them followed. Every sign-off run of the variant was held to the goals of the first prediction.

Results
-------

The final partition under ``signoff/dpd_partition_hold_budget.toml``, which keeps the 1.0
partition's ports, pins, pin order and outline (``frozen``):

.. code-block:: none

   PASS  frozen       4 of 4 items passed
   PASS  slack        36 of 36 items passed
   PASS  sdc          20 of 20 items passed
   PASS  goals        4 of 4 items passed
   figures: cell_area_um2=1754.2 power_mw=17.48 setup_slack_ns=0.032587 hold_slack_ns=0.009173
   SIGNOFF PASS dpd_partition_hold_budget: 29 passed

The routed 1.2 top with it under ``signoff/dpd_top_hold_budget.toml``. The abstract is byte for
byte the released one, so the top's routing stands; the top was streamed with the new GDS and
timed with the new views:

.. code-block:: none

   PASS  levels       1 of 1 items passed
           note: each dpd_partition counts with the 17.48 mW of its own run
   PASS  goals        5 of 5 items passed
   figures: power_mw=143.48 setup_slack_ns=0.082845 hold_slack_ns=0.003041
   SIGNOFF PASS dpd_top_hold_budget: 29 passed

No top ECO was needed. The top's own hold slack at the partition inputs fell, as the new views
ask more of each input, but stays well clear (worst at FF, ps):

.. list-table::
   :header-rows: 1

   * - interface
     - 1.2 top, released partition
     - 1.3 top, new partition
   * - weight
     - 68.6
     - 37.8
   * - samples
     - 71.8
     - 56.6
   * - reset
     - 105.7
     - 72.6
   * - scan inputs
     - 23.4
     - 26.4

The budget check on the 1.3 top, with the new partition's mean latency (87.8 ps at FF, 0.4 ps
earlier than the released one's): weights 38.1 ps against 30, samples 53.2 against 45, reset
80.7 against 75 at FF, and more at TT and SS. Flat timing: setup +31.4 ps at SS (1.2: +35.9 ps,
from the partition's own paths, whose setup went from +36.3 to +32.6 ps), hold +3.0 ps at FF,
the crossing paths as in 1.2. The figures of the release and the runs that gave them are in
the record *Release 1.3*.

.. image:: pictures/partition_route_hold_budget.png

Not checked and left alone
--------------------------

- The 5 remaining weight buffers and the 4 on the scan inputs were not traced one by one.
- The weight input registers stay on the gated branch, about 18 ps after the reference
  register at FF. Moving them would shorten their hold need further, at the cost of a new clock
  tree; we left them.
- The power saving is 12 uW a partition, because the removed buffers switched little. The area
  saving is 2.3% of the partition's cell area.
