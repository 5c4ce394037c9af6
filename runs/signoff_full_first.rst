First whole sign-off run
========================

The sign-off command was run whole (``signoff run signoff/pembina_csb.toml
-j 4 --record``, out folder ``build/signoff/full1``) on a copy of the layout
that ``make final`` built from the RTL of commit 2edf905 and the flow of
commit 59bb9bd, with the testbench of that time. It ended in SIGNOFF FAIL
after 76 minutes, most of them in DRC. Twenty-one checks passed, among them
equivalence, the RTL comparison, crossings, LVS, the grid, routing, power,
IR drop, slack in both modes at every corner, clocks and the constraint
checks.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 460 s
   PASS  lvs          7 of 7 items passed, 472 s
   PASS  rtl          6 of 6 items passed, 678 s
   PASS  slack        36 of 36 items passed, 1087 s
   PASS  ir           2 of 2 items passed, 2562 s
   FAIL  structure    fail unread_input: 31 unread inputs not listed
   OPEN  bench        fail run/test=ordering: BENCH FAIL edge 62250: symbol 7 RB 100
                      returned the data of the version taken at edge 58922
   FAIL  gatesim      0 of 24 items passed
   FAIL  drc          fail rule/M7.W.2: 227; fail rule/V6.S.1-2-3: 2316
   figures: setup_slack_ns=0.046873 hold_slack_ns=0.000359 power_mw=167.62

Each failure had its own cause, and each was fixed in a later commit.

.. list-table::
   :header-rows: 1

   * - Check
     - Cause
     - Fix
   * - structure
     - address bits 1:0 and the data bytes above byte 0 reach no register
     - listed under ``[[allow]]`` with the reason (commit bed2cbe);
       ``--only structure`` then passed, 7 of 7
   * - bench, coverage, mutants
     - the write stage let the commit of a word accepted at its symbol's
       in-order clear reach the new attempt's count; coverage and mutants
       are not judged while a run fails
     - commit dropped at that edge (commit 34e330d)
   * - gatesim
     - the testbench judged outputs before the reset had acted, from random
       and all-ones starts
     - testbench fixed (commit 67ee208); gatesim then passed 24 of 24 on
       the netlists of commit 34e330d
   * - electrical
     - three rows of ``signoff/pending`` under which nothing failed any more
     - rows removed (commit bed2cbe)
   * - drc
     - the power grid's stacks from M6 to M9 (see *Power grid through M7*)
     - M7 straps (commit c16ff36)
   * - record
     - ``runs/signoff.csv`` had no row, since the run failed
     - recorded by a later whole run

Hold at FF was +0.4 ps in this run. The clock tree and scan order of run
*clock_scan_order 5* raised it to +12.1 ps.
