Pembina-CSB design review
=========================

The plan was reviewed before design work by reviewers who had no part in
it and were given only the requirements and the plan. They worked concrete
cases through it and reported only faults that they could show with a
failing case. A second review then worked resets, power-up and register
access through the port contract. A third review read the RTL changes
made after the first review, and showed each of its findings by reading
alone. The counter change of release 1.1 was reviewed before its ECO, and
the 1.2 GHz grade of release 2.0 before its layout, and each of releases
2.1, 2.2 and 2.3 before its change. The plan, *Pembina-CSB
interface* and, for releases 1.1 and 2.0, *Pembina-CSB design
specification* were changed as each fix says. A covering test names a run of the testbench, a model or a physical check.
The results of the covering tests are given after the tables.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1.1
     - A gather follows ingest of symbol 2 at 256QAM. RB 0 lies wholly in
       word 0 and is issued at count 1, but its read also fetches odd word 1
       before that word is written. RB 1 waits for count 2 and needs the
       same two words. Because the plan reused registered words, it took
       the early copy of word 1, and 136 of its 196 bits were wrong. The
       same happens across a slot boundary.
     - serious
     - No registered word is reused for a later RB. A read fetches only the
       words that its record needs, and both are committed before the RB
       is issued.
     - ``frontier``, ``overwrite``, ``ordering``, data property of
       ``formal/ordering_pipeline.m``
   * - 1.2
     - With ``UNPACK_LANES`` = 6 the aligned record was registered at edge
       6, the unpacker needed edges 7 and 8, and the first beat left at
       edge 9, one edge over the latency limit.
     - serious
     - At N = 6 lanes 0 to 5 take their fields from the aligner in its own
       cycle and lanes 6 to 11 from the aligned record, so the beat is
       complete at edge 7.
     - ``workload`` (``gather_latency_cycles``) at the chosen N, bench run
       at the other ``UNPACK_LANES``
   * - 1.3
     - The error counter ran on ``clk_reg``. Two error descriptors on
       consecutive ``clk_core`` cycles were counted once, and a core reset
       did not clear it, because ``clk_reg`` stops during that reset.
     - serious
     - Status flags and counters moved to ``csb_status`` on ``clk_core``,
       cleared by the core reset. The register slave only reads them.
     - ``errors`` (back-to-back error descriptors), ``core_reset`` (core
       reset alone, then a status read)
   * - 1.4
     - Both resets start low, the core reset pipeline had three registers,
       and ``rst_reg_n`` rises 4 ``clk_core`` cycles after ``rst_core_n``.
       The first ``clk_reg`` edge already sees it high, so the width table
       and enables were never reset.
     - minor
     - The power-up rule is given in ``clk_reg`` edges. ``rst_reg_n`` is
       held low for at least 4 ``axil_phase`` pulses after the core reset
       is released.
     - four-state power-up simulation, ``powerup``
   * - 1.5
     - An SRAM clock pin set 30 ps early at SS is only about 16 ps early at
       FF, so an index address bit from a nearby register misses the
       50 ps macro hold by 5 to 15 ps. An offset of 30 to 60 ps plus 20 ps
       of register spread also used the whole 80 ps of skew.
     - minor
     - The offset is 30 to 50 ps at SS, with every register within 15 ps of
       the register mean. Hold buffers are budgeted at one per SRAM input
       pin on average (4,632 pins, about 6% of the standard-cell area).
     - clock report per sink class at SS and FF, hold-buffer area check,
       hold at FF in the sign-off timing
   * - 1.6
     - With 196-bit records words 0, 1 and 2 complete 12 cycles apart, and
       RB 272 completes word 208 and flushes word 209 in the same cycle.
       The plan had taken one word per 15.7 cycles, the average, as the
       bound.
     - minor
     - The bound is one word per 12-cycle record plus one flush word at the
       end of a symbol. The 8-cycle write guard and the four-entry queue
       are derived from it.
     - ``formal/ordering_pipeline.m`` at a queue of 2, ``workload``
       (``ingest_stall_cycles`` = 0)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 2.1
     - A core reset arrives in mid-symbol, and the FFT goes on with
       subcarrier 6 of RB 100. The cleared collector counts that
       subcarrier as subcarrier 0, so every later record of the symbol
       mixes two RBs.
     - serious
     - ``ing_tuser[15]`` marks the first subcarrier of a symbol. After a
       core reset ingest discards every transfer until that marker, and
       any marker starts a new symbol.
     - ``resync``, ``core_reset``
   * - 2.2
     - A core reset stops ``clk_reg`` while the slave's ready outputs are
       high. A register master on its own 562.5 MHz clock keeps sampling
       them, counts a write as taken and loses it.
     - serious
     - A transfer occurs only at a ``clk_core`` edge that ends a cycle with
       ``axil_phase`` high. The master runs on ``clk_core`` and uses
       ``axil_phase`` as its clock enable on every cycle, and
       ``axil_phase`` stays low during a core reset.
     - ``core_reset`` (register access across a core reset), ``reg_reset``
   * - 2.3
     - At power-up the core raises ``ing_tready`` and ``desc_ready`` as soon
       as its own reset ends, while the width table and enables still hold
       power-up values, so the first subcarriers are compressed at unknown
       widths.
     - serious
     - A configuration-ready flag on ``clk_core`` is cleared by the core
       reset and set when the register reset has been released.
       ``ing_tready`` and ``desc_ready`` stay low until it is set. A
       register reset alone leaves it set.
     - ``powerup``, four-state power-up simulation
   * - 2.4
     - The effect of clearing ``CTRL.ING_EN`` was not defined. Lowering
       ``ing_tready`` would stall the FFT, which is shared by the four
       instances.
     - serious
     - Disabled ingest keeps ``ing_tready`` high and discards whole
       symbols. The enable is sampled at the first subcarrier of each
       symbol. It resets to 1, as ``CTRL.GTH_EN`` does.
     - ``config``

