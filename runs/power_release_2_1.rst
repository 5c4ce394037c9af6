Power of release 2.1
====================

Release 2.0 drew 179.4 mW in the ``workload`` run at 833 ps, 103 mW of it
at the memories' clock pins, which the memories' typical views charge on
every edge. Release 2.1 gates each of the 32 memory clock pins with the
access of its port (*Pembina-CSB design specification*, section "Release
2.1: memory clock gating in the 1.2 GHz grade"). Its goal is ``power_mw``
at most 90 mW.

Runs
----

* Release 2.0: the sign-off run of the release run of the strengthened
  testbench (commit 0ce7954, ``build/signoff/pembina_csb_1200mhz``).
* Release 2.1: the whole sign-off run with ``--record`` on the working
  tree of commit cb2b465 (``build/signoff/pembina_csb_1200mhz_lp``),
  SIGNOFF PASS.
* ``make lp-power`` split both runs' ``power_mw`` with
  ``scripts/power_split.py`` from their ``power/instances.tsv``. The parts
  must add up to the run's figure within 1%, and they do to 0.01 mW.
  ``make lp-power-bad`` takes index macro 3 out of a copy of the table,
  and the split fails on it (``21 memories in the table, not 22``).
* ``make lp-edges`` counted the edges at each memory clock pin in the
  simulator over the bench's ``workload`` run on the 2.1 RTL.

The sign-off run of release 2.1 reported:

.. code-block:: text

   PASS  power        3 of 3 items passed, 477 s
           note: the power of fakeram7_256x256, fakeregfile_128x64 is only what Liberty and
           power.macro_mw state, if anything, so power and IR drop are estimates
   figures: ... power_mw=82.386 period_ns=0.833 setup_slack_ns=0.016502 hold_slack_ns=0.010834 ...
   SIGNOFF PASS pembina_csb_1200mhz_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Before and after
----------------

The plan's figures are those of *Pembina-CSB design specification*,
section "Release 2.1: memory clock gating in the 1.2 GHz grade", and the
memory figures rest on the typical views only.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan, 2.0
     - Release 2.0
     - Plan, 2.1
     - Release 2.1
   * - ``power_mw``
     - 179.4 mW
     - 179.377 mW
     - about 80 mW, at most 86 mW (goal 90 mW)
     - 82.386 mW
   * - ``macro_power_mw``
     - 168.2 mW (61.9 + 103.3 + 2.8 + 0.2)
     - 168.183 mW
     - at most about 75 mW (61.9 + 10 + 2.8 + 0.2)
     - 68.531 mW
   * - ``clock_power_mw``
     - 
     - 5.547 mW
     - 
     - 8.098 mW
   * - ``leakage_power_mw``
     - 
     - 2.925 mW
     - 
     - 2.950 mW
   * - Full-load memory power added for IR
     - 61.9 mW
     - 61.94 mW
     - 61.9 mW
     - 61.94 mW
   * - Memory clock pins
     - 103.3 mW
     - 103.23 mW, 31.97 edges a cycle
     - about 10 mW at most, 3.2 edges a cycle
     - 3.58 mW, 1.11 edges a cycle
   * - Memory leakage
     - 2.8 mW
     - 2.84 mW
     - 2.8 mW
     - 2.84 mW
   * - Memory data and address pins
     - about 0.2 mW
     - 0.18 mW
     - about 0.2 mW
     - 0.17 mW
   * - Standard cells
     - 11.2 mW
     - 11.19 mW
     - 11.5 mW
     - 13.85 mW (the 32 gates 0.05 mW)
   * - Static IR drop, worst rail
     - 
     - 2.42%
     - falls with the load
     - 0.67% (4.7 mV)

One edge a cycle at one pin costs 2 x 1.345 pJ / 0.833 ns = 3.229 mW, so
the split of release 2.0 shows every pin clocked on every edge, and that of
release 2.1 1.11 edges a cycle over all 32 pins. The plan's table of
release 2.0 holds to 0.1 mW. The standard cells of release 2.1 take
2.7 mW more than planned, 2.55 mW of it in the clock tree: its register
window (section "Clock tree of release 2.1" of the specification) added
1,840 delay buffers at the leaves, 2,020 against 180 in release 2.0, which
toggle on every edge.

Edges per memory port
---------------------

The edge count of the ``workload`` run on the 2.1 RTL, over 59,804 core
edges, with every access on its edge and no edge without an access. The
plan expected a bank accessed in about 1 cycle in 12 and an index port in
about 1 in 20.

.. list-table::
   :header-rows: 1

   * - Port
     - Edges
     - Edges a cycle
   * - Data banks, ``clk``, each (even 0 to 5, odd 0 to 5)
     - 3,282, 3,283, 3,166, 3,194, 3,241, 3,380 and 3,375, 3,272, 3,279,
       3,254, 3,190, 3,289
     - 0.053 to 0.057, about 1 in 18
   * - Index macros, ``rclk``, macros 0 to 9
     - 3,230, 2,560, 2,499, 2,144, 1,877, 1,811, 1,161, 1,370, 2,940, 2,968
     - 0.019 to 0.054
   * - Index macros, ``wclk``, macros 0 to 9
     - 384 each for 0 to 6, 453, 768, 732
     - 0.006 to 0.013
   * - All 32 pins
     - 66,406
     - 1.11

What was not checked
--------------------

The memories' power is what their typical views and the sign-off's
``macro_mw`` give, so every memory figure here is an estimate. The
activity comes from a run without cell delays, so glitch power is left
out. The edge count ran the ``workload`` and the two ``random`` runs only.
