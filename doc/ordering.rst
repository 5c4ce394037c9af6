Memory ordering models
======================

The commit counts with their stale and fault marks, the in-order write
queue, the bank arbitration with its forced write, the index collision hold
and the slot overwrite together form the memory ordering protocol of
Pembina-CSB. Two Murphi models check this protocol at the smallest size at
which requests collide. You run them with ``make model``, which builds each
model and each broken variant with rumur and compiles the verifiers with
``-O2 -mcx16``. Every verifier runs 4 threads and is given 300 s. The
verifiers run one at a time, first the two models and then the variants,
and the variants are compiled two at a time while the models run, so the
target never uses more than 6 threads. The models are not part of CI.

.. list-table::
   :header-rows: 1

   * - Model
     - File
     - Level
     - Deadlock check
   * - Message model
     - ``formal/ordering_messages.m``
     - one rule for each message that a unit takes, in any order
     - a state with no enabled rule, a waiting gather included
   * - Pipeline model
     - ``formal/ordering_pipeline.m``
     - one rule for each ``clk_core`` edge, every register of the protocol
     - bounded waits and a lost-commit invariant

Protocol
--------

Both models follow the rules that the RTL keeps:

* Ingest sends a start pulse to the write stage with the first subcarrier
  of every symbol it takes. Two edges after the edge that takes the first
  subcarrier, the symbol's commit count is cleared and the symbol is marked
  stale. While it is stale, a word of the symbol that is written does not
  raise the count.
* When the packer takes RB 0 of the symbol, it sends an in-order clear to
  the write stage, at least one edge before that RB's index write. The clear
  zeroes the count again, removes the stale mark and drops every queued word
  of the symbol. A start and a clear of one symbol at one edge leave the
  symbol stale.
* A word is written when no gather RB in the bank-address stage needs its
  bank. A word that has waited 8 cycles at the head of the queue is forced.
  ``gather_hold`` is high in the one cycle that makes the sequencer leave
  the issue slot empty, so the bank-address stage is empty when the force
  comes. The wait counts from the cycle in which the word becomes the head.
* The packer loads ``idx_wr_valid`` for RB r at the same edge as, or
  before, the ``word_valid`` whose commit first covers r. A commit therefore
  never overtakes its index entry.
* The sequencer issues an RB below the count unless the packer's index
  write is to the same index word or ``gather_hold`` is high.
* Each symbol has a fault mark, which a start of the symbol clears. The
  sequencer ends a descriptor with an error beat at an RB that is not
  committed while its symbol is in fault. The beat reads neither the index
  nor the banks, and it follows the RBs issued before it in order.
* An attempt abandoned after two complete RBs is closed in order. The
  packer sends an abandon behind the attempt's last full word, and the
  write stage queues it like a word. It leaves the queue as soon as it
  reaches the head and then sets the fault mark, unless the symbol is
  stale because a later start has overtaken it. A clear of the symbol drops
  a queued abandon.
* An attempt abandoned within its first two RBs has no full word, and
  neither has an RB 0 transfer that ingest discards for want of its first
  subcarrier. Ingest marks the symbol in fault at once, and the write stage
  clears its count and marks it stale as it does for a start.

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

Symbol 0 has up to two attempts, each in any layout. Either can be
abandoned after any number of complete RBs, and either can instead be an
RB 0 transfer that ingest discards. Symbol 1 is ingested once, whole, in
layout B. This limit keeps each model within its 300 s. Words of symbol 1
still contend with gathers of symbol 0 for the same banks, and the reverse.

Properties
----------

Both models check the same properties.

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - Data
     - Every RB returned carries the index entry and words of the attempt whose commit let it issue. A stale or mixed word fails.
   * - New slot
     - An RB issued after its symbol's count was cleared by a first subcarrier returns the record of that attempt, never an older one.
   * - Ownership
     - A commit reaches the count only from the attempt that owns it, which is the latest whose start or clear has been applied. A word of an older attempt never overwrites a word of a newer one.
   * - Order
     - RBs are returned in descriptor order, each descriptor in ascending RB order, none missing.
   * - No lost commit
     - Once a finished attempt's words have left the packer and the queue, its commit count is 3.
   * - Error beat
     - An error beat is given only at an RB that the attempt owning the count can no longer commit. In the message model that attempt is no longer being ingested and none of its words is on the link or in the queue. In the pipeline model it is no longer being ingested and no record, word or commit of it on its way covers the RB. The order check takes the error beat as the last beat of its descriptor.
   * - Deadlock
     - Message model: no state without an enabled rule. A gather that waits at an RB that nothing will commit or end in an error beat is such a state. Pipeline model: a committed RB issues within 1 cycle, and a word leaves the queue within 9 cycles of becoming its head.

