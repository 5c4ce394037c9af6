Second whole sign-off run
=========================

The second whole run (``signoff run signoff/pembina_csb.toml -j 12
--record``, out folder ``build/signoff/full2``) judged a copy of the layout
of commit c16ff36, the first with M7 straps in the power grid, built from
the frozen RTL. It took 28 minutes and recorded ``runs/signoff.csv``. It
ended in SIGNOFF FAIL with 26 checks passed and two failed.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 232 s
   PASS  coverage     3 of 3 items passed, 232 s
   FAIL  electrical   fail slew/func/SS: 1 pins over; worst _42294_/C 0.3465 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 300 s
   PASS  lvs          7 of 7 items passed, 467 s
   PASS  gatesim      24 of 24 items passed, 953 s
   FAIL  ir           fail drop/VDD: 3.2274 % (at most 3), 22.6 mV at u_index.g_macro[4].u_sram.u_macro
   PASS  mutants      2 of 2 items passed, 1532 s
   PASS  drc          3 of 3 items passed, 1652 s
   figures: setup_slack_ns=0.039395 hold_slack_ns=0.01155 power_mw=168.17

The M7 straps cleared every DRC marker of the first run. The mutants that
survived are 17 (a width register toggled where every reader samples it
after an even number of toggles), 27 and 31 (offset bits 1 and 0, which are
always 0 because every record length is a multiple of 4). No test can tell
them apart at the ports, and the bars allow for them.

.. list-table::
   :header-rows: 1

   * - Check
     - Cause
     - Fix
   * - electrical
     - the routed repair kept a 10% slew margin on the flow's own
       extraction, and the sign-off's extraction read one input 8% over
     - 25% margin in the routed repair (commit 906f1b9); on that layout
       ``--only electrical,slack`` passed, 13 of 13 and 36 of 36
   * - ir
     - with one M7 strap pair under each M9 pair, the current of the
       central band's index macros reaches the mesh over few stacks
     - M7 straps at half the mesh pitch and 0.608 um wide (commit 2c4a8c0),
       judged by the next whole run
