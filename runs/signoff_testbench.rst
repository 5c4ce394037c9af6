Release run of the strengthened testbench
=========================================

The bench gained five cases, which fail on six mutants that had survived a
sign-off draw, and the saturation bench gained counter writes that land on a
symbol event, which fail on a seventh. No design changed: the RTL, the
release 1.1 patch (which still applies to the new ``tb/``), the constraints
and every stage script are those of the release run of release 2.0 (commit
6f6a3f2, ``runs/signoff_release_2_0.rst``).

Release run
-----------

``make signoff`` ran in one go in a fresh clone of commit 0ce7954 with an
empty ``build/``. It synthesizes the frozen RTL, lays release 1.0 out to
GDS, applies the release 1.1 patch and the counter ECO, lays out release
2.0, and runs each release's sign-off configuration, project checks and
simulations, the equivalence jobs of releases 1.1 and 2.0, and the mutant
draws of seeds 2 and 3 on the release 2.0 sources, each into its own
``--out`` folder. It ended with ``signoff: every step passed`` and exit code
0 after 3,834 s (63.9 minutes). Equivalence proofs of mutated copies of the
RTL (section "Proofs") and the mutant draws of the testbench before the new
cases shared the machine with it throughout, at a lower priority.

.. code-block:: text

   SIGNOFF PASS pembina_csb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pembina_csb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   eco: every project check passed on build/eco/layout
   eco: every simulation passed on the patched sources
   eco-equiv: PASS
   SIGNOFF PASS pembina_csb_1200mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff: release 2.0, mutant draw of seed 2 into build/signoff/pembina_csb_1200mhz.seed2
   PASS  mutants      2 of 2 items passed, 122 s
   signoff: release 2.0, mutant draw of seed 3 into build/signoff/pembina_csb_1200mhz.seed3
   PASS  mutants      2 of 2 items passed, 127 s
   pin placement: grade/pins_release_1_0.txt holds the 603 pins of build/layout/final.def
   grade: every project check passed on build/grade_1200mhz/layout
   grade: every simulation passed, the power-up and saturation runs at 0.833 ns
   grade-sources: the 2.0 sources are the 1.1 sources: 18 files of grade/design.json and eco/design.json alike in name and digest (581679e785e3)
   grade-equiv: PASS: EQUIVALENT at 5154 points (448 output bits, 4664 memory pins), registers free (not paired one to one)
   signoff: every step passed

Every own step of each release passed: for release 1.0 the clock report,
area report, scan shift, floorplan check, trunk rule, worst paths, path
classes, four-state power-up run, 6-lane bench and saturation run, for
release 1.1 the same checks on its layout and its simulations and
equivalence job, and for release 2.0 the pin file check, its checks and
simulations, the source comparison and the equivalence of its netlist with
the release 1.1 RTL.

The final DEFs are byte for byte those of the release run of release 2.0:

.. code-block:: text

   8eacae81b7188e03008e5076c714a091  build/layout/final.def
   ca638dbd7bc2966b0d85602e50ddebcb  build/eco/layout/final.def
   dc58577209c789d3580ccdfa2880baa6  build/grade_1200mhz/layout/final.def

Hand-off views side by side
---------------------------

After the run, the clone was brought to commit 2cdaae5, which adds the
lock around the patched sources (below) and changes no layout input, and
``make -j3 handoff`` (release 2.0) and ``make -j3 handoff RELEASE=1.1``
were started together. Both rebuilt nothing of the layouts, both exited 0,
after 425 s and 416 s, and each compared its abstract with release 1.0's,
which the release 1.1 run built under the lock:

.. code-block:: text

   abstract compare: reading build/handoff/pembina_csb.lef and build/grade_1200mhz/handoff/pembina_csb.lef
   abstract compare: PASS: outline and every pin are equal
   handoff: views of 2cdaae5 from build/grade_1200mhz/layout/final.odb in build/grade_1200mhz/handoff, ...
   abstract compare: reading build/handoff/pembina_csb.lef and build/eco/handoff/pembina_csb.lef
   abstract compare: PASS: outline and every pin are equal
   handoff: views of 2cdaae5 from build/eco/layout/final.odb in build/eco/handoff, ...

A like race was found in the patched sources of release 1.1 while proofs
were started: six runs of make started together left a half-patched copy
with a reject file (``csb_clock_reset.sv.rej``) and no other source. The
cause, as read from the recipe: each run wrote the digest of the inputs
to one shared file, so one could read it half written and remake the
copy, and the others, finding the copy's digest gone with it, remade it
at the same time. Each run now writes its own digest
file and compares and remakes under a lock; six runs started together
after the digest was removed made the copy once, equal to a fresh patch.

Testbench time and coverage
---------------------------

The sign-off's ``bench`` check runs the twelve runs of the bench; its
figure ``rtl_simulation_s`` is their simulation time together. Coverage is
that of the sign-off's ``coverage`` check. From the reports of the run
above:

