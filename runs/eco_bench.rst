Release 1.1 counter write bench
===============================

In release 1.1 a write of V to ``DESC_ERRORS`` (0x0C), ``ING_ERRORS`` (0x10)
or ``ING_SYMBOLS`` (0x14) subtracts V from the counter, floored at 0, so
that firmware can read a count, write the value read back and lose no event
counted after its read. V is ``axil_wdata[15:0]``, with a byte whose strobe
is low taken as 0. The write is registered at its ``clk_reg`` edge E and
applied at the next ``clk_core`` edge E+1, where an event of the same edge
is counted after the subtraction. A read taken at E returns the old value,
and a read at a later ``clk_reg`` edge sees the subtraction.

The testbench cases for the change are in ``tb/csb_tb.sv`` of the release
1.1 patch (``eco/release_1_1.patch``, applied by ``make eco-src``). They run
inside the twelve runs of ``eco/design.json``, at the ports only, with exact
expected values. The bench's register model now subtracts a counter write
at the edge that takes it, so every quiet read of a counter is judged
exactly. The monitor also checks at every ``clk_reg`` edge that
``axil_awready`` and ``axil_wready`` are high only after a ``clk_reg`` edge
that sampled ``rst_core_n`` high.

Cases
-----

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - What is checked
   * - read with the write, and 1, 2 and 3 ``clk_reg`` edges after it
     - ``config``
     - for each counter, a read taken at the write's edge returns the old
       count and a read taken 2, 4 or 6 ``clk_core`` edges later returns
       the count minus V, one trial for each distance
   * - byte strobes
     - ``config``
     - strobes 0001, 0010, 0000, 1100 and 1111 on ``DESC_ERRORS``, upper
       data bytes set
   * - writes larger than the count
     - ``config``
     - 0x1234 on an ``ING_SYMBOLS`` of 4, the count plus one and the count
       itself on ``ING_ERRORS``, each leaving 0
   * - back-to-back writes to the three counters
     - ``config``
     - writes taken 6 edges apart, as fast as the slave takes them, each
       counter left with its own subtraction
   * - acknowledge under errors on every edge
     - ``errors``
     - three slots of 1,000, 1,100 and 1,200 descriptor and ingest errors,
       both counters read and written back in turn while both streams run,
       the sums of the values written back and the count left at the end
       equal to the errors sent in each slot
   * - acknowledge of every symbol of a slot
     - ``workload``
     - one read and write-back of ``ING_SYMBOLS`` per symbol, the write
       applied at the 12th edge after the symbol's last transfer, the sum
       over the slot equal to 14
   * - writes to saturated counters
     - ``errors``
     - V = 0 under strobes 0000 and 1100 while errors arrive on every edge
       (stays 0xFFFF), 0x1234 (0xEDCB), 0xFFFF (0), then counting again
   * - write held across the edge that first samples ``rst_core_n`` low
     - ``core_reset``
     - ``rst_core_n`` lowered 0 to 3 edges after the valid, the write taken
       after the reset where its ready could not rise before it, answered
       OKAY, counter 0 after the reset
   * - read at the last ``clk_reg`` edge before the core reset
     - ``core_reset``
     - a write taken at the edge that first samples ``rst_core_n`` low, and
       a read at the next ``clk_reg`` edge, which must return the count
       minus V
   * - first counter write after a core reset
     - ``core_reset``
     - 12 errors, a write of 5, a read of 7, four times
   * - counters across a register reset
     - ``reg_reset``
     - the count kept, the first access after the reset a counter write
       taken at the third ``clk_reg`` edge after the release, and a write
       held across the edge that first samples ``rst_reg_n`` low, raised
       before it (taken at the next ``clk_reg`` edge and applied) and after
       it (taken after the reset)
   * - first access after power-up
     - ``powerup``
     - a counter write taken at the third ``clk_reg`` edge after the
       release and answered OKAY, then the first symbol acknowledged

Sign-off runs
-------------

Every run is ``signoff run signoff/pembina_csb_eco.toml`` with ``-j 4`` from
the root of the checkout, on the RTL of the patch, which this work left as
it was. The folders are under ``build/signoff/``.

