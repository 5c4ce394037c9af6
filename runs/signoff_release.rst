Release run
===========

The release run is ``make signoff`` in a fresh clone of commit f524bc5,
whose ``build/`` was a link to an empty folder, run in one go. It
synthesized the RTL, laid the block out to GDS with the routed ECO, ran
``signoff run signoff/pembina_csb.toml`` and then every project check.
It ended with ``signoff: every step passed`` and exit code 0 after 2,029 s
(33.8 minutes) of wall time, on a machine that also ran two other jobs
for part of that time.

The netlist, the final DEF and the pictures of the run are byte for byte
those of the same commit's inputs built earlier in the main checkout, so
the figures of the whole run full7 (same layout) and of this run agree, and
``record`` passes on every figure.

Verdict
-------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 64 s
   PASS  size         2 of 2 items passed, 72 s
   PASS  design       14 of 14 items passed, 75 s
   PASS  structure    7 of 7 items passed, 83 s
   PASS  bench        15 of 15 items passed, 127 s
   PASS  coverage     3 of 3 items passed, 128 s
   PASS  grid         7 of 7 items passed, 146 s
   PASS  equiv        6 of 6 items passed, 185 s
   PASS  crossings    2 of 2 items passed, 211 s
   PASS  macros       11 of 11 items passed, 316 s
   PASS  rtl          6 of 6 items passed, 322 s
   PASS  parasitics   3 of 3 items passed, 365 s
   PASS  electrical   13 of 13 items passed, 366 s
   PASS  slack        36 of 36 items passed, 378 s
   PASS  corners      11 of 11 items passed, 378 s
   PASS  lvs          7 of 7 items passed, 571 s
   PASS  gatesim      24 of 24 items passed, 906 s
   PASS  power        3 of 3 items passed, 952 s
   PASS  exceptions   3 of 3 items passed, 966 s
   PASS  clocks       13 of 13 items passed, 968 s
   PASS  constrained  19 of 19 items passed, 968 s
   PASS  sdc          20 of 20 items passed, 970 s
   PASS  routing      6 of 6 items passed, 1242 s
   PASS  ir           2 of 2 items passed, 1257 s
   PASS  mutants      2 of 2 items passed, 1364 s
   PASS  drc          3 of 3 items passed, 1500 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS pembina_csb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own steps that followed:

.. code-block:: text

   clock_report: pass: 6 limits met
   clock_report: plan: memory clock pins ahead of the mean register, SS 19.3 to 49.5 ps, plan 15 to 50 ps, met
   clock_report: plan: registers from their mean, SS 17.6 ps, plan at most 20 ps, met
   area report: pass: hold buffers 1043, 87.4 um2, 1.44% of 6056.1 um2 of logic cells, limit under 10%
   area report: pass: SLVT 3654 of 34985 logic cells, 10.4%, limit 35%
   scan_shift: pass: simulator exit 0, verdict PASS, see build/checks/scan/sim.log
   check_floorplan: pass: scan enable port drives a buffer tree (1 loads on the port)
   trunk rule: PASS
   powerup-xcheck: pass
   bench-lanes: 6 lanes, replay 7650 cycles (3825.0 at 12 lanes), latency 8
   saturation: 65549 whole symbols, edge 214745852, ING_SYMBOLS 0xffff, ING_ERRORS 2, DESC_ERRORS 3, 4205 beats checked
   saturation: pass
   signoff: every step passed

The clock report of the run, per sink class at SS and FF, is kept in
*Clock report of the release run*. The floorplan check passed all 38 of
its items on the final DEF, and the
scan shift checked 300 bits through each of the eight chains (1,104 or
1,105 flops each) with none wrong.

Limits and targets
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release run
   * - Setup slack, ``func`` at SS, TT, FF
     - 0
     - +50.1, +141.2, +188.6 ps
   * - Setup slack, ``shift`` at SS
     - 0
     - +5,506.5 ps
   * - Hold slack at SS, TT, FF, both modes
     - 0
     - +31.4, +19.9, +12.4 ps
   * - Insertion delay, latest ``clk_core`` sink, SS and FF
     - 350 ps
     - 312.2 and 222.6 ps
   * - Insertion delay, latest ``clk_reg`` sink, SS and FF
     - 420 ps
     - 286.6 and 204.1 ps
   * - Skew over all ``clk_core`` sinks, SS and FF
     - 80 ps
     - 64.5 and 48.9 ps
   * - Hold buffers
     - under 10% of cell area
     - 1,043 cells, 87.4 um2, 1.44%
   * - SLVT share
     - 35% of cells
     - 3,654 of 34,985, 10.4%
   * - Static IR drop, VDD and VSS
     - 3%
     - 2.27% (15.9 mV) and 2.23% (15.6 mV)
   * - Replay of a slot at 12 lanes
     - under 4,000 edges
     - 3,829
   * - Gather latency
     - 8 edges
     - 8
   * - Ingest stalls
     - 0
     - 0
   * - Die area (outline goal)
     - 79,876 um2
     - 79,875.2 um2, 316.062 x 252.720 um
   * - Cells at synthesis
     - 60,000
     - 28,681
   * - Line and branch coverage
     - 90%
     - 100% (663 lines, 273 branches)
   * - Mutants caught, all and control
     - 85% and 70%
     - 28 of 30 (2 proved equivalent), 18 of 20
   * - DRC and LVS
     - no marker beyond a stock block's
     - 0 violations, LVS 7 of 7
   * - Router violations
     - 0
     - 0