Found during verification
-------------------------

The ordering rules changed after the reviews, so the change is listed here
with the fault that the testbench and the ordering models then found.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 3.1
     - The commit count of a symbol was first cleared only when the packer
       took the symbol's RB 0, 12 cycles and more after its first
       subcarrier. A gather accepted two edges after a new first subcarrier
       returned the old slot's record, which the plan forbids.
     - serious
     - Ingest clears the count two edges after it takes the first
       subcarrier and marks the symbol stale, so that words of an earlier
       attempt still on their way to the banks raise no count. The packer's
       in-order clear lifts the mark and drops queued words of the symbol.
     - ``frontier``, ``overwrite``, ``ordering``, the clear-at-RB-0
       variants of both ordering models
   * - 3.2
     - The flush word of a finished symbol waited for a bank that gathers
       kept busy while the symbol was restarted. It was accepted at the edge
       of the new attempt's in-order clear, which had just lifted the stale
       mark, so its commit of 273 RBs reached the new count, and RB 100 of
       the new attempt returned the old record.
     - serious
     - The write stage drops the commit of a word that the packer's clear
       removes at the same edge.
     - ``ordering`` (symbol 7 restarted while symbol 8 hammers its banks),
       ``formal/ordering_pipeline.m`` with its ``CLEAR_EDGE_COMMIT``
       variant
   * - 3.3
     - The fix of finding 4.1 first sent every abandon in order behind the
       attempt's words. Symbol 9 was restarted by its own first subcarrier
       up to three transfers after its RB 0. The first attempt's in-order
       clear then reached the write stage after the new start and lifted
       the stale mark, so the abandon behind it was taken for the new
       attempt's, and RB 0 of the new attempt ended in an error beat. The
       fault was found while the abandon was written into the message
       model.
     - serious
     - An attempt abandoned within its first two RBs has no full word, so
       ingest puts its symbol in fault at once, with the count cleared. Only
       an attempt abandoned later, whose clear has been taken by then, is
       closed in order.
     - ``resync`` (symbol 9 restarted 0 to 5 transfers after its RB 0),
       both ordering models with ``IN_ORDER_ABANDON_RECORDS`` at 1

