Release run of release 2.0
==========================

A release run is ``make signoff`` in a fresh clone with an empty
``build/``, run in one go. For release 2.0 it synthesizes the frozen RTL,
lays release 1.0 out to GDS with its routed timing ECO, applies the release
1.1 patch and the counter ECO, synthesizes the release 1.1 sources again at
833 ps and lays the 1.2 GHz grade out with the same stage scripts. It then
runs each release's sign-off configuration and project checks on its own
layout, the simulations on each release's sources, the equivalence job of
the 1.1 RTL against the 1.0 netlist, and for the grade the pin file check,
the source comparison with release 1.1 and the equivalence of its netlist
with the 1.1 RTL.

The run on commit 6f6a3f2 ended with ``signoff: every step passed`` and
exit code 0 after 5,949 s (99.1 minutes). A CI run in another clone
shared the machine with it for its first 14 minutes.

.. code-block:: text

   SIGNOFF PASS pembina_csb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pembina_csb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   eco: every project check passed on build/eco/layout
   eco: every simulation passed on the patched sources
   eco-equiv: PASS
   SIGNOFF PASS pembina_csb_1200mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   pin placement: grade/pins_release_1_0.txt holds the 603 pins of build/layout/final.def
   grade: every project check passed on build/grade_1200mhz/layout
   grade: every simulation passed, the saturation run at 0.833 ns and the power-up run on its own 0.889 ns clock
   grade-sources: the 2.0 sources are the 1.1 sources: 18 files of grade/design.json and eco/design.json alike in name and digest (581679e785e3)
   grade-equiv: PASS: EQUIVALENT at 5154 points (448 output bits, 4664 memory pins), registers free (not paired one to one)
   signoff: every step passed

Every project check of release 1.0 (clock report, area report, scan shift,
floorplan check, trunk rule, worst paths, path classes, four-state power-up
run, 6-lane bench and saturation run) passed as well.

Layouts rebuilt
---------------

The final DEFs of releases 1.0 and 1.1 in the clone are byte for byte
those of the release run of release 1.1 (MD5 ``8eacae81...`` and
``ca638dbd...``), although the constraints now take the period from a
grade file, the stage scripts read a grade's settings and the pin stage can
read a pin file. The final DEF of release 2.0 (MD5 ``dc585772...``) is
byte for byte the one that the grade's sign-off run with ``--record``
judged in the working tree. The GDS files differ from the working tree's
only in the dates of their headers. KLayout's ``strmcmp`` found the two
release 1.0 streams equal.

Verdict of release 2.0
----------------------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  placement    4 of 4 items passed, 83 s
   PASS  size         2 of 2 items passed, 83 s
   PASS  structure    7 of 7 items passed, 98 s
   PASS  grid         7 of 7 items passed, 139 s
   PASS  coverage     3 of 3 items passed, 152 s
   PASS  design       14 of 14 items passed, 178 s
   PASS  crossings    2 of 2 items passed, 184 s
   PASS  macros       11 of 11 items passed, 191 s
   PASS  bench        15 of 15 items passed, 200 s
   PASS  equiv        6 of 6 items passed, 220 s
   PASS  parasitics   3 of 3 items passed, 238 s
   PASS  electrical   13 of 13 items passed, 241 s
   PASS  slack        36 of 36 items passed, 253 s
   PASS  corners      11 of 11 items passed, 254 s
   PASS  frozen       4 of 4 items passed, 288 s
   PASS  rtl          6 of 6 items passed, 322 s
   PASS  lvs          7 of 7 items passed, 525 s
   PASS  exceptions   3 of 3 items passed, 678 s
   PASS  clocks       13 of 13 items passed, 679 s
   PASS  constrained  19 of 19 items passed, 679 s
   PASS  sdc          20 of 20 items passed, 681 s
   PASS  gatesim      24 of 24 items passed, 791 s
   PASS  power        3 of 3 items passed, 838 s
   PASS  routing      6 of 6 items passed, 921 s
   PASS  mutants      2 of 2 items passed, 1087 s
   PASS  ir           2 of 2 items passed, 1174 s
   PASS  drc          3 of 3 items passed, 1342 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS pembina_csb_1200mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ``frozen`` items (ports, pins, pin order and outline) each found 0