.. list-table::
   :header-rows: 1

   * - Run
     - Bench
     - ``--only``
     - Result
     - Bench simulation, all twelve runs
   * - ``bench_0``
     - release 1.0 bench
     - ``lock,design,bench``
     - FAIL, ``config`` only: ING_SYMBOLS reads 0, expected 4 to 4
     - 12.5 s
   * - ``bench_1``
     - new cases, without the read before the core reset
     - ``lock,design,bench``
     - PASS, 15 of 15 items, 67 s wall
     - 11.5 s
   * - ``cov_1``
     - as ``bench_1``
     - ``bench,coverage,mutants``
     - PASS: 684 of 684 lines and 285 of 285 branches, mutants 28 of 30
       (2 proved equivalent) and 18 of 20, 6 min 16 s wall
     - as ``bench_1``
   * - ``mut_seed2``
     - as ``cov_1``
     - ``mutants``, ``--seed 2``
     - PASS: 27 of 30 and 18 of 20
     - as ``bench_1``
   * - ``bench_2``
     - final
     - ``lock,design,bench``
     - FAIL, ``core_reset`` only, on the RTL fault below, 59 s wall
     - 11.3 s
   * - ``cov_2``
     - final
     - ``bench,coverage,mutants``
     - ERROR: coverage and mutants need every run to pass unmutated
     - as ``bench_2``
   * - ``eco_full2``
     - final, RTL mended (commit 57b29be)
     - whole run, ``-j 12``
     - SIGNOFF PASS: bench 15 of 15, 684 of 684 lines and 285 of 285
       branches, mutants 28 of 30 (2 proved equivalent) and 18 of 20,
       ``gatesim`` 24 of 24
     - 13.3 s

The survivors of ``cov_1``, and of ``eco_full2`` after the RTL was mended, are mutants 18, 29, 91 and 96, with the same
changes as those that the *Pembina-CSB design specification* argues in
section "Mutants that no test can catch". None of its 50 mutants lies in the
logic added by the change, apart from mutant 106 (the write ready's
condition stuck at 0), which ``powerup`` catches. The review draw
``mut_seed2`` left mutants 2, 15, 18, 99 and 105 alive, all in release 1.0
logic (``csb_gather_seq``, ``csb_clock_gate``, ``csb_ingest``,
``csb_pack``). They were not examined.

RTL fault
---------

A write whose ready rose at a ``clk_reg`` edge that sampled ``rst_core_n``
high can be taken at the next ``clk_reg`` edge E, where ``rst_core_n`` is
first sampled low. The core logic enters reset only at E+1, and one more
``clk_reg`` edge (E+2) comes before the clock stops. The write is answered
OKAY but never applied, because ``reg_edge_seen`` is cleared from the port
at E and masks the request at E+1. A read taken at E+2 returns the count
before the write:

.. code-block:: text

   bench: core_reset, DESC_ERRORS write valid raised after edge 19386, rst_core_n first sampled low at edge 19389
   bench: core_reset, write taken at edge 19389, rst_core_n first sampled high at edge 19397
   bench: core_reset, DESC_ERRORS read at edge 19391, the last clk_reg edge before the reset, reads 13
   BENCH FAIL edge 19402 (17267535): DESC_ERRORS read at the clk_reg edge after a write taken as rst_core_n is first sampled low is 13 (0xd), expected 12 (0xc)

In a scratch copy of the RTL, clearing ``reg_edge_seen`` from
``core_reset_early`` alone (not from the port) passed all twelve runs, but
that changes a register of release 1.0. The RTL was mended instead in the
status block (commit 57b29be): a request is applied where ``reg_edge_seen``
or ``core_reset_early`` is set. ``core_reset_early`` is set at exactly the
edge after the one that first samples ``rst_core_n`` low, and is clear in
the first cycles after the reset, so the held request of finding 13 is
still dropped. With that change all twelve runs pass, and the whole
sign-off run ``eco_full2`` passed with the ECO layout built from it.

Faults that each case caught
----------------------------

Each fault is one line changed in a scratch copy of the patched RTL, run
with the final bench in a local build that uses the bench check's simulator
options. The release 1.0 RTL with the new bench also fails ``workload``,
``errors``, ``config``, ``core_reset``, ``reg_reset`` and ``powerup``.

