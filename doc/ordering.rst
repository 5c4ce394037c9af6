Memory ordering models
======================

The commit counts, the in-order write queue, the bank arbitration with its
write guard, the index collision hold and the slot overwrite together form
the memory ordering protocol of Pembina-CSB. Two Murphi models check this
protocol at the smallest size at which requests collide. You run them with
``make model``, which builds each model with rumur, compiles the verifier
with ``-O2 -mcx16`` and runs it with 4 threads. They are not part of CI.

.. list-table::
   :header-rows: 1

   * - Model
     - File
     - Level
     - Deadlock check
   * - Message model
     - ``formal/ordering_messages.m``
     - one rule for each message that a unit takes, in any order
     - a state with no enabled rule
   * - Pipeline model
     - ``formal/ordering_pipeline.m``
     - one rule for each ``clk_core`` edge, every register of the protocol
     - bounded waits and a lost-commit invariant

Scaled geometry
---------------

Both models use 2 symbols of 3 RBs, 2 banks in each group and a write queue
of 2 entries. A word holds 4 units and a record takes 2 or 3 units, which
keeps the full-size ratio of a record to a word (124 to 196 bits out of
256), so a record lies in one word or across two words of different groups,
and at most one word completes per record. Three record layouts are used:

.. list-table::
   :header-rows: 1

   * - Layout
     - Record units
     - What it exercises
   * - A
     - 2, 2, 2
     - two RBs in word 0, RB 1 ending on a word boundary, a last RB that completes no word, so only the flush word follows
   * - B
     - 3, 3, 3
     - RB 0 alone in word 0 (commit 1), RBs 1 and 2 across two groups, the last RB completing a word and adding a flush word
   * - C
     - 3, 3, 2
     - the last RB ending on a word boundary, so its word carries the full commit and no flush follows

Each row has 3 words. Word w of symbol s lies in group ``w mod 2``, bank
``(w div 2) mod 2``, address s, so the two symbols share banks at different
addresses. The three RBs of a symbol share one index word, so every index
write of a symbol can meet a read of another of its RBs.

Symbol 0 is ingested by up to two slots, each in any layout, and either
slot can be abandoned between records. Symbol 1 is ingested once, whole, in
layout B. This limit keeps each model under five minutes. Words of symbol 1
still contend with gathers of symbol 0 for the same banks, and the reverse.

Properties
----------

Both models check the same properties.

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - Data
     - Every RB returned carries the index entry and words of the slot whose commit let it issue. A stale or mixed word fails.
   * - Ownership
     - A word reaches a bank only while its slot owns the row, that is, no later clear of its symbol has been applied.
   * - Order
     - RBs are returned in descriptor order, each descriptor in ascending RB order, none missing.
   * - No lost commit
     - Once a finished slot's words have left the packer and the queue, its commit count is 3.
   * - Deadlock
     - Message model: no state without an enabled rule, apart from a gather that waits for a symbol that no slot will commit. Pipeline model: a committed RB issues within 2 cycles, and a queued word leaves the queue within 9 cycles.

The pipeline model also checks the single-port rule at every bank, the
index macro rule (no read and write of one word at one edge) and the queue
depth.

Pipeline model
--------------

The pipeline model holds every register of the protocol and advances them
all at each edge. The environment chooses, at each edge, what ingest does
(next subcarrier, a fault or a first subcarrier of a new symbol) and
whether a descriptor is offered.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers and tables in the model
   * - Ingest and compressor
     - symbol, RB, subcarrier position, layout, completed record
   * - ``csb_pack``
     - taken record, ``clear_valid``, ``idx_wr_*``, ``word_*``, pending flush word
   * - ``csb_index``
     - request register, 2 x 3 entries (slot, offset, width)
   * - ``csb_write_stage``
     - queue of 2 (symbol, word, commit, slot, age), commit count per symbol
   * - Bank groups
     - write register, 2 x 2 x 2 words (slot that wrote them)
   * - ``csb_gather_seq`` and read path
     - descriptor register, index address register, index read data, bank address registers

Timing follows the interfaces between the units as the RTL has them:

* A record is taken by the packer one edge after its last subcarrier.
  ``clear_valid`` is loaded at the take of RB 0, and ``idx_wr_valid`` and
  ``word_valid`` one edge after a take. The flush word follows the last full
  word by one edge.
* ``csb_index`` registers a request and writes the macro at the next edge,
  2 edges after ``idx_wr_valid``.