changes against the final DEF of release 1.0. Coverage was 684 of 684
lines and 285 of 285 branches of the release 1.1 RTL, and 28 of 30 mutants
were caught over all modules and 18 of 20 in control logic, with the same
four survivors as release 1.1.

Worst paths of the grade by class
---------------------------------

From ``scripts/path_classes.tcl`` on each sign-off run's own timing at SS.
Release 1.0 has no counter writes.

.. list-table::
   :header-rows: 1

   * - Path class
     - 1.0 at 889 ps
     - 1.1 at 889 ps
     - 2.0 at 833 ps
     - Worst path of 2.0
   * - Descriptor input to the sequencer queue
     - +50.1 ps
     - +49.4 ps
     - +47.1 ps
     - ``desc_valid`` to ``u_gather_seq.queue_count[2][2]``
   * - Aligner's funnel shift
     - +53.3 ps
     - +53.3 ps
     - +66.8 ps
     - ``u_align.odd_word[77]`` to ``u_align.aligned_record[33]``
   * - Index read to bank address
     - +53.9 ps
     - +53.9 ps
     - +37.5 ps
     - index macro 8 to ``u_even_group.bank_address[0][2]``
   * - Index read to write guard
     - +55.1 ps
     - +55.2 ps
     - +34.6 ps
     - index macro 9 to ``u_write_stage.used[2]``
   * - Counter writes
     - none
     - +54.5 ps
     - +39.7 ps
     - ``u_regs.counter_write_request[0]`` to ``u_status.ing_errors[14]``

Every path of release 2.0 has 56 ps less than in release 1.1, and its own
layout, placed and repaired at 833 ps, won back between 35 ps (the write
guard) and 70 ps (the funnel shift) on the worst path of each class. From ``scripts/worst_paths.py``:

.. code-block:: text

   worst paths: func SS setup: 34.6 ps, u_index.g_macro[9].u_sram.u_macro to u_write_stage.used[2]$_SDFF_PP0_
   worst paths: func FF hold: 9.7 ps, u_odd_group.write_data[199]$_DFF_P_ to u_odd_group.write_data[201]$_DFF_P_
   worst paths: shift SS setup: 5529.2 ps, axil_araddr[3] to u_regs.axil_rdata[2]$_SDFFE_PP0P_
   worst paths: shift FF hold: 6.5 ps, axil_wdata[9] to u_regs.counter_write_value[9]$_DFF_P_
   memory hold: worst slack from a memory output 143.5 ps, to u_align.odd_word[52]$_DFF_P_/D

Project checks of release 2.0
-----------------------------

.. code-block:: text

   clock_report: pass: insertion delay, clk_core sinks, SS 321.0 ps, limit 350 ps
   clock_report: pass: insertion delay, clk_reg sinks, SS 295.0 ps, limit 420 ps
   clock_report: pass: skew, all clk_core sinks, SS 74.1 ps, limit 80 ps
   clock_report: pass: insertion delay, clk_core sinks, FF 229.1 ps, limit 350 ps
   clock_report: pass: insertion delay, clk_reg sinks, FF 209.1 ps, limit 420 ps
   clock_report: pass: skew, all clk_core sinks, FF 56.4 ps, limit 80 ps
   clock_report: plan: memory clock pins ahead of the mean register, SS 25.4 to 44.6 ps, plan 15 to 50 ps, met
   clock_report: plan: registers from their mean, SS 29.5 ps, plan at most 20 ps, missed
   area report: pass: hold buffers 1041, 83.9 um2, 1.38% of 6072.0 um2 of logic cells, limit under 10%
   area report: pass: SLVT 3844 of 34892 logic cells, 11.0%, limit 35%
   scan_shift: pass: chain 0, 1107 flops, 300 bits checked, 0 wrong
   check_floorplan: all checks pass
   trunk rule: PASS

