Release run of release 2.3
==========================

Release 2.3 rewires spares of release 2.2 in the metal layers to add
ING_CAUSE and ``REVISION`` (*Pembina-CSB design specification*, section
"Release 2.3: ingest error cause and revision register, in metal only").
Releases 1.0 to 2.2 keep their designs and their stage scripts. The run
record of the change is ``runs/metal_release_2_3.rst``.

Release run
-----------

``make signoff`` ran in one go in a fresh clone of commit 76f6c42 with an
empty ``build/``. It rebuilt releases 1.0 to 2.2 as in the release run of
release 2.2, made the metal-only change of release 2.3 on release 2.2's
routed database, and ran each release's sign-off configuration, project
checks, simulations and equivalence jobs. Release 2.3 adds the mutant
draws of seeds 2 and 3 on its sources, its pin check, the project checks
of release 2.2 on its layout with the spare report, scan check, layer
comparison and terms proof and their bad inputs (``make metal-checks``),
the power-up and saturation runs (``make metal-sims``), the bench on three
bad copies of its RTL (``make metal-bench-bad``), the edge count and its
run on a mutant's copy (``make metal-edges``, ``make metal-edges-mutant``)
and the proof of its RTL against release 2.1's with its bad input (``make
metal-equiv``, ``make metal-equiv-bad``). The run ended with ``signoff:
every step passed`` and exit code 0 after 7,430 s (123.8 minutes).

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 723 s
   SIGNOFF PASS pembina_csb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   clock_report: pass: 6 limits met
   PASS  mutants      2 of 2 items passed, 491 s
   SIGNOFF PASS pembina_csb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   clock_report: pass: 6 limits met
   eco: every project check passed on build/eco/layout
   eco: every simulation passed on the patched sources
   eco-equiv: PASS
   PASS  mutants      2 of 2 items passed, 598 s
   SIGNOFF PASS pembina_csb_1200mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff: release 2.0, mutant draw of seed 2 into build/signoff/pembina_csb_1200mhz.seed2
   PASS  mutants      2 of 2 items passed, 148 s
   signoff: release 2.0, mutant draw of seed 3 into build/signoff/pembina_csb_1200mhz.seed3
   PASS  mutants      2 of 2 items passed, 147 s
   pin placement: grade/pins_release_1_0.txt holds the 603 pins of build/layout/final.def
   clock_report: pass: 6 limits met
   grade: every project check passed on build/grade_1200mhz/layout
   grade: every simulation passed, the power-up and saturation runs at 0.833 ns
   grade-equiv: PASS: EQUIVALENT at 5154 points (448 output bits, 4664 memory pins), registers free (not paired one to one)
   PASS  mutants      2 of 2 items passed, 583 s
   SIGNOFF PASS pembina_csb_1200mhz_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   pin placement: grade/pins_release_1_0.txt holds the 603 pins of build/release_2_1/layout/final.def
   clock_report: pass: 6 limits met
   lp: every project check passed on build/release_2_1/layout
   lp: every simulation passed, the power-up and saturation runs at 0.833 ns
   lp-equiv: PASS: EQUIVALENT at 5250 points (448 output bits, 4664 memory pins), registers free (not paired one to one)
   lp-equiv-rtl: PASS: release 2.1 equals release 2.0 at 22842 points, all but the 32 memory clock pins
   edge count: PASS, 3 runs
   power split: sum                                          179.38 mW, the run gives power_mw 179.377
   power split: sum                                           82.39 mW, the run gives power_mw 82.386
   PASS  mutants      2 of 2 items passed, 374 s
   SIGNOFF PASS pembina_csb_1200mhz_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   pin placement: grade/pins_release_1_0.txt holds the 603 pins of build/release_2_2/layout/final.def
   clock_report: pass: 6 limits met
   spare report: every check passed
   spare-report-bad: the layout with spare_c00_nand0 A off its tie net fails, as it must
   floorplan-bad-chain: the layout with a register off its chain fails, as it must
   spare: every project check passed on build/release_2_2/layout
   spare: every simulation passed, the power-up and saturation runs at 0.833 ns
   edge count: PASS, 3 runs
   PASS  mutants      2 of 2 items passed, 711 s
   SIGNOFF PASS pembina_csb_1200mhz_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff: release 2.3, mutant draw of seed 2 into build/signoff/pembina_csb_1200mhz_metal.seed2
   PASS  mutants      2 of 2 items passed, 169 s
   signoff: release 2.3, mutant draw of seed 3 into build/signoff/pembina_csb_1200mhz_metal.seed3
   PASS  mutants      2 of 2 items passed, 165 s
   pin placement: grade/pins_release_1_0.txt holds the 603 pins of build/release_2_3/layout/final.def
   clock_report: pass: 6 limits met
   spare report: every check passed
   metal-spare-report-bad: pass: the layout with spare_c79_dff0 on the clk_reg leaf clknet_leaf_0__12569_ fails, as it must
   metal-floorplan-bad-chain: pass: the layout with spare_c79_dff0 off its chain fails, as it must
   gds_xor: PASS: only metal layers differ, 10 of them: M2 to M6 and V1 to V5
   metal-gds-xor-bad: pass: the XOR fails on the shifted u_align.u_aligned_gate.u_icg, as it must
   metal terms proof: every term found is its RTL signal
   metal-terms-proof-bad: failed as it must, metal terms proof: differ at t_read_taken
   metal: every project check passed on build/release_2_3/layout
   metal: every simulation passed, the power-up and saturation runs at 0.833 ns
   bench-bad: run test=config fails with revision_decode.patch, as it must
   bench-bad: run test=errors fails with cause_priority.patch, as it must
   bench-bad: run test=core_reset fails with coarse_valid_reset.patch, as it must
   edge count: PASS, 3 runs
   metal-edges-mutant: the edge count fails on the open read gate of index macro 0, as it must
   metal-equiv: PASS
   metal-equiv-bad: failed as it must, NOT-EQUIVALENT at 4 points of 0x18, requested at 0x38, and nowhere else, in 2 s
   signoff: every step passed