.. list-table::
   :header-rows: 1

   * - Fault
     - Run
     - First failing case
   * - write applied at both edges of its ``clk_reg`` cycle
     - ``config``
     - ``DESC_ERRORS`` after the same-edge trial: 0x2BF, expected 0x2C2
   * - write applied at the ``clk_reg`` edge after E
     - ``config``
     - read 2 edges after: 706, expected 699 (the same-edge, 4-edge and
       6-edge reads pass)
   * - event at the apply edge dropped, ``DESC_ERRORS``
     - ``errors``
     - slot 0 sum 969, expected 1000
   * - event at the apply edge dropped, ``ING_ERRORS``
     - ``errors``
     - slot 0 sum 969, expected 1000
   * - event at the apply edge dropped, ``ING_SYMBOLS``
     - ``workload``
     - slot sum 4, expected 14
   * - strobe of byte 1 ignored
     - ``config``
     - strobe 0001: 0x000, expected 0x29C
   * - no floor at 0
     - ``config``
     - ING_SYMBOLS reads 0xEDD0 after 0x1234, expected 0
   * - 0xFFFF plus an event wraps, ``ING_ERRORS``
     - ``errors``
     - reads 0x000E after the zero write, expected 0xFFFF
   * - saturated ``DESC_ERRORS`` ignores writes
     - ``errors``
     - 0xFFFF after 0x1234, expected 0xEDCB
   * - ``ING_ERRORS`` request subtracts from ``DESC_ERRORS``
     - ``config``
     - ``ING_ERRORS`` after the same-edge trial: 0x29D, expected 0x19F,
       and the back-to-back case: 0x188, expected 0x118
   * - ``rst_core_n`` taken out of the write ready
     - ``core_reset``
     - monitor: awready raised at an edge that sampled ``rst_core_n`` low,
       then the write taken into the reset
   * - request dropped while ``rst_reg_n`` is sampled low
     - ``reg_reset``
     - write raised before the reset: 0x39, expected 0x35
   * - counters cleared by the register reset
     - ``reg_reset``
     - first write after the reset: 0, expected 0x39
   * - ``ING_SYMBOLS`` request decoded from 0x10
     - ``powerup``
     - 0x14 reads 1 after its acknowledge, expected 0
   * - counter writes answered SLVERR
     - ``powerup``
     - first counter write after power-up not OKAY

Benches outside the sign-off runs
---------------------------------

Neither writes a counter, so neither was changed. On the patched RTL, with
the simulator named in ``tools/README.rst``, ``tb/csb_saturation_tb.sv``
passed (214,749,420 edges, 65,550 whole symbols, 23 register checks, 4,213
beats, 69 s), ``tb/csb_powerup_tb.sv`` passed, and the power-up bench with
``+no_reg_reset`` failed as it must.

Open points
-----------

* The guard of ``reg_edge_seen`` on the counter write is not observable at
  the ports. A request left over from a write taken at the last
  ``clk_reg`` edge before a core reset would be applied at the first edge
  after the reset, when every counter is 0 and no event can yet occur. The
  ``core_reset`` run reaches that state (offset 2), and a scratch copy
  without the guard passed all twelve runs.
* ``ING_SYMBOLS`` counts one event every 3,276 edges, not on every edge.
  The write-backs in ``workload`` are aimed at the count's edge with a
  delay of 11 or 12 edges after the last transfer, which was read from a
  probe into the design outside the bench. That probe counted 10 of the 14
  write-backs applied at the edge that counted a symbol, and the other 4
  symbols counted between the read and the write. The sum check does not
  depend on the delay, but fewer write-backs would meet a count if it
  changed.
* For the error counters, a write-back counts as one under errors on every
  edge where both streams had a transfer on every edge from 16 edges before
  its read to after its write. A probe counted 104 of 111 ``DESC_ERRORS``
  and 104 of 110 ``ING_ERRORS`` write-backs applied at an edge with an
  event.
* The first write after power-up meets a count of 0, so only its edge and
  its response are judged there.
* The bench was not run on the 1.1 netlists (``gatesim``), and coverage and
  mutant figures exist only for ``cov_1``, before the read at the last
  ``clk_reg`` edge was added.
