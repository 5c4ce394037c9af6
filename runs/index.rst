Runs
====

Each row is a run that decided something. Slack is at SS in ``func``, hold at
SS and FF, in ps. Overflow is in tracks over the capacity that the router's
layer adjustments leave. Area is the design area that the router reports,
macros included. The record named in the first column gives the conditions.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS SS / FF (ps)
     - Overflow (tracks)
     - Router DRC
     - Area (um2)
   * - place_first_full E
     - 2_place, ideal clocks
     - +53.4
     - 0
     - not timed
     - 2,842 (trial route)
     - not routed
     - 42,394
   * - clock_route_first 1
     - 5_route
     - +10.4 (global route)
     - 0
     - +26.7 / +6.2
     - 328
     - 1,142
     - 42,724
   * - clock_route_first 2
     - 5_route
     - +27.0 (global route)
     - 0
     - +21.1 / +9.5
     - 208
     - 1,154
     - 42,823
   * - clock_route_first 3
     - 7_eco, GDS
     - +24.8 (sign-off)
     - 0
     - +27.7 / +2.1 (sign-off)
     - 161
     - 0
     - 42,790
   * - clock_route_first 4
     - 7_eco, GDS
     - +18.2
     - 0
     - +26.4 / +9.4
     - 93
     - 0
     - 42,872
   * - clock_route_first 5
     - 4_groute, stopped
     - +53.6 (global route)
     - 0
     - +32.8 / +9.2
     - not read
     - not routed
     - 42,814
   * - clock_route_first 6
     - 7_eco, GDS
     - +42.2 (sign-off)
     - 0
     - +33.2 / +10.7 (sign-off)
     - 96
     - 0
     - 42,875
   * - clock_scan_order 0
     - 7_eco, GDS
     - +46.9 (sign-off)
     - 0
     - +26.1 / +0.4 (sign-off)
     - not read
     - 0
     - 42,922
   * - clock_scan_order 1
     - 7_eco, GDS
     - +48.8 (sign-off)
     - 0
     - +33.6 / +11.5 (sign-off)
     - not read
     - 0
     - 42,653
   * - clock_scan_order 2
     - 7_eco, GDS
     - +70.3 (sign-off)
     - 0
     - +28.7 / +10.9 (sign-off)
     - 868
     - 0
     - 42,639
   * - clock_scan_order 3
     - 4_groute, stopped
     - not read
     - not read
     - not read
     - not read
     - not routed
     - not read
   * - clock_scan_order 4
     - 7_eco, GDS
     - +64.0 (sign-off)
     - 0
     - +28.6 / +11.5 (sign-off)
     - 835
     - 0
     - 42,663
   * - clock_scan_order 5
     - 7_eco, GDS
     - +16.1 (sign-off)
     - 0
     - +32.5 / +12.1 (sign-off)
     - 919
     - 0
     - 42,705
   * - route_overflow 1
     - 7_eco, GDS (layout of e9a5c1e)
     - +17.0 (global route)
     - 0
     - +29.8 / +9.3
     - 1,254
     - 0
     - not kept
   * - route_overflow 2
     - 5_route
     - +43.7 (global route)
     - 0
     - +32.4 / +7.3
     - 94
     - 0
     - 42,687
   * - route_overflow 3
     - 5_route
     - +42.0 (global route)
     - 0
     - +22.9 / +7.8
     - 187
     - 0
     - 42,751
   * - route_overflow 4
     - 5_route
     - +51.1 (global route)
     - 0
     - +28.7 / +7.8
     - 420
     - 0
     - 42,735
   * - route_overflow 5
     - 7_eco, GDS
     - +30.2 (global route)
     - 0
     - +31.5 / +7.3
     - 34
     - 0
     - 42,683
   * - route_overflow 6
     - 7_eco, GDS
     - +50.5 (global route)
     - 0
     - +32.2 / +7.0
     - 4
     - 0
     - 42,729
   * - signoff_full_first
     - whole sign-off run, layout of 59bb9bd
     - +46.9 (sign-off)
     - 0
     - not read / +0.4 (sign-off)
     - not read
     - 0 router, 2,543 deck markers
     - 42,922
   * - power_grid_m7
     - 7_eco, GDS, at c16ff36
     - +32.9 (flow)
     - 0
     - +31.4 / +8.5 (flow)
     - 913
     - 0 router
     - 42,710
   * - signoff_full_second
     - whole sign-off run, layout of c16ff36
     - +39.4 (sign-off)
     - 0
     - +31.2 / +11.6 (sign-off)
     - 913
     - 0 router, 0 deck markers
     - 42,345
   * - signoff_full_third
     - whole sign-off run, layout of 2c4a8c0, stopped before DRC
     - passed (sign-off)
     - 0
     - passed (sign-off)
     - not read
     - 0 router
     - 42,325
   * - signoff_full_fourth
     - whole sign-off run, layout of f14cd74, stopped after electrical
     - passed (sign-off)
     - 0
     - passed (sign-off)
     - not read
     - 0 router
     - 42,325
   * - signoff_full_fifth
     - whole sign-off run, layout of e9a5c1e, SIGNOFF PASS
     - +78.3 (sign-off)
     - 0
     - +29.3 / +10.5 (sign-off)
     - not read
     - 0 router, 0 deck markers
     - 42,333
   * - place_checks_bad_input, final DEF
     - floorplan check on the placed and final DEF of e9a5c1e, 38 of 38 on both after the DEF reader fix
     - not timed
     - not timed
     - not timed
     - not read
     - not read
     - not read
   * - saturation_ing_symbols
     - RTL simulation at 3fc0fd2, 65,549 whole symbols, BENCH PASS, and three bad inputs fail
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - handoff_bad_input, views of e9a5c1e
     - hand-off views and their check, sign-off parasitics of full5
     - not timed
     - not timed
     - not timed
     - not read
     - not read
     - not read
   * - handoff_bad_input, pin taken out
     - view check on a bad abstract, FAIL as it must
     - not timed
     - not timed
     - not timed
     - not read
     - not read
     - not read
   * - handoff_bad_input, pin moved 2 um
     - view check on a bad abstract, FAIL as it must
     - not timed
     - not timed
     - not timed
     - not read
     - not read
     - not read
   * - ci_time
     - CI in a fresh clone of 8807ade, 7 passed and 0 failed in 251 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - signoff_release (release 1.0)
     - ``make signoff`` in a fresh clone of f524bc5, SIGNOFF PASS and every
       own step passed, 2,029 s
     - +50.1 (sign-off)
     - 0
     - +31.4 / +12.4 (sign-off)
     - 4 (first global route), 2 after repair
     - 0
     - 42,746
   * - eco_equivalence
     - release 1.1 RTL against the 1.0 netlist at 8320070, PASS with only the
       counters, readys and new registers unequal, and the bad input fails
     - +1 (synthesis estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - eco_counters, run of a5e5b89 (timing, layout and frozen checks)
     - ECO stage on the routed 1.0 layout, detailed routing clean; frozen
       failed on its own fill exception
     - +38.2 (sign-off)
     - 0
     - +31.4 / +8.1 (sign-off, ``shift``)
     - not read
     - 0
     - 42,804
   * - eco_counters, ``eco_full1`` (3303200)
     - whole sign-off of the ECO layout, 29 passed, ``record`` failed for
       want of a recorded row
     - +36.4 (sign-off)
     - 0
     - +31.4 / +11.9 (sign-off)
     - not read
     - 0
     - 42,805
   * - eco_bench
     - release 1.1 bench: 15 faults caught, ``core_reset`` found an RTL
       fault of the first 1.1 RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - eco_counters, ``eco_full2`` (57b29be)
     - whole sign-off of the ECO layout with the mended RTL and the 1.1
       bench, SIGNOFF PASS, figures recorded
     - +49.4 (sign-off)
     - 0
     - +31.4 / +11.0 (sign-off)
     - not read
     - 0
     - 42,805
   * - ci_time, release 1.1
     - CI in a fresh clone of d4f8f1c, 8 passed and 0 failed in 546 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ci_time, release 2.0
     - CI in a fresh clone of 6974a23, 11 passed and 0 failed in 731 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - signoff_release_1_1, first run (12bbc10)
     - ``make signoff`` in a fresh clone, SIGNOFF PASS for 1.0 and 1.1 and
       every project check passed, but the 1.1 bench failed at 6 lanes;
       exit 2 after 3,761 s
     - +50.1 / +49.4 (sign-off, 1.0 / 1.1)
     - 0
     - +31.4 / +12.4 and +31.4 / +11.0
     - 2 after repair (1.0)
     - 0
     - 42,746 / 42,805
   * - signoff_release_1_1, release run (4d2e534)
     - ``make signoff`` in a fresh clone, SIGNOFF PASS for 1.0 and 1.1 and
       every step passed, 3,883 s
     - +50.1 / +49.4 (sign-off, 1.0 / 1.1)
     - 0
     - +31.4 / +12.4 and +31.4 / +11.0
     - 2 after repair (1.0)
     - 0
     - 42,746 / 42,805
   * - grade_1200mhz_timing, first layout of the 1.2 GHz grade
     - ``make GRADE=1200mhz final`` and two sign-off runs, the second with
       ``--record``: SIGNOFF PASS
     - +15.7 (placed, ideal clocks), +34.6 (sign-off)
     - 0
     - +27.6 / +9.7
     - 9 after repair
     - 0
     - 42,762
   * - signoff_release_2_0, release run (6f6a3f2)
     - ``make signoff`` in a fresh clone, SIGNOFF PASS for 1.0, 1.1 and 2.0
       and every step passed, 5,949 s
     - +50.1 / +49.4 / +34.6 (sign-off, 1.0 / 1.1 / 2.0)
     - 0
     - +31.4 / +12.4, +31.4 / +11.0 and +27.6 / +6.5
     - 2 (1.0) and 9 (2.0) after repair
     - 0
     - 42,746 / 42,805 / 42,762
   * - signoff_testbench, release run of the strengthened testbench
       (0ce7954)
     - ``make signoff`` in a fresh clone, SIGNOFF PASS for 1.0, 1.1 and 2.0,
       the mutant draws of seeds 2 and 3 passing, every step passed,
       3,834 s; final DEFs byte for byte those of signoff_release_2_0
     - +50.1 / +49.4 / +34.6 (sign-off, 1.0 / 1.1 / 2.0)
     - 0
     - +31.4 / +12.4, +31.4 / +11.0 and +27.6 / +6.5
     - 2 (1.0) and 9 (2.0) after repair
     - 0
     - 42,746 / 42,805 / 42,762
   * - clock_release_2_1, run 7, first signed-off layout of release 2.1
     - ``make GRADE=1200mhz RELEASE=2.1 final`` with a register window of
       32 ps and a sign-off run: every check passed but the missing record
       row, 81.97 mW
     - +17.7 (placed), +45.5 (sign-off)
     - 0
     - not read / +8.2
     - not read
     - 0
     - not read
   * - clock_release_2_1, run 9, and power_release_2_1 (cb2b465)
     - ``make GRADE=1200mhz RELEASE=2.1 final`` with a register window of
       26 ps and a whole sign-off run with ``--record``: SIGNOFF PASS,
       82.39 mW
     - +17.7 (placed), +16.5 (sign-off)
     - 0
     - +30.1 / +10.8
     - 10 after repair
     - 0
     - 42,923
   * - signoff_release_2_1, release run (a80336c)
     - ``make signoff`` in a fresh clone, SIGNOFF PASS for 1.0, 1.1, 2.0 and
       2.1 and every step passed, 3,524 s; DEFs of 1.0, 1.1 and 2.0 byte for
       byte those of signoff_testbench; release 2.1 82.39 mW
     - +50.1 / +49.4 / +34.6 / +16.5 (sign-off, 1.0 / 1.1 / 2.0 / 2.1)
     - 0
     - +31.4 / +12.4, +31.4 / +11.0, +27.6 / +6.5 and +30.1 / +10.8
     - 2 (1.0), 9 (2.0) and 10 (2.1) after repair
     - 0
     - 42,746 / 42,805 / 42,762 / 42,923
   * - spare_release_2_2, run 2 (2fa5e1d)
     - ``make spare-final`` on the routed layout of release 2.1, 82 spare
       clusters, and a whole sign-off run with ``--record``: SIGNOFF PASS,
       82.74 mW; latest register 347.7 ps at SS against the limit of 350
     - +18.6 (sign-off)
     - 0
     - +22.9 / +6.9
     - none new (incremental route)
     - 0
     - 43,101
   * - spare_release_2_2, run 4 (a6078b8)
     - ``make spare-final`` with the delay-buffer leaves held to 15 um of
       spare wire, and the sign-off's parasitics, slack and clocks checks:
       all passed; latest register 339.8 ps at SS
     - +16.2 (sign-off)
     - 0
     - +29.2 / +8.5
     - none new (incremental route)
     - 0
     - 43,101
   * - signoff_release_2_2, release run (a6078b8)
     - ``make signoff`` in a fresh clone, SIGNOFF PASS for 1.0, 1.1, 2.0, 2.1
       and 2.2 and every step passed, 4,539 s; DEFs of 1.0 to 2.1 byte for
       byte those of signoff_release_2_1; release 2.2 82.78 mW
     - +50.1 / +49.4 / +34.6 / +16.5 / +16.2 (sign-off, 1.0 / 1.1 / 2.0 /
       2.1 / 2.2)
     - 0
     - as signoff_release_2_1, and +29.2 / +8.5 for 2.2
     - as signoff_release_2_1, none new for 2.2
     - 0
     - 42,746 / 42,805 / 42,762 / 42,923 / 43,101
   * - metal_release_2_3, first binding (metal_early1)
     - ``make metal-final`` on the routed layout of release 2.2 and the
       sign-off's frozen, equiv, rtl, structure and constrained checks: all
       passed; finishing stage setup -27.3 ps at the cause flop, from the
       event's overloaded inverters
     - -27.3 (finishing stage)
     - not read
     - not read
     - none new (incremental route of the changed nets)
     - 0
     - 43,101
   * - metal_release_2_3, second binding (metal_layout2)
     - the event taken once through a spare buffer, every other wire held
       fixed while the 85 changed nets route; every check but the function
       ones run, 22 passed, and goals failed only for want of the bench's
       figures, which that run did not measure
     - +16.1 (sign-off)
     - 0
     - +29.2 / +8.3
     - none new (incremental route of the 85 changed nets)
     - 0
     - 43,101
   * - signoff_release_2_3, release run (76f6c42)
     - ``make signoff`` in a fresh clone, SIGNOFF PASS for 1.0 to 2.3 and
       every step passed, 7,430 s; DEFs of 1.0 to 2.2 byte for byte
       those of signoff_release_2_2; release 2.3 82.78 mW, 0 cells added,
       removed, moved or resized
     - +50.1 / +49.4 / +34.6 / +16.5 / +16.2 / +16.1 (sign-off, 1.0 to 2.3)
     - 0
     - as signoff_release_2_2, and +29.2 / +8.5 for 2.3
     - as signoff_release_2_2, none new for 2.3
     - 0
     - 42,746 / 42,805 / 42,762 / 42,923 / 43,101 / 43,101