.. list-table::
   :header-rows: 1

   * - Release
     - Simulation of the twelve runs
     - Lines
     - Branches
     - Gate-level runs (``gatesim``)
   * - 1.0
     - 5.2 s at 889 ps
     - 663 of 663
     - 273 of 273
     - 24 of 24 items
   * - 1.1
     - 7.0 s at 889 ps
     - 684 of 684
     - 285 of 285
     - 24 of 24 items
   * - 2.0
     - 6.8 s at 833 ps
     - 684 of 684
     - 285 of 285
     - 24 of 24 items

Mutant draws
------------

Figures are caught mutants over all modules and in control logic, against
bars of 85% and 70%. Before is the testbench of commit 3f528fc, the last
before the new cases, with the mutant checks run on it in a worktree of
that commit (``signoff run ... --only mutants --seed N``, each into its own
folder); after is the testbench of the run above, whose own draws and
release 2.0 draws ran inside ``make signoff``, and whose release 1.1 draws
of seeds 2 and 3 ran in the same clone after it, each into its own folder.
The draws of seeds 2 and 3 on the release 2.0 sources draw the same
mutants as on the release 1.1 sources, which they are.

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After
   * - own, release 1.0 sources
     - 28 of 30 and 18 of 20 (release run of release 2.0)
     - 28 of 30 and 18 of 20
   * - own, release 1.1 sources
     - 28 of 30 and 18 of 20 (release run of release 2.0)
     - 28 of 30 and 18 of 20
   * - own, release 2.0 sources
     - 28 of 30 and 18 of 20 (release run of release 2.0)
     - 28 of 30 and 18 of 20
   * - seed 2, release 1.1 sources
     - 27 of 30 and 18 of 20
     - 30 of 30 and 19 of 20
   * - seed 3, release 1.1 sources
     - 26 of 30 and 20 of 20
     - 28 of 30 and 20 of 20
   * - seed 2, release 1.0 sources
     - not run
     - 30 of 30 and 19 of 20 (in the same clone after the run)
   * - seed 3, release 1.0 sources
     - not run
     - 29 of 30 and 20 of 20 (in the same clone after the run); mutant 13
       is here a change of ``csb_regs`` that ``reg_reset`` catches
   * - seed 2, release 2.0 sources
     - not run
     - 30 of 30 and 19 of 20 (``make signoff``)
   * - seed 3, release 2.0 sources
     - not run
     - 28 of 30 and 20 of 20 (``make signoff``)

Survivors
---------

Every survivor of a draw before the new cases, with its module, its change
as the mutant check gives it, and what catches it now or why nothing at
the ports can. A failing line is the first ``BENCH FAIL`` line of the
mutant's own run in the mutant check of the run above
(``mutants/runs/NUMBER.log``, run by ``mutants/runs/NUMBER.log.cmd``).