Third review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 4.1
     - Symbol 3 is abandoned after RB 99 because a first subcarrier of
       symbol 4 arrives early. RB 99 and later are never committed, so a
       descriptor (3, 0, 273) stops after RB 98, and every later descriptor
       queues behind it until symbol 3 of the next slot starts, about
       560,000 cycles later. RBs 99 to 272 then leave as valid beats that
       carry the next slot's records. With ``CTRL.ING_EN`` low at that
       start, the gather port waits until a core reset. The abandon by a
       first subcarrier is not counted.
     - serious
     - A symbol whose attempt is abandoned is put in fault once the
       attempt's last full word is written. A gather of an RB that is not
       committed while its symbol is in fault ends its descriptor in one
       error beat for that RB, counted in ``DESC_ERRORS``. The next start
       of the symbol clears the fault. A first subcarrier inside a symbol
       is counted in ``ING_ERRORS``. Waiting at the commit frontier of a
       symbol being ingested, or not yet taken, is unchanged.
     - ``resync`` (symbol 3 abandoned by a first subcarrier of symbol 4
       with descriptors queued behind it, then skipped with
       ``CTRL.ING_EN`` low), ``errors`` and ``ordering`` (error beats where
       they waited before), both ordering models
   * - 4.2
     - Slot k-1 filled symbol 6. In slot k the first transfer of symbol 6
       arrives without its first-subcarrier bit. Symbol 5 is abandoned on
       its 3,277th transfer, all of symbol 6 is discarded while ingest
       waits for a first subcarrier, and its count of 273 stays. A gather
       of symbol 6 returns slot k-1's records as valid beats.
     - serious
     - An RB 0 transfer that ingest discards for want of a first
       subcarrier while ``CTRL.ING_EN`` is high clears the count of the
       symbol that its field names and puts the symbol in fault, so its
       gathers end in error beats. Transfers of a symbol skipped with
       ``CTRL.ING_EN`` low are exempt while they carry its field.
     - ``resync`` (symbol 6 sent without its first-subcarrier bit after a
       full slot, and symbol 7 the same way with ``CTRL.ING_EN`` low),
       both ordering models
   * - 4.3
     - ``rst_reg_n`` is first sampled low at ``clk_reg`` edge R0, so the
       register logic enters reset at R2. At R1 the slave raises its write
       readys, and at R2 the write transfers as the logic takes its reset
       values. The write is lost and no response follows. The rule allowed
       this, since only the core's readys fell one edge early.
     - minor
     - The readys of the register port take the first stage of the
       ``rst_reg_n`` pipeline and fall one ``clk_reg`` edge before the
       logic enters reset. The interface states that the register master
       must be reset with ``rst_reg_n``, since a response raised at that
       edge is dropped.
     - ``reg_reset`` (a write held valid across the edge at which
       ``rst_reg_n`` is first sampled low, raised before and after it),
       four-state power-up simulation

Review of the counter change (release 1.1)
------------------------------------------

These findings concern the counter writes of release 1.1 and the ECO that
adds them to the routed layout of release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 10
     - ``DESC_ERRORS`` is 5, and a read and a clearing write of it are
       taken together at ``clk_reg`` edge 2. A rule that a read at the edge
       that raises ``axil_bvalid`` sees the clear conflicts with the rule
       that a read taken with a write of the same register returns the
       value from before the write. The clause that a change within 4
       edges may or may not be seen left the read timing uncheckable.
     - serious
     - The write is applied at the first ``clk_core`` edge after its
       ``clk_reg`` edge. The same-edge rule stays, and every read taken at
       a later ``clk_reg`` edge sees the write. The read timing of the
       counters is stated exactly (*Pembina-CSB interface*, section
       "Event counters").
     - ``config`` (a read and a write taken together, then reads at each
       of the next three ``clk_reg`` edges)
   * - 11
     - ``ING_ERRORS`` is 7. The firmware reads 7 at edge 2 while events
       are counted at edges 2 and 3, then clears the counter at edge 3. The
       event of edge 2 is in neither read. With the read and the clear in
       the usual order, about six edges of events are lost at each
       acknowledgement.
     - serious
     - A write subtracts the value written, floored at 0, instead of
       clearing. This takes 16 value registers and 3 request registers, so
       the block has 8,856 scan registers in eight chains of 1,107.
     - ``errors`` and ``workload`` (events on every edge between the read
       and the write, per-slot sums equal to the events sent)
   * - 12
     - The finishing stage fills every gap of the rows (189,800 instances
       against 34,985 logic cells), so no site is free for a new cell,
       while no cell of release 1.0 may be removed.
     - minor
     - Filler and decap cells are removed only where a new cell goes, and
       the fill is restored after routing. The frozen-placement rule covers
       logic and clock cells and names the fill as its one exception, with
       the reason.
     - the frozen figures of the ECO's sign-off (``cells_moved``,
       ``cells_removed``)
   * - 13
     - The core is first sampled in reset at edge R, and at R+2 a clearing
       write is taken and answered while the counters reset. ``clk_reg``
       then stops with the request register set, and after the reset the
       request clears the counter once more. Nothing wrong is read, but a
       port accepts a transfer into a reset.
     - minor
     - The write readys also fall when the core enters reset, since they
       are raised only at a ``clk_reg`` edge that samples ``rst_core_n``
       high. A request held across a stopped ``clk_reg`` is dropped after
       the reset, because the status block applies a request only once
       ``reg_edge_seen`` shows a ``clk_reg`` edge since the reset, or at
       the edge after the one that first samples ``rst_core_n`` low
       (``core_reset_early``), where a write taken at that edge is
       applied.
     - ``core_reset`` (a write held valid across the edge at which
       ``rst_core_n`` is first sampled low, and the first write after the
       reset)

The counters are not behind a clock gate in the netlist of release 1.0.
Their registers hang on ``clk_core`` leaf nets with the enable in front of
D, so no gate enable had to change for the write.