The pipeline model also checks that every RB covered by a commit has its
index entry in the macro when the count is loaded, the single-port rule at
every bank, the index macro rule (no read and write of one word at one
edge), and the queue depth. Like the RTL, it counts a dropped word or
abandon that has not yet left the queue, and it fails when a word or an
abandon arrives at a full queue, when both arrive at one edge, and when the
compressor would hold two abandons.

Pipeline model
--------------

The pipeline model holds every register of the protocol and advances them
all at each edge. The environment chooses, at each edge, what ingest does
(next subcarrier, a fault, a first subcarrier of a new attempt or a
discarded RB 0) and whether a descriptor is offered.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers and tables in the model
   * - ``csb_ingest``
     - symbol, RB, subcarrier position, layout, attempt, ``sc_start``, ``sc_fault``
   * - ``csb_compress``
     - the record or ``sc_abort`` in flight and its stage (four register stages)
   * - ``csb_pack``
     - taken record, ``clear_valid``, ``idx_wr_*``, ``word_*``, pending flush word, the abandon's two registers up to ``abandon_valid``
   * - ``csb_index``
     - request register, 2 x 3 entries (attempt, offset, width)
   * - ``csb_write_stage``
     - queue of 2 (symbol, word, commit, attempt, live, abandon), head wait, commit register, commit count, stale mark and fault mark per symbol
   * - Bank groups
     - write register, 2 x 2 x 2 words (attempt that wrote them)
   * - ``csb_gather_seq`` and read path
     - descriptor register, index address register, index read data, bank address registers, each with an error-beat flag

Timing follows the RTL. Edges below count from E0, the edge at which the
port takes the first subcarrier of an attempt, or from X, the edge at which
it takes the last subcarrier of an RB.

* ``sc_start`` is loaded at E0 + 1. The count is cleared and the symbol
  marked stale at E0 + 2.
* A record passes the ingest register and four compressor stages. The
  packer takes it at X + 6 and loads ``clear_valid`` for RB 0 then, so the
  clear is applied at X + 7, which is E0 + 18 for RB 0.
* ``idx_wr_valid`` and ``word_valid`` are loaded at X + 7. ``csb_index``
  registers the request and writes the macro at X + 9. The word enters the
  queue at X + 8, and a flush word one edge after the word before it.
* The head is accepted in any cycle in which no RB in the index read data
  stage needs its bank. The bank write register and the commit register
  load at the accept edge, and the bank is written and the count loaded one
  edge later.
* An issued RB loads the index address register, the index is read at the
  next edge, the bank-address registers load one edge after that, and the
  banks are read at the next edge, where the data check is made.
* ``gather_hold`` is high in the cycle in which the head has waited 6
  cycles, and ``wq_force`` in the cycle in which it has waited 8, so the
  empty issue slot reaches the bank-address stage in the cycle of the force.
* An abandon is counted from A, the edge at which the port takes the
  transfer that abandons the attempt (a new first subcarrier, or the
  transfer after a sideband fault). ``sc_fault`` of an attempt with fewer
  than two complete RBs is loaded at A + 1 and applied at A + 2, like a
  start. A discarded RB 0 transfer does the same.
* ``sc_abort`` of an attempt with two or more complete RBs follows the
  stages of a record. The abandon enters the queue at A + 8, one edge or more behind the attempt's
  last word, and sets the fault mark at the edge at which it leaves the
  head.
* An error beat is issued in any cycle without ``gather_hold`` in which
  the RB at the head of the descriptor is not committed and its symbol is
  in fault. It passes the gather stages without an index or bank read.

Margins
~~~~~~~

The record interval and the force limit keep their full-size values: a
record takes 12 subcarriers and a word is forced after waiting 8 cycles.
Every pipeline latency is also the full-size one, so each margin that the
protocol relies on is checked in cycles as the RTL has it:

* The start is applied 16 edges before its attempt's clear and 18 before
  its first index entry is written.
* An RB issued at or before the start edge reads the index by E0 + 3 and
  the banks by E0 + 5. The new attempt writes its first entry at E0 + 20
  and its first word at E0 + 33 at the earliest.
