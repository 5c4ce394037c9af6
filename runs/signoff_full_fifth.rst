Fifth whole sign-off run
========================

The fifth whole run (``signoff run signoff/pembina_csb.toml -j 14
--record``, out folder ``build/signoff/full5``) judged a copy of the layout
of commit e9a5c1e, whose routed repair lifts the case analysis on the test
controls for its slew pass. It took 22 minutes, ended in SIGNOFF PASS and
recorded its figures in ``runs/signoff.csv``.

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 129 s
   PASS  bench        15 of 15 items passed, 135 s
   PASS  equiv        6 of 6 items passed, 140 s
   PASS  electrical   13 of 13 items passed, 254 s
   PASS  rtl          6 of 6 items passed, 257 s
   PASS  slack        36 of 36 items passed, 266 s
   PASS  lvs          7 of 7 items passed, 453 s
   PASS  power        3 of 3 items passed, 647 s
   PASS  clocks       13 of 13 items passed, 746 s
   PASS  gatesim      24 of 24 items passed, 800 s
   PASS  routing      6 of 6 items passed, 900 s
   PASS  ir           2 of 2 items passed, 946 s
   PASS  mutants      2 of 2 items passed, 1175 s
   PASS  drc          3 of 3 items passed, 1321 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS pembina_csb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: setup_slack_ns=0.078345 hold_slack_ns=0.010537 power_mw=168.21 die_area_um2=79875

The project's own checks passed on the same layout: the clock report on the
run's parasitics, the area report and the scan shift through all 8 chains
(1,099 or 1,100 flops each). The clock report's table at SS:

.. code-block:: text

   Sink class                           Pins  Min (ps)  Mean (ps)  Max (ps)  Skew (ps)
   Registers on clk_core                8741  272.1     291.8      312.5     40.4
   Data bank clock pins (clk)           12    250.7     259.4      271.8     21.0
   Index macro clock pins (rclk, wclk)  20    246.9     253.3      258.8     11.9
   Registers on clk_reg                 53    283.5     284.0      284.6     1.1
   All clk_core sinks                   8773  246.9     291.7      312.5     65.6
   area report: pass: hold buffers 992, 85.0 um2, 1.41% of 6008.3 um2 of logic cells, limit under 10%
   area report: pass: SLVT 2746 of 34206 logic cells, 8.0%, limit 35%

Static drop, read from the run's voltage tables at 0.70 V, is 15.9 mV
(2.27%) on VDD and 15.6 mV (2.23%) on VSS. The memories have typical views
only, so their timing and power, and the drop that follows from it, are
estimates. The plan's memory clock lead and register window are still
missed, as ``signoff/pending`` lists.