The first RTL of the change had a fault of its own, which the new
``core_reset`` case found. A write taken at the ``clk_reg`` edge that first
samples ``rst_core_n`` low was answered but never applied, because the port
clears ``reg_edge_seen`` at that edge, so a read at the next ``clk_reg``
edge returned the count from before the write. The status block now also
admits a request where ``core_reset_early`` is set, which is exactly the
edge after that one, and the case passes (``runs/eco_bench.rst``).

In the release run of release 1.1 (``runs/signoff_release_1_1.rst``) every
covering case of findings 10 to 13 passed in its run, and the ECO's
sign-off gave 0 cells moved and 0 removed, with the fill left out of the
placement comparison. Each case was seen to fail on a one-line fault of
the RTL, and the release 1.0 RTL fails six of the runs under the new bench.
The guard against a request held across a stopped ``clk_reg`` cannot be
seen at the ports, since the counters are 0 when it would act, so no bench
case covers it. The results below are those of release 1.0.

Review of the 1.2 GHz grade
---------------------------

These findings concern release 2.0, the function of release 1.1 laid out
anew at 833 ps in the outline and pins of release 1.0. They were shown by
reading, and nothing was run. The periods, the 56 ps lost on every
``clk_core`` path, the budgets of the descriptor input (361 ps against
367 ps used) and the gather output (326 ps against 277 ps), the scaled
memory power, the replay, the outline and the scan chains were recomputed
and found sound.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 14
     - A timing patch registers the write guard one edge later. A gather
       that waits at the commit frontier of the symbol being ingested then
       issues its RB, and ``gth_tvalid`` rises, one edge later than in
       release 1.1. No stall is seen, the uncontended latency is still 8,
       the replay runs after ingest, and data and order are unchanged, so
       the testbench of release 1.1 passes. An equivalence run that names
       only the changed point accepts it too.
     - serious
     - The RTL of release 2.0 must be equal to that of release 1.1 at every
       register and output. It is the 1.1 RTL, with no timing patch, and a
       comparison of the source files by name and digest shows it. The
       grade's netlist is proved equal to the 1.1 RTL at every output and
       memory pin. The proof must not pass on a copy of the RTL in which
       the gather sequencer sees the commit counts one edge later.
       A patch that moves or adds registers will need a lockstep simulation
       of both RTLs at every output port instead (*Pembina-CSB design
       specification*, section "RTL and build").
     - ``make grade-sources``, ``make grade-equiv``, ``make
       grade-equiv-bad``
   * - 15
     - The four short path classes came from release 1.0's sign-off, but
       the grade has release 1.1's function. The counter write paths, from
       the value and request registers on ``clk_reg`` through the
       subtractor and floor into the counters on ``clk_core``, must close
       in one period of 833 ps and were not in the list.
     - minor
     - The starting list of paths is taken from release 1.1's sign-off and
       names the counter write paths.
     - placed and sign-off timing of the grade, worst paths by class
       (``runs/grade_1200mhz_timing.rst``)
   * - 16
     - The placement gate of -44 ps is 5% of 889 ps. At 833 ps it is 2 ps
       looser than the rule.
     - minor
     - Placed timing at SS must reach -42 ps (5% of 833 ps) before the
       grade's clock tree is built.
     - placed timing run of the grade (``runs/grade_1200mhz_timing.rst``)
   * - 17
     - At N = 6 the funnel shift and six lanes of unpacking share the cycle
       before edge 6, where the funnel shift alone had 50 to 55 ps at
       889 ps. At 833 ps that cycle is not expected to close, and the
       latency of 8 edges leaves no cycle to split it into.
     - minor
     - The grade is built and signed off at ``UNPACK_LANES`` = 12 only. The
       bench run at N = 6 stays a function check of the RTL.
     - ``grade/design.json``, the grade's sign-off at N = 12

These results come from the grade's runs in the working tree of commit
6f6a3f2 and were repeated by the release run (*Release run of release 2.0*
in the run records).

.. list-table::
   :header-rows: 1

   * - Covering test
     - Result
   * - ``make grade-sources``
     - passes, the 18 source files of the grade and of release 1.1 alike in
       name and digest; fails on a design file with one path changed and on
       one with a file left out
   * - ``make grade-equiv``, ``make grade-equiv-placed``
     - pass, equivalent at 5,154 points, 448 output bits and 4,664 memory
       pins among them, registers free
   * - ``make grade-equiv-bad``
     - does not pass: the proof ends without an answer, with
       ``u_gather_seq.commit_counts_late`` the one register of the reference
       without a partner. It finds no differing port within its search, so
       the one-edge delay itself is not shown by the proof
   * - placed timing of the grade at SS, against -42 ps
     - +15.7 ps, every path class positive (``runs/grade_1200mhz_timing.rst``)
   * - sign-off timing of the grade, worst paths by class (descriptor
       input, funnel shift, index to bank address, index to write guard,
       counter writes)
     - +47.1, +66.8, +37.5, +34.6 and +39.7 ps at SS
   * - sign-off of the grade at N = 12
     - SIGNOFF PASS with ``grade/design.json`` at the RTL's default of 12
       lanes; replay 3,829 edges, latency 8, no ingest stall

