Release run of release 1.1
==========================

A release run is ``make signoff`` in a fresh clone with an empty
``build/``, run in one go. For release 1.1 it synthesizes the frozen RTL,
lays release 1.0 out to GDS with its routed timing ECO, applies the patch,
synthesizes the patched RTL, runs the counter ECO on the routed 1.0
database, and then runs each release's sign-off configuration and project
checks on its own layout, the simulations on each release's sources and the
equivalence job of the 1.1 RTL against the 1.0 netlist.

Two such runs were made. The first, on commit 12bbc10, gave SIGNOFF PASS
for both configurations and passed every project check on both layouts,
but one simulation step failed: the 1.1 bench at 6 unpack lanes. Commit
4d2e534 changed that bench only, and the second run, on that commit, ended
with ``signoff: every step passed`` and exit code 0: SIGNOFF PASS for both
configurations, every project check passing on both layouts, every
simulation passing on both releases' sources, and the equivalence job
passing.

Both runs built the same two layouts. The final DEF of release 1.0 in
both clones is byte for byte that of the release 1.0 release run, and the
final DEF of the ECO is byte for byte the one that the whole run
``eco_full2`` judged in the main checkout.

First run, commit 12bbc10
-------------------------

``make signoff`` ended with exit code 2 after 3,761 s (62.7 minutes):