The scan shift passed on all eight chains of 1,107 registers. The plan
figure that was missed (the registers behind ``u_align.u_odd_gate``, up to
29.5 ps after the mean) decides no check. It is listed as open in the
README with its cause.

Checks seen to fail
-------------------

The pin file check failed on a copy of ``grade/pins_release_1_0.txt`` with
the lower left corner of ``gth_tvalid`` moved. That copy was first made by
hand in a temporary folder. It is now made by ``make grade-pins-bad``, into
``build/grade_1200mhz/bad_input/pins_gth_tvalid_moved.txt``, on release
1.0's layout of this run (final DEF 8eacae81...). Its output, run from the
working tree of the commit that adds the target, with that layout:

.. code-block:: text

   pin placement: FAIL: build/grade_1200mhz/bad_input/pins_gth_tvalid_moved.txt differs from the pins of build/layout/final.def at 1 lines, first at line 536
   grade-pins-bad: the pin file with gth_tvalid moved fails, as it must

The path class report failed on release 1.0's sign-off run with every
class asked for (``no path in class counter_write``). The source
comparison failed on a design file with one path changed and on one with a
file left out, and the equivalence proof did not pass on the RTL whose
gather sequencer sees the commit counts one edge later (it ended without an
answer, ``tools/README.rst``).

Hand-off views
--------------

After the run, the clone was brought to commit 4fd1344, which changes
documents and the hand-off clock report's constraints only, and ``make -j3
handoff`` (release 2.0) and ``make -j3 handoff RELEASE=1.1`` were started
side by side. Both remake release 1.0's abstract for their comparison, and
the release 2.0 run stopped where the two wrote its digest at once
(``mv: cannot stat 'build/handoff/source.sha256.new'``). Run again alone, it
passed in 33 s. Both then ended with the abstract equal to release 1.0's:

.. code-block:: text

   abstract compare: outline 316.062 BY 252.72, 605 and 605 pins
   abstract compare: PASS: outline and every pin are equal
   handoff: views of 4fd1344 from build/grade_1200mhz/layout/final.odb in build/grade_1200mhz/handoff, checksums in build/grade_1200mhz/handoff/manifest.sha256
   handoff: views of 4fd1344 from build/eco/layout/final.odb in build/eco/handoff, checksums in build/eco/handoff/manifest.sha256

The view check passed on both, and every port slack of the hand-off
constraints lay within 0.001 ps of the committed constraints' in each mode
and corner (1,156 ports). The Liberty views and the timing figures of
release 2.0 are byte for byte those built in the working tree before the
release run. Two hand-off runs must not share a checkout at once.

Limits of releases 1.1 and 2.0
------------------------------

Every item of the two sign-off runs that is judged against a limit, side
by side, from the ``report.json`` of each in this run. Where the limit
follows the period, both are given. Times are in ns where no unit is
given. Release 2.0 has no goals on moved or removed cells, since its cells
are placed anew.

.. Written by scripts/limit_table.py from the report.json of each sign-off run.