* A word enters the queue one edge after ``word_valid`` and can be accepted
  from the next edge. Its commit is loaded into the count at the accept
  edge, and the bank is written at the edge after.
* The sequencer issues the head RB when it is below the registered count,
  no collision hold applies and ``gather_hold`` is low. The index is read
  one edge later, the bank-address registers load one edge after that, and
  the banks are read at the next edge, where the data check is made.
* ``wq_force`` is high while the head has waited 8 cycles in the queue.
  ``gather_hold`` is high while any queued word has waited 6 cycles.

Record interval
~~~~~~~~~~~~~~~

The record interval and the force limit keep their full-size values: a
record takes 12 subcarriers and a word is forced after waiting 8 cycles.
Every pipeline latency is also the full-size one, so each margin that the
protocol relies on is checked in cycles as the RTL has it:

* When a symbol ends and the same symbol starts again at once, its flush
  word is written 1 edge before the new clear is applied.
* Between a clear and the first word of its slot there is at least one
  record interval, far more than the 3 edges in which an RB issued before
  the clear reaches the banks.
* Words arrive one record apart apart from the flush word, and each leaves
  the queue within 9 cycles, so the queue holds at most 2.

Left out of the pipeline model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The aligner, the unpacker and the output register. The data check is
  made where the banks are read, and the later stages are a fixed-latency
  pipe that cannot reorder or drop an RB.
* The output-buffer credit. A credit stall delays an issue in the same way
  as a gap between descriptors, which the environment already chooses
  freely.
* Gaps in ``ing_tvalid`` inside a symbol. A gap only lengthens the time
  between records, which adds slack to every margin above. Gaps between
  symbols are modelled.
* A fault before RB 0 of a symbol is complete. Such a symbol sends no clear
  and no word, so the protocol sees nothing of it.
* Descriptors other than a single RB or all 3 RBs of a symbol, and
  descriptors with the error bit.
* The register file, resets and scan. The write enable and ``scan_mode``
  play no part in ordering.

Message model
-------------

The message model has the same units, tables and geometry as the pipeline
model, without a clock. Each rule is one unit taking one message:

.. list-table::
   :header-rows: 1

   * - Link
     - Messages
   * - packer to write stage, in order, 2 deep
     - clear, word (symbol, word, commit, slot)
   * - packer to index, 1 deep
     - entry write (symbol, RB, slot, offset, width)
   * - sequencer to index, 2 deep
     - read (symbol, RB, slot expected)
   * - index to bank stage, 2 deep
     - read with its entry

Each unit checks that the message it takes is one that its state expects.
The write stage expects a clear only for a slot newer than the owner of the
row, and a word only of the owning slot and in word order. The index expects
entries of one slot in RB order, a newer slot starting at RB 0. A message
that a unit does not expect is an error.

Without a clock, the model needs the timing facts of the pipeline as
ordering rules. The pipeline model checks every one of them cycle by cycle,
since breaking any of them fails its data check.

.. list-table::
   :header-rows: 1

   * - Rule
     - Where the pipeline keeps it
   * - A word's bank write and its commit are one step.
     - The count loads at the accept edge and the bank is written at the next edge, while the earliest read that the new count allows is 3 edges later.
   * - An index entry is written before a commit that covers its RB.
     - ``idx_wr_valid`` for RB r is loaded no later than the ``word_valid`` whose commit covers r, and the macro is written before the word can be accepted.
   * - A clear reaches the commit count before its slot's first entry reaches the index.
     - ``clear_valid`` leads ``idx_wr_valid`` by at least one edge, and ``csb_index`` adds one more.
   * - A read issued under an older slot reads the index and banks before the new slot writes them.
     - An RB reaches the index in 1 edge and the banks in 3, while the new slot's first entry lands 3 edges after the clear and its first word at least one record later.

The model leaves out the cycle timing itself, so arbitration, the collision
hold, the write guard and the queue depth are checked only in the pipeline
model. The packer waits for room on its link instead of overflowing it. A
livelock, in which states repeat without serving a committed RB, is not
checked in the message model. In the pipeline model the bounded waits rule
it out.

Decisions
---------

The unit interfaces leave the following open, and the models fix them as
stated. The RTL must keep to the same choices, or the models must be
changed and run again.