* An index entry is in the macro one edge before the count can cover its
  RB, and three edges before the first index read that the count allows.
* Words arrive one record apart apart from the flush word, and each leaves
  within 9 cycles of becoming the head, so the queue holds at most 2. An
  abandon leaves as soon as it reaches the head.
* An attempt is closed in order only after its RB 1 is complete. Its clear
  is applied at X + 7 of its RB 0, and the abandon enters the queue no
  earlier than X + 21 of the same RB, so the clear has always been taken.
  When the abandoning transfer starts the same symbol again, its start is
  applied at A + 2, after that clear, and the abandon is dropped, either at
  the head because the symbol is stale or by the new attempt's clear.

Left out of the pipeline model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The aligner, the unpacker and the output register. The data check is
  made where the banks are read, and the later stages are a fixed-latency
  pipe that cannot reorder or drop an RB.
* The output-buffer credit and the every-second issue slot at N = 6. Both
  delay an issue in the same way as a gap between descriptors, which the
  environment already chooses freely.
* Gaps in ``ing_tvalid`` inside a symbol. A gap only lengthens the time
  between records, which adds slack to every margin above. Gaps between
  symbols are modelled.
* A sideband fault inside an RB. A fault takes effect only between RBs. A
  new first subcarrier, which abandons the attempt too, can come at any
  subcarrier.
* A third attempt at a symbol. With two, a start and a clear of one symbol
  meet at one edge, but no word of an earlier attempt is then left for the
  stale mark to block, so the rule that the start wins is reached but not
  shown to be needed.
* Descriptors other than a single RB or all 3 RBs of a symbol, and
  descriptors with the error bit.
* A check that a waiting gather ends. The environment can always offer
  another edge, so the pipeline model has no deadlock check, and no check
  of it would fail a sequencer that waited at an RB of a faulted symbol.
  Only the message model's deadlock check covers this, at the level of
  messages.
* The register file, the error counters, resets and scan. The enables and
  ``scan_mode`` play no part in ordering, and the counters only count the
  error beats and abandons that the model makes.

Message model
-------------

The message model has the same units, tables and geometry as the pipeline
model, without a clock. Each rule is one unit taking one message:

.. list-table::
   :header-rows: 1

   * - Link
     - Messages
   * - ingest to write stage, 1 deep
     - start (symbol, attempt)
   * - packer to write stage, in order, 2 deep
     - clear, word (symbol, word, commit, attempt), abandon (symbol, attempt)
   * - packer to index, 1 deep
     - entry write (symbol, RB, attempt, offset, width)
   * - sequencer to index, 2 deep
     - read (symbol, RB, attempt expected)
   * - index to bank stage, 2 deep
     - read with its entry

Each unit checks that the message it takes is one that its state expects.
The write stage expects a start only for an attempt newer than the owner of
the count, a clear only for an attempt newer than the owner of the row, and
a word only of the row's owner and in word order. The index expects entries
of one attempt in RB order, a newer attempt starting at RB 0. A message
that a unit does not expect is an error.

Without a clock, the model needs the timing facts of the pipeline as
ordering rules. The pipeline model checks every one of them cycle by cycle,
since breaking any of them fails one of its checks.

.. list-table::
   :header-rows: 1

   * - Rule
     - Where the pipeline keeps it
   * - A start reaches the write stage before its attempt's clear leaves the packer.
     - The start is applied at E0 + 2 and the clear at E0 + 18.
   * - A word's bank write and its commit are one step.
     - The bank is written and the count loaded at the same edge, while the earliest read that the new count allows reaches the banks 4 edges later.
   * - An index entry is written before a commit that covers its RB.
     - ``idx_wr_valid`` for RB r is loaded no later than the ``word_valid`` whose commit covers r, the macro is written 2 edges later, and the count is loaded 3 edges after ``word_valid`` at the earliest.
   * - A clear reaches the write stage before its attempt's first entry reaches the index.
     - ``clear_valid`` leads ``idx_wr_valid`` by one edge, and ``csb_index`` adds one more.
   * - A read issued under an older count reads the index and banks before a newer attempt writes them.
     - See the second margin above.
   * - An abandon is sent in order only after its attempt's clear has reached the write stage.
     - The clear is applied at X + 7 of RB 0, and the abandon of an attempt with two complete RBs enters the queue no earlier than X + 21.
   * - An immediate fault mark, with the count clear and stale mark that go with it, takes effect before any later start of its symbol.
     - ``sc_fault`` and ``sc_start`` take the same two edges, so a later start cannot overtake the mark. A start applied at the same edge leaves the symbol out of fault.

