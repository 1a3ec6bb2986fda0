Release 2.2: the partition with gated SRAM clocks
=================================================

The partition of release 2.2 (variant ``low_power``) was laid out once from the patched RTL, in
about 50 s from synthesis to the final database and views on eight threads, after the plan's
section *SRAM clock gates* had been reviewed. The layout was kept: it met timing in every mode
and corner in the flow, kept the abstract of release 2.0 byte for byte, put its tree inside the
plan's insertion window and its SRAM clocks within 7 ps of release 2.0's, and both sign-off runs
passed at the first attempt. The routed 2.1 top was taken unchanged (DEF hash ``7031d047``).

Tree stage
----------

The first synthesis of the patched RTL gave 10,797 cells and 1,510.2 um^2, 53.0% starting
utilization in the 2.0 outline of 346 rows. Each SRAM's clock pin is now driven by its gate, so
the tree stage takes the gate's clock input off before the tree, feeds it from the trunk after
it, sizes the gate to ``ICGx5`` LVT and moves it beside the macro's clock pin, where release 2.0
had the macro's own BUFx4 SLVT::

   clock: u_weight_bank.u_sram_bank0.u_macro/clk gated by u_weight_bank.u_bank0_gate.u_icg, fed from clknet_0_clk
   clock: u_weight_bank.u_sram_bank1.u_macro/clk gated by u_weight_bank.u_bank1_gate.u_icg, fed from clknet_0_clk

The released partitions take the same stage. With no gate on an SRAM's clock pin it does what
it did, and the 2.0 and 3.0 partitions rebuilt from it with the DEF hashes of their releases
(``8e0795f6``, ``554ca42b``).

Clock arrivals, from sessions of the views (``make partition-clock-low-power``, ``make
sram-clock-low-power``):

.. list-table::
   :header-rows: 1

   * - corner
     - mean register arrival, 2.0 / 2.2
     - window
     - SRAM clock against the mean, 2.0 / 2.2
     - allowed later
   * - FF
     - 87.7 / 88.4 ps (+0.7)
     - -12.7 to +1.1
     - -25.0 / -21.7 ps (+3.3)
     - 12.7 ps
   * - TT
     - 101.5 / 101.9 ps (+0.4)
     - -36.9 to +16.3
     - -27.9 / -23.4 ps (+4.5)
     - 36.9 ps
   * - SS
     - 127.8 / 127.6 ps (-0.2)
     - -79.0 to +22.2
     - -35.2 / -28.5 ps (+6.7)
     - 79.0 ps

The SRAM figures are bank 0's; bank 1 reads within 0.5 ps of it. The gate drives the pin 3 to
7 ps later than the buffer did, about what the tables give for ``ICGx5`` LVT against BUFx4 SLVT
with the wire to the pin.

Paths through the new gates
---------------------------

