Pembina-CSB design specification
================================

Pembina-CSB holds one slot of compressed frequency-domain samples for one
receive antenna of the modem, which has four instances. The slot is 14
symbols of 273 resource blocks (RBs) on a 100 MHz carrier at 30 kHz
spacing. Subcarriers from the shared FFT are compressed per RB with a block
exponent, packed back to back into 256-bit words and written to twelve data
banks. A gather engine takes descriptors from the equalizer side, looks
each RB up in an index and returns it re-expanded to 16-bit I and Q, one RB
per beat. The block is flat, in ASAP7, and runs on one core clock of 889 ps
(1.125 GHz) at the SS corner (0.63 V, 100 C).

The ports, the registers and every outcome that you can observe at them are
specified in *Pembina-CSB interface*. This page gives the design behind
them, the sizes and margins that follow from it, and the physical plan.
Connecting the block at the modem level is described in *Pembina-CSB
integration notes*. Release 1.1 adds writes to the event counters as a
functional ECO on the routed layout of release 1.0 (section "Release 1.1:
counters acknowledged by a write"). Release 2.0 has the function of release
1.1 at a core clock of 833 ps (1.2 GHz), laid out anew in the same outline
and pins (section "Release 2.0: the 1.2 GHz grade"). Release 2.1 has the
function of release 2.0 at the same clock, with a clock gate on each
memory clock pin (section "Release 2.1: memory clock gating in the 1.2 GHz
grade"). Release 2.2 is release 2.1 with spare cells added to its routed
layout, so that later function changes of the 1.2 GHz grade can be made in
the metal layers only (section "Release 2.2: spare cells in the 1.2 GHz
grade"). Release 2.3 adds the cause of the latest ingest error to
``STATUS`` and a ``REVISION`` register, made by rewiring spares of release
2.2 with every base layer kept (section "Release 2.3: ingest error cause
and revision register, in metal only"). Everything else on this page holds
for every release, and its figures are those of the 1.125 GHz grade.

Names
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - Top module and sign-off level
     - ``pembina_csb``
   * - Clocks
     - ``clk_core`` (port, 889 ps, or 833 ps in release 2.0), ``clk_reg``
       (generated inside, 1,778 ps, or 1,666 ps)
   * - Modes
     - ``func``, ``shift`` (scan shift, ``clk_core`` at 10 ns)
   * - Port prefixes
     - ``ing_`` ingest, ``desc_`` descriptors, ``gth_`` gather output,
       ``axil_`` register access, ``scan_`` test
   * - Resets
     - ``rst_core_n`` on ``clk_core``, ``rst_reg_n`` on ``clk_reg``, both
       active low and synchronous
   * - Size parameter
     - ``UNPACK_LANES`` (N), 12 or 6

Data format
-----------

Records
~~~~~~~

A record holds one RB. It starts with a 4-bit block exponent and is followed
by 24 mantissas (12 subcarriers, I then Q) of m bits each. The width m is
5 + the width code that ``WIDTH`` holds for the RB's modulation order, so a
record is 4 + 24m bits long. The compression rule and the bit layout of a
record are given in *Pembina-CSB interface*, section "Compression".

.. list-table::
   :header-rows: 1

   * - Modulation order
     - Width code at reset
     - m
     - Record (bits)
     - Row of 273 RBs (bits)
     - Row (256-bit words)
   * - 0 (QPSK)
     - 0
     - 5
     - 124
     - 33,852
     - 133
   * - 1 (16QAM)
     - 1
     - 6
     - 148
     - 40,404
     - 158
   * - 2 (64QAM)
     - 2
     - 7
     - 172
     - 46,956
     - 184
   * - 3 (256QAM)
     - 3
     - 8
     - 196
     - 53,508
     - 210

Rows and words
~~~~~~~~~~~~~~

The records of one symbol are packed back to back into one row, starting at
bit 0 of word 0. The longest row is 273 x 196 = 53,508 bits, which needs 210
words. Each row is given 216 words, the smallest multiple of 12 at or above
210, so that a row takes 108 words in each group and exactly 18 addresses in
each of the six banks of a group. The 14 rows then fill 14 x 108 = 1,512 of
the 1,536 words of a group, and the highest bank address used is
18 x 13 + 17 = 251.

The bit offset of a record in its row is 16 bits wide. The largest offset is
below 53,508, and the row's 216 x 256 = 55,296 bits also fit below 65,536.

A record is at most 196 bits, so it never spans more than two words, and it
starts in word w and ends in word w or w + 1. Because consecutive words lie
in different groups, one access to each group returns any record. The words
of a row are written once per slot and are not rewritten before ingest
reaches the same symbol in the next slot.

Memory map
----------

Data banks
~~~~~~~~~~

The data banks are twelve ``fakeram7_256x256`` macros (single port, 256
words of 256 bits) in two groups of six. Word w of symbol s lies in group
w mod 2, with even words in group 0. Within its group the word has index
j = w div 2, which selects bank j mod 6 at address 18s + j div 6.
Consecutive words of a group therefore rotate through its six banks, which
spreads a sequential gather and the write stream over the banks.

Index
~~~~~

The index holds one 18-bit entry per RB, with the record's bit offset in
bits 15:0 and its width code in bits 17:16. Three entries share one 64-bit word, so a
symbol needs 273 / 3 = 91 words and the slot needs 14 x 91 = 1,274 words.
They fit into ten ``fakeregfile_128x64`` macros (1,280 words) with six words
spare. RB r of symbol s has entry r mod 3 of index word a = 91s + r div 3,
which lies in macro a div 128 at address a mod 128. Bits 63:54 of every word
are unused.

The index macros have separate read and write ports with their own clock
pins, and a bit mask, so the packer writes one entry without reading the
word first. The macro model returns unknown data when one word is read and
written in the same cycle. The sequencer avoids this as described under
"Commit and ordering".

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - ``csb_ingest``
     - stream slave, sideband checks, symbol start and abandon, fault marks
       for an early abandon and a discarded RB 0, collects the 12
       subcarriers of an RB
   * - ``csb_compress``
     - block exponent over the 24 components, mantissas rounded and
       saturated to m bits
   * - ``csb_pack``
     - appends records to the row, emits full words, index entries, the
       symbol's commit clear, the flush word at the end of a symbol and the
       abandon behind an abandoned attempt's last word
   * - ``csb_write_stage``
     - in-order write queue, bank arbitration with the write guard, commit
       counts and fault marks of the 14 symbols
   * - ``csb_bank_group``
     - six data bank wrappers, interleave decode, read select along the row
       (instantiated twice)
   * - ``csb_index``
     - ten index macro wrappers, masked entry writes, read select
   * - ``csb_gather_seq``
     - descriptor queue, descriptor checks, RB sequencer, commit wait or
       error beat, index address, collision hold
   * - ``csb_align``
     - joins the even and odd words and extracts the record at its offset
   * - ``csb_unpack``
     - N lanes of field extraction and re-expansion to 16-bit I and Q
   * - ``csb_out``
     - output buffer with credits, stream master
   * - ``csb_status``
     - status flags and event counters on ``clk_core``, the shared
       subtractor of counter writes (1.1)
   * - ``csb_regs``
     - register slave on ``clk_reg``, width table and enables, the value
       and request registers of a counter write (1.1)
   * - ``csb_clock_reset``
     - divider and gate for ``clk_reg``, ``axil_phase``, reset pipelines,
       configuration-ready flag
   * - ``csb_sram_data``, ``csb_sram_index``, ``csb_clock_gate``
     - wrappers of the two macro types and of the integrated clock gate

Ingest and compression
----------------------

Ingest takes one subcarrier per cycle and never lowers ``ing_tready`` for a
gather. The FFT sends each symbol as a burst of 3,276 subcarriers, RBs 0 to
272 in order, and marks the first subcarrier of the symbol in
``ing_tuser[15]``. A symbol is taken only from that marker, which also
realigns ingest after a core reset. The sideband checks, the handling of an
abandoned symbol and the effect of ``CTRL.ING_EN`` are specified in
*Pembina-CSB interface*, section "Ingest".

The modulation order and the width table are sampled at the first
subcarrier of each RB. A record is complete after the RB's twelfth
subcarrier, so records leave the compressor at least 12 cycles apart.

Packing and write staging
-------------------------

The packer appends each record to the row of its symbol. A word is emitted
when the row crosses a 256-bit boundary, and after RB 272 the partly filled
last word is emitted with its unused bits at zero. With every index entry
the packer writes the record's offset and width code into the index.

Write rate and queue depth
~~~~~~~~~~~~~~~~~~~~~~~~~~

A record is at most 196 bits, so each record completes at most one word.
The last record of a symbol can complete one word and emit the flush word in
the same cycle. The bound that sizes the queue is therefore one word per
12-cycle record, plus one flush word at the end of each symbol. At 196 bits
the average is one word per 12 x 256 / 196 = 15.7 cycles, but that average
is not a bound, because three 196-bit records in a row can complete words 12
cycles apart.

Words wait in an in-order queue and are written to their bank in a cycle in
which no gather needs that bank. A word that has waited 8 cycles takes its
bank, and the gather loses one issue slot. The second word of a flush pair
becomes the head at most one cycle later, so every word is written within 9
cycles of entering the queue. Since 9 is less than the 12 cycles between
records, the queue holds at most the two words of a flush pair. It has four
entries, so it never fills and ingest is never stalled by gathers, whatever
symbols they read.

The first word of the next symbol needs at least two of its records, so it
cannot follow a flush pair closer than 24 cycles.

Bank arbitration
~~~~~~~~~~~~~~~~

Gathers have priority at the banks. The forced write is announced two cycles
ahead. When the head of the queue will have waited 8 cycles, the sequencer
leaves one issue slot empty, so the bank-address stage is empty at the edge
at which the forced write takes its bank. A forced write costs a gather one
cycle, and it happens only when descriptors keep one bank busy for 8 cycles.

Commit and ordering
-------------------

The commit rules, the write queue and the bank arbitration are the block's
memory ordering protocol. The outcomes seen at the ports are listed in
*Pembina-CSB interface*, section "Requests that meet". The rules inside the
block are these.

* Each symbol has a commit count of the RBs, from RB 0, whose records lie
  wholly in written words. The write stage raises it when a word is written.
* A gather RB is issued only at the first edge after its commit is visible in
  the count register. An RB at or beyond the count waits in the sequencer,
  and the RBs behind it wait too.
* The count of a symbol is cleared two edges after ingest takes the
  symbol's first subcarrier. The symbol is then marked stale, and a word of
  it that is written while it is stale does not raise its count. Such a word
  can only belong to an abandoned attempt that was still on its way to the
  banks.
* The packer sends a second, in-order clear when it takes RB 0 of the
  symbol, behind any abandon of the previous attempt and before the RB's
  index entry. It removes the stale mark and drops queued words of the
  symbol, so from then on only words of the new attempt raise the count.
  A start and an in-order clear at the same edge leave the symbol stale.
* A read covers only the words that the record needs. The group of word w
  is always read, and the other group only when the record runs past the end
  of word w. A registered word is never reused for a later RB, because it
  may have been read before it was written.
* The sequencer compares its next index read address with the packer's
  registered write request and holds the read for one cycle when they match,
  so a read never meets a write of the same word in the macro.
* A symbol's data belongs to the slot that last wrote it. A gather RB issued
  before the clear reads the old slot's index entry and words, because the
  new entry of RB 0 and the first word of the new row are written at least
  12 cycles after the clear, and the issued RB reads the index within 1 cycle
  and reaches the banks within 3.
* Each symbol has a fault mark, which a start of the symbol clears. A gather
  RB that is not committed while its symbol is in fault is issued at once
  as an error beat with no index or bank read, and it ends its descriptor.
* An attempt abandoned after two or more complete RBs is closed in order.
  The packer sends the abandon behind the attempt's last full word, and the
  write stage enters it in the write queue, where it leaves as soon as it
  reaches the head. It then sets the fault mark, unless the symbol is
  stale, in which case a later start has overtaken it and the abandon is
  dropped. The count then holds exactly the RBs of the attempt's full
  words. A clear of the symbol drops a queued abandon like a queued word.
* An attempt abandoned within its first two RBs has no full word. Ingest
  marks it at once, with its count cleared and the symbol stale, and does
  the same for an RB 0 transfer discarded for want of a first subcarrier.
  Such an attempt's in-order clear can still follow a new start of the
  symbol and lift the stale mark that the start set, so an abandon sent in
  order behind it would be taken for the new attempt's. After two RBs the
  clear has been taken, since it leaves with RB 0 and the second record
  completes 12 cycles later.

Ordering models
~~~~~~~~~~~~~~~

The protocol is model-checked in Murphi before its RTL is written. There are
two models, one of the messages (``formal/ordering_messages.m``) and one of
the gather pipeline cycle by cycle (``formal/ordering_pipeline.m``). They
run at 2 symbols of 3 RBs, 2 banks a group and a queue of 2 entries, and
check ownership, data, order and deadlock. They also model the fault marks
of abandoned symbols and of a discarded RB 0, and check that an error beat
is given only at an RB that the attempt owning the count can no longer
commit. The message model fails on any gather that waits with nothing left
to commit its RB. The models, what they leave out
and the decisions taken while writing them are described in *Memory
ordering models*. Each counterexample becomes a case of the testbench's
``ordering`` run.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Result
     - Findings carried into this page
   * - ``ordering_messages.m``
     - 14,979,936
     - passes
     - the clear at the first subcarrier with stale marking; an attempt
       abandoned within its first two RBs is faulted at once
   * - ``ordering_pipeline.m``
     - 8,540,067
     - passes
     - the commit of a word accepted at its symbol's clear edge is
       dropped

Gather pipeline
---------------

The pipeline is feed-forward. Each RB is looked up on its own, so no loop
carries a result from one RB to the next. Latency counts the edges from the
edge that accepts a descriptor to the edge that transfers its first beat.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register or macro
     - Work in the cycle before the edge
   * - 0
     - descriptor register
     - descriptor accepted at the north edge
   * - 1
     - index address
     - 91s + r div 3, commit check, collision hold, write guard slot
   * - 2
     - index macro
     - index read
   * - 3
     - bank address
     - entry select, bank and address in both groups, arbitration
   * - 4
     - data banks
     - bank read
   * - 5
     - read data
     - read select along each row, both words brought to the aligner
   * - 6
     - aligned record
     - 512-bit funnel shift by the low 8 bits of the offset
   * - 7
     - output register
     - lanes unpacked, ``gth_tvalid`` rises
   * - 8
     - 
     - first beat transferred with ``gth_tready`` high

The table gives 8 edges, which is the limit in *Pembina-CSB interface*,
section "Gather output". No stage can be added on this path, in particular
not on the read buses between the banks and the aligner. The output buffer
is bypassed when it is empty.

The sequencer issues an RB only when the output buffer has a free entry for
it, so a read is never repeated and backpressure loses or repeats no beat.
``gth_tready`` is registered at the east edge before it reaches the credit
count. The buffer holds enough entries to cover that credit loop, so a
replay with ``gth_tready`` high never waits for a credit.

An error descriptor goes through the same queue and gives its single beat in
order.

Unpacker width
~~~~~~~~~~~~~~

``UNPACK_LANES`` sets how many subcarriers are unpacked per cycle.

N = 12
   The sequencer issues one RB per cycle, and the next descriptor follows
   the last RB of the previous one without a bubble. Twelve lanes read the
   aligned record in the cycle before edge 7.

N = 6
   The sequencer issues one RB every second cycle, and one six-lane
   unpacker serves two cycles of each RB. Lanes 0 to 5 take their fields
   straight from the aligner in the cycle before edge 6. Lanes 6 to 11 take
   theirs from the aligned record in the cycle before edge 7. The latency
   is 8 edges at both sizes.

Note that at N = 6 the funnel shift and the unpacking of lanes 0 to 5 share
one cycle, and both are among the paths expected to limit the clock. N = 6
saves six lanes of unpacking but puts the longer path into the cycle before
edge 6.

The choice was made from the counts of the first synthesis of both sizes,
recorded in *Synthesis at both lane counts* in the run records. Both sizes
came out well under the planned 50,000 cells, and 12 lanes is the nearer,
so ``UNPACK_LANES`` is 12. It also keeps the replay of a slot at 3,829 of
the 4,000 edges allowed, where 6 lanes would use 7,650 of 8,000.

.. list-table::
   :header-rows: 1

   * - Figure
     - N = 12
     - N = 6
   * - Cells, whole block
     - 28,555
     - 25,672
   * - Standard-cell area (um2)
     - 4,724
     - 4,104
   * - Registers
     - 8,794
     - 7,268
   * - Slack by the synthesis estimate (ps)
     - +6
     - +4
   * - Replay of a slot, derived (edges)
     - 3,829
     - 7,650

Throughput
~~~~~~~~~~

A slot is 14 x 273 = 3,822 RBs. On back-to-back descriptors with
``gth_tready`` high the first beat is transferred at edge 8 and the others
follow one every 12/N cycles, so the last beat of a replay is transferred at
edge 8 + 3,821 x 12/N. That is 3,829 edges at N = 12 and 7,650 at N = 6,
against the limit of 4,000 x 12/N. The margin, 171 and 350 edges, is what is
left for forced writes and collision holds if ingest runs during a replay.

The testbench prints these figures, which the sign-off limits read.

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
     - Limit
   * - ``FIGURE replay_cycles``
     - edges from the first descriptor accepted to the last beat of a whole
       slot replayed on back-to-back descriptors with ``gth_tready`` high
     - below 4,000 x 12/N
   * - ``FIGURE unpack_lanes``
     - N of the design under test
     - 
   * - ``FIGURE ingest_stall_cycles``
     - cycles with ``ing_tvalid`` high and ``ing_tready`` low outside reset
     - 0
   * - ``FIGURE gather_latency_cycles``
     - largest latency of an uncontended descriptor
     - 8

The ``workload`` run ingests a full slot at one subcarrier per cycle while
descriptors gather other symbols, then replays the whole slot. The bench is
also run in the simulator at the other value of N.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

``clk_reg`` is ``clk_core`` through an integrated clock gate that a divider
register opens every second cycle. Its rising edges are ``clk_core`` rising
edges, and its high phase is one ``clk_core`` high phase. It is therefore
described to timing as a generated clock on the gate output, made of edges
1, 2 and 5 of ``clk_core``, with a period of 1,778 ps and a high time of
444.5 ps. ``axil_phase`` is the divider register, brought out so that the
register master can use it as its clock enable.

The configuration registers and the register slave are the only logic on
``clk_reg``. Status flags and counters are on ``clk_core``, because a core
event can last one ``clk_core`` cycle and ``clk_reg`` samples only every
second edge. Paths between the two clocks are ordinary single-cycle paths of
889 ps in both directions, and the constraints hold no false or multicycle
path.

Resets
~~~~~~

Each reset passes through a pipeline of two registers on its own clock, so
its fan-out meets the clock. A core reset alone clears ingest, packing, the
write queue, the commit counts, the gather pipeline, the output buffer and
the status, and stops ``clk_reg`` while the register contents are kept. A
register reset alone returns the width table and enables to their reset
values while the core runs on. No port accepts a transfer while the logic
behind it is in reset. The ready outputs of both ports fall at least one
edge before the logic behind them enters reset, those of the register port
from the first stage of the ``rst_reg_n`` pipeline. The exact behaviour of
each reset, the power-up order and the first access after each reset are
specified in *Pembina-CSB interface*, section "Clocks and resets".

The configuration-ready flag is a ``clk_core`` register in
``csb_clock_reset``. The core reset clears it, and it is set once the
register reset has been released. Until it is set, ``ing_tready`` and
``desc_ready`` stay low, so no subcarrier is compressed with a width table
that may still hold power-up values.

Scan
~~~~

Scan uses 8 chains, balanced to within one register and stitched in
layout. In mode ``shift`` both ``scan_mode`` and ``scan_en`` are high.
``scan_en`` opens every clock gate, the ``clk_reg`` gate included, so every
register shifts on ``clk_core`` at 10 ns. ``scan_mode`` blocks every access
to the data banks and every write to the index, so shifting never changes
the memories.

Clock tree
----------

The project builds the tree itself. ``clk_core`` enters at the southwest
corner. The trunk runs north in the west channel to the middle of the
central band, then east along the band on M6 and M7 at double spacing. The
wire keeps the default width, because ASAP7's M6 and M7 have no via or width
rule for a doubled width, and the router then writes a wider rule as taper
at the default one. Taps feed the band's registers and branch north and south into the
bank channels, where each bank's clock pin faces the band. The farthest bank
is about 470 um of wire from the pin. The ``clk_reg`` gate sits next to the
register file, on a short branch.

There are 32 SRAM clock pins, one on each data bank and two (read and write)
on each index macro.

Skew budget
~~~~~~~~~~~

The SRAM clock pins are placed 15 to 50 ps ahead of the mean register
arrival at SS, and every register lies within 20 ps of that mean. The
earliest sink is then 50 ps before the mean and the latest 20 ps after it,
so the spread over all ``clk_core`` sinks is at most 70 ps against the
limit of 80 ps. The remaining 10 ps is the margin for the tree builder.

The lead gives the memories' read paths, which start with a long
clock-to-output, part of the cycle, and it adds hold at the memory inputs.
The register window serves the skew limit. The plan first asked for 30 to
50 ps and 15 ps. The tree builds the lead from buffer and wire delay on
branches of different length, and no layout since the trunk went in has
put every memory pin 30 ps ahead and every register within 15 ps. The read
paths, the hold at the memory inputs and the skew limit are all met with
the figures above, as the table below shows, so the plan was set to them.

Because the latest register may be 20 ps after the mean, the mean register
arrival must be at most 330 ps for the insertion limit of 350 ps. The
``clk_reg`` sinks have their own limit of 420 ps.

The early SRAM clock is built from buffer and wire delay, and it shrinks at
FF, to about 14 to 36 ps.

.. list-table::
   :header-rows: 1

   * - Sink class
     - Insertion limit
     - Planned position
     - Measured at SS
     - Measured at FF
   * - registers on ``clk_core``
     - 350 ps
     - mean at most 330 ps, within 20 ps of it
     - 279.7 to 312.2 ps, mean 297.3 ps
     - 192.0 to 222.6 ps
   * - data bank clock pins
     - 350 ps
     - 15 to 50 ps before the register mean
     - 250.8 to 276.8 ps
     - 175.3 to 196.1 ps
   * - index macro clock pins
     - 350 ps
     - 15 to 50 ps before the register mean
     - 247.8 to 277.9 ps
     - 173.8 to 190.5 ps
   * - registers on ``clk_reg``
     - 420 ps
     - short branch after the gate
     - 285.8 to 286.6 ps
     - 203.2 to 204.1 ps
   * - skew, all ``clk_core`` sinks
     - 80 ps
     - at most 70 ps
     - 64.5 ps
     - 48.9 ps

The measured columns come from the clock report of the release run
(``make signoff`` on commit f524bc5), read with the parasitics that its
sign-off run extracted, and they agree with that run's own register
arrivals to 0.001 ps. The memory clock pins lead the register mean by 19.3
to 49.5 ps at SS and 13.6 to 35.9 ps at FF, and the registers lie within
17.6 ps of their mean. In the same run the worst read path from a memory
has 53.9 ps of setup at SS, and the worst hold at a memory input is
+17.1 ps at FF. The trunk takes about 180 to 215 ps to its taps.

Timing budget
-------------

Every clock has 27 ps of setup and 8 ps of hold uncertainty. Derates are 5%
on cells and nets and 10% on the macros. Both memory models have typical
timing only (218 ps access, 50 ps setup and 50 ps hold at every pin), so
every figure that rests on them is an estimate.

Paths through the memories
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Path
     - Time available at SS
     - Planned use
   * - data bank to read data register (edge 4 to 5)
     - 889 ps + 30 ps early clock - 15 ps register spread - 27 ps = 877 ps,
       less the register setup
     - 240 ps access with derate, 100 ps wire, 60 ps select
   * - index macro to bank address register (edge 2 to 3)
     - the same 877 ps, less the register setup
     - 240 ps access with derate, entry select, bank and address,
       arbitration
   * - register to SRAM input
     - 889 ps - 50 ps early clock - 15 ps register spread - 27 ps - 55 ps
       macro setup with derate = 742 ps
     - write data along the row on M5 to M7, address and enables
   * - SRAM output hold at the read data register
     - about 196 ps of access with early derate
     - no repair needed

The paths expected to limit the clock are the compressor, the funnel shifts
of the packer and the aligner, and the unpacker. Placed timing at SS must
reach -44 ps (5% of the period) before the first full sign-off run.

Hold at the SRAM inputs
~~~~~~~~~~~~~~~~~~~~~~~

A register that launches into an SRAM pin must give a path delay of at
least 50 ps macro hold + 8 ps uncertainty + 15 ps register spread - the
SRAM clock offset. The figures below are before derates.

.. list-table::
   :header-rows: 1

   * - Corner
     - SRAM clock offset
     - Path delay needed
     - Flip-flop clock-to-output at light load
     - Shortfall of the shortest path
   * - SS
     - 30 to 50 ps
     - 23 to 43 ps
     - about 70 ps (``DFFHQNx1_ASAP7_75t_R``)
     - none
   * - FF
     - 15 to 25 ps
     - 48 to 58 ps
     - about 35 ps
     - up to about 25 ps

Hold at the SRAM inputs is therefore an FF problem. One
``BUFx2_ASAP7_75t_R`` adds about 13 ps at FF with its early derate, so a
net driven by a register next to its macro (an index address bit, for
example) may need two buffers, while the write data that runs along a bank
row is unlikely to need any.

Hold buffer budget
~~~~~~~~~~~~~~~~~~

The limit is 10% of the standard-cell area in hold buffers. The plan allows
at most one buffer per SRAM input pin on average.

.. list-table::
   :header-rows: 1

   * - Item
     - Count or area
   * - Data bank input pins, 12 x (256 data + 8 address + 2 enables)
     - 3,192
   * - Index input pins, 10 x (64 data + 64 mask + 2 x 7 address + 2 enables)
     - 1,440
   * - SRAM input pins
     - 4,632
   * - One ``BUFx2_ASAP7_75t_R`` (0.0729 um2) per pin
     - 338 um2
   * - Limit, 10% of 5,500 um2 of standard cells
     - 550 um2
   * - Margin
     - 212 um2, about 2,900 buffers

The limit allows 1.6 buffers per SRAM input pin if nothing else needs
repair. The other place where hold will need buffers is the status read by
the register slave (51 bits), because the ``clk_reg`` sinks arrive later
than the ``clk_core`` registers that launch into them. Every picosecond that
the ``clk_reg`` branch adds is a picosecond of hold to repair on those
paths, so that branch is kept short. The hold-buffer area is not yet
measured. It comes from the hold-buffer area check on the first routed run.

Port budgets
~~~~~~~~~~~~

The delays at each edge, and the time that they leave inside the block, are
given for both grades in *Pembina-CSB interface*, section "Port timing".
Delays count from the mean clock arrival at the registers. The
``rst_reg_n`` port has half of the ``clk_reg`` period outside the block, so
it must be captured on ``clk_reg``. A ``clk_core`` register fed straight from the port would have
889 - 889 - 27 = -27 ps at the ``clk_core`` edge that falls between two
``clk_reg`` edges.

Floorplan
---------

Outline
~~~~~~~

The outline is a rectangle 1.25 times as wide as it is high. Utilization,
the standard cells and the macros over the core, is 53% at RTL freeze, which
sets the outline.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Data banks, 12 x 33.25 x 84.0 um
     - 33,516 um2
   * - Index macros, 10 x 8.36 x 33.6 um
     - 2,809 um2
   * - Macros
     - 36,325 um2
   * - Standard cells, first estimate (about 50,000 cells)
     - 5,500 um2
   * - Core at 53%, (36,325 + 5,500) / 0.53
     - 78,915 um2
   * - Core width, sqrt(1.25 x 78,915)
     - 314 um
   * - Core height, 314 / 1.25
     - 251 um
   * - Standard cells of the frozen RTL, synthesized
     - 4,739.1 um2
   * - Core at 53%, (36,325 + 4,739.1) / 0.53, on 920 rows of 5,773 sites
     - 311.742 x 248.400 um, 77,437 um2
   * - Die, with a 2.16 um margin
     - 316.062 x 252.720 um, 79,876 um2

Each further 1,000 um2 of standard cells adds about 1,900 um2 of core, or
3.7 um of width and 3.0 um of height. Macros are 46% of the core, so the
standard cells fill only about 15% of the area left to them. The outline was
recomputed from the synthesized netlist at RTL freeze (commit 34e330d) and
is kept from then on.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 34e330d. Its last changes came from failing
testbench runs: the commit clear at the first subcarrier with stale
marking, the configuration-ready flag on ``clk_reg`` edges, and the commit
dropped at a clear edge (*Pembina-CSB design review*, findings 3.1 and
3.2). After freeze, an RTL change needs a reason from a report, a review or
a failing test, written in its commit.

The third design review changed the RTL after freeze (*Pembina-CSB design
review*, findings 4.1 to 4.3 and 3.3), in commits ec242a3, eb08357 and
b3f3759. The outline was not recomputed for them. The released layout
is built from the RTL of commit b3f3759, whose netlist has 4,796.3 um2 of
cells against 4,739.1 um2 at freeze, within the same outline. The RTL of
release 1.1 differs from it only by the counter writes, which are added to
the routed layout by an ECO.

Zones
~~~~~

.. list-table::
   :header-rows: 1

   * - Zone
     - Contents
   * - North row
     - group 0 (even words), six banks, mirrored so that the clock pin is
       at the south end of the pin edge
   * - South row
     - group 1 (odd words), six banks, unrotated, clock pin at the north end
       of the pin edge
   * - Bank channels
     - about 14 um on the west side of each bank for its pins, the row's
       select and the clock branch, wider at the west end for the corner
       pins and the trunk
   * - Central band, west
     - ingest, compressor, packer, write queue, reset pipelines, register
       file
   * - Central band, middle
     - index macros in one row, gather sequencer under the descriptor pins
   * - Central band, east
     - read data registers, aligner, unpacker, output buffer and registers

The banks stand with their long pin edge vertical. Six banks with their
channels take 6 x (33.25 + 14) = 283.5 um of the 314 um width, which leaves
about 30 um for the wider west channel. The two rows take 168 um of the
251 um height, so the central band is about 83 um high, and the row of index
macros (83.6 um by 33.6 um) fits inside it.

Each row's read data is selected along the row by AND-OR gating, and its
write data runs along the row over the macros on M5 to M7. Only 2 x 256 read
bits and 2 x 256 write bits therefore cross into the central band.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Place
     - Ports
     - Pins
   * - Southwest corner, within 10 um
     - ``clk_core``, ``rst_core_n``, ``rst_reg_n``
     - 3
   * - South edge, west end
     - ``axil_*`` and ``axil_phase``, ``scan_*``
     - 117
   * - West edge, central band
     - ``ing_*``
     - 50
   * - North edge, above the sequencer's channel
     - ``desc_*``
     - 28
   * - East edge, central band
     - ``gth_*``
     - 405

Routing and power
~~~~~~~~~~~~~~~~~

Signals use M1 to M7. M8 and M9 carry only power. The grid has M1 and M2
rails, M5 and M6 straps that also reach the M4 supply pins of the macros,
and an M8 and M9 mesh with the block's supply pins on M9. Static IR drop
must stay within 3% of each rail, counting 4 mW for each data bank and
1 mW for each index macro at full load. The sign-off analysis adds these to
each memory's own power at the activity of the ``workload`` run, and loads
the 22 memories with 157.7 mW in all (about 7.2 mW each), beside the
standard cells at the same activity. The drop below therefore rests on a
larger memory load than the 58 mW that the figures alone give.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
   * - Worst static IR drop, VDD
     - 3%
     - 2.27% (15.9 mV), release run
   * - Worst static IR drop, VSS
     - 3%
     - 2.23% (15.6 mV), same run

Verification
------------

The testbench is self-checking and compares every beat with the reference
model. Its runs are these.

.. list-table::
   :header-rows: 1

   * - Run
     - Scope
   * - ``workload``
     - full slot at one subcarrier per cycle with gathers of other symbols,
       then a whole-slot replay, figures for the sign-off limits
   * - ``random``
     - random descriptors, widths, valid gaps and backpressure
   * - ``errors``
     - error descriptors back to back, sideband faults, error beats at the
       RBs that abandoned symbols never commit, counters
   * - ``config``
     - width table and enables changed in mid-traffic, disabled ingest
   * - ``core_reset``
     - core reset alone in mid-traffic, then a status read and an access in
       the first cycle after it
   * - ``reg_reset``
     - register reset alone in mid-traffic, then an access in the first
       cycle after it, and a write held valid across the edge that first
       samples ``rst_reg_n`` low
   * - ``frontier``
     - gathers of the symbol being ingested at every width; attempts of
       symbol 12 abandoned just past a word end whose commit count has
       bit 3 set (``abandon_past_word_end``)
   * - ``overwrite``
     - gathers across a slot boundary while ingest overwrites the symbol
   * - ``powerup``
     - the power-up order of the two resets, first transfers
   * - ``resync``
     - core reset in mid-symbol, ingest waits for the next first
       subcarrier; a symbol without its first subcarrier, a symbol
       abandoned by an early one and restarts right after RB 0, each with
       the error beats or waits that follow; a record that ends exactly at
       its word end, gathered on every cycle while another symbol is
       staged, with at most one empty issue slot per staged word of its
       bank (``resync_word_end_hammer``); ``ING_EN`` raised after the first
       subcarrier of a discarded symbol, whose RB 0 must then commit
       (``resync_enable_inside_skip``); every symbol abandoned inside RB 0
       and then inside RB 1, each RB 0 gathered (``resync_early_abandon``)
   * - ``ordering``
     - one case for each counterexample of the ordering models; 16
       gathers of 2 RBs in which each beat is offered ready and then
       refused 0.46 ns after its first edge, within the 480 ps that
       ``gth_tready`` may take and past the falling edge, and taken in its
       second cycle, so that the beat behind it must still be pushed
       (``late_ready_gathers``)

Beyond the testbench there are the two Murphi models, a four-state
simulation of power-up in which no control output may be unknown after
reset, a scan shift simulation through every chain, the clock report per
sink class at SS and FF, and the hold-buffer area check. Their results are
listed in *Pembina-CSB design review*, section "Results".

A long run of its own (``tb/csb_saturation_tb.sv``, ``make saturation``)
ingests 65,549 whole symbols, about 215 million edges, and checks through
the register port that ``ING_SYMBOLS`` holds at 0xFFFF while the other
counters keep their values, and that gathers of the last slot return the
reference model's records. It then lands a counter write on a symbol
event: eight more symbols under writes of 0 to ``ING_SYMBOLS`` back to
back, one every 8 ``clk_core`` edges, with the ingest started one edge
later in each symbol, so that one write falls on the edge of each symbol
event, after which the count must still read 0xFFFF. On the release 1.1
sources, eight crossings from 0x7FFF to 0x8000 follow under the same
writes, each of which must read exactly 0x8000. Release 1.0 ignores
counter writes, which the run finds with a write of 0x8000, and skips the
crossings there. ``make signoff`` runs it, and CI does not.

Mutants that no test can catch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off mutant check draws 30 mutants over all modules and 20 more in
control logic, from the text of each expression; its seed gives another
draw. Every release is judged on its own draw, and ``make signoff`` also
judges the release 2.0 sources, which are the release 1.1 sources, on the
draws of seeds 2 and 3, and the release 2.3 sources on the same two draws.
Each survivor of these draws was read, and either a testbench case that
fails on it was added (listed with its failing line in the run records,
*Release run of the strengthened testbench* and, for release 2.3, *Release
2.3: the metal-only change*) or it is listed below. The mutants below
survive the testbench of that run. The draws of the release 2.3 sources
number the survivors of the earlier sources by their own places, so 27 of
the seed 3 draw below is 28 there.

A proof in the last column is the equivalence checker's, of the changed
RTL against the RTL from a reset of both reset ports held for 8 edges, with
registers free (``make proof-NAME``, ``formal/proofs/NAME.txt``). It is run
on the release 1.1 sources, and the data and index memories are compared
at their pins, so their read data are free inputs of the proof: a proof
that needs what the memories hold cannot be decided this way. Where the
checker gives no answer the reason stands as argued, not proved. Each
mutant's proof ran twice: with the proof's own power-up of the registers
that no reset sets, and with the second setting that ``tools/README.rst``
gives for them; the four whose reasons need nothing that the memories
hold ran a third time, with the first setting and 5,400 s.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Reason
     - Proof
   * - 18 of the own draw, all releases
     - bit 0 of ``hold_width`` in ``csb_compress`` inverted in every cycle
       in which no RB completes, so the held width code toggles
     - The held code is read in only two cycles after it is loaded: by the
       exponent stage in the first, before any toggle, and by the field
       placement two cycles later, after two toggles. Both see the loaded
       value. An odd count would need a reader at another distance from
       the load, or a new load between the two reads. The stages between
       load and reads have no stall, and an RB completes at most once in
       12 cycles, since it takes 12 transfers, so neither can happen.
     - undecided: no answer in any of three runs (1,800, 1,200 and up
       to 5,400 s); argued, not proved
   * - 29 of the own draw, all releases
     - bit 1 of the index entry read stuck at 0
     - Every record is 4 + 24m bits long, a multiple of 4, so bits 1 and 0
       of every offset are 0. Mutant 31 of an earlier draw, the aligner's
       step by offset bit 1, was equivalent for the same reason and is no
       longer drawn.
     - undecided: no answer in either run (1,800 s and 1,200 s); the
       proof cannot use what the index memories hold; argued, not proved
   * - 91 of the own draw (control), all releases
     - ``record_read_even`` of the gather sequencer stuck at 1, so the
       aligner's even word register loads for every record
     - The register then also loads for a record that needs only the odd
       word, and no RB ever uses a word loaded for an earlier RB.
     - undecided: no answer in any of three runs (1,800, 1,200 and up
       to 5,400 s); argued, not proved
   * - 96 of the own draw (control), all releases
     - a clear no longer drops an abandon queued for its symbol
     - The last word of an abandoned attempt enters the write queue at
       most 7 edges after the transfer that abandons it and is written
       within 9 more, so the abandon behind it leaves at the latest 17
       edges after that transfer. The next attempt's clear acts 7 edges
       after the last subcarrier of its RB 0, which comes at least 11
       transfers after its first subcarrier, so no earlier than 18 edges
       after the same transfer. The drop is kept as a guard.
     - undecided: no answer in any of three runs (1,800, 1,200 and up
       to 5,400 s); argued, not proved
   * - 105 of the seed 2 draw (control), all releases
     - the packer's open word (``partial`` in ``csb_pack``) loads in every
       cycle, not only in a cycle with a record
     - In a cycle without a record the packer's record registers hold the
       last record, so the load merges that record into the word a second
       time. The OR of the same bits, the upper part of a record that
       filled its word, or the first record's own bits give the value that
       the word already holds. Before the first record after a reset the
       word may load anything, but that record is RB 0, which starts from
       an empty word and does not read it.
     - undecided: no answer in any of three runs (1,800, 1,200 and up
       to 5,400 s); argued, not proved
   * - 27 of the seed 3 draw, all releases
     - bit 128 of the aligner's 8-bit step output stuck at 1 where the
       2-bit step selects a shift of 2 (``select_2[1]``)
     - ``select_2`` decodes offset bits 2 and 1, and offset bit 1 is 0 in
       every entry written (the reason of mutant 29), so the shift of 2 is
       never selected. Data beats use only committed entries, and an
       error beat forces the record to zero, so an entry never written is
       not shifted onto a port.
     - undecided: no answer in either run (1,800 s and 1,200 s); the
       proof cannot use what the index memories hold; argued, not proved
   * - 15 of the seed 3 draw, release 2.3 sources
     - the enable of the read clock gate of index macro 0 stuck at 1, so
       the macro's read clock passes every edge
     - An edge in a cycle without a read changes neither the macro's
       array nor the read data that the index takes, so no port sees the
       extra edges, and the bench's runs pass on it. They cost power only. The memory clock edge
       count (section "Release 2.1: memory clock gating in the 1.2 GHz
       grade") catches it: on a copy of the release 2.3 sources with this
       change it found 56,571 pin edges without an access at that macro's
       read clock in the ``workload`` run (``make metal-edges-mutant``).
       No sign-off bench case catches it.
     - not run; the edge count shows that it differs
   * - 13 of the seed 3 draw, releases 1.1, 2.0 and 2.3
     - the saturation test of a counter write on ``ING_SYMBOLS`` compares
       with 0x7FFF in place of 0xFFFF, so a write that leaves 0xFFFF on the
       edge of a symbol event wraps the count to 0
     - The change shows only with ``ING_SYMBOLS`` at 0xFFFF, which needs
       65,535 whole symbols, about 215 million edges, far beyond the
       sign-off bench's time. The saturation run (section "Verification")
       catches it: on a copy of the release 1.1 sources with this change it
       read 0x0000 after 65,544 whole symbols, where 0xFFFF is expected.
       No sign-off bench case catches it.
     - not run; the saturation run shows that it differs

Release 1.1: counters acknowledged by a write
---------------------------------------------

Reason
~~~~~~

In release 1.0 ``DESC_ERRORS``, ``ING_ERRORS`` and ``ING_SYMBOLS`` saturate
at 0xFFFF and are cleared only by a core reset, which also drops the slot
in the buffer. Firmware that polls them can therefore only take
differences until a counter saturates. Release 1.1 lets a write of V
subtract V from a counter, floored at 0, so that the firmware reads a
count and writes the same value back. The events counted after the read
stay in the counter, as long as it stays below 0xFFFF and no core reset
comes between the read and the write.

A plain clear on write was rejected. The firmware reads the count at one
``clk_reg`` edge and clears it at a later one, and every event counted
between the two is in neither read. With a read and a clearing write
issued in the usual order, about six edges of events are lost at every
acknowledgement (*Pembina-CSB design review*, finding 11). The rules that a
verifier needs, with the exact timing of reads and writes of a counter,
are given in *Pembina-CSB interface*, section "Event counters".

Path of a write
~~~~~~~~~~~~~~~

A counter write crosses from the slave on ``clk_reg`` to the counters on
``clk_core`` through two registers of the slave.

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
   * - ``csb_regs``
     - A 16-bit value register loads ``axil_wdata[15:0]`` at every
       ``clk_reg`` edge, with each byte whose strobe is low taken as 0. It
       has no reset and is used only with a request. A 3-bit request
       register, one bit per counter, is set for one ``clk_reg`` cycle by a
       write taken to that counter. The write readys are raised only at a
       ``clk_reg`` edge that samples ``rst_core_n`` high.
   * - ``csb_status``
     - A request is applied at the first ``clk_core`` edge after the
       ``clk_reg`` edge that took the write, the edge that ends a cycle
       with ``axil_phase`` low, and only while ``reg_edge_seen`` or
       ``core_reset_early`` is set.
       One subtractor serves the three counters, since the slave takes one
       write at a time. An event of the same edge is added after the
       subtraction, with the count held at 0xFFFF.
   * - ``csb_clock_reset``
     - ``reg_edge_seen``, the flag that already gates the
       configuration-ready flag, is brought out with ``core_reset_early``,
       the first stage of the core reset pipeline. The core reset port
       clears the flag, and the first ``clk_reg`` edge after the reset sets
       it.

A request is held for two ``clk_core`` cycles, but ``axil_phase`` admits it
at one edge only, so it is applied exactly once. The flag handles a write
that is taken at the last ``clk_reg`` edge before the core enters reset.
Its request stays in the register while ``clk_reg`` is stopped, and it
would otherwise be applied in the first cycle after the reset, with
``axil_phase`` low. The flag stays clear until a ``clk_reg`` edge has
reloaded the register, so the held request is dropped. Because the port
clears the flag at the edge that first samples ``rst_core_n`` low, a write
taken at that very edge would lose its apply at the next edge, one edge
before the core enters reset, and a read at the following ``clk_reg`` edge
would return the count from before the write. ``core_reset_early`` is set
at exactly that next edge, so it admits that one apply. In the first
cycles after the reset both are clear.

The guard is redundant logic of the frozen release. A held request can
reach the counters only at the first edge after the core reset, when each
counter has just been reset to 0, and a subtraction from 0 is floored at 0
with the event of that edge added after it, which is what the counter
does without the request. The equivalence checker proves it: the
counters and reset pipelines (``csb_clock_reset`` and ``csb_status``)
without the guard are equal at every output, from a reset of both reset
ports, to those with it, with events and the counter write request and
value free at every edge (``make proof-counter_guard_status``,
``formal/proofs/counter_guard_status.txt``; EQUIVALENT). Since the
register file's requests are a subset of those free ones, release 1.1
without the guard is equal at every port. The guard stays, because the
release is frozen.

The paths from the value and request registers to the counters are
single-cycle paths from ``clk_reg`` to ``clk_core`` of 889 ps, the same as
those of the status read in the other direction, so the constraints keep
no false or multicycle path. ``rst_core_n`` now also reaches the write
readys on ``clk_reg``. A ``clk_reg`` edge is a ``clk_core`` edge, so that
path has the same 889 ps and the same input delay as the core reset
pipeline. The constraints are those of release 1.0.

The counters' registers in the 1.0 netlist are not behind a clock gate.
They hang on ``clk_core`` leaf nets with their enable in front of D, so the
write needs new logic in front of D only, and no gate enable changes.

Physical rules of the ECO
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 is an ECO on the routed database of release 1.0, so the
hand-off views of the two releases fit the same place in the modem. The
ECO keeps these rules.

* The ports, the pin shapes and their order, and the outline are those of
  release 1.0.
* Every logic and clock cell of release 1.0 keeps its place, and no logic
  cell of release 1.0 is removed.
* New logic cells go in front of the counters' registers and into the
  slave's write decode.
* Filler and decap cells are removed only where a new cell is placed, and
  the rows are filled again after routing. The finishing stage of release
  1.0 fills every gap of the rows (189,800 instances beside 34,985 logic
  cells in the release run), so without this exception no site would be
  free for a new cell. The frozen-placement rule therefore covers logic
  and clock cells, with the fill as its one exception.
* The 19 new registers (16 of the value and 3 of the request) are scan
  flip-flops, inserted into the eight chains beside nearby registers. The
  8,837 scan registers of release 1.0, in chains of 1,104 or 1,105 (release
  run), become 8,856 in eight chains of 1,107.
* The new registers take their clock from an existing ``clk_reg`` leaf
  net, so no clock cell is added or moved.

The ECO's sign-off checks these rules against the final DEF of release 1.0,
among them the count of cells moved and of cells removed, which must both
be 0. In the release run of release 1.1 the stage added 499 cells (387 of
its own logic, the 19 registers and 93 cells of its repair, buffers and
rebuilt gates), moved,
removed and resized none, rerouted 692 nets and took out 480 fill cells.
The cell area rose from 6,056.1 to 6,115.5 um2. The worst setup slack is
+49.4 ps at SS, on a path of release 1.0, and the new paths from the value
and request registers to the counters have more. The 19 registers hang on
the three ``clk_reg`` leaves of the register file, which now drive 72
sinks. The latest ``clk_reg`` sink arrives at 289.2 ps at SS (1.0:
286.6 ps), and the port registers on ``clk_reg`` lie within 0.6 ps of
their mean.

Databases
~~~~~~~~~

The routed database of release 1.0 is not committed. ``make final``
rebuilds it from the frozen RTL and the layout scripts, as the release run
did, and in that run the rebuilt netlist and final DEF were byte for byte
those built earlier from the same commit (*Release run* in the run
records). That layout already ends with a timing ECO after routing. The
ECO stage of release 1.1 is a functional ECO that starts from the final
database and adds the change that the RTL of release 1.1 describes. The
RTL of release 1.0 stays in the repository and its layout is still built
by make, so both releases can be built from one checkout.

What stays as in release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every unit other than the three above, the data format, the memory map,
the ordering protocol, the gather pipeline and its latency, ``UNPACK_LANES``
at 12, the clocks, the clock tree and its budgets, the resets other than
the write readys, the floorplan, the power grid and the port budgets are
those of release 1.0. ``STATUS`` and the registers at the other addresses
behave as before.

Verification of the change
~~~~~~~~~~~~~~~~~~~~~~~~~~

These testbench cases cover the change (*Pembina-CSB design review*,
findings 10 to 13). They are folded into the twelve runs of the bench, and
a monitor in every run checks that the write readys rise only after a
``clk_reg`` edge that sampled ``rst_core_n`` high. The run record of the
bench (``runs/eco_bench.rst``) lists the one-line faults that each case
catches.

.. list-table::
   :header-rows: 1

   * - Run
     - Case
   * - ``config``
     - a read and a write of each counter taken together, then reads 1, 2
       and 3 ``clk_reg`` edges later; byte strobes; writes larger than the
       count; back-to-back writes to the three counters
   * - ``errors``
     - errors on every edge while ``DESC_ERRORS`` and ``ING_ERRORS`` are
       read and written back, over three slots, the per-slot sums equal to
       the errors sent; writes of 0, 0x1234 and 0xFFFF to saturated
       counters
   * - ``workload``
     - a read and write-back of ``ING_SYMBOLS`` for every symbol of a slot,
       the sum equal to 14
   * - ``core_reset``
     - a write held valid across the edge at which ``rst_core_n`` is first
       sampled low, a read at the last ``clk_reg`` edge before the reset,
       and the first write after the reset
   * - ``reg_reset``
     - the counts kept across a register reset, and writes held across it
   * - ``powerup``
     - a counter write as the first access after power-up

One part of the change cannot be seen at the ports. A request held across
a stopped ``clk_reg`` would be applied in the first cycle after the reset,
when every counter is 0, so the result is the same either way. The guard
on ``reg_edge_seen`` is redundant logic, proved so by the equivalence
checker (section "Path of a write"), and no testbench case can cover it.

Release 2.0: the 1.2 GHz grade
------------------------------

Reason
~~~~~~

The modem's next platform runs the receive path at 1.2 GHz. Release 2.0 is
a second speed grade of the block: the function of release 1.1, cycle for
cycle, laid out anew at a ``clk_core`` period of 833 ps. It goes into the
same place of the modem floorplan as the 1.125 GHz grade, so its outline
(316.062 x 252.720 um), ports, pin shapes and pin order are those of
release 1.0. Releases 1.0 and 1.1, the 1.125 GHz grade, stay in production
and keep building from the same scripts.

What stays and what changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every rule of *Pembina-CSB interface* holds for release 2.0 as for release
1.1, in edges: the registers, the counter writes, the resets and power-up,
the latency of 8 edges, the replay of a slot in under 4,000 edges at
N = 12, and no ingest stall. Only the periods and what follows from them
change.

.. list-table::
   :header-rows: 1

   * - Item
     - 1.125 GHz grade (1.0, 1.1)
     - 1.2 GHz grade (2.0)
   * - ``clk_core``, ``clk_reg``
     - 889 ps, 1,778 ps
     - 833 ps, 1,666 ps
   * - Mode ``shift``
     - 10 ns
     - 10 ns
   * - Uncertainty, derates
     - 27 ps setup, 8 ps hold, 5% OCV, 10% on the macros
     - the same
   * - Insertion delay, skew
     - 350 ps (``clk_core``), 420 ps (``clk_reg``), 80 ps
     - the same
   * - Hold buffers, SLVT share, IR drop
     - under 10% of cell area, at most 35% of cells, 3%
     - the same
   * - Full-load power counted for IR drop
     - 4 mW a data bank, 1 mW an index macro
     - 4.27 mW a data bank, 1.07 mW an index macro
   * - ``UNPACK_LANES``
     - 12
     - 12

The port delays of the ingest, descriptor and gather edges stay at 400,
445 and 480 ps, because they are the neighbours' clock-to-output and wire,
which do not shrink with the period. The register port and the resets keep
half the period of their clock. The full-load power of the memories
scales with the clock, by 1.2 / 1.125 (4 x 1.067 = 4.27 mW and
1 x 1.067 = 1.07 mW). The port budgets of both grades are given in
*Pembina-CSB interface*, section "Port timing".

Budget at 833 ps
~~~~~~~~~~~~~~~~

Every path inside ``clk_core`` loses 889 - 833 = 56 ps. The slack figures
of the 1.125 GHz grade below are those of release 1.0's sign-off.

.. list-table::
   :header-rows: 1

   * - Path
     - At 889 ps
     - At 833 ps
   * - Descriptor input to the sequencer queue (input buffer, accept
       decode, setup)
     - 889 - 445 - 27 = 417 ps available, 367 ps used
     - 833 - 445 - 27 = 361 ps available, 6 ps short
   * - Gather output
     - 889 - 480 - 27 = 382 ps available, 277 ps used
     - 833 - 480 - 27 = 326 ps available, about 50 ps left
   * - Aligner's funnel shift, index read to bank address, index read to
       write guard
     - 50 to 55 ps of slack
     - about 1 to 6 ps short
   * - Counter writes, value and request registers on ``clk_reg`` through
       the subtractor and floor into the counters on ``clk_core``
     - one ``clk_core`` period, with more slack than the worst path of
       release 1.1 (+49.4 ps)
     - one ``clk_core`` period, 56 ps less, possibly short
   * - Placed timing at SS, before the clock tree
     - -44 ps (5% of 889 ps)
     - -42 ps (5% of 833 ps)

The descriptor input is bound by its fixed 445 ps outside the block, so
the 6 ps can only be won back inside it. The starting list of paths is
taken from release 1.1's sign-off, since the grade has release 1.1's
function, and it names the counter write paths (*Pembina-CSB design
review*, finding 15). The 1.125 GHz grade used 10.4% SLVT against
the limit of 35%, so the first means are the Vt mix, cell sizes and a
placement that shortens these paths. Placed timing at SS must reach -42 ps
before the grade's clock tree is built (finding 16).

Unpacker width of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade is built and signed off at ``UNPACK_LANES`` = 12 only. At N = 6
the funnel shift and the unpacking of lanes 0 to 5 share the cycle before
edge 6 (section "Unpacker width"). The funnel shift alone had 50 to 55 ps
at 889 ps, so at 833 ps that cycle is not expected to close, and the
latency of 8 edges leaves no cycle to split it into (finding 17). The
bench run at N = 6 stays a function check of the RTL and says nothing of
timing at 833 ps.

Floorplan and pins
~~~~~~~~~~~~~~~~~~

The floorplan of release 1.0 is used unchanged: the macro places, the bank
channels and the central band. The pins are not placed again.
``scripts/pin_placement.py`` writes them from release 1.0's final DEF into
``grade/pins_release_1_0.txt``, and the pin stage of the grade reads that
file, so every pin keeps the layer, shape and position that it has in
release 1.0. No path of the grade asked for a change of the floorplan
(section "Timing of the grade"). Its picture is ``doc/floorplan_1200mhz.png``.

RTL and build
~~~~~~~~~~~~~

The RTL of release 2.0 is the RTL of release 1.1, with no timing patch,
because layout closed every path class (section "Timing of the grade"). A
patch would be made only where a report shows a path that layout cannot
close, carried on its own on top of the release 1.1 patch. It would keep
every port transfer on the edge of release 1.1 and add no stage on the
gather path or between an ingest transfer and its commit.

The testbench of release 1.1 is the function check and stays unchanged. It
would not see a transfer moved by one edge (finding 14), so ``make
grade-sources`` compares the grade's source files with release 1.1's by
name and SHA-256 digest, and fails on any difference, as it did on a copy
of the design file with one path changed and on one with a file left out.
The 2.0 RTL is therefore the 1.1 RTL at every register and output. ``make
grade-equiv`` then proves the grade's netlist, synthesized at 833 ps, equal
to the release 1.1 RTL at every output and memory pin, with the registers
free, and ``make grade-equiv-placed`` does the same for the placed
netlist. ``make grade-equiv-bad`` runs that proof against a copy of the RTL
in which the gather sequencer sees the commit counts one edge later. It
ends without an answer and names the added register as the one without a
partner, so it does not pass, but it finds no differing port within its
search either. A patch that moves or
adds registers would need a lockstep simulation of both RTLs that compares
every output port at every edge.

Both grades are built from one set of constraints and the same stage
scripts.

.. list-table::
   :header-rows: 1

   * - Item
     - 1.2 GHz grade
   * - Build
     - ``make GRADE=1200mhz``, into ``build/grade_1200mhz``
   * - Period
     - ``constraints/grade_1200mhz.sdc`` (``constraints/grade_1125mhz.sdc``
       for 1.0 and 1.1), read ahead of ``constraints/pembina_csb_func.sdc``,
       which holds the clocks and interfaces of both grades
   * - Layout settings that differ
     - ``grade/settings.tcl``, read after ``flow/settings.tcl``, with only
       the pin file
   * - Design file
     - ``grade/design.json``, 833 ps, with the bench run at
       ``+period_ns=0.833``, and the RTL at its default ``UNPACK_LANES`` of
       12
   * - Sign-off
     - ``signoff/pembina_csb_1200mhz.toml`` with the limits
       ``signoff/pembina_csb_1200mhz.limits.toml``, and a ``[frozen]``
       table that keeps the ports, pins, pin order and outline of release
       1.0's final DEF
   * - Hand-off views
     - ``make handoff`` (``RELEASE`` 2.0 by default), into
       ``build/grade_1200mhz/handoff``; ``RELEASE=1.1`` and
       ``RELEASE=1.0`` build the views of the 1.125 GHz grade

Every other figure on this page, where it depends on the period, is that
of the 1.125 GHz grade.

Timing of the grade
~~~~~~~~~~~~~~~~~~~

The first layout of the grade, with the settings of release 1.0, closed
every class of section "Budget at 833 ps". Placed timing at SS reached
+15.7 ps against the gate of -42 ps. The sign-off's worst path of each
class at SS is given below (*Timing of the 1.2 GHz grade* in the run
records, where the paths at placement are also listed).

.. list-table::
   :header-rows: 1

   * - Path class
     - Worst setup slack at SS
     - Path
   * - Descriptor input to the sequencer queue
     - +47.1 ps
     - ``desc_valid`` to ``u_gather_seq.queue_count``
   * - Aligner's funnel shift
     - +66.8 ps
     - ``u_align.odd_word`` to ``u_align.aligned_record``
   * - Index read to bank address
     - +37.5 ps
     - index macro 8 to ``u_even_group.bank_address``
   * - Index read to write guard
     - +34.6 ps
     - index macro 9 to ``u_write_stage.used``, the worst path of the grade
   * - Counter writes
     - +39.7 ps
     - ``u_regs.counter_write_request`` to ``u_status.ing_errors``

The descriptor input keeps more than its budget above suggests, because
its 445 ps count from the mean clock arrival at the registers, which the
sign-off's port delays take from the built tree. The Vt mix, the cell
sizes and the placement were therefore not tuned for the grade, and the
floorplan was not changed. The grade uses 11.0% SLVT cells, against 10.4%
in release 1.0.

Release 2.1: memory clock gating in the 1.2 GHz grade
-----------------------------------------------------

Reason
~~~~~~

Release 2.0 draws 179.4 mW in the ``workload`` run at 833 ps, and 103 mW
of that is the memories' clock pins, which the memories' typical views
charge on every edge whatever ``ce_in``, ``ren_in`` or ``wen_in`` say.
Release 2.1 is a power revision of the 1.2 GHz grade. It has the function
of release 2.0, cycle for cycle, in the outline, ports, pin shapes and pin
order of release 1.0, so it drops into the place of release 2.0. Its own
goal is ``power_mw`` at most 90 mW in the ``workload`` run at 833 ps, half
of release 2.0's figure. Releases 1.0, 1.1 and 2.0 stay in production and
keep building, layout for layout.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

``make lp-power`` splits ``power_mw`` of a sign-off run with
``scripts/power_split.py``, from the run's ``power/instances.tsv``, and
fails where the parts do not add up to the run's figure. The release 2.0
column is the split of its sign-off run in the release run of the
strengthened testbench (commit 0ce7954), and the release 2.1 column that of
its whole sign-off run on commit cb2b465 (*Power of release 2.1* in the run
records), which the release run of release 2.1 (commit a80336c) repeated
to the last digit.

.. list-table::
   :header-rows: 1

   * - Part of ``power_mw``
     - Plan, release 2.0
     - Release 2.0
     - Plan, release 2.1
     - Release 2.1
   * - Full-load memory power that the sign-off adds for IR (4.27 mW a
       bank, 1.07 mW an index macro)
     - 61.9 mW
     - 61.94 mW
     - 61.9 mW
     - 61.94 mW
   * - Memory clock pins, 2 x 1.345 pJ an edge
     - 103.3 mW (32 pins, every edge)
     - 103.23 mW (31.97 edges a cycle)
     - about 10 mW at most (3.2 edges a cycle)
     - 3.58 mW (1.11 edges a cycle)
   * - Memory leakage, 22 x 0.129 mW
     - 2.8 mW
     - 2.84 mW
     - 2.8 mW
     - 2.84 mW
   * - Memory data and address pins
     - about 0.2 mW
     - 0.18 mW
     - about 0.2 mW
     - 0.17 mW
   * - Standard cells (clock tree, registers, logic)
     - 11.2 mW
     - 11.19 mW
     - 11.5 mW
     - 13.85 mW
   * - ``power_mw``
     - 179.4 mW
     - 179.38 mW
     - about 80 mW, at most 86 mW
     - 82.39 mW

The split of release 2.0 confirms the plan's table to 0.1 mW. In release
2.1 the memory clock pins take 1.11 edges a cycle over all 32 pins, a
third of the plan's bound, because the workload gathers far less than one
RB an edge. The standard cells take 2.7 mW more than in release 2.0. Of
that, 2.55 mW is the clock tree (``clock_power_mw`` 8.10 mW against
5.55 mW in release 2.0), which holds 1,840 more delay buffers at its leaves (2,020
against 180), the cost of the register window of section "Clock tree of
release 2.1". The 32 gates
themselves take 0.05 mW.

Change
~~~~~~

Each memory clock pin gets its own clock gate, behind ``csb_clock_gate``,
in its wrapper. The patch ``lp/release_2_1.patch``, which make applies on
top of the release 1.1 patch to a copy of the sources (``make lp-src``,
into ``build/lp/src``), changes the two memory wrappers and passes
``scan_en`` down to them.

.. list-table::
   :header-rows: 1

   * - Memory pin
     - Gate
     - Enable
   * - ``clk`` of each data bank
     - ``u_sram.u_clock_gate``
     - the bank's registered select (``bank_select``), which also gives
       ``ce_in``
   * - ``rclk`` of each index macro
     - ``u_sram.u_read_gate``
     - the macro's read select, decoded from the index address in the
       cycle of the read, which also gives ``ren_in``
   * - ``wclk`` of each index macro
     - ``u_sram.u_write_gate``
     - the macro's registered write select, which also gives ``wen_in``

The test enable of every gate is ``scan_en``, as on every other clock
gate. In mode ``shift`` the memories are therefore clocked on every edge,
and ``scan_mode`` blocks every access at their pins as in release 2.0, so
every memory input keeps its timing check in ``shift`` (*Pembina-CSB design
review*, finding 18). ``ce_in``, ``we_in``, ``ren_in`` and ``wen_in`` keep
their release 2.0 logic, so at every edge that reaches a macro it sees
exactly the pins of release 2.0. An edge that is removed came in a cycle
without an access, which changes neither the array nor the read data.
Read data are used only in the cycle after their read, and they hold while
a memory is idle, so every port transfer stays on its edge. The wrapper
and macro instance names stay, and ``csb_index`` gains the input
``scan_en``. The frozen RTL and the release 1.1 patch are unchanged.

Clock tree of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~

Each memory pin hangs on its trunk tap through one buffer next to the pin
in release 2.0, so there is no branch above that could give back a gate's
delay. The clock tree script therefore finds each gate whose output clocks
one memory pin alone, takes it off the port's net before the tree is
built, leaves it out of the sizing of clock gates by load count, and then
places it where that pin's buffer would stand, 2 um from the pin, with its
clock input on the tap of its stretch of the band (finding 19). Each gate
starts as ``ICGx5`` SLVT, which with its one load is within 2 ps of the
buffer's 41 ps at SS (42.5 to 43.2 ps in the sign-off parasitics). A gated
pin behind its window gets ``ICGx8DC`` (28 to 29 ps) before any pin is
delayed, and a pin ahead of its window gets a buffer ahead of its gate, so
that the gate keeps driving its pin alone. In the layout 22 gates are
``ICGx5`` and 10 are ``ICGx8DC``.

Release 2.1 also balances the subtree behind the aligner's odd clock gate
(``u_align.u_odd_gate``), whose 256 registers came 19.4 to 29.5 ps after
the register mean in release 2.0. Its own settings (``lp/settings.tcl``)
add two steps to the same script:

* A tap whose stretch of the band holds fewer than 10 sinks gives them to
  its nearest neighbour. The tree builder left the one register of tap 6
  on the trunk itself, 120 ps ahead of the mean.
* The window of the rounds that delay the early leaf drivers closes to
  26 ps below the latest register, in place of 12 ps below the mean. The
  registers behind the aligner's gates and behind the small gates that the
  builder takes for leaf registers come late by the gate's own delay, and
  the other registers are brought towards them.

Two steps that shortened the late branches themselves made the spread
wider, and were not kept. Taking out the root buffer behind a late gate
left the gate driving the next level over long wires, as slow as before.
Moving a late gate's clock pin, or a late leaf driver, one level up the
tree loaded the upper nets, and each round made more gates late (*Clock
tree of release 2.1* in the run records).

The sign-off parasitics give these figures at SS (``make lp-checks``, the
clock report, on commit cb2b465).

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Release 2.0
     - Release 2.1
   * - Memory clock pins ahead of the register mean
     - 15 to 50 ps
     - 25.4 to 44.6 ps
     - 31.5 to 45.4 ps
   * - Registers from their mean
     - at most 20 ps
     - 29.5 ps (the odd gate's registers)
     - 18.5 ps
   * - Registers behind ``u_align.u_odd_gate`` from the mean
     - within 20 ps
     - +19.4 to +29.5 ps, 250 of 256 over 20 ps
     - -0.3 to +12.5 ps
   * - Port registers from their mean (sign-off's port skew)
     - at most 15 ps
     - 24.8 ps
     - 13.2 ps
   * - Latest ``clk_core`` sink (limit 350 ps)
     -
     - 321.0 ps
     - 333.6 ps
   * - Skew over all ``clk_core`` sinks (limit 80 ps)
     -
     - 74.1 ps
     - 58.9 ps
   * - Mean register arrival
     -
     - 291.5 ps
     - 320.2 ps

The memory gates' inputs arrive at 235.6 to 259.3 ps. The clock report
gives each gate's input and each memory pin at SS and FF.

Timing of release 2.1
~~~~~~~~~~~~~~~~~~~~~

Each gate's enable is checked for setup and hold at the gate's clock pin,
one gate delay ahead of the memory pin. The data banks' and the index write
enables come straight from registers. The index read select is decoded
from the index address in the cycle of the read, and with the gate's
input at most about 85 ps ahead of the register mean the decode keeps
270 ps, so no stage was added on the gather path (latency 8 edges).
Placed timing at SS reached +17.7 ps against the gate of -42 ps. The
sign-off's worst path of each class at SS:

.. list-table::
   :header-rows: 1

   * - Path class
     - Release 2.0
     - Release 2.1
   * - Descriptor input to the sequencer queue
     - +47.1 ps
     - +16.5 ps, ``desc_valid`` to ``u_gather_seq.queue_count``, the worst
       path of the release
   * - Aligner's funnel shift
     - +66.8 ps
     - +55.4 ps
   * - Index read to bank address
     - +37.5 ps
     - +45.5 ps
   * - Index read to write guard
     - +34.6 ps
     - +47.9 ps
   * - Counter writes
     - +39.7 ps
     - +63.7 ps
   * - Data bank gate enable
     -
     - +238.3 ps, ``bank_select`` to the gate's ``ENA``
   * - Index read gate enable
     -
     - +270.3 ps, ``u_gather_seq.index_address`` to the gate's ``ENA``
   * - Index write gate enable
     -
     - +450.8 ps, ``write_select`` to the gate's ``ENA``

The descriptor input lost 31 ps because the register window raised the
mean register arrival by 29 ps, from which its port delay counts, while
the input's 445 ps stay fixed outside the block. Hold is +30.1 ps at SS and
+10.8 ps at FF in both modes, and the worst hold into a memory input at
FF is +18.0 ps (release 2.0: +19.0 ps).

Verification of the change
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - What it shows
   * - The locked testbench, in the sign-off of release 2.1
     - the function at every port, with 100% of lines and branches
       covered
   * - ``make lp-equiv-rtl``
     - the 2.1 RTL equals the 2.0 RTL with the memories as black boxes, at
       every register (8,856 flip-flops and the 14 gates of release 2.0,
       paired by name), every output bit and every memory pin but the 32
       clock pins, which both copies leave open: 22,842 points. The 32 new
       gates have no partner. ``make lp-equiv-rtl-bad`` drops the
       ``scan_mode`` term of ``wen_in`` from a copy and must fail at the 10
       ``wen_in`` pins and nowhere else, which it does
   * - ``make lp-edges``
     - a counter bound to each memory wrapper (``lp/edge_count.sv``) over
       the bench's ``workload`` run and its two ``random`` runs: at each of
       the 32 memory clock pins every access has its edge and every edge in
       ``func`` has an access (finding 20). ``make lp-edges-bad`` applies
       ``lp/bad_input/gate_enable_late.patch``, whose bank gates take their
       select one edge late, and must fail on accesses without an edge and
       edges without an access, which it does
   * - ``make lp-equiv``, ``make lp-equiv-placed``
     - the release's synthesized and placed netlists equal its RTL at every
       output and memory pin, with the registers free
   * - sign-off ``constrained`` and timing of mode ``shift``
     - every memory input keeps its check in ``shift`` (finding 18)

The proof of ``make lp-equiv-rtl`` leaves the gates' own function to the
edge count: with the memories as black boxes, that an edge without an
access changes nothing is the memories' behaviour, and the logic that
feeds the new gates only drives the open clock pins. The edge count
shows it for the bench's runs.

Build of release 2.1
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.1
   * - Build
     - ``make GRADE=1200mhz RELEASE=2.1``, into ``build/release_2_1``;
       ``make lp-final`` does the same
   * - Sources
     - ``make lp-src``: the release 1.1 sources with
       ``lp/release_2_1.patch``, into ``build/lp/src``
   * - Period and constraints
     - those of release 2.0
   * - Layout settings that differ
     - ``lp/settings.tcl``, read after ``flow/settings.tcl``: the pin file,
       the memory gate cells, the least count of sinks at a tap and the
       register window
   * - Design file
     - ``lp/design.json``, 833 ps, with the bench of release 2.0
   * - Sign-off
     - ``signoff/pembina_csb_1200mhz_lp.toml`` with the limits of the
       1.2 GHz grade, a ``[frozen]`` table that keeps the ports, pins, pin
       order and outline of release 1.0's final DEF, and the goal of
       ``power_mw`` at most 90 mW
   * - Hand-off views
     - ``make -j3 handoff RELEASE=2.1``, into ``build/release_2_1/handoff``

The stage scripts are those of every release. Their new steps run only
where a release's settings ask for them or where a memory pin is driven by
a gate, so releases 1.0, 1.1 and 2.0 rebuild with their final DEFs byte
for byte. The layout is drawn with its memory gates marked in
``doc/memory_gates_2_1.png``.

Release 2.2: spare cells in the 1.2 GHz grade
---------------------------------------------

Reason
~~~~~~

Every gate and flop in the layout of release 2.1 serves its function, so
its base layers cannot take a later change of function. Such a change
would need new cells, and with them new masks of every layer. Release 2.2
is release 2.1 with spare cells placed among its logic, so that later
function changes of the 1.2 GHz grade can be made in the metal layers
only. It has the RTL of release 2.1 and its function, cycle for cycle, at
833 ps. It keeps the outline, ports, pin shapes and pin order of release
2.1, which are those of release 1.0, and the place of every release 2.1
cell, so it drops into the place of release 2.1. The spares are unused in
release 2.2. The metal-only change that uses them will be a later release
with its own plan. Releases 1.0, 1.1, 2.0 and 2.1 stay and keep building,
layout for layout.

Every figure of this section comes from the release run of release 2.2 on
commit a6078b8 (final DEF MD5 ``e2f0d94b...``, *Release run of release 2.2*
in the run records), from its sign-off of release 2.2 and from the project
checks that it ran on the same layout, unless it names another run.

Clusters
~~~~~~~~

The spares stand in clusters of 17 cells, each with the cells that a small
change needs next to the logic that it changes.

.. list-table::
   :header-rows: 1

   * - Role
     - Cell
     - Count
   * - Scan flip-flop, of the kind that the scan stitch uses
     - ``SDFHx1_ASAP7_75t_R``
     - 2
   * - Two-input NAND and NOR
     - ``NAND2x1_ASAP7_75t_R``, ``NOR2x1_ASAP7_75t_R``
     - 2 each
   * - Two-input XOR and XNOR
     - ``XOR2x2_ASAP7_75t_R``, ``XNOR2x2_ASAP7_75t_R``
     - 1 each
   * - AND-OR-invert and OR-AND-invert, two pairs of inputs
     - ``AOI22x1_ASAP7_75t_R``, ``OAI22x1_ASAP7_75t_R``
     - 1 each
   * - Inverter
     - ``INVx2_ASAP7_75t_R``
     - 2
   * - Buffer that can drive a 25 um wire
     - ``BUFx4_ASAP7_75t_R``
     - 2
   * - Hold delay, the delay buffer of the flow's own hold repair
     - ``BUFx2_ASAP7_75t_R``
     - 1
   * - Tie-low cell of the cluster
     - ``TIELOx1_ASAP7_75t_R``
     - 2
   * - Cluster
     - 17 cells, 2.17 um2
     -

Every spare is RVT. The hold spare is a ``BUFx2``, because every delay
cell of the kit (``HB1xp67`` to ``HB4xp67``) matches ``*xp*`` on the
don't-use list (*Pembina-CSB design review*, finding 22). The 13 cells of a
cluster other than its flops and tie cells count as gates in the rules
below.

Every spare input is tied low and every spare output is left open. The
flops' D, SI and SE and the NAND and NOR inputs are on ``spare_cKK_low0``,
and the other inputs on ``spare_cKK_low1``, each net driven by one tie cell
of cluster KK. Spare cells are named ``spare_cKK_ROLE`` (``spare_c00_dff0``,
``spare_c00_nand1`` and so on), and every net that only spares use starts
with ``spare_`` too. The tie nets are named after their level and not after
their tie cells, because the sign-off's netlist reader refuses a net and a
cell of one name. The spares are marked dont_touch in the database, so no
later repair of the flow sizes, moves or removes them.

Rules
~~~~~

A register is within reach of a cluster when every cell of the cluster lies
within 25 um of it, Manhattan, centre to centre. A spare gate or flop is
within reach of a register at the same distance. The figures met are those
of the spare report (``make spare-report``,
``build/release_2_2/checks/spare_report.rst``), and the SLVT share that of
the area report of ``make spare-checks``.

.. list-table::
   :header-rows: 1

   * - Rule
     - Requirement
     - Release run
   * - Reach
     - every register within 25 um of a complete cluster
     - 8,856 of 8,856 registers, the farthest
       (``u_out.g_entry[5].stored[224]``) 24.87 um from cluster c09
   * - Gather sequencer (``u_gather_seq.*``, 244 registers)
     - at least 48 spare gates and 8 spare flops within 25 um of each
       register
     - at least 52 gates and 8 flops
   * - Write stage (``u_write_stage.*``, 1,314 registers)
     - at least 48 spare gates and 8 spare flops within 25 um of each
       register
     - at least 52 gates and 8 flops
   * - Register slave with the status counters (``u_regs.*``,
       ``u_status.*``, 120 registers)
     - at least 96 spare gates and 16 spare flops on ``clk_reg`` within
       25 um of each register
     - at least 106 gates and 16 flops on ``clk_reg``
   * - Count
     - about 2 to 4% of the logic cells, at most 5%
     - 1,394 cells in 82 clusters, 3.77% of 36,935 logic cells
   * - Area
     - at most 5% of the logic cells' area
     - 2.86% of 6,233.1 um2
   * - Vt
     - the spares keep the SLVT share under its limit of 35% of the cells
     - every spare RVT, SLVT 16.6% of 38,329 cells (release 2.1: 17.2%)

Eight of the 82 clusters serve the register slave, and each of them lies
within reach of all 120 of its registers, so that their flops can take
``clk_reg``.

Size of change served
~~~~~~~~~~~~~~~~~~~~~

The spares are sized for a metal-only change of about 40 gates and 4 flops.
Each register of the gather sequencer and of the write stage has at least
48 spare gates and 8 spare flops within reach, so such a change finds its
cells beside the logic that it changes. Register map changes land in the
register slave and the status counters, which have twice that, with their
spare flops on ``clk_reg``.

Release 1.1 added 387 logic cells and 19 ``clk_reg`` registers, and the
48 gates and 8 flops of a control zone are about a tenth of that (finding
24). A change of release 1.1's size cannot be made in the metal layers. It
needs new base layers, as release 1.1 did.

Spare flops and their clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each spare flop has its CLK pin on a leaf net of the built tree, and D, SI
and SE tied low. A spare flop within 25 um of every register of the register
slave takes a ``clk_reg`` leaf, and every other one a ``clk_core`` leaf. No
clock cell is added or moved. No spare flop is behind a clock gate other
than ``u_clock_reset.u_reg_clock_gate.u_icg``, which makes ``clk_reg``, so
the spare report traces each flop's clock up to the ``clk_core`` port or
to the output of that gate, where it stops (finding 23).

Most registers sit behind the 705 clock gates (``ICGx2``) that synthesis
inserted. In the final DEF of release 2.2, 8,458 registers are behind a
gate, 326 hang on ungated ``clk_core`` leaves and 72 on ``clk_reg``. Since
few ungated leaves lie near a cluster, the stage also takes as leaves the
input nets of those register clock gates. It never
takes a net that feeds a memory clock gate, because the memory pins'
offset ahead of the registers was set on those nets (section "Clock tree
of release 2.1").

.. list-table::
   :header-rows: 1

   * - Leaf of the spare flop
     - Spare flops
   * - ``clk_reg`` leaf of the register slave
     - 16
   * - ``clk_core`` leaf of registers, driven by a clock tree buffer
     - 60
   * - ``clk_core`` input leaf of register clock gates
     - 88 (84 of them on ``BUFx2`` delay buffers)
   * - All
     - 164, on 88 leaves

A spare flop on a clock gate's input leaf is clocked about a gate delay
ahead of the registers around it. The spare map gives each flop's leaf kind
in its last column (``registers`` or ``gates``), and the clock report gives
the spare flops as a sink class of their own, which the limits leave out.
At SS the 164 spare flops arrive at 289.6 to 345.3 ps, mean 314.6 ps,
against a register mean of 320.4 ps (the clock report of ``make
spare-checks``, read with the parasitics of the sign-off). By the
sign-off's arrivals, the 88 flops on gate input leaves arrive at 289.7 to
316.5 ps, mean 302.9 ps, and the 60 on ``clk_core`` leaves of registers at
312.0 to 345.3 ps, mean 330.9 ps.

For a later change this means that a spare flop on a gate's input leaf
launches and captures up to about 30 ps ahead of the registers beside it.
Paths that end at it lose that much setup, and paths that start at it lose
that much hold, against a register of the same place. A far flop on a leaf
of registers is clocked up to about 25 ps after the register mean, with
the opposite effect. The change must be timed with these arrivals, and
where they do not suit it can take another flop from the spare map.

Most ungated leaves end a chain of ``BUFx2`` delay buffers ahead of a clock
gate, where a long wire delays every register behind that gate. Such a
delay-buffer leaf therefore takes at most two spare flops and at most
15 um of spare wire, counted from each of its new flops to the nearest
sink of the leaf. A leaf driven by a clock tree buffer (``BUFx12f`` or
``BUFx16f``) takes 15 um of spare wire as well, and more only where no
leaf is left within that budget. The budget of the tree-buffer leaves is
then doubled, as often as needed, for that flop alone. The far clusters
and the three ``clk_reg`` leaves take their flops that way. The stage log
(``build/release_2_2/layout/logs/1_spares.log``) gives each flop's leaf,
the leaf's driver and the distance. Half the flops are within 2.9 um, and
28 of the 164 are beyond 15 um, every one of them on a tree-buffer leaf.
The farthest, the two of cluster c66, are 128.2 and 128.8 um away.

The spare wire still moved some registers, as the table shows (clock
reports of ``make spare-checks`` and ``make lp-checks`` in the release
run).

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - Plan or limit
     - Release 2.1
     - Release 2.2
   * - Latest ``clk_core`` sink
     - 350 ps
     - 333.6 ps
     - 339.8 ps (``u_gather_seq.queue_valid[1]``)
   * - Skew over all ``clk_core`` sinks
     - 80 ps
     - 58.9 ps
     - 65.1 ps
   * - Registers from their mean
     - at most 20 ps
     - 18.5 ps
     - 19.4 ps
   * - Port registers from their mean
     - at most 15 ps
     - 13.2 ps
     - 19.4 ps, missed
   * - Memory clock pins ahead of the register mean
     - 15 to 50 ps
     - 31.5 to 45.4 ps
     - 31.6 to 45.7 ps
   * - Mean register arrival
     -
     - 320.2 ps
     - 320.4 ps
   * - Latest ``clk_reg`` sink
     - 420 ps
     - 316.0 ps
     - 317.8 ps

The latest register, ``u_gather_seq.queue_valid[1]``, is also the port
register farthest from the mean. It hangs on the tree-buffer leaf
``clknet_leaf_10_clock_tap_3_out``, which took four spare flops, three of
them within 6.5 um and ``spare_c69_dff1`` from 85.8 um away. The DEF shows
that leaf, and no layout without that flop was made to measure its share.
The limits hold and the register window of 20 ps is met, but the port
registers miss the plan's 15 ps (section "Open points of release 2.2").

The sign-off counts the spare flops among the registers. Its register skew
of 55.7 ps runs from ``spare_c16_dff0`` (289.6 ps) to ``spare_c69_dff1``
(345.3 ps), against 38.1 ps over the registers alone (release 2.1:
31.9 ps). Its worst clock slew, 58.1 ps at TT against its limit of 60 ps,
is at ``spare_c66_dff0``, against 30.3 ps at the worst register and
26.6 ps in release 2.1. The clock report leaves the spare flops out of its
comparison with the sign-off and finds every register within 0.001 ps of
it.

Scan
~~~~

The spare flops are not in the scan chains. The eight chains keep 1,107
registers each, and the chain file of release 2.1 is used unchanged. An
unused spare is therefore outside full scan and is not tested, and the
spare gates have no test either. The floorplan and scan check leaves the
``spare_`` flops out of its two scan rules, that every scan flop is on a
chain and that ``scan_en`` reaches it, and counts them (finding 21). It
still fails on an ordinary flop left out of a chain, which ``make
floorplan-bad-chain`` shows on a copy of the layout. A later change that
puts a spare flop to use leaves it off the chains unless that change
stitches it in.

Stage
~~~~~

Release 2.2 is made from release 2.1 as release 1.1 was made from release
1.0. A scripted stage (``flow/spares.tcl``) works on the routed database of
release 2.1, and the finishing stage writes the result out. The stage runs
these steps:

#. It reads the routed database of release 2.1 and its parasitics.
#. It finds the registers, the zones and the fill, and lets
   ``scripts/spare_plan.py`` place the clusters.
#. It takes the fill out only where a spare goes, with every release 2.1
   cell fixed in its place.
#. It adds the cells, ties their inputs, hangs each spare flop on its leaf
   and marks the spares dont_touch.
#. It fills the rows again and routes only the new and changed nets, the
   tie nets and the leaves that gained a flop.

The places are found by query from the placed registers, not from a list
of coordinates, so the stage follows the database that it reads. The
planner first lays the eight clusters of the register slave at the grid
points nearest all of its registers. It then picks anchors greedily on a
2.5 um grid, each time the one that reaches the most registers still short
of their clusters, and lays that cluster's cells, biggest first, into the
free sites of the fill nearest the anchor. Anchors are planned 21 um from
the registers that they serve, so that every cell of a cluster, which
spreads up to 2.72 um from its centre, stays within 25 um.

In the release run the stage took out 1,483 fill cells and added 1,394
cells in 82 clusters, with the 164 flops on 88 leaves, and detailed routing
ended with no violation. The sign-off's ``[frozen]`` table, taken from
release 2.1's final DEF, found no change of the ports, pins, pin order,
outline, placement, netlist or clock tree outside the names ``spare*``.
The sign-off counted 1,394 cells added, none moved, removed or resized, and
343 nets rerouted.

Verification of release 2.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - What it shows
     - Release run
   * - Sign-off, ``signoff/pembina_csb_1200mhz_spare.toml``
     - the locked limits of the grade, ``power_mw`` at most 90 mW, and the
       ``[frozen]`` table of release 2.1's final DEF except ``spare*``
     - SIGNOFF PASS, 30 checks passed, ``power_mw`` 82.78 mW
   * - Sign-off ``equiv`` and ``rtl``
     - the routed netlist against the synthesized netlist and the RTL of
       release 2.1
     - 8,888 register next states, 8,856 register clocks, 448 outputs and
       4,664 macro inputs, as for release 2.1. The spare flops drive
       nothing, so they lie outside the comparison
   * - Sign-off ``bench``, ``coverage``, ``gatesim`` and ``mutants``
     - the function at every port
     - 12 runs passed, 684 of 684 lines and 285 of 285 branches covered,
       24 of 24 gate-level runs passed, 28 of 30 and 18 of 20 mutants
       caught
   * - ``make spare-report``
     - every cluster complete, with allowed masters, tied inputs, open
       outputs and flops on leaves of the right clock, the reach, the zones
       and the share
     - every check passed, 82 clusters
   * - ``make spare-report-bad``
     - the spare report on a copy of the layout with one spare input taken
       off its tie net
     - fails as it must, on ``spare_c00_nand0`` pin A moved to the
       register output net ``_00001_``
   * - Floorplan and scan check, in ``make spare-checks``
     - the eight chains and ``scan_en``, with the spare flops left out
     - every check passed, 8 chains of 1,107, ``scan_en`` reaches 8,856
       of 8,856 flops, 164 spare flops left out of the scan rules
   * - ``make floorplan-bad-chain``
     - the same check on a copy of the layout with one register taken off
       its chain
     - fails as it must, with ``every scan flop is on a chain (1 are not)``
   * - Scan shift simulation, in ``make spare-checks``
     - each chain shifts through the routed netlist
     - 300 bits through each of the 8 chains, none wrong
   * - Clock report, in ``make spare-checks``
     - the insertion and skew limits, with the spare flops as a sink class
       of their own
     - limits met, 339.8 ps, 317.8 ps and 65.1 ps at SS
   * - Pin check of ``make spare-pins-check``
     - the pins against ``grade/pins_release_1_0.txt``, release 1.0's
     - the file holds the 603 pins of the layout
   * - ``make spare-sims``
     - the four-state power-up run and the saturation run of the release
       2.1 sources at 833 ps, into ``build/release_2_2``
     - both pass
   * - ``make spare-edges``
     - the memory clock edge count of the release 2.1 sources, into
       ``build/release_2_2/edges``
     - passes, 66,406 pin edges and 66,406 accesses in the ``workload``
       run, none missing or extra in the three runs

``make signoff`` ran the pin check of ``make spare-pins-check``, the
project checks, the simulations and the edge count (``make spare-checks``,
``make spare-sims`` and ``make spare-edges``) after the sign-off of release
2.2, the clock report with that sign-off's parasitics.

Timing of release 2.2
~~~~~~~~~~~~~~~~~~~~~

The spares have tied inputs and open outputs, so no path starts or ends at
them, and the paths of release 2.1 change only through the spare wire on
the clock leaves and the rerouted nets. The worst path of each class at SS
(path classes of ``make spare-checks`` and ``make lp-checks`` in the
release run):

.. list-table::
   :header-rows: 1

   * - Path class
     - Release 2.1
     - Release 2.2
   * - Descriptor input to the sequencer queue
     - +16.5 ps
     - +16.2 ps
   * - Aligner's funnel shift
     - +55.4 ps
     - +55.5 ps
   * - Index read to bank address
     - +45.5 ps
     - +45.4 ps
   * - Index read to write guard
     - +47.9 ps
     - +49.4 ps
   * - Counter writes
     - +63.7 ps
     - +60.1 ps
   * - Data bank gate enable
     - +238.3 ps
     - +230.6 ps
   * - Index read gate enable
     - +270.3 ps
     - +270.2 ps
   * - Index write gate enable
     - +450.8 ps
     - +449.4 ps

The worst setup path of release 2.2 is +16.2 ps at SS, from the port
``desc_valid`` to ``u_gather_seq.queue_count[0][5]``, the path of release
2.1's worst (+16.5 ps). Hold is +29.2 ps at SS, on a scan link from
``u_index.entry_select[27]`` to ``u_even_group.bank_select[3]``, and
+8.5 ps at FF in mode ``func`` (+8.3 ps in ``shift``), from the input
``ing_tuser[8]`` to ``u_ingest.beat_user[8]`` (release 2.1: +30.1 and
+10.8 ps). That register hangs on ``clknet_leaf_26_clock_tap_0_out``, the
leaf that took ``spare_c66_dff0`` from 128.2 um away, and the same path
had +17.5 ps at FF in release 2.1 (the sign-off timing tables of both
releases). The worst hold into a memory input is +18.1 ps at FF, and from
a memory output +150.3 ps.

Build of release 2.2
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.2
   * - Build
     - ``make spare-final``, into ``build/release_2_2/layout``, after ``make
       lp-final``. ``make spare-layout`` stops after the spare stage
   * - Start
     - the routed database of release 2.1,
       ``build/release_2_1/layout/7_eco.odb``, and its parasitics
   * - Sources, period and constraints
     - those of release 2.1
   * - Layout settings that differ
     - ``spare/settings.tcl``, read after ``lp/settings.tcl``: the cells of
       a cluster and their ties, the reach, the planning reach and grid,
       the zones and their clusters, the ``clk_reg`` gate, the leaf budget
       and the two flops that a delay-buffer leaf can take
   * - Sign-off
     - ``signoff/pembina_csb_1200mhz_spare.toml`` with the limits of the
       1.2 GHz grade, ``power_mw`` at most 90 mW, and a ``[frozen]`` table
       of release 2.1's final DEF that keeps its ports, pins, pin order,
       outline, placement, netlist and clock tree, except ``spare*``
   * - Checks
     - ``make spare-report`` and ``make spare-report-bad``, and ``make
       spare-checks``, ``make spare-sims``, ``make spare-edges`` and ``make
       spare-pins-check``, which run the project checks of release 2.1 on
       the layout of release 2.2. ``make signoff`` runs them
   * - Pictures
     - ``make spare-picture``, ``doc/spares_2_2.png`` and
       ``doc/layout_2_2.png``
   * - Hand-off views
     - ``make -j3 handoff RELEASE=2.2``, into
       ``build/release_2_2/handoff``, with the spare map

Open points of release 2.2
~~~~~~~~~~~~~~~~~~~~~~~~~~

* 88 of the 164 spare flops hang on the input leaves of synthesis clock
  gates and are clocked about a gate delay ahead of the registers around
  them. A later change that uses one must be timed with that clock (section
  "Spare flops and their clocks").
* The far spare flops moved the registers of their leaves. The latest
  register, ``u_gather_seq.queue_valid[1]``, arrives at 339.8 ps at SS,
  6.2 ps later than the latest of release 2.1 (333.6 ps), on the leaf that
  took ``spare_c69_dff1`` from 85.8 um away. The same register puts the
  port registers 19.4 ps from their mean, where the clock plan asks for
  15 ps (release 2.1: 13.2 ps). The plan figure is reported only, and the
  sign-off's port skew, 19.5 ps in ``func`` at SS, is inside its limit of
  41.65 ps. This was not mended. A rule that chose each far flop's leaf by
  the timing margin of the registers that it would move, or a planner that
  put the clusters of the far regions nearer an ungated leaf, was not
  tried.
* The two spare flops of cluster c66 hang 128.2 and 128.8 um from the
  nearest sinks of their leaves. ``spare_c66_dff0`` has the worst clock
  slew of the sign-off, 58.1 ps at TT against its limit of 60 ps, and
  62.6 ps at SS, a corner at which the sign-off does not judge clock slew.
* Hold at FF is +8.5 ps in ``func`` and +8.3 ps in ``shift``, from the
  input ``ing_tuser[8]`` to a register on the leaf of ``spare_c66_dff0``,
  where release 2.1 had +17.5 ps on the same path.
* The sign-off counts the spare flops among the registers, so its register
  skew of release 2.2 (55.7 ps) is not comparable with release 2.1's
  (31.9 ps). Over the registers alone the clock report gives 38.1 ps.
* An unused spare is outside full scan and has no test, and a spare flop
  that a later change uses stays off the chains unless that change stitches
  it in.
* A tie net that bore the name of its tie cell (``spare_c00_tie0``) stopped
  the sign-off's netlist reader in the early run ``spare_early1``, which
  failed its ``equiv``, ``rtl``, ``structure`` and ``frozen`` checks on it.
  The tie nets are now named ``spare_cKK_low0`` and ``spare_cKK_low1``. A
  later change must not give a new net the name of a cell either.
* CI runs no step of release 2.2. Its layout and checks are built by
  ``make signoff`` only.

Release 2.3: ingest error cause and revision register, in metal only
--------------------------------------------------------------------

Reason
~~~~~~

A rise of ``ING_ERRORS`` says that ingest flagged transfers, not why, so
software cannot tell the FFT's framing from its fields without a logic
analyser. Release 2.3 adds the cause of the latest flagged transfer to
``STATUS[4:3]`` (ING_CAUSE) and a read-only ``REVISION`` register at 0x18,
so that software can tell the releases apart and knows whether the cause
field exists. It is the first change of the 1.2 GHz grade made in the metal
layers only: every base layer of release 2.2 is kept, the same cells in
the same places, fill included, with the ports, pin shapes, pin order and
outline of release 1.0. Everything else behaves as in release 2.2, cycle
for cycle, at 833 ps. Releases 1.0 to 2.2 stay and keep building, layout
for layout.

Function
~~~~~~~~

The rules seen at the ports are given in *Pembina-CSB interface*, sections
"Registers", "Ingest error cause" and "Revision". In short:

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
   * - ``STATUS[4:3]`` ING_CAUSE
     - cause of the latest transfer that ingest flags as an error since the
       core reset, counted in ``ING_ERRORS`` or not: 0 none, 1 bad fields
       at a first subcarrier (symbol above 13 or RB not 0), 2 a field that
       differs inside a symbol (symbol or RB), 3 a length error (a first
       subcarrier before the symbol's 3,276th transfer, or the first
       transfer after the 3,276th)
   * - Two causes at once
     - a first subcarrier that abandons a symbol and carries bad fields
       itself gives 3
   * - When
     - the field takes the cause at the edge at which ingest registers the
       flagged transfer, one ``clk_core`` edge before ``ING_ERRORS`` adds
       it, so a read within 4 edges of an error may see the new cause with
       the old count
   * - Resets
     - cleared by the core reset only, like the other ``STATUS`` bits; a
       register reset leaves it
   * - ``REVISION``, 0x18
     - read-only, 0x0000_0203 (``[15:8]`` major 2, ``[7:0]`` minor 3); a
       write is ignored and answered with OKAY
   * - Other addresses
     - 0x1C and above answer SLVERR, reads return 0 and writes are
       ignored (releases 2.2 and earlier: 0x18 and above); bits 7:2 are
       decoded in full, so 0x38, 0x58, 0x98 and 0xD8 answer SLVERR
   * - Software
     - reads ``REVISION`` first; a release that answers it with SLVERR has
       no ING_CAUSE

The field holds the cause of every flagged transfer, counted or not, so
that a saturated ``ING_ERRORS`` at 0xFFFF does not freeze it: after errors
of cause 1 have saturated the count, a field fault still loads 2.

Logic
~~~~~

Ingest classifies each beat into the bad start, the field fault, the
overrun and a first subcarrier that arrives while a symbol is being taken,
and registers their OR, with the transfer, as its error event. The cause is
``{fault or length, bad start or length}``, with length the overrun or a
first subcarrier while taking, so a length error wins. Two registers on
``clk_core`` (``u_ingest.ing_cause``) beside the error event register load
the cause at the same edge as the event and hold it otherwise; the core
reset clears them. In the slave, word 6 is decoded from address bits 7:2 on
the read and the write side, the revision bits (0, 1 and 9, all 1) and the
two cause bits (in the ``STATUS`` word) are ORed into the read data, and the
SLVERR compare becomes "word above 6". The cause crosses from ``clk_core``
to ``clk_reg`` in the single-cycle read path of the other ``STATUS`` bits.

Under the event the cause needs only three of ingest's registers: a beat
with the event and the first-subcarrier flag set is a bad start alone
(cause 1) unless a symbol was being taken (cause 3), and one without the
flag is a field fault (cause 2) unless the symbol had finished, when it is
an overrun (cause 3). So the high bit is "not first, or taking" and the low
bit "first, or finished". The change uses this form, which equals the RTL's
code wherever the event loads it, for every state of the registers.

In the slave, each register that changes loads 0 (read data) or SLVERR
(responses) at the address that changes it in release 2.2, so the XOR of
its release 2.2 data input with the new term gives its release 2.3 next
state. The change is 38 gates and 2 flops: 11 gates for the cause, 10 for
the read of word 6, 8 for the read of ``STATUS`` and 9 for the write of
word 6. That is inside the size that the spares of release 2.2 serve
(section "Release 2.2: spare cells in the 1.2 GHz grade").

Method
~~~~~~

The change is a metal-only ECO on release 2.2's routed database
(``make GRADE=1200mhz RELEASE=2.3``, into ``build/release_2_3``).

.. list-table::
   :header-rows: 1

   * - Step
     - Rule
   * - Sources
     - release 2.1's sources with the patch ``eco/release_2_3.patch`` (RTL,
       model and bench), applied by make to a copy; the sources of every
       earlier release stay as they are
   * - Terms
     - each term that the change needs is found as a net of the release 2.2
       netlist and proved equal to its RTL signal, and the free spares of
       each kind within reach are counted, before any binding
   * - Patch netlist
     - the changed logic as a netlist of the spare kinds alone (NAND2,
       NOR2, XOR2, XNOR2, AOI22, OAI22, INV, BUF, the delay buffer and the
       scan flop), written out, and proved by the sign-off's ``equiv``
       against the 2.3 RTL
   * - Binding
     - a script binds each gate and flop of the patch to a free spare of
       its kind, by query from the places of the pins that it joins,
       shortest wire first, and writes the binding table; a used spare's
       inputs leave their tie net, its unused inputs stay tied; a flop is
       bound only to a spare whose release 2.2 leaf carries its RTL
       register's clock, for ING_CAUSE an ungated ``clk_core`` leaf, never
       a ``clk_reg`` leaf, which stops in a core reset and samples every
       second edge only
   * - No base change
     - no cell is added, moved, resized or removed, and no fill cell is
       touched; timing repair uses spare buffers and spare delay buffers
       only, antenna repair only layer changes, since a diode is a cell
   * - Routing
     - only the nets that gained or lost a pin, by incremental global and
       detailed routing on release 2.2's wires; every other wire stays
   * - Scan
     - each used spare flop is stitched in metal into the nearest link of a
       chain that has gained no flop in this release, with scan enable from
       a nearby ``scan_en`` net, so the 8,858 registers stand in two chains
       of 1,108 and six of 1,107
   * - Clocks
     - each used spare flop keeps its release 2.2 leaf; a flop on a
       ``clk_core`` leaf of registers is taken before one on a clock gate's
       input leaf; the clock report judges every ``clk_core`` sink against
       the insertion and skew limits, the spare flops included

A term that is no net is rebuilt from nets that are, and the ingest half
may take spares of clusters up to 50 um away, with a spare buffer where
the wire needs one. A change that still needs a cell that no spare
provides cannot be made in metal only, and is reported as a miss, never
mended by adding a cell. A gate that the change no longer needs stays in
place with its inputs connected and its output on no net.

Checks of release 2.3
~~~~~~~~~~~~~~~~~~~~~

* Sign-off: ``signoff/pembina_csb_1200mhz_metal.toml`` includes the
  locked limits of the grade, judges the patched sources, holds
  ``power_mw`` at most 90 mW and goals of 0 for ``cells_added``,
  ``cells_removed``, ``cells_moved`` and ``cells_resized``, and has a
  ``[frozen]`` table from release 2.2's final DEF keeping its base layers,
  ports, pins, pin order, outline and clock tree.
* An own proof shows the 2.3 RTL equal to the 2.1 RTL at every register and
  output but the two cause registers and, each only where its address is
  read or written, read data bits 3 and 4 for ``STATUS`` and read data bits
  0, 1 and 9 and both response codes for word 6. Every other address is
  compared in full; a decode of word 6 from too few address bits is its bad
  input and must fail.
* A layer-by-layer XOR of the 2.3 GDS against 2.2's lists every layer that
  differs, with its area. Every layer below the first routing metal must be
  equal; the layers that differ are the masks of the change. A copy with
  one cell shifted is its bad input.
* The spare report names each used spare with its binding and nets, checks
  that a used flop's leaf carries its register's clock (a copy whose cause
  flop hangs on a ``clk_reg`` leaf is a bad input), holds the unused spares
  to release 2.2's ties, open outputs and clock leaves, and reports their
  reach and the count of each kind left, per register and per zone, as
  figures for the next change. Release 2.2's reach and zone minimums were
  set for unused spares and do not bind release 2.3.
* The floorplan and scan check holds a used spare flop (data pin not tied)
  to the scan rules, and fails on a copy with a used spare off its chain.
* The clock report judges every ``clk_core`` sink, spare flops included,
  against 350 ps and 80 ps.
* The project checks of release 2.2 (clock report per sink class, area
  report, scan shift through all 8 chains, floorplan and scan check, trunk
  rule, worst paths, path classes, power-up and saturation runs at 833 ps
  on the 2.3 sources, pin file check, edge count) run on the 2.3 layout.
* The bench of the patched sources has cases for each cause and each of its
  sub-cases, the two-cause case, an error on each ``clk_core`` phase
  relative to ``clk_reg``, the cause and the count read together and within
  4 edges, a cause after ``ING_ERRORS`` has saturated, each reset alone in
  mid-traffic and the first access after it, ``REVISION`` read and written,
  SLVERR at 0x1C on both paths, and reads and writes of 0x38, 0x58, 0x98
  and 0xD8. CI runs the sign-off's lock, design, bench, coverage and mutant
  checks on the patched sources.

Results of release 2.3
~~~~~~~~~~~~~~~~~~~~~~

The change needed 38 gates and 2 flops of the spares, and no new cell.
Synthesis had merged the four classifications of the error event into one
cone, so they are no nets of release 2.2. The cause is rebuilt instead from
the first-subcarrier flag and the taking and finished registers of ingest
(section "Logic" above), and 30 other terms were found as nets and proved.
The two cause flops took both flops of cluster c79, the one cluster within
50 um of the error event register whose flops hang on an ungated
``clk_core`` leaf of registers. Release 2.3 keeps release 2.2's timing,
clock tree, power and IR drop to within the rounding of the sign-off
(setup +16.1 ps, hold +8.3 ps at FF, 82.78 mW), rewires 85 nets and
changes the masks of M2 to M6 and V1 to V5 only. The figures, the binding
table and the masks are in *Release 2.3: the metal-only change* in the run
records, and the sign-off in *Release run of release 2.3*.

Open points of release 2.3
~~~~~~~~~~~~~~~~~~~~~~~~~~

* The cause takes the three ingest register outputs 90 um away, and the
  branches slow those registers' other paths, the worst from
  ``u_ingest.beat_user[15]`` from +248.9 to +138.0 ps of setup.
* No ``clk_core`` spare flop is left within 50 um of the error event
  register, which is now 30.16 um from a whole unused cluster, so a later
  change of the cause needs far wires or new base layers. The register
  slave keeps 75 spare gates where release 2.2 gave it 96, which still
  serves a change of release 2.3's size there.
* The term search finds a net by its values on random patterns, and only
  the proof decides. A term that synthesis merged into a wider cone is not
  found, as happened to the four classifications of the error event.

Open points
-----------

* The RTL was frozen at commit 34e330d, with ``UNPACK_LANES`` at 12, and
  changed after freeze only for the third design review (commits ec242a3
  to b3f3759). The outline was derived from the netlist at freeze
  (floorplan of commit 5c6634d) and is kept in the layout settings.
* The memories have typical views only, so every timing, power and IR
  figure that includes them is an estimate. The sign-off timing doubles
  the cell derate on them.
* Global routing of the released layout ends 2 tracks over the adjusted
  capacity on M6, at the pin edges of two banks, with free tracks at both.
  Synthesis pairs banks 0 and 5 in the read select, which brings the read
  bits of the outer banks to the middle of each row.
* Four mutants of the own draw survive in every release, one more of the
  seed 2 draw and one of the seed 3 draw in every release, a second of
  the seed 3 draw in releases 1.1, 2.0 and 2.3, and a third of the seed 3
  draw on the release 2.3 sources
  (section "Mutants that no test can catch"). For seven of them no port
  sequence can tell them from the design, and one of these adds memory
  clock edges, which the edge count sees. The eighth needs a saturated
  ``ING_SYMBOLS``, which only the saturation run reaches. The reasons of
  those that the equivalence checker does not decide stand as argued,
  not proved.
* Release 1.1 is signed off (*Release run of release 1.1* in the run
  records, commit 4d2e534), with 28 of 30 and 18 of 20 mutants caught, as
  in release 1.0. The mutant draw is taken from the text of each
  expression, and the survivors of its own draw carry the numbers of
  release 1.0's.
* In release 2.0, 250 of the 256 ``u_align.odd_word`` registers arrive
  more than 20 ps after the mean register at SS, up to 29.5 ps, where the
  clock plan keeps every register within 20 ps of it. They are the
  registers behind the aligner's odd clock gate (``u_align.u_odd_gate``),
  whose subtree has three buffer levels below the gate, and the tree
  builder balances such gated branches against the free ones only
  coarsely. The port registers therefore spread 24.8 ps from their mean,
  against 15 ps in the plan and the sign-off's limit of 41.65 ps. The
  limits of 350, 420 and 80 ps are met, and the sign-off's setup and hold
  read these arrivals. The tree of release 2.0 was not changed for it.
  Release 2.1 brings them to -0.3 to +12.5 ps, with the register window of
  its own settings (section "Clock tree of release 2.1").
* In release 2.1 the register window costs 2.55 mW of clock tree power
  and 31 ps of the descriptor input's setup slack (+16.5 ps left).
* The RTL equivalence of releases 2.1 and 2.0 leaves the 32 memory clock
  pins open and the memories as black boxes. That the removed edges change
  nothing rests on the memories' behaviour, which the edge count shows for
  the bench's ``workload`` and ``random`` runs only.
* The proof of ``make grade-equiv`` leaves the registers free, so the
  register-for-register equality of the two releases rests on the source
  comparison of ``make grade-sources``.
