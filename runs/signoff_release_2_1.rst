Release run of release 2.1
==========================

Release 2.1 gates each of the 32 memory clock pins of the 1.2 GHz grade
with its port's access (*Pembina-CSB design specification*, section
"Release 2.1: memory clock gating in the 1.2 GHz grade"). Releases 1.0, 1.1
and 2.0 keep their designs, and the clock tree script that all four share
gained steps that run only for release 2.1.

Release run
-----------

``make signoff`` ran in one go in a fresh clone of commit a80336c with an
empty ``build/``. It synthesizes the frozen RTL, lays release 1.0 out to
GDS, applies the release 1.1 patch and the counter ECO, lays out releases
2.0 and 2.1, and runs each release's sign-off configuration, project
checks and simulations, the equivalence jobs of releases 1.1, 2.0 and 2.1,
the mutant draws of seeds 2 and 3 on the release 2.0 sources, the memory
clock edge count and the power split of release 2.1. It ended with
``signoff: every step passed`` and exit code 0 after 3,524 s (58.7
minutes). Nothing else ran on the machine.

.. code-block:: text

   SIGNOFF PASS pembina_csb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pembina_csb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   eco: every project check passed on build/eco/layout
   eco: every simulation passed on the patched sources
   eco-equiv: PASS
   SIGNOFF PASS pembina_csb_1200mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff: release 2.0, mutant draw of seed 2 into build/signoff/pembina_csb_1200mhz.seed2
   PASS  mutants      2 of 2 items passed, 116 s
   signoff: release 2.0, mutant draw of seed 3 into build/signoff/pembina_csb_1200mhz.seed3
   PASS  mutants      2 of 2 items passed, 110 s
   grade: every project check passed on build/grade_1200mhz/layout
   grade: every simulation passed, the power-up and saturation runs at 0.833 ns
   grade-equiv: PASS: EQUIVALENT at 5154 points (448 output bits, 4664 memory pins), registers free (not paired one to one)
   SIGNOFF PASS pembina_csb_1200mhz_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   pin placement: grade/pins_release_1_0.txt holds the 603 pins of build/release_2_1/layout/final.def
   lp: every project check passed on build/release_2_1/layout
   lp: every simulation passed, the power-up and saturation runs at 0.833 ns
   lp-equiv: PASS: EQUIVALENT at 5250 points (448 output bits, 4664 memory pins), registers free (not paired one to one)
   lp-equiv-rtl: PASS: release 2.1 equals release 2.0 at 22842 points, all but the 32 memory clock pins
   edge count: PASS, 3 runs
   power split: sum                                           82.39 mW, the run gives power_mw 82.386
   signoff: every step passed

The sign-off of release 2.1 holds its goal:

.. code-block:: text

   PASS  goals        5 of 5 items passed
     power_mw pass 82.386 (at most 90)

The final DEFs of releases 1.0, 1.1 and 2.0 are byte for byte those of the
release run of release 2.0 and of the strengthened testbench, and release
2.1's is that of the runs in ``runs/clock_release_2_1.rst`` (run 9):

.. code-block:: text

   8eacae81b7188e03008e5076c714a091  build/layout/final.def
   ca638dbd7bc2966b0d85602e50ddebcb  build/eco/layout/final.def
   dc58577209c789d3580ccdfa2880baa6  build/grade_1200mhz/layout/final.def
   0440892a24551192dbfa3dd937b31378  build/release_2_1/layout/final.def

Release 2.1
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - ``power_mw``, ``workload`` at 833 ps (goal 90 mW)
     - 179.377 mW
     - 82.386 mW
   * - Setup, ``func`` at SS
     - +34.6 ps
     - +16.5 ps
   * - Hold, SS and FF
     - +27.6 and +6.5 ps
     - +30.1 and +10.8 ps
   * - Latest ``clk_core`` sink, SS
     - 321.0 ps
     - 333.6 ps
   * - Skew over all ``clk_core`` sinks, SS
     - 74.1 ps
     - 58.9 ps
   * - Port registers from their mean, SS (FF)
     - 24.8 ps
     - 13.2 ps (15.4 ps)
   * - Static IR drop, worst rail
     - 2.42%
     - 0.67%
   * - Cells at synthesis, cell area
     - 28,966, 6,072.0 um2
     - 29,177, 6,233.1 um2
   * - Mutants, own draw
     - 28 of 30 and 18 of 20
     - 28 of 30 and 18 of 20

Hand-off views
--------------

After the run, ``make -j3 handoff RELEASE=2.1`` ran in the same clone on
the same commit:

.. code-block:: text

   abstract compare: reading build/handoff/pembina_csb.lef and build/release_2_1/handoff/pembina_csb.lef
   abstract compare: outline 316.062 BY 252.72, 605 and 605 pins
   abstract compare: PASS: outline and every pin are equal
   handoff:   handoff check: PASS
   clock_report: pass: 6 limits met
   handoff: views of a80336c from build/release_2_1/layout/final.odb in build/release_2_1/handoff, ...

It exited 0 after 264 s. Its figures file, abstract, netlist, SS Liberty
view and SS constraints are byte for byte those built before the run on
the working tree after commit f90d816, from which the documents' hand-off
figures of release 2.1 were read.

What was not run
----------------

The mutant draws of seeds 2 and 3 run on the release 2.0 sources only. The
hand-off views of releases 1.0, 1.1 and 2.0 were not rebuilt after this
run, since their layouts are byte for byte those of the release run of the
strengthened testbench, whose views were built then.