The model leaves out the cycle timing itself, so arbitration, the collision
hold, the forced write and the queue depth are checked only in the pipeline
model. The packer waits for room on its links instead of overflowing them,
and one start at a time is in flight. An abandon in the message model comes
between records, and a new first subcarrier is taken only after it. A
livelock, in which states repeat without serving a committed RB, is not
checked in the message model. In the pipeline model the bounded waits rule
it out.

Decisions
---------

The unit interfaces leave the following open. The models fix them as
stated, and the RTL must keep to the same choices, or the models must be
changed and run again.

* A word accepted at the edge at which the clear of its symbol is applied
  must not raise the count. The RTL keeps this rule since the finding
  below was fixed.
* A start and a clear of one symbol at one edge: the start wins and the
  symbol stays stale.
* The clear carries no attempt number, so the clear of an attempt that was
  abandoned right after RB 0 can come after the start of the next attempt
  and remove its stale mark. This is safe, because RB 0 never completes a
  word, the clear drops every queued word of the symbol, and such an
  attempt is marked in fault at once rather than by an abandon behind its
  clear. Both models reach this case.
* Only an attempt with two or more complete RBs is closed in order. With
  one complete RB, the abandon sent behind a late clear was taken for the
  next attempt's, as the variant with ``IN_ORDER_ABANDON_RECORDS`` = 1
  shows.
* An abandon that reaches the head while its symbol is stale is dropped,
  since the start that made the symbol stale belongs to a later attempt.
* An error beat ends its descriptor. The RBs before it are returned as
  data, and no later RB of the descriptor is issued.
* A discarded RB 0 transfer counts in the models as an attempt that is
  abandoned at once, so it uses up one of symbol 0's two attempts.
* "Waited 8 cycles" counts from the cycle in which the word becomes the
  head of the queue. Each word therefore leaves within 9 cycles of becoming
  the head, not of entering the queue.
* ``gather_hold`` cannot know whether the head will be accepted before it
  is forced, because that depends on an index read still to come. It is
  therefore high in the one cycle in which the head has waited 6 cycles,
  which costs one issue slot even if the word is then accepted at once.
* ``idx_wr_valid`` for RB r comes at the same edge as the ``word_valid``
  that commits r when r's record ends the word exactly or is the last of
  the row and completes no word. It comes one edge earlier when the flush
  word commits r, and at least 12 edges earlier when a later record
  completes the word.
* A fault takes effect between records. A record that was complete before
  the fault is still taken, its index entry written and any word it
  completes is written. Its commit is applied only if the symbol is not
  stale. The partial word is dropped.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Time (4 threads)
     - Result
   * - Message model
     - 14,979,936
     - 73 s
     - no error, every cover reached
   * - Pipeline model, write stage as in the RTL (``CLEAR_EDGE_COMMIT`` = 0)
     - 8,540,067
     - 226 s
     - no error, every cover reached
   * - Pipeline model, commit kept at the clear edge (``CLEAR_EDGE_COMMIT`` = 1, the RTL before the fix)
     - 3,859,467 when stopped
     - 99 s
     - fails: commit from a slot that does not own the count
   * - 25 other broken variants
     - 257 to 1,467,733 each
     - up to 34 s each
     - each fails with its expected message

These figures come from run B below, ``make model`` with the make file of
this commit on the models of commit 39e9379, with rumur 2025.02.02. Run A
used the make file of commit 72a35d8, which lists the same 26 variants but
builds them four at a time after the models. Other jobs kept the machine's
load between 12 and 19 on its 15 cores during both runs.

.. list-table::
   :header-rows: 1

   * - Step
     - Run A
     - Run B
   * - Build of the two models
     - 14 s
     - 14 s
   * - Message model
     - 68 s
     - 73 s
   * - Pipeline model
     - 213 s
     - 226 s
   * - Build of the 26 variants
     - 97 s
     - 172 s, while the models run
   * - Checks of the 26 variants
     - 249 s, 119 s of them for ``CLEAR_EDGE_COMMIT`` = 1
     - 306 s, 99 s of them for ``CLEAR_EDGE_COMMIT`` = 1
   * - Whole target
     - 641 s
     - 622 s