.. code-block:: text

   SIGNOFF PASS pembina_csb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pembina_csb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   eco: every project check passed on build/eco/layout
   bench-lanes: test=errors FAIL at 6 lanes, see [the simulator's folder of the 1.1 bench]/lanes6.test=errors.log
   eco-equiv: PASS
   signoff: FAILED: eco-sims

The project checks of release 1.0 (clock report, area report, scan shift,
floorplan check, trunk rule, worst paths, four-state power-up run, 6-lane
bench and saturation run) all passed, as did those of release 1.1 but the
6-lane bench. Its ``errors`` run failed in two cases that the release 1.1
bench had added:

.. code-block:: text

   BENCH FAIL edge 23390 (20816855): test fault: 0x0c acknowledged only 0 times with errors on every edge
   BENCH FAIL edge 93918 (83586775): register 0x0c reads 0x0000806d, expected 0x0000ffff under mask 0xffffffff

Both were faults of the bench, not of the design. At 6 lanes the gather
path never takes descriptors on consecutive edges, so the acknowledge case
could not find a pair with a descriptor taken on every edge, and the
saturation drive, which queued every ingest error at once, reached its zero
writes before ``DESC_ERRORS`` had saturated at half the rate. The sums of
the values acknowledged were right in every slot. Commit 4d2e534 queues the
ingest errors in step with the descriptor errors, and takes a descriptor
offered on every edge as a running stream where the gather path gives no
two beats back to back. The twelve runs then passed at 12 lanes in Verilator
and at 6 lanes in the simulator.

Second run, commit 4d2e534
--------------------------

``make signoff`` in a fresh clone of commit 4d2e534 ended with exit code 0
after 3,883 s (64.7 minutes), while the hand-off views of the first run
were built in the other clone for part of that time:

.. code-block:: text

   SIGNOFF PASS pembina_csb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pembina_csb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   eco: every project check passed on build/eco/layout
   bench-lanes: test=errors pass at 6 lanes
   bench-lanes: 6 lanes, replay 7650 cycles (3825.0 at 12 lanes), latency 8
   eco: every simulation passed on the patched sources
   eco-equiv: PASS
   signoff: every step passed

Both sign-off runs gave the same figures as in the first run: setup
+50.1 ps and hold +12.4 ps for release 1.0, setup +49.4 ps and hold
+11.0 ps for release 1.1, 28 of 30 and 18 of 20 mutants caught in each,
and full line and branch coverage (663 lines and 273 branches in 1.0, 684
and 285 in 1.1). ``record`` passed 19 of 19 figures for each
configuration. The table of limits below is the same from either run.

Verdict of release 1.1
----------------------

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  placement    4 of 4 items passed, 94 s
   PASS  size         2 of 2 items passed, 101 s
   PASS  design       14 of 14 items passed, 117 s
   PASS  structure    7 of 7 items passed, 117 s
   PASS  grid         7 of 7 items passed, 158 s
   PASS  coverage     3 of 3 items passed, 172 s
   PASS  bench        15 of 15 items passed, 182 s
   PASS  macros       11 of 11 items passed, 185 s
   PASS  crossings    2 of 2 items passed, 223 s
   PASS  parasitics   3 of 3 items passed, 298 s
   PASS  electrical   13 of 13 items passed, 300 s
   PASS  equiv        6 of 6 items passed, 308 s
   PASS  slack        36 of 36 items passed, 317 s
   PASS  corners      11 of 11 items passed, 318 s
   PASS  frozen       5 of 5 items passed, 390 s
   PASS  rtl          6 of 6 items passed, 426 s
   PASS  lvs          7 of 7 items passed, 627 s
   PASS  exceptions   3 of 3 items passed, 752 s
   PASS  constrained  19 of 19 items passed, 753 s
   PASS  clocks       13 of 13 items passed, 753 s
   PASS  sdc          20 of 20 items passed, 755 s
   PASS  power        3 of 3 items passed, 772 s
   PASS  gatesim      24 of 24 items passed, 816 s
   PASS  mutants      2 of 2 items passed, 867 s
   PASS  routing      6 of 6 items passed, 972 s
   PASS  ir           2 of 2 items passed, 1101 s
   PASS  drc          3 of 3 items passed, 1378 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS pembina_csb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

These lines are those of the first run. The second run gave the same
verdict, with ``mutants`` at 1,055 s and ``drc`` at 1,396 s. Release 1.0's verdict lists the
same checks without ``frozen`` and with four goals, and ends with
``SIGNOFF PASS pembina_csb: 29 passed``.

Frozen figures
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Release 1.1
   * - ``cells_moved``
     - 0
     - 0
   * - ``cells_removed``
     - 0
     - 0
   * - ``cells_added``
     - recorded
     - 499
   * - ``cells_resized``
     - recorded
     - 0
   * - ``nets_rerouted``
     - recorded
     - 692

The ports, pins, pin order, outline and placement items each found 0
changes against the final DEF of release 1.0. The placement comparison
leaves filler and decap cells out. The ECO stage took out 480 of them,
under its new cells, and the finishing stage filled the rows again.

Worst paths of the ECO layout
-----------------------------

From ``scripts/worst_paths.py`` on the run's sign-off timing:

.. code-block:: text

   worst paths: func SS setup: 49.4 ps, desc_valid to u_gather_seq.queue_count[0][2]$_DFFE_PP_
   worst paths: func FF hold: 12.4 ps, u_gather_seq.queue_symbol[0][3]$_DFFE_PP_ to u_gather_seq.queue_symbol[0][2]$_DFFE_PP_
   worst paths: shift SS setup: 5500.6 ps, axil_awvalid to u_regs.width_table[3]$_SDFFE_PP0P_
   worst paths: shift FF hold: 11.0 ps, rst_reg_n to u_clock_reset.reg_reset_early$_DFF_P_

Each is a path of release 1.0. The worst setup path is the port budget of
``desc_valid``, as in release 1.0 (+50.1 ps there). The new paths from the
value and request registers on ``clk_reg`` to the counters on ``clk_core``
have more slack. The worst shift-mode hold moved from +12.4 to +11.0 ps,
on the register reset's first stage, a path that the ECO did not touch.

Project checks of release 1.1
-----------------------------

.. code-block:: text

   clock_report: pass: insertion delay, clk_core sinks, SS 312.3 ps, limit 350 ps
   clock_report: pass: insertion delay, clk_reg sinks, SS 289.2 ps, limit 420 ps
   clock_report: pass: skew, all clk_core sinks, SS 64.5 ps, limit 80 ps
   clock_report: pass: insertion delay, clk_core sinks, FF 222.7 ps, limit 350 ps
   clock_report: pass: insertion delay, clk_reg sinks, FF 206.0 ps, limit 420 ps
   clock_report: pass: skew, all clk_core sinks, FF 48.9 ps, limit 80 ps
   clock_report: plan: memory clock pins ahead of the mean register, SS 19.4 to 49.5 ps, plan 15 to 50 ps, met
   clock_report: plan: registers from their mean, SS 17.6 ps, plan at most 20 ps, met
   area report: pass: hold buffers 1090, 91.1 um2, 1.49% of 6115.5 um2 of logic cells, limit under 10%
   area report: pass: SLVT 3740 of 35484 logic cells, 10.5%, limit 35%
   scan_shift: pass: chain 0, 1107 flops, 300 bits checked, 0 wrong
   check_floorplan: all checks pass
   trunk rule: PASS
   eco: every project check passed on build/eco/layout

The scan shift passed on all eight chains of 1,107 registers, and the
floorplan check traced each chain from its scan input to its scan output.

Limits of both releases
-----------------------

Every item of the two sign-off runs that is judged against a limit, side
by side. The table was written by ``scripts/limit_table.py`` from the
``report.json`` of each sign-off of the second run, and the first gives
the same table. Times are in ns
where no unit is given.

.. Written by scripts/limit_table.py from the report.json of each sign-off run.

.. list-table::
   :header-rows: 1

   * - Check and item
     - Limit
     - Release 1.0
     - Release 1.1
   * - ``clocks`` port_skew/func/FF/clk_core
     - at most 0.04445
     - 0.011773 ns
     - 0.011754 ns
   * - ``clocks`` port_skew/func/FF/clk_reg
     - at most 0.0889
     - 0.00047366 ns
     - 0.00059843 ns
   * - ``clocks`` port_skew/func/SS/clk_core
     - at most 0.04445
     - 0.013189 ns
     - 0.013217 ns
   * - ``clocks`` port_skew/func/SS/clk_reg
     - at most 0.0889
     - 0.00045074 ns
     - 0.00058494 ns
   * - ``clocks`` port_skew/func/TT/clk_core
     - at most 0.04445
     - 0.012087 ns
     - 0.012112 ns
   * - ``clocks`` port_skew/func/TT/clk_reg
     - at most 0.0889
     - 0.00045168 ns
     - 0.000577 ns
   * - ``clocks`` port_skew/shift/FF/clk_core
     - at most 0.5
     - 0.011809 ns
     - 0.011789 ns
   * - ``clocks`` port_skew/shift/SS/clk_core
     - at most 0.5
     - 0.013123 ns
     - 0.013147 ns
   * - ``clocks`` port_skew/shift/TT/clk_core
     - at most 0.5
     - 0.01204 ns
     - 0.012066 ns
   * - ``clocks`` slew/func/TT
     - at most 60
     - 26.098 ps
     - 26.158 ps
   * - ``clocks`` slew/shift/TT
     - at most 60
     - 26.098 ps
     - 26.158 ps
   * - ``coverage`` branches
     - at least 90
     - 100 %
     - 100 %
   * - ``coverage`` lines
     - at least 90
     - 100 %
     - 100 %
   * - ``design`` bench/runs
     - at most 12
     - 12 runs
     - 12 runs
   * - ``electrical`` capacitance/func/FF
     - at most 23.04
     - 0 pins over; worst _33503_/Y 5.839 fF
     - 0 pins over; worst _33503_/Y 5.839 fF
   * - ``electrical`` capacitance/func/SS
     - at most 23.04
     - 0 pins over; worst _33503_/Y 5.095 fF
     - 0 pins over; worst _33503_/Y 5.095 fF
   * - ``electrical`` capacitance/func/TT
     - at most 23.04
     - 0 pins over; worst _33503_/Y 5.387 fF
     - 0 pins over; worst _33503_/Y 5.387 fF
   * - ``electrical`` capacitance/shift/FF
     - at most 23.04
     - 0 pins over; worst _33503_/Y 5.839 fF
     - 0 pins over; worst _33503_/Y 5.839 fF
   * - ``electrical`` capacitance/shift/SS
     - at most 23.04
     - 0 pins over; worst _33503_/Y 5.095 fF
     - 0 pins over; worst _33503_/Y 5.095 fF
   * - ``electrical`` capacitance/shift/TT
     - at most 23.04
     - 0 pins over; worst _33503_/Y 5.387 fF
     - 0 pins over; worst _33503_/Y 5.387 fF
   * - ``electrical`` slew/func/FF
     - at most 0.32
     - 0 pins over; worst load_slew12061/A 0.135 ns
     - 0 pins over; worst load_slew12061/A 0.135 ns
   * - ``electrical`` slew/func/SS
     - at most 0.32
     - 0 pins over; worst load_slew12130/Y 0.2014 ns
     - 0 pins over; worst load_slew12130/Y 0.2014 ns
   * - ``electrical`` slew/func/TT
     - at most 0.32
     - 0 pins over; worst load_slew12061/A 0.1502 ns
     - 0 pins over; worst load_slew12061/A 0.1502 ns
   * - ``electrical`` slew/shift/FF
     - at most 0.32
     - 0 pins over; worst load_slew12061/A 0.135 ns
     - 0 pins over; worst load_slew12061/A 0.135 ns
   * - ``electrical`` slew/shift/SS
     - at most 0.32
     - 0 pins over; worst load_slew12130/Y 0.2014 ns
     - 0 pins over; worst load_slew12130/Y 0.2014 ns
   * - ``electrical`` slew/shift/TT
     - at most 0.32
     - 0 pins over; worst load_slew12061/A 0.1502 ns
     - 0 pins over; worst load_slew12061/A 0.1502 ns
   * - ``goals`` bench_gather_latency_cycles
     - at most 8
     - 8
     - 8
   * - ``goals`` bench_ingest_stall_cycles
     - at most 0
     - 0
     - 0
   * - ``goals`` cells_moved
     - at most 0
     - not judged
     - 0
   * - ``goals`` cells_removed
     - at most 0
     - not judged
     - 0
   * - ``goals`` die_area_um2
     - at most 79876
     - 79875
     - 79875
   * - ``goals`` replay_cycles_at_12_lanes
     - at most 3999.5
     - 3829
     - 3829
   * - ``ir`` drop/VDD
     - at most 3
     - 2.2739 %
     - 2.2737 %
   * - ``ir`` drop/VSS
     - at most 3
     - 2.2257 %
     - 2.2257 %
   * - ``mutants`` all
     - at least 85
     - 93.333 %
     - 93.333 %
   * - ``mutants`` control
     - at least 70
     - 90 %
     - 90 %
   * - ``placement`` taps
     - at most 30
     - 12.42 um
     - 12.42 um
   * - ``power`` annotated
     - at least 95
     - 100 %
     - 100 %
   * - ``sdc`` target/clk_core
     - at most 0.889
     - 0.889 ns
     - 0.889 ns
   * - ``size`` cells
     - at most 90000
     - 28671 cells
     - 29002 cells
   * - ``slack`` hold/func/FF
     - at least 0
     - 0.012356 ns
     - 0.012356 ns
   * - ``slack`` hold/func/SS
     - at least 0
     - 0.031424 ns
     - 0.031424 ns
   * - ``slack`` hold/func/TT
     - at least 0
     - 0.019861 ns
     - 0.01986 ns
   * - ``slack`` hold/shift/FF
     - at least 0
     - 0.012356 ns
     - 0.011047 ns
   * - ``slack`` hold/shift/SS
     - at least 0
     - 0.031424 ns
     - 0.031424 ns
   * - ``slack`` hold/shift/TT
     - at least 0
     - 0.019861 ns
     - 0.01986 ns
   * - ``slack`` min_period/func/FF
     - at least 0
     - 0.732 ns
     - 0.732 ns
   * - ``slack`` min_period/func/SS
     - at least 0
     - 0.732 ns
     - 0.732 ns
   * - ``slack`` min_period/func/TT
     - at least 0
     - 0.732 ns
     - 0.732 ns
   * - ``slack`` min_period/shift/FF
     - at least 0
     - 9.843 ns
     - 9.843 ns
   * - ``slack`` min_period/shift/SS
     - at least 0
     - 9.843 ns
     - 9.843 ns
   * - ``slack`` min_period/shift/TT
     - at least 0
     - 9.843 ns
     - 9.843 ns
   * - ``slack`` output_hold/func/FF
     - at least 0
     - 0.049251 ns
     - 0.051491 ns
   * - ``slack`` output_hold/func/SS
     - at least 0
     - 0.11295 ns
     - 0.11669 ns
   * - ``slack`` output_hold/func/TT
     - at least 0
     - 0.07314 ns
     - 0.074674 ns
   * - ``slack`` output_hold/shift/FF
     - at least 0
     - 0.049221 ns
     - 0.051384 ns
   * - ``slack`` output_hold/shift/SS
     - at least 0
     - 0.11243 ns
     - 0.11627 ns
   * - ``slack`` output_hold/shift/TT
     - at least 0
     - 0.072995 ns
     - 0.07489 ns
   * - ``slack`` output_setup/func/FF
     - at least 0
     - 0.22858 ns
     - 0.22837 ns
   * - ``slack`` output_setup/func/SS
     - at least 0
     - 0.10519 ns
     - 0.10556 ns
   * - ``slack`` output_setup/func/TT
     - at least 0
     - 0.18416 ns
     - 0.18289 ns
   * - ``slack`` output_setup/shift/FF
     - at least 0
     - 5.7845 ns
     - 5.7842 ns
   * - ``slack`` output_setup/shift/SS
     - at least 0
     - 5.6616 ns
     - 5.6621 ns
   * - ``slack`` output_setup/shift/TT
     - at least 0
     - 5.74 ns
     - 5.7392 ns
   * - ``slack`` pulse_width/func/FF
     - at least 0
     - 0.39998 ns
     - 0.39997 ns
   * - ``slack`` pulse_width/func/SS
     - at least 0
     - 0.35924 ns
     - 0.35924 ns
   * - ``slack`` pulse_width/func/TT
     - at least 0
     - 0.38447 ns
     - 0.38446 ns
   * - ``slack`` pulse_width/shift/FF
     - at least 0
     - 4.9555 ns
     - 4.9555 ns
   * - ``slack`` pulse_width/shift/SS
     - at least 0
     - 4.9147 ns
     - 4.9147 ns
   * - ``slack`` pulse_width/shift/TT
     - at least 0
     - 4.94 ns
     - 4.94 ns
   * - ``slack`` setup/func/FF
     - at least 0
     - 0.18859 ns
     - 0.18851 ns
   * - ``slack`` setup/func/SS
     - at least 0
     - 0.050118 ns
     - 0.049376 ns
   * - ``slack`` setup/func/TT
     - at least 0
     - 0.14115 ns
     - 0.14209 ns
   * - ``slack`` setup/shift/FF
     - at least 0
     - 5.7372 ns
     - 5.7356 ns
   * - ``slack`` setup/shift/SS
     - at least 0
     - 5.5065 ns
     - 5.5006 ns
   * - ``slack`` setup/shift/TT
     - at least 0
     - 5.6548 ns
     - 5.6532 ns