* A clear and an accept of a word of the same symbol at one edge: the clear
  wins, the word is dropped and its commit is not applied. If the accept
  won, its commit would overwrite the cleared count and let a gather of the
  new slot read old words. At the stated rate this meeting never happens,
  but the margin is 1 edge.
* "Waited 8 cycles" counts from the edge at which the word entered the
  queue, not from the edge at which it became the head. This is what makes
  each word leave within 9 cycles.
* ``gather_hold`` cannot know whether the head will be accepted before it is
  forced, because that depends on an index read still to come. It is
  therefore high in the one cycle in which a queued word has waited 6
  cycles. This costs one issue slot for each word that waits that long, even
  if it is then accepted without force.
* The packer loads ``idx_wr_valid`` for RB r at the same edge as, or before,
  the ``word_valid`` whose commit first covers r.
* A fault takes effect between records. A record that was complete before
  the fault is still taken, its index entry written and any word it
  completes is written and committed. The partial word is dropped.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Time (4 threads)
     - Result
   * - Message model
     - 9,826,671
     - 46 s
     - no error, every cover reached
   * - Pipeline model
     - 4,088,055
     - 79 s
     - no error, every cover reached

The figures come from ``make model`` on the models in this commit, with
rumur 2025.02.02. The whole target, with the variants, took 5 minutes 10
seconds. The times vary by up to a third between runs. The covers
confirm that the runs reached a collision hold, a forced write, two words
in the queue, a gather of the old slot in flight over a clear, an RB of an
abandoned slot being read and a record read from both groups.

The models found no fault in the protocol as the unit interfaces and the
specification state it. They found these bounds:

* A committed RB waits at most 2 cycles before it issues. A limit of 1
  fails.
* The queue reaches 2 words (a full word and a flush word behind it) and
  never more. A queue of 1 overflows.

Findings for the specification
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first message-model runs failed on two orderings that the unit
interfaces keep only by timing. Both are now ordering rules of the message
model, and the pipeline model shows that the stated latencies keep them.

* An entry of the new slot overtook its clear. The packer sent the clear of
  slot 2 and the entry of RB 0, and the index applied the entry before the
  write stage applied the clear. A gather of RB 0 issued on slot 1's count
  then read slot 2's entry with slot 1's words. The pipeline keeps this
  apart because ``clear_valid`` leads ``idx_wr_valid`` by an edge and the
  index adds a register stage.
* A commit overtook its entry. The word carrying commit 2 was written and
  committed before the entry of RB 1 reached the index, so a gather of RB 1
  read the previous slot's entry. The unit interfaces do not state when
  ``idx_wr_valid`` of an RB comes relative to the word that commits it. The
  pipeline model loads both at the same edge.

The specification (Pembina-CSB interface, sections Storage and Requests
that meet) says that the count of a symbol is cleared at the symbol's first
subcarrier. The packer's interface to the write stage clears it when the
packer takes RB 0, 12 cycles and the compressor latency later. Both
orders are safe, since an earlier clear only adds margin, but they differ
at the ports. A gather RB of the symbol issued in that interval returns the
old slot's record, where the specification says it waits for the new one.
A symbol abandoned before its RB 0 is complete leaves the old slot
readable, where the specification has cleared its count.

Variants seen to fail
~~~~~~~~~~~~~~~~~~~~~

``make model`` also builds each variant below as a copy in
``build/formal/variants`` with one constant changed, and passes only if
every variant fails with the expected message. The broken copies are not
kept in the repository.

.. list-table::
   :header-rows: 1

   * - Model
     - Variant
     - Fails with
   * - Message
     - clear sent after the symbol's first word
     - write stage: word of a slot or position that it does not expect
   * - Message
     - queued words not dropped at a clear
     - bank write for a slot that no longer owns the row
   * - Message
     - commit applied when a word is queued
     - stale or mixed word in a returned RB
   * - Message
     - both groups always read, a registered word reused
     - stale or mixed word in a returned RB
   * - Message
     - bank stage takes reads in any order
     - RB out of order
   * - Message
     - no flush word
     - finished symbol fully committed (with that invariant removed, the same variant ends in a deadlock)
   * - Pipeline
     - both groups always read, a registered word reused
     - stale or mixed word in a returned RB
   * - Pipeline
     - no collision hold
     - index read and write of one word at one edge
   * - Pipeline
     - no write guard (``gather_hold`` low)
     - bank conflict: forced write and gather RB load one bank at one edge
   * - Pipeline
     - clear one edge after the symbol's first word
     - stale or mixed word in a returned RB
   * - Pipeline
     - no force
     - write queue head waited past the force limit
   * - Pipeline
     - commit applied when a word is queued
     - stale or mixed word in a returned RB
   * - Pipeline
     - sequencer skips an RB on a collision hold
     - RB out of order
   * - Pipeline
     - flush word carries the previous commit
     - finished symbol fully committed
   * - Pipeline
     - queue of 1
     - write queue overflow
   * - Pipeline
     - stall limit of 1
     - committed RB held past the stall limit