Review of the release 2.1 change
--------------------------------

These findings concern release 2.1, a clock gate on each of the 32 memory
clock pins of the 1.2 GHz grade, enabled by that port's access, with a
power goal of 90 mW. They were shown by reading the plan against the
requirements, the landed wrappers, bank group, index, clock tree script,
constraints and the Liberty views of the memories and the clock gate, and
nothing was run. The power split (103.3 mW on the clock pins, 61.9 mW added
for IR, 2.8 mW leakage, 11.1 mW of cells), the bound of 3.2 gated edges a
cycle (10.2 mW), the estimate of at most 86 mW, the skew and insertion
budgets, the enable's setup and hold at the gate, the enables against the
macros' own pins, the use of read data only in the cycle after a read,
resets in mid-traffic and power-up, and the latency of 8 edges were
recomputed and found sound.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 18
     - The plan took each gate's enable with ``scan_mode`` low and tied its
       test enable low. In ``shift`` no clock then reaches the 32 memory
       clock pins, and the 3,168 address and data pins of the banks and the
       1,430 address, data, mask and read enable pins of the index macros
       keep timing checks against a clock that never arrives, about 4,600
       unconstrained endpoints where release 2.0 had none. The scan stitch
       also moves every tied-low test enable to ``scan_en``, so the layout
       would not be the design described.
     - serious
     - The gate's enable is the port's select alone and its test enable is
       ``scan_en``, as on every other gate. In ``shift`` the memories are
       clocked and ``scan_mode`` blocks every access at their pins, as in
       release 2.0.
     - sign-off ``constrained`` and timing of mode ``shift`` on the 2.1
       layout
   * - 19
     - Each memory pin hangs on its trunk tap through one buffer 2 um from
       the pin, so no branch above can give back the gate's delay. A
       one-load gate sized by load count is an ``ICGx2`` SLVT, 70.4 ps at
       SS against the buffer's 41.2 ps. The latest pin would fall behind
       the register mean, the index read paths, the two tightest classes of
       release 2.0, would lose about 30 ps, and hold at the memory inputs
       about 12 ps at FF.
     - serious
     - Each gate takes the place of that buffer and is sized by its load to
       the buffer's delay (``ICGx5`` SLVT), outside the sizing by load
       count, so each memory pin keeps its 15 to 50 ps lead.
     - clock report of the 2.1 layout (each gate's input and memory pin),
       worst paths of the index read classes, memory input hold at FF
   * - 20
     - The plan asked for a bench run that counts edges at each memory
       clock pin. The sign-off takes at most twelve bench runs, which the
       bench already has, so a thirteenth fails the ``design`` check, and
       the testbench is frozen for this change.
     - minor
     - The edge count is a project script outside the testbench that binds
       a counter to each memory wrapper, runs the bench's ``workload`` and
       ``random`` runs, fails on an access without an edge or an edge in
       ``func`` without an access, runs in ``make signoff``, and keeps the
       patch that it was seen to fail on.
     - ``make lp-edges``, ``make lp-edges-bad``

These results come from the runs of release 2.1 in the working tree of
commit cb2b465 and after it (*Power of release 2.1* and *Clock tree of
release 2.1* in the run records), and were repeated by its release run on
commit a80336c (*Release run of release 2.1*).

.. list-table::
   :header-rows: 1

   * - Covering test
     - Result
   * - sign-off of release 2.1, checks ``constrained`` and ``slack``
     - pass. No endpoint is unconstrained in ``shift``, and the run times
       46,660 endpoints over both modes (release 2.0: 46,596), the 64 more
       being the gates' enables. Mode ``shift`` has setup +5,470.5 ps at SS
       and hold +10.8 ps at FF
   * - clock report of the 2.1 layout, SS
     - the 32 gates' inputs arrive at 235.6 to 259.3 ps. 22 gates are
       ``ICGx5`` (42.5 to 43.2 ps, the buffer's 41.2 ps within 2 ps) and 10
       are ``ICGx8DC`` (28.3 to 29.2 ps). The memory pins lead the register
       mean by 31.5 to 45.4 ps
   * - index read classes of the 2.1 sign-off timing, SS
     - index read to bank address +45.5 ps, index read to write guard
       +47.9 ps (release 2.0: +37.5 and +34.6 ps)
   * - memory input hold at FF
     - +18.0 ps (release 2.0: +19.0 ps)
   * - ``make lp-edges``
     - passes: 66,406 pin edges and 66,406 accesses in the ``workload``
       run, 12,589 and 11,015 in the two ``random`` runs, no access without
       an edge and no edge without an access
   * - ``make lp-edges-bad``
     - fails as it must: with the bank gates' enable one edge late, 533
       accesses without an edge and 533 edges without an access in the
       ``workload`` run

Review of release 2.2
---------------------

These findings concern release 2.2, release 2.1 with 82 clusters of spare
cells added to its routed layout so that a later function change of the
1.2 GHz grade can be made in the metal layers only. They concern the
floorplan and scan check, the cells of a cluster, the clock trace of the
spare report and the spares that each control zone gets.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 21
     - The floorplan and scan check counts every cell with an SI pin as a
       scan flop, which must be on a chain and reached by ``scan_en``. The
       spare flops are tied off outside the chains, so ``make signoff``
       would fail on release 2.2 with ``every scan flop is on a chain (164
       are not)`` and ``scan enable reaches 8856 of 9020``.
     - serious
     - The check leaves the ``spare_`` flops out of those two rules and
       counts them. The spare report holds their SI and SE to the tie nets
       of their cluster. The check must still fail on an ordinary flop left
       out of a chain.
     - the floorplan and scan check on the 2.2 layout, ``make
       floorplan-bad-chain``
   * - 22
     - Every delay cell of the kit (``HB1xp67`` to ``HB4xp67``) matches
       ``*xp*`` on the don't-use list, so none of them can be the hold
       spare of a cluster.
     - minor
     - The hold spare is ``BUFx2``, the delay buffer of the flow's own hold
       repair.
     - the spare report's role list of each cluster
   * - 23
     - ``clk_reg`` is the output of ``u_clock_reset.u_reg_clock_gate``. A
       clock trace that rejects every clock gate would reject every spare
       flop of the register slave.
     - minor
     - The trace stops at that gate's output, and it fails a flop whose
       clock passes any other gate.
     - the spare report on the 2.2 layout (16 flops end at ``clk_reg``)
   * - 24
     - Release 1.1 added 387 logic cells and 19 ``clk_reg`` registers.
       The 48 gates and 8 flops planned near each zone are about a tenth of
       that.
     - minor
     - The register slave zone gets 96 gates and 16 flops on ``clk_reg``.
       The specification states the size of change served and that a change
       of release 1.1's size needs new base layers (*Pembina-CSB design
       specification*, section "Size of change served").
     - the spare report's zone figures

These results come from the release run of release 2.2 on commit a6078b8
(final DEF MD5 ``e2f0d94b...``, *Release run of release 2.2* in the run
records), its sign-off of release 2.2 and the ``make spare-checks`` that
it ran after that sign-off.

.. list-table::
   :header-rows: 1

   * - Covering test
     - Result
   * - floorplan and scan check on the 2.2 layout
     - passes: 164 spare flops left out of the scan rules, every scan flop
       on one of the 8 chains of 1,107, ``scan_en`` reaching 8,856 of
       8,856 flops
   * - ``make floorplan-bad-chain``
     - fails as it must: with ``u_regs.axil_rresp[0]`` taken off its chain,
       ``every scan flop is on a chain (1 are not)``
   * - role list of each cluster in the spare report
     - all 82 clusters have their 17 roles with the allowed masters and no
       don't-use cell, the hold spare a ``BUFx2_ASAP7_75t_R``
   * - clock trace of the spare report
     - the 16 flops of clusters c00 to c07 end at ``clk_reg``, the other
       148 at ``clk_core``, and no spare flop passes another gate
   * - zone figures of the spare report
     - register slave at least 106 gates and 16 flops on ``clk_reg`` at
       each of its 120 registers, gather sequencer and write stage at least
       52 gates and 8 flops at each register

Review of release 2.3
---------------------

These findings concern release 2.3, which adds ING_CAUSE in ``STATUS[4:3]``
and ``REVISION`` at 0x18 by rewiring spares of release 2.2 with every base
layer kept. They were shown by reading the plan of the change, before its
RTL and layout, and concern the scan chains, the spare report, the clock
of the cause flops, the RTL proof, the terms of the change and the meaning
of the field at a saturated count.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 25
     - Binding by shortest wire gives both cause bits the two flops of the
       cluster beside the error event register. Stitching each into the
       nearest link puts both on one chain, which then holds 1,109
       registers against 1,107 on the others, and the floorplan and scan
       check fails on the balance.
     - serious
     - Each used spare flop goes into the nearest link of a chain that has
       gained no flop in this release, so two chains hold 1,108.
     - floorplan and scan check and scan shift on the 2.3 layout
   * - 26
     - The cluster beside the error event register is the one complete
       cluster that release 2.2 placed within 25 um of it. Once the change
       uses its flops, that register fails release 2.2's reach rule, and the
       register slave keeps fewer gates than release 2.2's minimum of 96.
       A spare report that holds the unused spares to release 2.2's
       minimums cannot pass.
     - serious
     - The report checks the used spares' bindings and nets, and the
       unused spares' ties, open outputs and clock leaves as in release
       2.2. Reach and the spares of each kind left, per register and per
       zone, are figures for the next change and are not held to release
       2.2's minimums.
     - spare report on the 2.3 layout
   * - 27
     - Neither the binding nor the clock rule kept a cause flop off a
       ``clk_reg`` leaf, and the slave's 16 ``clk_reg`` spare flops lie
       near the read logic that the cause feeds. On a ``clk_reg`` flop the
       field misses an error flagged between two ``clk_reg`` edges and
       keeps its old cause through a core reset. Timing and a next-state
       equivalence need not see it.
     - serious
     - A flop is bound only to a spare whose leaf carries its RTL
       register's clock, for the cause an ungated ``clk_core`` leaf of
       registers. The spare report checks it.
     - spare report and its bad input with a cause flop on a ``clk_reg``
       leaf; bench cases of an error on a ``clk_reg`` edge and between
       edges, and of a core reset alone
   * - 28
     - An RTL proof that leaves read data bits 0, 1 and 9 and both
       response codes open at every address passes a decode of word 6 from
       address bits 4:2 alone, which answers a read of 0x38 with OKAY and
       0x0000_0203. So do the sign-off's equivalence and a bench that
       tests SLVERR only at 0x1C.
     - minor
     - Each open point is open only where its own address is read or
       written, and every other address is compared in full. The bench
       reads and writes the aliases 0x38, 0x58, 0x98 and 0xD8.
     - own RTL proof and its bad input; bench run ``config``
   * - 29
     - Near the error event register only one complete cluster is sure to
       lie in reach, and a term that synthesis merged into a wider cone
       needs far more gates than the ingest half's 10.
     - minor
     - The first step finds each term as a net of the 2.2 netlist, proves
       it against its RTL signal and counts the free spares of each kind
       in reach. A term that is no net is rebuilt from nets, spares up to
       50 um away may be used with a spare buffer, and a change that still
       needs a new cell is reported as a miss.
     - the terms and binding of the change's run record
   * - 30
     - With ``ING_ERRORS`` saturated after errors of cause 1, a field fault
       is flagged but not counted. The registers load cause 2, while a
       field defined as the cause of the latest counted transfer keeps 1,
       so a model written from that wording fails against the RTL.
     - minor
     - The field holds the cause of the latest transfer that ingest flags
       as an error since the core reset, counted or not.
     - bench run ``errors``, flagged transfers of each cause with
       ``ING_ERRORS`` at 0xFFFF

These results come from the release run of release 2.3 (*Release run of
release 2.3* in the run records), its sign-off of release 2.3 and the
project checks, simulations and proofs that it ran on the same layout and
sources.

.. list-table::
   :header-rows: 1

   * - Covering test
     - Result
   * - floorplan and scan check and scan shift on the 2.3 layout
     - pass: chains 0 and 1 hold 1,108 registers and the other six 1,107,
       the two used spare flops are held to the scan rules, and 300 bits
       of each chain shift through without a mismatch. With
       ``spare_c79_dff0`` taken off its chain the check fails, as it must
       (``make metal-floorplan-bad-chain``)
   * - spare report on the 2.3 layout
     - passes with 40 used spares checked against the binding and the
       unused ones against release 2.2's ties, outputs and leaves. Its
       figures: 8,853 of 8,856 registers within 25 um of a whole unused
       cluster, the register slave at least 75 gates and 16 ``clk_reg``
       flops, the gather sequencer and write stage 52 gates and 8 flops
   * - clock of the cause flops and the report's bad input
     - both cause flops on ``clknet_leaf_19_clock_tap_0_out``, an ungated
       ``clk_core`` leaf of registers. With ``spare_c79_dff0`` moved to the
       ``clk_reg`` leaf ``clknet_leaf_0__12569_`` the report fails, as it
       must (``make metal-spare-report-bad``)
   * - bench cases of a flagged transfer on a ``clk_reg`` edge and between
       edges, and of each reset alone (runs ``errors``, ``core_reset`` and
       ``reg_reset``)
     - pass
   * - own RTL proof and its bad input
     - equal at 22,970 points (``make metal-equiv``); the decode of word 6
       from address bits 4:2 fails at 4 points of 0x18, requested at 0x38,
       and nowhere else (``make metal-equiv-bad``)
   * - bench reads and writes of 0x38, 0x58, 0x98 and 0xD8 (run ``config``)
     - pass; on the same bad decode the run fails with ``register 0x38
       reads 0x00000203, expected 0x00000000`` (``make metal-bench-bad``)
   * - terms and spare counts of the change
     - 30 of 39 terms found as nets and proved equal to their RTL signals;
       the four classifications of the error event are no nets, and the
       cause is rebuilt from three register outputs. 9 clusters lie
       within 50 um of the error event register, and only c79's two flops
       are on ``clk_core`` (``runs/metal_release_2_3.rst``)
   * - flagged transfers of each cause with ``ING_ERRORS`` at 0xFFFF (run
       ``errors``)
     - pass: causes 1, 2 and 3 each load with the count held at 0xFFFF

Results
-------

These results come from the release run (``make signoff`` in a fresh
clone of commit f524bc5, whose RTL is that of b3f3759 with every change of
the third review), and from the ordering models on commit 39e9379.

.. list-table::
   :header-rows: 1

   * - Covering test
     - Result
   * - ``workload``
     - passes, replay 3,829 edges, latency 8, no ingest stall
   * - ``random``, ``errors``, ``config``, ``core_reset``, ``reg_reset``,
       ``frontier``, ``overwrite``, ``powerup``, ``resync``, ``ordering``
     - pass; ``ordering`` failed on finding 3.2 before its fix. Before
       their fixes ``resync`` failed on findings 4.1 and 4.2 and on the
       first fix of 4.1 (3.3), and ``reg_reset`` on 4.3, with the lines
       quoted below
   * - sign-off run of the release (bench, coverage, mutants and the rest)
     - SIGNOFF PASS; 663 of 663 lines and 273 of 273 branches covered; 28 of 30
       mutants caught over all modules and 18 of 20 in control logic,
       against 27 of 30 and 19 of 20 in the mutant check of the RTL before
       the third review (commit 1b5b617).
       The new control survivor is the guard that drops a queued abandon
       at a clear, which timing leaves unreachable (*Pembina-CSB design
       specification*, section "Mutants that no test can catch")
   * - bench run at 6 lanes
     - passes in the release run, replay 7,650 edges (3,825 scaled to
       12 lanes), latency 8
   * - four-state power-up simulation
     - passes in the release run, no control output unknown after reset
   * - ``formal/ordering_messages.m``, ``formal/ordering_pipeline.m``
     - pass at 15.0 M and 8.5 M states, in 68 s and 210 s of the 300 s
       that the model make file allows; all 26 broken variants that it
       lists, the 5 of the fault marks among them, fail as they must
   * - clock report at SS and FF
     - every limit met: latest ``clk_core`` sink 312.2 ps at SS, skew
       64.5 ps. The memory clock pins lead the register mean by 19.3 to
       49.5 ps and the registers lie within 17.6 ps of it, inside the plan's
       15 to 50 ps and 20 ps
   * - hold-buffer area check
     - 1,043 buffers, 87.4 um2, 1.44% of cell area
   * - hold at FF in the sign-off timing
     - +12.4 ps, release run

The failing runs before the fixes gave these lines, among others.

.. list-table::
   :header-rows: 1

   * - Finding
     - Run on the RTL before its fix
     - Lines
   * - 4.1
     - ``resync`` on the frozen RTL (commit 1b5b617)
     - ``gather of symbol 3 still waits at RB 99, 40 edges after the
       abandon``; ``gathers do not finish, 234 beats outstanding, next
       symbol 3 RB 99``; ``register 0x10 reads 0x00000002, expected
       0x00000003``
   * - 4.2
     - ``resync`` on the frozen RTL (commit 1b5b617)
     - ``symbol 6 RB 0 returned the data of the version taken at edge
       13621, no longer current when the descriptor was accepted at edge
       30067``, and the same for RBs 1 to 19
   * - 4.3
     - ``reg_reset`` on the frozen RTL (commit 1b5b617)
     - ``register port ready at a clk_reg edge at which its logic is in
       reset (awready 1 wready 1 arready 0)``; ``write held across the
       register reset was not answered``
   * - 3.3
     - ``resync`` on commit eb08357
     - ``error beat for symbol 9 RB 0, which its attempt can still
       commit``, for restarts 0 to 3 transfers after RB 0