Both runs pass. The whole target took about 5 minutes and a half before the
fault marks were added and now takes between 10 and 11 minutes, about 5
minutes longer and about twice the five minutes planned. The fault marks doubled
the pipeline model's time (94 s before) and the time to the failure of
``CLEAR_EDGE_COMMIT`` = 1 (44 s before). The pipeline model now uses three
quarters of its 300 s, so a busier machine can fail it as a time-out.

Building the variants while the models run saves their 97 s of build, but
run B gained only 19 s, because its variant checks took 57 s longer. The
number of states before a failure varies with the order in which the
threads meet it, and so does the time. The variant checks themselves are
not run side by side. Each verifier runs 4 threads, so two do not fit in
6 threads, and fewer threads make the long checks slower. Run by hand with
2 threads, ``CLEAR_EDGE_COMMIT`` = 1 had not failed after 251 s and 4.89
million states, close to its 300 s, and with 1 thread the variant that
reuses a registered word took 149 s against 17 s with 4.

The covers confirm that the runs reached a collision hold, a forced write,
two words in the queue, a dropped word at the head, a gather of the old
slot in flight over a start, a word of an abandoned attempt queued at a new
first subcarrier, a commit held back by a stale mark, a word accepted at its
symbol's clear edge, a start and a clear of one symbol at one edge, an RB
of an abandoned attempt being read, a record read from both groups, an
abandon queued behind a word of its attempt, an abandon overtaken by a
later start and an error beat after committed RBs of its descriptor.

Finding in the RTL
~~~~~~~~~~~~~~~~~~

The pipeline model fails on the write stage as the RTL has it. The last
word of a finished attempt can raise the count of the next attempt at the
same symbol:

#. Symbol 0 is ingested in layout B, so its last RB completes word 1 and a
   flush word (word 2, commit 3) follows.
#. Symbol 0 starts again 4 edges after its last subcarrier (E0). The start
   clears the count and marks the symbol stale at E0 + 2.
#. Gathers of symbol 1 keep the flush word's bank busy from the cycle in
   which it becomes the head (E0 + 9), so it is forced after waiting 8
   cycles and accepted at E0 + 18.
#. The clear of the new attempt is applied at the same edge, which removes
   the stale mark. The flush word is still live in that cycle, so
   ``commit_pending`` is loaded, and at E0 + 19 the count of the new attempt
   becomes 3 with none of its words written.