.. list-table::
   :header-rows: 1

   * - Check and item
     - Limit
     - Release 1.1
     - Release 2.0
   * - ``clocks`` port_skew/func/FF/clk_core
     - at most 0.04445 / at most 0.04165
     - 0.011754 ns
     - 0.022081 ns
   * - ``clocks`` port_skew/func/FF/clk_reg
     - at most 0.0889 / at most 0.0833
     - 0.00059843 ns
     - 0.0010899 ns
   * - ``clocks`` port_skew/func/SS/clk_core
     - at most 0.04445 / at most 0.04165
     - 0.013217 ns
     - 0.024839 ns
   * - ``clocks`` port_skew/func/SS/clk_reg
     - at most 0.0889 / at most 0.0833
     - 0.00058494 ns
     - 0.0011017 ns
   * - ``clocks`` port_skew/func/TT/clk_core
     - at most 0.04445 / at most 0.04165
     - 0.012112 ns
     - 0.022834 ns
   * - ``clocks`` port_skew/func/TT/clk_reg
     - at most 0.0889 / at most 0.0833
     - 0.000577 ns
     - 0.0010689 ns
   * - ``clocks`` port_skew/shift/FF/clk_core
     - at most 0.5
     - 0.011789 ns
     - 0.022056 ns
   * - ``clocks`` port_skew/shift/SS/clk_core
     - at most 0.5
     - 0.013147 ns
     - 0.024818 ns
   * - ``clocks`` port_skew/shift/TT/clk_core
     - at most 0.5
     - 0.012066 ns
     - 0.022809 ns
   * - ``clocks`` slew/func/TT
     - at most 60
     - 26.158 ps
     - 25.83 ps
   * - ``clocks`` slew/shift/TT
     - at most 60
     - 26.158 ps
     - 25.83 ps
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
     - 0 pins over; worst _33975_/Y 4.393 fF
   * - ``electrical`` capacitance/func/SS
     - at most 23.04
     - 0 pins over; worst _33503_/Y 5.095 fF
     - 0 pins over; worst _33975_/Y 3.727 fF
   * - ``electrical`` capacitance/func/TT
     - at most 23.04
     - 0 pins over; worst _33503_/Y 5.387 fF
     - 0 pins over; worst _33975_/Y 3.988 fF
   * - ``electrical`` capacitance/shift/FF
     - at most 23.04
     - 0 pins over; worst _33503_/Y 5.839 fF
     - 0 pins over; worst _33975_/Y 4.393 fF
   * - ``electrical`` capacitance/shift/SS
     - at most 23.04
     - 0 pins over; worst _33503_/Y 5.095 fF
     - 0 pins over; worst _33975_/Y 3.727 fF
   * - ``electrical`` capacitance/shift/TT
     - at most 23.04
     - 0 pins over; worst _33503_/Y 5.387 fF
     - 0 pins over; worst _33975_/Y 3.988 fF
   * - ``electrical`` slew/func/FF
     - at most 0.32
     - 0 pins over; worst load_slew12061/A 0.135 ns
     - 0 pins over; worst _33331_/Y 0.1465 ns
   * - ``electrical`` slew/func/SS
     - at most 0.32
     - 0 pins over; worst load_slew12130/Y 0.2014 ns
     - 0 pins over; worst u_align.odd_word[46]$_DFF_P_/SI 0.217 ns
   * - ``electrical`` slew/func/TT
     - at most 0.32
     - 0 pins over; worst load_slew12061/A 0.1502 ns
     - 0 pins over; worst u_align.odd_word[46]$_DFF_P_/SI 0.148 ns
   * - ``electrical`` slew/shift/FF
     - at most 0.32
     - 0 pins over; worst load_slew12061/A 0.135 ns
     - 0 pins over; worst _33331_/Y 0.1465 ns
   * - ``electrical`` slew/shift/SS
     - at most 0.32
     - 0 pins over; worst load_slew12130/Y 0.2014 ns
     - 0 pins over; worst u_align.odd_word[46]$_DFF_P_/SI 0.217 ns
   * - ``electrical`` slew/shift/TT
     - at most 0.32
     - 0 pins over; worst load_slew12061/A 0.1502 ns
     - 0 pins over; worst u_align.odd_word[46]$_DFF_P_/SI 0.148 ns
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
     - 0
     - not judged
   * - ``goals`` cells_removed
     - at most 0
     - 0
     - not judged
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
     - 2.2737 %
     - 2.4189 %
   * - ``ir`` drop/VSS
     - at most 3
     - 2.2257 %
     - 2.3754 %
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
     - at most 0.889 / at most 0.833
     - 0.889 ns
     - 0.833 ns
   * - ``size`` cells
     - at most 90000
     - 29002 cells
     - 28956 cells
   * - ``slack`` hold/func/FF
     - at least 0
     - 0.012356 ns
     - 0.009734 ns
   * - ``slack`` hold/func/SS
     - at least 0
     - 0.031424 ns
     - 0.027573 ns
   * - ``slack`` hold/func/TT
     - at least 0
     - 0.01986 ns
     - 0.01705 ns
   * - ``slack`` hold/shift/FF
     - at least 0
     - 0.011047 ns
     - 0.006533 ns
   * - ``slack`` hold/shift/SS
     - at least 0
     - 0.031424 ns
     - 0.027573 ns
   * - ``slack`` hold/shift/TT
     - at least 0
     - 0.01986 ns
     - 0.01705 ns
   * - ``slack`` min_period/func/FF
     - at least 0
     - 0.732 ns
     - 0.676 ns
   * - ``slack`` min_period/func/SS
     - at least 0
     - 0.732 ns
     - 0.676 ns
   * - ``slack`` min_period/func/TT
     - at least 0
     - 0.732 ns
     - 0.676 ns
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
     - 0.051491 ns
     - 0.054267 ns
   * - ``slack`` output_hold/func/SS
     - at least 0
     - 0.11669 ns
     - 0.12124 ns
   * - ``slack`` output_hold/func/TT
     - at least 0
     - 0.074674 ns
     - 0.078593 ns
   * - ``slack`` output_hold/shift/FF
     - at least 0
     - 0.051384 ns
     - 0.055812 ns
   * - ``slack`` output_hold/shift/SS
     - at least 0
     - 0.11627 ns
     - 0.12355 ns
   * - ``slack`` output_hold/shift/TT
     - at least 0
     - 0.07489 ns
     - 0.080349 ns
   * - ``slack`` output_setup/func/FF
     - at least 0
     - 0.22837 ns
     - 0.20993 ns
   * - ``slack`` output_setup/func/SS
     - at least 0
     - 0.10556 ns
     - 0.084946 ns
   * - ``slack`` output_setup/func/TT
     - at least 0
     - 0.18289 ns
     - 0.1664 ns
   * - ``slack`` output_setup/shift/FF
     - at least 0
     - 5.7842 ns
     - 5.8221 ns
   * - ``slack`` output_setup/shift/SS
     - at least 0
     - 5.6621 ns
     - 5.6973 ns
   * - ``slack`` output_setup/shift/TT
     - at least 0
     - 5.7392 ns
     - 5.7854 ns
   * - ``slack`` pulse_width/func/FF
     - at least 0
     - 0.39997 ns
     - 0.37245 ns
   * - ``slack`` pulse_width/func/SS
     - at least 0
     - 0.35924 ns
     - 0.33186 ns
   * - ``slack`` pulse_width/func/TT
     - at least 0
     - 0.38446 ns
     - 0.35716 ns
   * - ``slack`` pulse_width/shift/FF
     - at least 0
     - 4.9555 ns
     - 4.9559 ns
   * - ``slack`` pulse_width/shift/SS
     - at least 0
     - 4.9147 ns
     - 4.9154 ns
   * - ``slack`` pulse_width/shift/TT
     - at least 0
     - 4.94 ns
     - 4.9407 ns
   * - ``slack`` setup/func/FF
     - at least 0
     - 0.18851 ns
     - 0.15758 ns
   * - ``slack`` setup/func/SS
     - at least 0
     - 0.049376 ns
     - 0.034643 ns
   * - ``slack`` setup/func/TT
     - at least 0
     - 0.14209 ns
     - 0.11994 ns
   * - ``slack`` setup/shift/FF
     - at least 0
     - 5.7356 ns
     - 5.752 ns
   * - ``slack`` setup/shift/SS
     - at least 0
     - 5.5006 ns
     - 5.5292 ns
   * - ``slack`` setup/shift/TT
     - at least 0
     - 5.6532 ns
     - 5.6745 ns