The drop of queued words at a clear is not exercised by the pipeline
model. A copy of it that asserts that no word of a symbol is queued when
the symbol's clear is applied passes (4,088,055 states), so at the stated
rate the drop never acts and a variant without it would survive there. The
message model, which has no rate, kills that variant.

Directed tests
--------------

Each counterexample above becomes a directed test at full size. Every test
checks each beat against the reference model and checks that
``ing_tready`` stays high. Word w of symbol s is in group ``w mod 2``, bank
``(w div 2) mod 6``, and 256QAM records are 196 bits, so RB 0 lies alone in
word 0 and RB 1 runs from word 0 into word 1.

.. list-table::
   :header-rows: 1

   * - Test
     - Scenario
     - Expected at the ports
   * - Stale word
     - Ingest symbol 2 at 256QAM. Before RB 0 is committed, send single-RB descriptors for RB 0 and then RB 1 of symbol 2, and again while a second slot re-ingests symbol 2 at QPSK.
     - Each beat equals the record of the slot that was committed when it was issued. No beat mixes words of two slots.
   * - Collision hold
     - Ingest symbol 1 at 256QAM. Once RB 0 is committed, send single-RB descriptors for RB 0 of symbol 1 back to back until RB 2 is committed, so that one issue falls in the cycle of the index write of RB 2 (same index word).
     - Every beat equals RB 0's record. No unknown value reaches ``gth_tdata``.
   * - Write guard and force
     - Hold symbol 0 committed. Send single-RB descriptors for RB 0 of symbol 0 (word 0, group 0, bank 0) every cycle while symbol 1 is ingested at 256QAM, whose word 0 also needs group 0, bank 0.
     - Every symbol 0 beat is correct, ``ing_tready`` stays high, and a later descriptor for RB 0 of symbol 1 returns its record. A bench assertion on ``wq_force`` sees each forced word accepted at that edge.
   * - Slot overwrite
     - Ingest symbol 0 at 64QAM, then ingest it again at 16QAM while descriptors for RBs 0 to 2 of symbol 0 are sent back to back from before the new first subcarrier until after its RB 2 is committed.
     - Beats issued before the clear equal the first slot's records, later beats the second slot's. None is a mix.
   * - Commit before write
     - Send a descriptor for RB 0 of symbol 1 before symbol 1 is ingested, while RB 0 descriptors of symbol 0 hold group 0, bank 0 busy, so that symbol 1's word 0 waits in the queue.
     - The RB 0 beat of symbol 1 leaves only after the word is written and equals its record.
   * - Order across a hold
     - Send one descriptor for RBs 0 to 2 of symbol 1 while it is ingested, timed so that the issue of RB 1 meets the index write of RB 2.
     - Three beats in RB order, ``gth_tlast`` on the third only.
   * - Flush word
     - Ingest a symbol at 16QAM (RB 272 lies wholly in word 157, so only a flush word follows) and one at 256QAM (RB 272 completes word 208 and flush word 209 follows at once). Send a descriptor for RB 272 of each.
     - Both RB 272 beats are returned and correct.
   * - Queue depth
     - Repeat the write guard test while a 256QAM symbol ends, so that word 208 and flush word 209 are both queued behind gathers of their banks.
     - ``ing_tready`` never falls, and both words are written within 9 cycles of entering the queue.
   * - Abandoned slot
     - Ingest symbol 0 at 64QAM in full. Start symbol 0 again at 256QAM and send a sideband fault once RB 5 of the new slot has been taken. Send descriptors for RBs 0 to 4, for RB 5 and for RB 10 of symbol 0, then ingest symbol 0 again.
     - RBs 0 to 4 lie wholly in words 0 to 3 of the abandoned slot, are committed and return its records. RB 5 runs into the dropped word 4, so RBs 5 and 10 wait and return the records of the last slot.