Every gather of the symbol issued after that returns the old record, which
the specification forbids (Pembina-CSB interface, "A new slot over old
data"). By the same latencies, a 256QAM symbol at full size, whose RB 272
completes word 208 and flushes word 209, fails in the same way when it is
restarted 1 to 8 edges after its last subcarrier while its last words wait
for their banks. The flush word need not be forced, since any accept in the
cycle before the clear edge does it. A run of the testbench's ordering test
(seed 1) on this RTL failed in the same way, in its case for symbol 7
finished and restarted while symbol 8 hammers bank 2 of both groups, where
RB 100 of the new attempt was returned before its commit.

The RTL now loads ``commit_pending`` only when no clear of the head's
symbol is applied at the same edge, which is what the model does with
``CLEAR_EDGE_COMMIT`` = 0, and the model passes. The word itself may still
be written, since the new attempt writes its first word at least 14 edges
later. The form with the commit kept stays in ``make model`` as a variant
that must fail.

Bounds
~~~~~~

* A committed RB waits at most 1 cycle before it issues, for a collision
  hold or for ``gather_hold``. The model reaches no state in which one RB
  is held in two adjacent cycles. A limit of 0 fails. Under the earlier rule
  set, with the guard raised for any queued word, the bound was 2.
* The queue reaches 2 words (a full word and a flush word behind it) and
  never more. A queue of 1 overflows.

Findings for the specification
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first message-model runs, on the earlier rule set, failed on two
orderings that the unit interfaces keep only by timing. Both are now
ordering rules of the message model, and the pipeline model shows that the
stated latencies keep them.

* An entry of the new attempt overtook its clear. The index applied the
  entry of RB 0 before the write stage applied the clear, so a gather of
  RB 0 issued on the old count read the new entry with the old words. The
  pipeline keeps this apart because ``clear_valid`` leads ``idx_wr_valid``
  by an edge and the index adds a register stage.
* A commit overtook its entry. The word carrying commit 2 was written and
  committed before the entry of RB 1 reached the index, so a gather of RB 1
  read the previous attempt's entry. The packer now keeps the rule on
  ``idx_wr_valid`` and ``word_valid`` stated above, and the pipeline model
  checks it at every commit.

The earlier difference between the specification, which clears the count
at the first subcarrier, and the packer's clear at RB 0 is gone. The start
pulse now clears the count two edges after the first subcarrier, as the
specification states.

When the abandon was first written into the message model, every abandon
was sent in order. The model then failed as the variant with
``IN_ORDER_ABANDON_RECORDS`` = 1 does now, and the testbench's ``resync``
run showed the same fault on the RTL (finding 3.3 of *Pembina-CSB design
review*, section "Found during verification"). An attempt abandoned within
its first two RBs is now marked in fault at once.

Variants seen to fail
~~~~~~~~~~~~~~~~~~~~~

``make model`` also builds each variant below as a copy in
``build/formal/variants`` with constants changed, and passes only if every
variant fails with the expected message. Pipeline variants start from the
form with ``CLEAR_EDGE_COMMIT`` = 0, so that each fails for its own fault.
The broken copies are not kept in the repository.

.. list-table::
   :header-rows: 1

   * - Model
     - Variant
     - Fails with
   * - Message
     - clear sent after the attempt's first word
     - write stage: word of a slot or position that it does not expect
   * - Message
     - queued words not dropped at a clear
     - commit from a slot that does not own the count
   * - Message
     - commit applied when a word is queued
     - a data check
   * - Message
     - both groups always read, a registered word reused
     - stale or mixed word in a returned RB
   * - Message
     - bank stage takes reads in any order
     - RB out of order
   * - Message
     - no flush word
     - finished symbol fully committed
   * - Message
     - no stale mark
     - commit from a slot that does not own the count
   * - Message
     - count cleared only at the packer's clear
     - RB issued after its symbol's first subcarrier returns an older slot's record
   * - Message
     - no error beat, a gather of a faulted symbol waits (``BROKEN_WAIT_ON_FAULT``)
     - deadlock
   * - Message
     - every abandon faults the symbol at once (``BROKEN_FAULT_AT_ABANDON``)
     - error beat for an RB that its attempt can still commit
   * - Message
     - an attempt closed in order after one complete RB (``IN_ORDER_ABANDON_RECORDS`` = 1)
     - error beat for an RB that its attempt can still commit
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
     - clear one edge after the attempt's first word
     - stale or mixed word in a returned RB
   * - Pipeline
     - no force
     - write queue head waited past the force limit
   * - Pipeline
     - commit applied when a word is queued
     - a data check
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
     - stall limit of 0
     - committed RB held past the stall limit
   * - Pipeline
     - no stale mark
     - commit from a slot that does not own the count
   * - Pipeline
     - count cleared only at the packer's clear
     - RB issued after its symbol's first subcarrier returns an older slot's record
   * - Pipeline
     - every abandon faults the symbol at once (``BROKEN_FAULT_AT_ABANDON``)
     - error beat for an RB that its attempt can still commit
   * - Pipeline
     - an attempt closed in order after one complete RB (``IN_ORDER_ABANDON_RECORDS`` = 1)
     - error beat for an RB that its attempt can still commit
   * - Pipeline
     - commit kept at the clear edge (``CLEAR_EDGE_COMMIT`` = 1)
     - commit from a slot that does not own the count

In the pipeline model without the stale mark, attempt 1 of symbol 0 is
abandoned by a new first subcarrier inside RB 2, while its word 0 enters
the queue. The word is accepted at once and its commit of 1 lands after the
start has cleared the count. With the count cleared only at the packer's
clear, a gather issued between the new first subcarrier and the clear
returns the old record. The commit applied when a word is queued fails
either data check, depending on which the threads meet first.

Without the error beat, the message model reaches a state in which symbol 0
has been abandoned and then lost its first subcarrier, symbol 1 is fully
committed, and a gather of RB 0 of symbol 0 waits with no rule left to
fire. When every abandon faults the symbol at once, an attempt in layout A
abandoned after RB 1 loses word 0, which carries the commit of RBs 0 and 1
and is still on its way, and a gather of RB 0 ends in an error beat. In
the pipeline model the same happens to the second attempt of symbol 0.

With ``IN_ORDER_ABANDON_RECORDS`` = 1, both models show the fault given
under the findings for the specification above. Symbol 0 is abandoned after its RB 0 and started again
before its clear reaches the write stage. The old clear lifts the new
attempt's stale mark, the abandon behind it then marks the symbol in fault,
and a gather of RB 0 ends in an error beat while the new attempt is still
being ingested. In the pipeline model the start is applied one edge before
the old clear.

A copy of the pipeline model in which the clear wins when it meets a start
passes at this size (4,216,392 states, with the meeting reached 4,800
times), for the reason given under the pipeline model's omissions. It was
run once by hand and is not part of ``make model``.

Directed tests
--------------

Each counterexample above becomes a directed test at full size. Every test
checks each beat against the reference model and checks that
``ing_tready`` stays high. Word w of symbol s is in group ``w mod 2``, bank
``(w div 2) mod 6``, and 256QAM records are 196 bits, so RB 0 lies alone in
word 0 and RB 1 runs from word 0 into word 1. E0 is the edge that takes a
first subcarrier.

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
     - RBs issued up to E0 + 2 return the first slot's records. Every later RB waits for the second slot's commit and returns its record. None is a mix.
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
     - ``ing_tready`` never falls, and each word is written within 9 cycles of reaching the head of the queue.
   * - Abandoned slot
     - Ingest symbol 0 at 64QAM in full. Start symbol 0 again at 256QAM and send a sideband fault once RB 5 of the new slot has been taken. Send descriptors for RBs 0 to 4, for RB 5 and for RB 10 of symbol 0, then ingest symbol 0 again.
     - RBs 0 to 4 lie wholly in words 0 to 3 of the abandoned slot, are committed and return its records. RB 5 runs into the dropped word 4, so the descriptors for RB 5 and for RB 10 each end in an error beat at that RB.
   * - Abandoned word at a restart
     - Start symbol 0 at 256QAM and send a new first subcarrier of symbol 0 inside its RB 2, so that word 0 of the abandoned attempt (completed by RB 1) is still on its way. Keep group 0, bank 0 free, and send a descriptor for RB 0 of symbol 0 right after the new first subcarrier.
     - RB 0 waits until the new attempt commits it and returns the new record.
   * - Restart after a finished slot
     - Ingest symbol 7 at 256QAM and start it again 1 to 8 edges after its last subcarrier. Keep the banks of words 208 and 209 (bank 2 of both groups) busy with gathers of symbol 8, and end the hammer at a different edge in each repeat, so that word 209 is accepted at E0 + 18 in one of them. Then send a descriptor for RB 100 of symbol 7.
     - RB 100 waits for the new attempt's commit and returns its record. This test failed on the RTL before the fix of the finding above.
   * - Restart inside RB 1
     - Start symbol 0 and send a new first subcarrier of symbol 0 at the fifth subcarrier of its RB 1 (E0 + 16), so that the new start meets the clear of the first attempt. Send a descriptor for RB 0 of symbol 0.
     - RB 0 waits for the second attempt's commit and returns its record.
   * - Abandon behind waiting gathers (``resync`` run)
     - Ingest symbol 3 at 256QAM and send a first subcarrier of symbol 4 after its RB 99, with descriptors (3, 0, 273), (4, 0, 20), (2, 0, 30) and (3, 150, 10) queued. Then discard symbol 3 with ``CTRL.ING_EN`` low and send descriptors (3, 120, 4) and (3, 0, 5).
     - RBs 0 to 98 are returned, and the first descriptor ends in an error beat at RB 99 no later than 40 edges after the abandon. The others follow, and (3, 150, 10) ends in an error beat at RB 150. After the discarded symbol, (3, 120, 4) ends in an error beat at RB 120 and RBs 0 to 4 are returned.
   * - Restart right after RB 0 (``resync`` run)
     - Start symbol 9 at 256QAM and start it again 0 to 5 transfers after its RB 0, then send a descriptor for RB 0 of symbol 9 once the new start has been applied.
     - RB 0 waits for the new attempt's commit and returns its record. No error beat is given.
   * - Lost first subcarrier (``resync`` run)
     - Fill symbols 5 to 7, then send the next slot's symbol 6 without its first-subcarrier bit and gather RBs 0 to 272 and 200 to 209 of it. Repeat for symbol 7 with ``CTRL.ING_EN`` low, then take symbol 6 again.
     - Both gathers of symbol 6 end in an error beat at their first RB. Symbol 7 keeps its count and returns its records. Symbol 6 returns its records once it is taken again.
