AXI reset responses: ECO of the routed 2.1 and 4.0 tops
=======================================================

A response waiting at an AXI reset was offered to the master after the reset. The slave's
registers, ``s_axi_bvalid`` and ``s_axi_rvalid`` among them, take the synchronized AXI reset,
whose two plain flops delay its assertion by two ``axi_clk`` edges. With ``axi_rst_n`` sampled
low at A0 alone, BVALID stayed high before A0, A1 and A2, so a master out of reset from A1 took
a B transfer at A1 for a write that it never issued after the reset. RVALID did the same, and a
read raised after A1 could take the old read's data at A2. A request handshaken one or two edges
before the port fell was answered by the core side while the reset was on its way, and its
BVALID was offered after a short reset too. Every top with the slave carries the fault: the 1.0
GHz part (2.1, 2.2), the speed grade (3.0, same routed top) and the derivative (4.0).

Fix
---

``eco/axi_reset/rtl.patch`` gates both outputs with the two synchronizer stages. The first
stage holds the port as the last edge sampled it and hides the responses from the edge after
that sample; the second keeps them hidden until the synchronized reset has cleared the response
registers. The ready outputs and every other register stay as they were, so a low pulse that
no edge samples still has no effect and the AW, W and AR channels behave as the interface
states. The patch applies exactly after the patches of 2.2 (release 2.3), 2.1 (release 3.1, the
grade) and 4.0 (release 4.1). The bench patches (``tb.patch``, and ``tb_sets32.patch`` for the
derivative's bench, whose lines sit lower) add 24 AXI resets to the ``protocol`` run; the bench
already has the command's limit of 12 runs, so no new run was added.

.. code-block:: none

   2.1 RTL:  cycle 2439: 1-edge AXI reset with a STAGE0 response waiting: BVALID 1 at edge A1,
             no write handshaken since the reset / BENCH FAIL
   4.0 RTL:  cycle 2625: the same line / BENCH FAIL
   patched:  cycle 2870: 24 AXI resets with a response waiting or on its way / BENCH PASS
             (derivative: cycle 3056)

Six hand mutants of the patch fail the run (each output ungated, the gate from one stage alone,
and the ready outputs taken from the gated outputs).

ECO
---

``flow/top/axi_reset.tcl`` makes the change in metal on each routed top from spare cells:
``responses_shown = NOR2(QN of stage 1, QN of stage 2)``, one inverter, and for each output a
NOR2 of its register's QN and the inverted term, driving the first buffer of the port's chain.
The stage starts from the routed 2.1 top (DEF ``7031d047``) and the routed 4.0 top
(``2f396850``), by hash.

.. code-block:: none

   2.1 top: spare_0_nor2_0 26.8 um, spare_0_inv_0 46.5 um, spare_0_nor2_1 47.4 um, spare_2_nor2_1 50.8 um
            eco nets_changed 12, drc_violations 0, cells_added 0; drc_after_splice 0
            flow timing: setup +105.4 ps (SS), hold +7.9 ps (FF); through the spares +555 ps setup
   4.0 top: spare_0_nor2_0 49.0 um, spare_16_inv_1 49.0 um, spare_16_nor2_1 51.5 um, spare_16_nor2_0 58.8 um
            eco nets_changed 12, drc_violations 0, cells_added 0; drc_after_splice 0
            flow timing: setup +58.6 ps (SS), hold +7.5 ps (FF)

On the 4.0 top the inverter from BVALID's register fed only the port's buffers, so it is left
driving a net with no load. The first try stopped at the 2.1 top's port, whose first buffer
(``rebuffer5166``) fed the port alone; the stage now walks the buffer chain back to its first
buffer.

Crossings
---------

The first synchronizer stage now feeds logic besides the second, and the sign-off's
synchronizer scheme allows neither that nor a chain of one stage
(``stages is 2 or more``). The first try failed the crossing check:

.. code-block:: none

   fail reset/rst_n: axi_rst_n to u_axi_reset_sync.u_sync.stage_first: stage 1 of 2
        (u_axi_reset_sync.u_sync.stage_first) must feed one flip-flop of its own clock and
        nothing else, and feeds s_axi_bvalid, s_axi_rvalid, u_axi_reset_sync.u_sync.stage_second

The configurations of 2.3, 3.1 and 4.1 list ``axi_rst_n`` with scheme ``other`` and its reason,
so that crossing is printed as not verified, and ``rst_n`` stays under the reset scheme. The
first stage has an ``axi_clk`` period less the 1.0 ns output budget to settle before the master
samples the outputs, and either outcome is a valid sample of the port.

Sign-off of release 2.3 (development run)
----------------------------------------

The 2.3 configuration (the ECO top with the 2.2 partitions) ran on the development build, whose
layouts were copied from the clean clone of this session. The first run could not read the 2.2
partition's report, which that clone had not yet written (power, ir, levels failed); the second,
with ``--record``, passed:

.. code-block:: none

   PASS  frozen     7 of 7 items passed (cells_added 0, cells_removed 0, cells_moved 0,
                    cells_resized 0, nets_rerouted 12)
   PASS  crossings  4 of 4 items passed; note: listed with a reason, and not verified: other/axi_rst_n
   PASS  slack      36 of 36 items passed (setup +92.8 ps, hold +4.4 ps)
   PASS  ir         drop 1.949 % (at most 2.5)
   PASS  mutants    2 of 2 items passed; control survivors 95 and 96, both reasoned in the
                    verification notes
   PASS  goals      12 of 12 items passed (power_mw 150.61, at most 152.5)
   SIGNOFF PASS dpd_top_axi_reset: 30 passed; not applicable: antenna, rebuilt, faults, record

Sign-off of release 4.1 (development run)
----------------------------------------

The 4.1 configuration (the ECO of the 4.0 top with the 4.0 partitions) ran once, with
``--record``, beside three sign-off runs of the clean clone:

.. code-block:: none

   PASS  frozen     7 of 7 items passed (cells_added 0, nets_rerouted 12)
   PASS  slack      36 of 36 items passed (setup +66.6 ps, hold +6.5 ps)
   PASS  ir         drop 1.373 % (at most 2.5), at its own bumps
   PASS  mutants    2 of 2 items passed; control survivors 94 and 95, the same two lines
   PASS  goals      12 of 12 items passed (power_mw 143.44, at most 147.0)
   SIGNOFF PASS dpd_top_axi_reset_sets32: 30 passed; not applicable: antenna, rebuilt, faults, record

Sign-off of release 3.1 (development run)
----------------------------------------

The 3.1 configuration (the 2.3 top with the 3.0 partitions, ``clk`` at 909 ps) ran once, with
``--record``, beside the clean clone's own checks:

.. code-block:: none

   PASS  frozen     cells_added 0, nets_rerouted 12
   PASS  slack      setup +19.8 ps at 909 ps, hold +4.4 ps
   PASS  ir         drop 2.025 % (at most 2.5), at 1.1 GHz
   PASS  goals      period_ns 0.909, bench_gsps 1.1001, power_mw 152.80 (at most 153.0)
   SIGNOFF PASS dpd_top_axi_reset_speed_grade: 30 passed; not applicable: antenna, rebuilt, faults, record

Flat timing across both levels with the port skew passed on the sign-off runs' netlists and
parasitics: 2.3 setup +29.2 ps (SS) and hold +4.6 ps (FF), 3.1 +19.6 ps and +4.6 ps at 909 ps,
4.1 +35.0 ps and +7.4 ps.

Own checks on the development build: four-state reset check on the three patched RTLs (long and
one-edge resets, the 2.2 gate harness included), scan shift through all 28 chains of both ECO
tops, cell counts (SLVT 9.2% and 8.4%, no banned cell) and the spare check of both ECO tops
(9 and 4 spares in use) passed.

Not run
-------

- No clean ``make signoff`` has run with these configurations, so 2.3, 3.1 and 4.1 are not
  released, and no hand-off of them was built.
- The partition input budget check, crossing skew and port-skew figures of 2.3, 3.1 and 4.1
  were not run, nor the mask layer check of the two ECO tops.
- The design review of the plan was not repeated for this change.

The clean run, the hand-offs and the checks of the second item ran later, at commit ``9a25752``
(run record *Releases 2.3, 3.1 and 4.1*).