Worst paths on the sign-off netlists and parasitics (``make paths-low-power-2.2-SS-max``,
``-FF-min``; the enables' own endpoints from a run with the bound at 1,000 ps):

.. list-table::
   :header-rows: 1

   * - path
     - SS setup, 2.0 / 2.2
     - FF hold, 2.0 / 2.2
   * - enable of ``u_bank0_gate`` (from ``wgt_bank_pin``, six cells; from ``read_bank`` at FF)
     - / +304.2 ps
     - / +172.6 ps
   * - enable of ``u_bank1_gate``
     - / +329.9 ps
     - / +186.4 ps
   * - SRAM inputs (worst of 528)
     - +225.0 / +290.6 ps
     - +20.7 / +10.1 ps
   * - SRAM read into the weight register
     - over +300 ps
     - +8.5 / +10.6 ps (scan input of a weight register)
   * - enables of the released gates, partition alone at the 600 ps budget (worst)
     - +108.3 / +95.9 ps (``smp_load``, then ``wgt_we``)
     - +103.0 / +97.4 ps
   * - same, flat across the top with the real arrivals (worst)
     - +355.4 / +352.8 ps
     - / +141.8 ps

The new enables start at registers clocked at the mean and end at the gate's clock, which comes
from the trunk at 42.7 ps at SS, about 100 ps before the mean. They keep over 300 ps. The SRAM
input hold at FF fell by 10.6 ps, of which 3.3 ps is the later SRAM clock and the rest the new
placement of the weight pin registers. Hold repair left 5 buffers behind the input pins (goal
22) and 237 on internal paths.

Sign-off
--------

Partition (``signoff run signoff/dpd_partition_low_power.toml``, SIGNOFF PASS, 29 checks)::

   PASS  power        3 of 3 items passed, 243 s
   PASS  ir           2 of 2 items passed, 301 s
   PASS  goals        6 of 6 items passed, 0 s
   figures: ... cell_area_um2=1796.4 ... power_mw=17.892 period_ns=1 setup_slack_ns=0.029818 hold_slack_ns=0.008533
   SIGNOFF PASS dpd_partition_low_power: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Top (``signoff run signoff/dpd_top_low_power.toml``, SIGNOFF PASS, 30 checks)::

   note: activity is counted from 10346 to 12576 ns of the run's 12584
   note: each dpd_partition counts with the 17.89 mW of its own run
   figures: ... power_mw=150.61 period_ns=1 setup_slack_ns=0.091707 hold_slack_ns=0.004062
   SIGNOFF PASS dpd_top_low_power: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - 2.0 partition / 2.1 top
     - 2.2 predicted
     - 2.2 goal
     - 2.2
   * - partition power, traffic window
     - 20.653 mW
     - 17.94 mW
     - 18.1 mW
     - 17.892 mW
   * - partition power, load window
     - 16.748 mW
     - 11.35 mW
     -
     - 11.373 mW
   * - partition drop VDD / VSS, traffic
     - 0.391% / 0.360%
     - 0.34% to 0.391%
     - 0.5%
     - 0.289% / 0.284%
   * - partition setup SS / hold FF
     - +34.1 / +8.3 ps
     -
     - 0
     - +29.8 / +8.5 ps
   * - partition cells, cell area
     - 12,012, 1,775.2 um^2
     -
     - 12,220, 1,806 um^2
     - 12,205, 1,796.4 um^2
   * - top power, traffic window
     - 172.699 mW
     - 151.0 mW
     - 152.5 mW
     - 150.608 mW
   * - top power, load window
     - 136.859 mW
     - 93.7 mW
     -
     - 93.853 mW
   * - top drop VDD / VSS, traffic
     - 2.091% / 2.250%
     - 1.97% to 2.250%
     - 2.5%
     - 1.811% / 1.949%
   * - top setup SS / hold FF (with the port skew)
     - +110.9 / +4.1 ps
     -
     - 0
     - +91.7 / +4.1 ps
   * - flat setup SS / hold FF
     - +33.9 / +3.9 ps
     -
     - 0
     - +29.2 / +3.9 ps

The partition draws 2.761 mW less at traffic, 2.732 mW of it in the SRAMs' views (bank 0, the
idle bank, falls from 2.819 to 0.129 mW, its leakage) and 0.029 mW in the cells and the tree.
The top draws 22.091 mW less, eight times the partition's saving, with its own share unchanged
at 7.475 mW. The targets were 2.4 and 19 mW. The top's worst setup figure is now the output
check from a partition's scan output to the top's ``scan_out`` port through the new partition's
view (``output_setup/func/SS``, +91.7 ps, ``u_partition_6/scan_out[0]`` to ``scan_out[18]``);
register to register it stays +110.9 ps. Flat timing across both levels reads +29.2 ps, inside
the partitions.

Not checked here
----------------

- Only one layout was made, so no alternative floorplan or gate size was laid out and compared.
- Power and drop rest on the SRAM's typical-only view and are estimates.