Other figures: 34,985 placed logic cells, 6,056.1 um2 of cell area, 55.2%
utilization with the macros, 829,434 um of wire, 450,943 vias, and
168.6 mW in the ``workload`` run, of which the IR analysis puts 157.7 mW on
the 22 memories.

Worst paths
-----------

From ``scripts/worst_paths.py`` on the run's timing reports.

.. list-table::
   :header-rows: 1

   * - Check
     - Slack
     - Startpoint and endpoint
     - What limits it
   * - setup, ``func``, SS
     - +50.1 ps
     - ``desc_valid`` to ``u_gather_seq.queue_count[0][2]``
     - the descriptor port's input delay of 445 ps, then ten stages of
       queue update logic (290.5 ps, the largest an OA332 at 53.7 ps)
   * - setup, ``shift``, SS
     - +5,506.5 ps
     - ``axil_awvalid`` to ``u_regs.width_table[3]``
     - the 4 ns port budget of shift mode; the 10 ns clock leaves the rest
   * - hold, ``func`` and ``shift``, FF
     - +12.4 ps
     - ``u_gather_seq.queue_symbol[0][3]`` QN to ``queue_symbol[0][2]`` SI
     - a scan link between neighbours on one clock gate, held by a hold
       buffer to the margin that the repair keeps

The 20 worst hold endpoints at FF in ``func`` lie between +12.4 and
+15.7 ps, and in ``shift`` between +12.4 and +15.4 ps. Every one is a scan
link (QN to SI) or, in ``shift``, a register port input. None starts at a
memory output or ends at a memory input. Since the memories have typical
views only, their margins are given separately:

* The worst hold path into a memory input is +17.1 ps at FF
  (``u_odd_group.bank_address[3][3]`` to ``addr_in[3]`` of odd bank 3),
  64th of 22,821 endpoints in ``func``.
* The worst hold path from a memory output that is the worst path of its
  endpoint is +182.0 ps (even bank 1 ``rd_out[10]`` to
  ``u_align.even_word[10]``). ``scripts/memory_hold.tcl``, which times every
  path from the 32 memory clock pins with the run's FF parasitics and
  effective constraints, finds +163.6 ps as the least. Its own paths into
  the memory inputs read about 8 ps more than the sign-off timing, so its
  figure is a guide only.
  The +163.6 ps was read before the report was mended to read the
  effective constraints' time unit (ns) and the SPEF's hierarchy divider.
  The mended report, in the release run of release 2.0 (commit 6f6a3f2),
  finds +155.6 ps on this same layout (final DEF 8eacae81...), to
  ``u_align.odd_word[218]``.

Clock trunk
-----------

The trunk now carries double spacing at the default width on all of its
777.7 um of M6 and M7, with no taper. Against the last layout before the
change (whole run full5, layout of e9a5c1e), on the same trunk buffers:

.. list-table::
   :header-rows: 1

   * - Figure, SS
     - Layout of e9a5c1e (full5)
     - Release
   * - Trunk rule on M6 and M7
     - 776 um written as taper, default rule
     - 777.7 um under double spacing
   * - ``clk_core`` port to tap outputs, early to late
     - 178.6 to 213.9 ps
     - 180.1 to 215.3 ps
   * - Latest ``clk_core`` sink
     - 312.5 ps
     - 312.2 ps
   * - Skew, all ``clk_core`` sinks
     - 65.6 ps
     - 64.5 ps

The tap figures are read from the clock paths in the sign-off timing
reports, so they cover only the taps that those paths pass. The two
layouts also differ in their netlist and placement, so the small changes
cannot be put on the rule alone.

Not checked here
----------------

* The memories have typical views only, so every memory timing, power and
  IR figure is an estimate.
* ASAP7 has no antenna rules and no LVS deck with devices, so ``antenna``
  is not applicable and LVS traces metal to the cells' pins.
* The Murphi ordering models are not part of ``make signoff``. They were
  run on their own (*Memory ordering models*).
