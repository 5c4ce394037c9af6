Release run of release 2.2
==========================

Release 2.2 adds 82 clusters of spare cells to the routed layout of release
2.1 (*Pembina-CSB design specification*, section "Release 2.2: spare cells
in the 1.2 GHz grade"). Releases 1.0, 1.1, 2.0 and 2.1 keep their designs
and their stage scripts. The run record of the spare stage is
``runs/spare_release_2_2.rst``.

Release run
-----------

``make signoff`` ran in one go in a fresh clone of commit a6078b8 with an
empty ``build/``. It rebuilds releases 1.0 to 2.1 as in the release run of
release 2.1, adds the spares of release 2.2 to the routed layout of release
2.1, and runs each release's sign-off configuration, project checks,
simulations and equivalence jobs. Release 2.2 adds its pin check, the
project checks of release 2.1 on its layout, the spare report and the two
bad inputs (``make spare-checks``), and the power-up, saturation and edge
count runs of its RTL (``make spare-sims``, ``make spare-edges``). The run
ended with ``signoff: every step passed`` and exit code 0 after 4,539 s
(75.7 minutes).

.. code-block:: text

   SIGNOFF PASS pembina_csb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pembina_csb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   eco: every project check passed on build/eco/layout
   eco: every simulation passed on the patched sources
   eco-equiv: PASS
   SIGNOFF PASS pembina_csb_1200mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  mutants      2 of 2 items passed, 108 s
   PASS  mutants      2 of 2 items passed, 105 s
   grade: every project check passed on build/grade_1200mhz/layout
   grade: every simulation passed, the power-up and saturation runs at 0.833 ns
   grade-equiv: PASS: EQUIVALENT at 5154 points (448 output bits, 4664 memory pins), registers free (not paired one to one)
   SIGNOFF PASS pembina_csb_1200mhz_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   lp: every project check passed on build/release_2_1/layout
   lp: every simulation passed, the power-up and saturation runs at 0.833 ns
   lp-equiv: PASS: EQUIVALENT at 5250 points (448 output bits, 4664 memory pins), registers free (not paired one to one)
   lp-equiv-rtl: PASS: release 2.1 equals release 2.0 at 22842 points, all but the 32 memory clock pins
   edge count: PASS, 3 runs
   power split: sum                                           82.39 mW, the run gives power_mw 82.386
   SIGNOFF PASS pembina_csb_1200mhz_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   pin placement: grade/pins_release_1_0.txt holds the 603 pins of build/release_2_2/layout/final.def
   spare report: every check passed
   spare-report-bad: the layout with spare_c00_nand0 A off its tie net fails, as it must
   floorplan-bad-chain: the layout with a register off its chain fails, as it must
   spare: every project check passed on build/release_2_2/layout
   spare: every simulation passed, the power-up and saturation runs at 0.833 ns
   edge count: PASS, 3 runs
   signoff: every step passed

The final DEFs of releases 1.0 to 2.1 are byte for byte those of the
release run of release 2.1, and release 2.2's is that of run 4 in
``runs/spare_release_2_2.rst``:

.. code-block:: text

   8eacae81b7188e03008e5076c714a091  build/layout/final.def
   ca638dbd7bc2966b0d85602e50ddebcb  build/eco/layout/final.def
   dc58577209c789d3580ccdfa2880baa6  build/grade_1200mhz/layout/final.def
   0440892a24551192dbfa3dd937b31378  build/release_2_1/layout/final.def
   e2f0d94bedf458461eddaf4e1d8d537f  build/release_2_2/layout/final.def

Release 2.2
-----------

Sign-off figures from ``build/signoff/pembina_csb_1200mhz_spare`` and
``build/signoff/pembina_csb_1200mhz_lp`` of this run, and clock figures from
the clock reports of ``make spare-checks`` and ``make lp-checks``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 2.2
   * - ``power_mw``, ``workload`` at 833 ps (goal 90 mW)
     - 82.386 mW
     - 82.779 mW
   * - Setup, ``func`` at SS
     - +16.5 ps
     - +16.2 ps
   * - Hold, SS and FF (``shift`` at FF)
     - +30.1 and +10.8 ps (+10.8 ps)
     - +29.2 and +8.5 ps (+8.3 ps)
   * - Latest ``clk_core`` register, SS
     - 333.6 ps
     - 339.8 ps
   * - Skew over all ``clk_core`` sinks, SS
     - 58.9 ps
     - 65.1 ps
   * - Registers and port registers from their mean, SS
     - 18.5 and 13.2 ps
     - 19.4 and 19.4 ps
   * - Sign-off port skew, ``func`` at SS (bar 41.65 ps), and worst clock
       pin slew at TT (limit 60 ps)
     - 13.2 ps and 26.6 ps
     - 19.5 ps and 58.1 ps
   * - Static IR drop, worst rail
     - 0.67%
     - 0.71%
   * - Cell area, wire
     - 6,233.1 um2, 839,501 um
     - 6,411.2 um2, 842,082 um
   * - Frozen figures against release 2.1
     - 
     - 1,394 cells added, none moved, removed or resized, 343 nets rerouted

The worst clock pin slew of release 2.2, 58.1 ps at TT against the limit
of 60 ps, is that of ``spare_c66_dff0``, which hangs 128.2 um from a sink
of its leaf (sign-off ``clocks``: "58.068 ps (at most 60),
spare_c66_dff0/CLK; 0 of 9020 pins over"). The port register spread misses the plan's 15 ps (reported only).
Both are listed in the README among the open points.

Hand-off views
--------------

After the run, ``make -j3 handoff RELEASE=2.2`` ran in the same clone on
the same commit and exited 0 after 333 s:

.. code-block:: text

   handoff:   spare report: 82 clusters, c00 to c81
   abstract compare: outline 316.062 BY 252.72, 605 and 605 pins
   abstract compare: PASS: outline and every pin are equal
   clock_report: pass: 6 limits met
   handoff: views of a6078b8 from build/release_2_2/layout/final.odb in build/release_2_2/handoff, checksums in build/release_2_2/handoff/manifest.sha256

The manifest lists the spare map ``pembina_csb_spares.txt`` with the views.

What was not run
----------------

The mutant draws of seeds 2 and 3 run on the release 2.0 sources only. CI
runs no step of release 2.2, since it builds the flow through placement
only and the spare stage starts from a routed layout. The hand-off views of
releases 1.1, 2.0 and 2.1 were not rebuilt after this run, since their
layouts are byte for byte those of earlier release runs. Of release 1.0's
views, only the abstract and netlists were built again, for the comparison
of abstracts.