The final DEFs of releases 1.0 to 2.2 are byte for byte those of the
release run of release 2.2, and release 2.3's is that of the change's run
record:

.. code-block:: text

   8eacae81b7188e03008e5076c714a091  build/layout/final.def
   ca638dbd7bc2966b0d85602e50ddebcb  build/eco/layout/final.def
   dc58577209c789d3580ccdfa2880baa6  build/grade_1200mhz/layout/final.def
   0440892a24551192dbfa3dd937b31378  build/release_2_1/layout/final.def
   e2f0d94bedf458461eddaf4e1d8d537f  build/release_2_2/layout/final.def
   8a4777a7cd053407300ddb4d6fb80ba2  build/release_2_3/layout/final.def

Release 2.3
-----------

Sign-off figures from ``build/signoff/pembina_csb_1200mhz_metal`` and
``build/signoff/pembina_csb_1200mhz_spare`` of this run, and clock figures
from the clock reports of ``make metal-checks`` and ``make spare-checks``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2
     - Release 2.3
   * - ``power_mw``, ``workload`` at 833 ps (goal 90 mW)
     - 82.779 mW
     - 82.779 mW
   * - Setup, ``func`` at SS (``shift`` at SS)
     - +16.2 ps (+5,473.1 ps)
     - +16.1 ps (+5,452.5 ps)
   * - Hold, SS and FF (``shift`` at FF)
     - +29.2 and +8.5 ps (+8.3 ps)
     - +29.2 and +8.5 ps (+8.3 ps)
   * - Latest ``clk_core`` sink, SS, spare flops included
     - 345.3 ps
     - 345.3 ps
   * - Latest ``clk_reg`` sink, SS, spare flops included
     - 318.0 ps
     - 318.0 ps
   * - Skew over all ``clk_core`` sinks, spare flops included, SS (FF)
     - 70.6 ps (52.4 ps)
     - 70.6 ps (52.4 ps)
   * - Sign-off port skew, ``func`` at SS (bar 41.65 ps), and worst clock
       pin slew at TT (limit 60 ps)
     - 19.5 ps and 58.1 ps
     - 19.5 ps and 58.1 ps
   * - Static IR drop, VDD and VSS
     - 0.71% and 0.64%
     - 0.71% and 0.64%
   * - Cell area, wire
     - 6,411.2 um2, 842,082 um
     - 6,411.2 um2, 843,009 um
   * - Frozen figures against release 2.2
     - 
     - 0 cells added, removed, moved or resized, 0 changes of base layers,
       ports, pins, pin order, outline and clock tree, 85 nets rerouted
   * - Mutants caught, own draw, seed 2, seed 3 (all and control)
     - not drawn on its sources (release 2.1's)
     - 28 of 30 and 18 of 20, 30 of 30 and 19 of 20, 27 of 30 and 20 of 20
   * - Own RTL proof against release 2.1
     - 
     - equal at 22,970 points (8,902 registers paired, 456 output bits,
       4,664 memory pins)

Hand-off views
--------------

After the run, ``make -j3 handoff RELEASE=2.3`` ran in the same clone on
the same commit and exited 0 after 435 s:

.. code-block:: text

   abstract compare: outline 316.062 BY 252.72, 605 and 605 pins
   abstract compare: PASS: outline and every pin are equal
   handoff: spare map from build/release_2_3/layout/final.def and build/release_2_3/layout/binding.tsv
   handoff:   handoff sdc check: 1156 port slacks compared, largest difference 0.0005 ps (gth_tdata[116] setup), 0 beyond 1.0 ps
   handoff:   handoff check: PASS
   clock_report: pass: 6 limits met
   handoff: views of 76f6c42 from build/release_2_3/layout/final.odb in build/release_2_3/handoff, checksums in build/release_2_3/handoff/manifest.sha256

All six constraint files passed their port slack comparison. The spare
map ``pembina_csb_spares.txt`` is listed in the manifest, and its ``use``
column names the patch cell of each of the 40 spares in use (for example
``spare_c79_dff0 ... cause1_reg``) and ``-`` for the other 1,354.

CI
--

``.ci/run`` ran in a fresh clone of the same commit with an empty ``HOME``
while this run was in progress, and ended with ``15 passed, 0 failed``
after 610 s (``runs/ci_time.rst``).

What was not run
----------------

CI runs the function checks of release 2.3 but no step of its layout,
which starts from a routed layout. The hand-off views of releases 1.0 to
2.2 were not rebuilt after this run, since their layouts are byte for byte
those of earlier release runs, but for release 1.0's abstract and
netlists, which the comparison of abstracts builds again.