.. list-table::
   :header-rows: 1

   * - Draw, mutant
     - Module
     - Change
     - After
   * - own 18, all releases
     - ``csb_compress``
     - ``u_compress.hold_width[0]`` inverted in 'if (rb_done) begin', in
       the logic of ``u_compress.hold_width`` (bit 0 of the hold input)
     - survives; argued (specification, section "Mutants that no test can
       catch"); proof undecided
   * - own 29, all releases
     - ``csb_index``
     - bit 1 of the entry read ``read_entry`` stuck at 0
     - survives; argued; proof undecided
   * - own 91 (control), all releases
     - ``csb_gather_seq``
     - ``u_gather_seq.record_read_even`` stuck at 1
     - survives; argued; proof undecided
   * - own 96 (control), all releases
     - ``csb_write_stage``
     - 'clear_valid && entry_symbol[i] == clear_symbol' stuck at 0, in the
       logic of ``u_write_stage.entry_abandon``
     - survives; argued; proof undecided
   * - seed 2, 2
     - ``csb_gather_seq``
     - bit 2 of a constant inverted in 'entry_offset[7:0] >
       record_threshold', in the logic of ``u_gather_seq.record_spills``
     - caught by ``resync_word_end_hammer`` (run ``resync``): ``BENCH FAIL
       edge 53045 (44239313): 36 empty issue slots while hammering symbol
       4 RB 63, which ends word 48, at most 18 staged words needed its
       bank``
   * - seed 2, 15
     - ``csb_clock_gate``
     - the clock inverted at pin CLK of
       ``u_out.g_entry[4].u_entry_gate.u_icg``
     - caught by ``late_ready_gathers`` (run ``ordering``): ``BENCH FAIL
       edge 145104 (121016319): error beat for symbol 0 RB 69, which its
       attempt can still commit``
   * - seed 2, 18
     - ``csb_ingest``
     - 'abandon & (rb_count <= 9'd1) & (symbol == 4'(s))' stuck at 0, in the
       logic of ``u_ingest.sc_fault``
     - caught by ``resync_early_abandon`` (run ``resync``): ``BENCH FAIL
       edge 56739 (47320109): gathers do not finish, 2 beats outstanding,
       next symbol 12 RB 0``
   * - seed 2, 99 (control)
     - ``csb_ingest``
     - ``u_ingest.beat_first`` inverted as the condition of 'if
       (beat_first) begin', in the logic of ``u_ingest.skipping``
     - caught by ``resync_enable_inside_skip`` (run ``resync``): ``BENCH
       FAIL edge 56441 (47071377): error beat for symbol 10 RB 0, which its
       attempt can still commit``
   * - seed 2, 105 (control)
     - ``csb_pack``
     - ``u_pack.coarse_valid`` stuck at 1 as the condition of 'partial <=
       word_full ? fine_high : merged;', in the logic of ``u_pack.partial``
     - survives; argued; proof undecided
   * - seed 3, 4
     - ``csb_pack``
     - bit 3 of the value after 'word_commit <= ALL_RBS;' stuck at 0 in 'if
       (coarse_valid && (word_full || row_last)) begin', in the logic of
       ``u_pack.word_commit``
     - caught by ``abandon_past_word_end`` (run ``frontier``): ``BENCH FAIL
       edge 26580 (22167303): error beat for symbol 12 RB 0, which its
       attempt can still commit``
   * - seed 3, 13
     - ``csb_status``
     - bit 15 of a constant inverted in 'remaining != 16'hFFFF', in the
       logic of ``u_status.ing_symbols_written``
     - survives the sign-off bench; caught by the saturation run (``make
       eco-saturation-mutant``: ``BENCH FAIL edge 214727068: ING_SYMBOLS
       reads 0x00000000 response 0 after 65544 whole symbols, expected
       0x0000ffff``)
   * - seed 3, 27
     - ``csb_align``
     - ``u_align.shift_8[128]`` stuck at 1 in 'select_2[1] & shift_8[k +
       2]', in the logic of ``u_align.shift_2``
     - survives; argued; proof undecided
   * - seed 3, 29
     - ``csb_pack``
     - ``u_pack.coarse_length[1]`` stuck at 1 in '{1'b0, coarse_start[7:0]}
       + {1'b0, coarse_length}', in the logic of ``u_pack.record_end``
     - caught by ``abandon_past_word_end`` (run ``frontier``): ``BENCH FAIL
       edge 26555 (22146453): error beat for symbol 12 RB 7, which its
       attempt can still commit``

Proofs
------

``make proof-NAME`` compares a changed copy of the release 1.1 RTL with the
RTL itself from a reset of both reset ports held for 8 edges, with
registers free and the memories compared at their pins, so that their read
data are free inputs. Only the checker's exit 0 is a proof, and an exit of
2 is no answer. ``make proof-bad``, whose change doubles the
``DESC_ERRORS`` step, ended not equivalent (exit 1) in 1 s, as it must.
The first run of each proof takes the proof's own power-up of the
registers that no reset sets, the second the other setting that
``tools/README.rst`` gives (``PROOF_UNSET``), and the third, for the four
mutants whose reasons need nothing that the memories hold, the first
setting again with 5,400 s and 3 threads (``PROOF_TAG=long``). The proofs
ran in the working tree on the sources of commit 0ce7954 (bd49979 for the
counter guard); the first two beside the release run, at 2 to 4 threads
each and a lower priority, and the third after it.

.. list-table::
   :header-rows: 1

   * - Proof
     - Verdict
     - Time of each run
   * - ``proof-counter_guard_status``
     - equivalent (exit 0)
     - 2 s
   * - ``proof-bad``
     - not equivalent (exit 1), as it must
     - 1 s
   * - ``proof-mutant_own_18``
     - no answer (exit 2) in each run; the third ended with no relation
       found before its budget
     - 1,687 s of 1,800; 1,125 s of 1,200; 2,773 s of 5,400
   * - ``proof-mutant_own_29``
     - no answer (exit 2) in each run
     - 1,685 s of 1,800; 1,124 s of 1,200
   * - ``proof-mutant_own_91``
     - no answer (exit 2) in each run, the budget used up
     - 1,689 s of 1,800; 1,126 s of 1,200; 4,035 s of 5,400
   * - ``proof-mutant_own_96``
     - no answer (exit 2) in each run; the third ended with no relation
       found before its budget
     - 1,683 s of 1,800; 1,125 s of 1,200; 3,226 s of 5,400
   * - ``proof-mutant_seed2_105``
     - no answer (exit 2) in each run, the budget used up
     - 1,685 s of 1,800; 1,126 s of 1,200; 3,807 s of 5,400
   * - ``proof-mutant_seed3_27``
     - no answer (exit 2) in each run
     - 1,683 s of 1,800; 1,125 s of 1,200

No proof of a mutant was decided, so each of their reasons stands as
argued, not proved.

What was not run
----------------

* The draws of seeds 2 and 3 on the release 1.0 sources before the new
  cases.
* No sign-off bench case catches mutant 13 of the seed 3 draw; the
  saturation run does (``make eco-saturation-mutant``).
