Pembina-CSB interface
=====================

This page gives everything that is seen at the ports and registers of
``pembina_csb`` in releases 1.1, 2.0, 2.1, 2.2 and 2.3. You can verify the block
from it alone. Where two requests can meet on one address or resource, the
outcome is stated, or it is stated that the order is free.

Release 1.1 differs from release 1.0 in the register port only. The three
event counters (``DESC_ERRORS``, ``ING_ERRORS`` and ``ING_SYMBOLS``) were
read-only in 1.0 and cleared only by a core reset. In 1.1 a write to a
counter subtracts the value written, so you can acknowledge the events that
you have read and keep those counted after the read, within the bounds
given under "Event counters". The write readys of the register port also
fall when the core enters reset. The ports, the other registers and every
other outcome are as in 1.0.

Release 2.0 is the 1.2 GHz grade. It has the function of release 1.1,
cycle for cycle, at a ``clk_core`` period of 833 ps. Every rule on this
page is given in clock edges and holds for both releases. Only the clock
periods and the port budgets differ, as given under "Port timing".

Release 2.1 has the function of release 2.0, cycle for cycle, at the same
period. Nothing changed at the ports. The ports, pins, registers and port
timing are those of release 2.0, and only the memories' clocks are gated
inside the block.

Release 2.2 has the interface of release 2.1, unchanged, and every rule on
this page for release 2.1 holds for it, because its only change is a set
of unused spare cells inside the block.

Release 2.3 differs from release 2.2 in the register port only.
``STATUS[4:3]`` holds ING_CAUSE, the cause of the latest transfer that
ingest flagged as an error, and a read-only ``REVISION`` register at 0x18
gives the release. Addresses from 0x1C up are answered with SLVERR, where
releases 2.2 and earlier answer SLVERR from 0x18 up. The ports, pins, port
timing and every other outcome are those of release 2.2, cycle for cycle
(see "Ingest error cause" and "Revision").

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk_core``
     - in
     - 1
     - Core clock, 889 ps (1.125 GHz) in releases 1.0 and 1.1, 833 ps (1.2 GHz) in releases 2.0 and 2.1. Every port but ``axil_*`` is sampled on its rising edge.
   * - ``rst_core_n``
     - in
     - 1
     - Core reset, active low, synchronous to ``clk_core``
   * - ``rst_reg_n``
     - in
     - 1
     - Register reset, active low, synchronous to ``clk_reg``
   * - ``axil_phase``
     - out
     - 1
     - High in the ``clk_core`` cycle that ends with a ``clk_reg`` rising edge

``clk_reg`` is generated inside the block. It is ``clk_core`` through a
clock gate that opens every second cycle, so each ``clk_reg`` rising edge is
a ``clk_core`` rising edge, and ``clk_reg`` is high for half a ``clk_core``
period out of every two. ``axil_phase`` is the register that opens the
gate. A ``clk_reg`` rising edge therefore occurs exactly at the ``clk_core``
edges that end a cycle with ``axil_phase`` high.

Both resets are synchronous. Each passes through a pipeline of two registers
on its own clock before it reaches the logic, so the logic enters reset
two edges of its clock after the port is first sampled low and leaves it
two edges after the port is first sampled high. ``ing_tready`` falls at
the edge that first samples ``rst_core_n`` low, because that edge clears
the configuration-ready flag, and ``STATUS.CFG_READY`` reads the flag. The
other ready outputs fall at the edge after the one that first samples their
port's reset low. No transfer is therefore taken at the edge at which the
logic enters reset. In addition, ``axil_awready`` and ``axil_wready`` are raised only at a
``clk_reg`` edge that samples ``rst_core_n`` high, so no write is taken at a
``clk_reg`` edge after the core has entered reset.

At power-up the outputs are undefined until the resets have acted: every
``axil_*`` output until the register logic has entered reset, and every
other output until the core logic has. A master must take no ready or
response from the register port before then.

Core reset alone
   Ingest, packing, the write queue, the commit counts, the gather pipeline,
   the output buffer and every status flag and counter are cleared. The
   divider is cleared and the ``clk_reg`` gate is closed, so ``clk_reg``
   stops and ``axil_phase`` is low. The width table and enables keep their
   contents. The contents of the data banks and the index are not cleared,
   but no gather can read them until ingest commits new data, because every
   commit count is zero. While the core is in reset, ``ing_tready`` and
   ``desc_ready`` are low and ``gth_tvalid`` is low.

Register reset alone
   The width table and enables return to their reset values and the
   AXI4-Lite slave returns to idle with no response pending. While the
   register logic is in reset every ``axil_*ready`` and ``axil_*valid``
   output is low. A request can still be taken at the ``clk_reg`` edge
   after ``rst_reg_n`` is first sampled low, if its ready was raised at the
   edge before. Its response is raised there and is dropped at the next
   ``clk_reg`` edge, at which the logic enters reset, unless the master
   takes it at that edge. You must therefore reset the register master
   with ``rst_reg_n``. The core runs on. Ingest, gathers, the commit
   counts and the status counters are not affected, and a counter write
   taken at that last edge is applied. An RB whose first subcarrier is
   taken during the register reset uses the reset value of the width
   table.

Power-up
   Hold ``rst_core_n`` and ``rst_reg_n`` low together for at least 4
   ``clk_core`` edges. Release ``rst_core_n`` first. Keep ``rst_reg_n`` low
   until at least 4 ``axil_phase`` pulses have been seen after the release,
   then release it on a ``clk_reg`` edge. The core has a configuration-ready
   flag, cleared by the core reset. It is set at the ``clk_core`` edge after
   the first ``clk_reg`` edge, following the core reset, at which
   ``rst_reg_n`` is sampled high. A ``clk_reg`` edge at which the core
   logic is still in reset counts, as after a core reset of one edge.
   ``rst_reg_n`` is sampled only on ``clk_reg`` edges, because its input
   delay is half the ``clk_reg`` period. Until the flag is set, ``ing_tready`` and ``desc_ready`` stay low,
   so no transfer is taken while the width table may still hold power-up
   values. A register reset alone leaves the flag set.

Ingest (west edge)
------------------

AXI4-Stream slave, one subcarrier per transfer. A transfer occurs at a
``clk_core`` edge with ``ing_tvalid`` and ``ing_tready`` both high.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``ing_tvalid``
     - in
     - 1
     - Subcarrier valid
   * - ``ing_tready``
     - out
     - 1
     - The configuration-ready flag: high while it is set, low from the edge that first samples ``rst_core_n`` low
   * - ``ing_tdata``
     - in
     - 32
     - ``[15:0]`` I, ``[31:16]`` Q, two's complement
   * - ``ing_tuser``
     - in
     - 16
     - ``[3:0]`` symbol, ``[12:4]`` RB, ``[14:13]`` modulation order, ``[15]`` first subcarrier of the symbol

The FFT sends each symbol as 3,276 subcarriers: RBs 0 to 272 in order, 12
subcarriers each, with ``ing_tuser[15]`` set on the first subcarrier of the
symbol only. Valid may drop between any two transfers. Ingest never lowers
``ing_tready`` once the flag is set, whatever gathers are running.

Ingest takes a symbol only from a transfer with ``ing_tuser[15]`` set. It
discards every other transfer until then, after a core reset too, so a
reset in mid-symbol cannot misalign later RBs. A transfer with
``ing_tuser[15]`` set always starts a new symbol.

The symbol is checked on every transfer. It is abandoned, and counted in
``ING_ERRORS``, when any of these holds:

* the symbol field is above 13 at the first subcarrier,
* the RB field is not 0 at the first subcarrier,
* the symbol field differs from the one at the first subcarrier,
* the RB field differs from the RB that the count of transfers gives,
* a transfer with ``ing_tuser[15]`` set arrives before the symbol's
  3,276th transfer, whatever ``CTRL.ING_EN``, and starts the next symbol.

The first transfer after the 3,276th is counted in ``ING_ERRORS`` too
(``ING_CAUSE`` 3 in release 2.3). The later ones, up to the next first
subcarrier, are discarded without a count. A transfer is counted once,
even when it abandons one symbol and starts the next with bad fields.

An abandoned symbol's remaining transfers are discarded until the next
first subcarrier. The RBs whose records lie wholly in the attempt's full
words are committed and stay readable. The partly filled last word is
dropped, so the later RBs are never committed. If the attempt completed
RBs whose records are L bits long in all, its commit count ends at the
number of those RBs that end at or below bit 256 x floor(L / 256). An
attempt abandoned within its first two RBs therefore commits nothing.
The symbol is then in fault, at most 20 ``clk_core`` edges after the
transfer that abandons it, once its last full word is written.

A transfer of RB 0 without ``ing_tuser[15]`` that ingest discards while
``CTRL.ING_EN`` is high, and whose symbol field is 13 or below, clears the
commit count of that symbol two edges later and puts the symbol in fault.
This keeps a symbol whose first subcarrier was lost from returning the
previous slot's records. The transfer that abandons a symbol counts as
discarded here, so one with RB field 0 and the symbol's own field also
clears the committed RBs of the abandoned attempt. The transfers of a
symbol discarded because ``CTRL.ING_EN`` was low at its first subcarrier
are exempt while they carry that symbol's field. These transfers are not
counted in
``ING_ERRORS``, apart from the first transfer after a taken symbol's
3,276th, as above.

A symbol stays in fault until it is next taken, when its count is
cleared, or until a core reset. Gathers of a symbol in fault end in an
error beat at its first RB that is not committed, as described under
"Gather descriptors".

``CTRL.ING_EN`` is sampled at the first subcarrier of each symbol. When it
is low, the whole symbol is discarded with ``ing_tready`` still high, and
the symbol's commit count, fault and data are left as they were. The
fields of a discarded symbol are not checked, and a symbol discarded with
``CTRL.ING_EN`` low is never counted, however many transfers it has. A
change of the enable inside a symbol takes effect at the next symbol.

The modulation order and the width table are sampled at the first
subcarrier of each RB. A register write reaches ingest within 4
``clk_core`` edges of the ``clk_reg`` edge that takes it, so an RB or
symbol that starts later than that uses the new value. The same holds for
the reset values, counted from the edge at which the register logic enters
reset, and for ``CTRL.GTH_EN`` at ``desc_ready``. The RB's mantissa width is ``m = 5 + WIDTH[2*mod+1 : 2*mod]``.

Compression
-----------

Each RB is compressed to one record. Its 24 components are taken in order
``I0, Q0, I1, Q1, ... I11, Q11``, where subcarrier 0 is the first of the RB.

1. For each component x, its signed length L(x) is the smallest L from 1
   to 16 for which ``-2^(L-1) <= x <= 2^(L-1) - 1``.
2. The block exponent is ``e = max(0, Lmax - m)``, with Lmax the largest
   L(x) of the RB. It lies between 0 and 11.
3. Each mantissa is ``(x + 2^(e-1)) >> e`` with an arithmetic shift (x
   itself for e = 0), saturated to ``-2^(m-1) .. 2^(m-1) - 1``.

A record is ``e`` in bits 3:0, followed by mantissa k in bits
``4 + k*m + m-1 .. 4 + k*m`` as an m-bit two's complement field, for k = 0
to 23. It is ``4 + 24*m`` bits long (124, 148, 172 or 196).

Re-expansion returns each component as ``mantissa << e``, sign-extended to
16 bits.

Storage
-------

Records of one symbol are packed back to back into the symbol's row,
starting at row bit 0. Row bit b lies in bit ``b mod 256`` of row word
``b div 256``. After RB 272 the last, partly filled word is written with
its unused bits at zero.

Word w of symbol s lies in group ``w mod 2`` (group 0 is the even group),
in bank ``j mod 6`` of that group at address ``18*s + j div 6``, where
``j = w div 2``.

The index holds one 18-bit entry for each RB: bits 15:0 hold the record's
bit offset in the row, bits 17:16 the width code. RB r of symbol s has
index word ``a = 91*s + r div 3``, which lies in index macro ``a div 128``
at address ``a mod 128``, and its entry occupies bits ``18*(r mod 3) + 17
.. 18*(r mod 3)`` of the 64-bit word. Bits 63:54 are not used.

Each symbol has a commit count, the number of its RBs, counted from RB 0,
whose records lie wholly in words already written to the banks. Ingest
clears the count of a symbol two edges after the edge that takes its first
subcarrier, and only when the symbol is taken (enabled and with valid
fields), or after a discarded RB 0 transfer as described under "Ingest".
Until then the symbol's data belong to the slot that last wrote them.
Words of an abandoned attempt at the symbol that are still on their way to
the banks are written, but they never raise the new count.

Gather descriptors (north edge)
-------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``desc_valid``
     - in
     - 1
     - Descriptor valid
   * - ``desc_ready``
     - out
     - 1
     - Descriptor accepted at an edge with both high
   * - ``desc_data``
     - in
     - 26
     - ``[3:0]`` symbol, ``[12:4]`` first RB, ``[21:13]`` count, ``[25:22]`` tag

``desc_ready`` is low while the core is in reset, until the
configuration-ready flag is set, while ``CTRL.GTH_EN`` is low, and while
the descriptor queue is full. Clearing ``CTRL.GTH_EN`` stops new
descriptors only. Those already accepted are completed.

A descriptor asks for RBs ``first_rb`` to ``first_rb + count - 1`` of the
symbol. It is an error descriptor when ``count`` is 0, ``first_rb + count``
is above 273, or the symbol is above 13. An error descriptor gives exactly
one beat, with the error bit set, ``gth_tlast`` high, zero data, and the
symbol, RB and tag fields equal to the descriptor's ``symbol``,
``first_rb`` and ``tag``. It is counted in ``DESC_ERRORS``.

Descriptors are served in the order accepted, and RBs within a descriptor
in ascending order. An RB is sent only once its commit count covers it. If
it is not yet committed, the gather waits for ingest, and RBs behind it
wait too. A gather of a symbol that has not been taken since the core
reset waits in the same way.

If the RB is not committed and its symbol is in fault (see "Ingest"), the
descriptor ends instead with an error beat for that RB: the error bit
set, ``gth_tlast`` high, zero data, and the descriptor's symbol and tag
with the RB's number. The RBs before it have been sent as data, and no
later RB of the descriptor is sent. The beat is counted in
``DESC_ERRORS``.

Gather output (east edge)
-------------------------

AXI4-Stream master, one RB per beat.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``gth_tvalid``
     - out
     - 1
     - Beat valid
   * - ``gth_tready``
     - in
     - 1
     - Beat taken at an edge with both high
   * - ``gth_tdata``
     - out
     - 384
     - Subcarrier i in bits ``32*i + 31 .. 32*i``, I in the low half, Q in the high half
   * - ``gth_tuser``
     - out
     - 18
     - ``[3:0]`` tag, ``[12:4]`` RB, ``[16:13]`` symbol, ``[17]`` error
   * - ``gth_tlast``
     - out
     - 1
     - Last beat of a descriptor

Once ``gth_tvalid`` is high, the beat is held unchanged until it is taken.
Backpressure on ``gth_tready`` loses and repeats no beat.

Throughput and latency
   With ``UNPACK_LANES`` = N, one RB is sent every 12/N cycles on
   back-to-back descriptors while ``gth_tready`` is high, with no bubble
   between descriptors. A whole slot replayed in this way ends within
   4,000 x 12/N edges of the first descriptor accepted, also while ingest
   writes other symbols. A forced write can leave one issue slot empty.
   With no contention (every RB committed, no write taking a bank,
   ``gth_tready`` high) the first beat of a descriptor is transferred at
   most 8 edges after the edge that accepted it.

AXI4-Lite register access (south edge)
--------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
   * - ``axil_awvalid``, ``axil_awready``
     - in, out
     - 1
   * - ``axil_awaddr``
     - in
     - 8
   * - ``axil_wvalid``, ``axil_wready``
     - in, out
     - 1
   * - ``axil_wdata``
     - in
     - 32
   * - ``axil_wstrb``
     - in
     - 4
   * - ``axil_bvalid``, ``axil_bready``
     - out, in
     - 1
   * - ``axil_bresp``
     - out
     - 2
   * - ``axil_arvalid``, ``axil_arready``
     - in, out
     - 1
   * - ``axil_araddr``
     - in
     - 8
   * - ``axil_rvalid``, ``axil_rready``
     - out, in
     - 1
   * - ``axil_rdata``
     - out
     - 32
   * - ``axil_rresp``
     - out
     - 2

The slave runs on ``clk_reg``. A transfer occurs only at a ``clk_core``
edge that ends a cycle with ``axil_phase`` high, and only if valid and
ready are both high at that edge. The master must use ``axil_phase`` as its
clock enable on every cycle, not only to align once. During a core reset
``axil_phase`` stays low, so no transfer occurs, and the slave's outputs
hold their values. After a core reset, ``axil_phase`` is high in the
cycle that ends at the third edge after the first edge that samples
``rst_core_n`` high, which is the first ``clk_reg`` edge after the reset.

Every ready and valid output is driven from a register. The slave raises
``axil_awready`` and ``axil_wready`` together for one ``clk_reg`` cycle when
both ``axil_awvalid`` and ``axil_wvalid`` are high, no write response is
pending and ``rst_core_n`` is sampled high (see "Clocks and resets"), so
the address and data are taken at the same edge. The response
follows on the next ``clk_reg`` edge. ``axil_arready`` is raised in the same
way for a read, and ``axil_rvalid`` with the data follows. One write and one
read may be in progress together. When a read and a write of the same
register are taken at the same edge, the read returns the value from before
the write. Byte strobes are honoured on writable fields and on the value
written to a counter.

Registers
---------

Byte addresses, 32-bit registers. Address bits 1:0 are ignored.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``CTRL``
     - RW
     - 0x0000_0003
     - ``[0]`` ING_EN, ingest enable. ``[1]`` GTH_EN, descriptor enable.
   * - 0x04
     - ``WIDTH``
     - RW
     - 0x0000_00E4
     - ``[2k+1:2k]`` width code for modulation order k (0 QPSK, 1 16QAM, 2 64QAM, 3 256QAM)
   * - 0x08
     - ``STATUS``
     - RO
     - 0x0000_0001 after power-up
     - ``[0]`` CFG_READY, the configuration-ready flag. ``[1]`` ING_SYNC, ingest is inside a symbol it took. ``[2]`` GTH_BUSY, a descriptor is queued or an RB is in flight or waits at the output. ``[4:3]`` ING_CAUSE, release 2.3 only: cause of the latest ingest error (see "Ingest error cause"); 0 in earlier releases.
   * - 0x0C
     - ``DESC_ERRORS``
     - RW, a write subtracts
     - 0
     - ``[15:0]`` descriptors answered with an error beat, saturating at 0xFFFF
   * - 0x10
     - ``ING_ERRORS``
     - RW, a write subtracts
     - 0
     - ``[15:0]`` transfers that abandon a symbol, start one with bad fields or are the first to follow a finished one (see "Ingest"), saturating
   * - 0x14
     - ``ING_SYMBOLS``
     - RW, a write subtracts
     - 0
     - ``[15:0]`` symbols whose 273 RBs were all committed, saturating
   * - 0x18
     - ``REVISION``
     - RO, release 2.3 only
     - 0x0000_0203
     - ``[15:8]`` major release, 2. ``[7:0]`` minor release, 3. Releases 2.2 and earlier answer this address with SLVERR.

Unused bits read as 0. A write to ``STATUS`` or ``REVISION`` is ignored
and answered with OKAY. In release 2.3 an address of 0x1C or above is
answered with SLVERR, reads return 0 and writes are ignored. In releases
2.2 and earlier the same holds from 0x18 up. The address is decoded from
bits 7:2 in full, so 0x38, 0x58, 0x98 and 0xD8, which share bits 4:2 with
0x18, are answered with SLVERR like any other address from 0x1C up.

``STATUS.ING_SYNC`` rises with the first subcarrier of a taken symbol and
falls after its 3,276th transfer or when it is abandoned. A read returns
``STATUS`` as it stood a few ``clk_core`` edges before the ``clk_reg`` edge
that takes the address, so a change within 4 edges of that edge may or may
not be seen.

``STATUS``, the counters and the configuration-ready flag are registers on
``clk_core``, cleared by the core reset only: the flag at the edge that
first samples ``rst_core_n`` low, the others when the core logic enters
reset. A register reset leaves them as they are.

Ingest error cause
~~~~~~~~~~~~~~~~~~

Release 2.3 only. ``STATUS.ING_CAUSE`` (bits 4:3) gives the cause of the
latest transfer that ingest flagged as an error since the last core reset
(see "Ingest" for the rules). Every transfer that ``ING_ERRORS`` counts is
flagged; the field takes the cause of every flagged transfer, whether or
not ``ING_ERRORS`` counts it, so a cause still changes once the counter has
saturated at 0xFFFF.

.. list-table::
   :header-rows: 1

   * - ING_CAUSE
     - Cause of the latest flagged transfer
   * - 0
     - none since the core reset
   * - 1
     - bad fields at a first subcarrier: the symbol field above 13, or the
       RB field not 0, at a transfer with ``ing_tuser[15]`` set while
       ``CTRL.ING_EN`` is high
   * - 2
     - a field that differs inside a symbol: the symbol field differs from
       the one at the first subcarrier, or the RB field differs from the RB
       that the count of transfers gives
   * - 3
     - a length error: a transfer with ``ing_tuser[15]`` set before the
       symbol's 3,276th transfer, or the first transfer after the 3,276th

A transfer that has two causes is counted once, as before, and gives the
higher code: a first subcarrier that abandons a symbol before its 3,276th
transfer and carries bad fields itself gives 3.

The field takes the cause at the ``clk_core`` edge at which ingest
registers the error, one edge before ``ING_ERRORS`` adds it. A read
returns the field and the counter as they stood after the ``clk_core`` edge
before the ``clk_reg`` edge that takes the address, as for the counters.
A read within 4 edges of a flagged transfer may therefore return the
new cause with the old count, and never returns a new count with the
cause of an earlier transfer, unless a later transfer has changed the
cause again. Two flagged transfers on consecutive edges leave the cause of
the second.

The field is a register on ``clk_core``. A core reset clears it to 0; a
register reset leaves it. A transfer that ingest does not flag (a discarded
transfer of RB 0 without ``ing_tuser[15]``, or the transfers of a symbol
discarded with ``CTRL.ING_EN`` low) leaves it, except that such a first
subcarrier that abandons a taken symbol gives 3.

Revision
~~~~~~~~

Release 2.3 only. ``REVISION`` at 0x18 reads 0x0000_0203, with the major
release in bits 15:8 and the minor release in bits 7:0. It is read-only:
a write is ignored and answered with OKAY. It is a constant, so neither
reset changes it. Software reads ``REVISION`` before it reads
``ING_CAUSE``. A block that answers the read with SLVERR is release 2.2 or
earlier, has no ``ING_CAUSE``, and reads 0 in ``STATUS[4:3]``.

Event counters
~~~~~~~~~~~~~~

Each counter adds one for every event of its kind and holds at 0xFFFF. A
core event of one cycle is counted once, and two events on consecutive
cycles are counted twice. A symbol is counted in ``ING_SYMBOLS`` when its
last word is written. A symbol that is restarted before its last word
reaches its bank (at most 64 edges after its last transfer) is not counted,
since its words no longer raise the count.

A write of V to a counter subtracts V from it, and the result is floored
at 0. V is ``axil_wdata[15:0]``, with a byte whose strobe is low taken as 0
(``axil_wstrb[0]`` for bits 7:0, ``axil_wstrb[1]`` for bits 15:8). Bits
31:16 and their strobes are ignored. The write is answered with OKAY. A
write of 0xFFFF clears the counter, a write with both strobes low
changes nothing, and a counter that has saturated subtracts like any other.

To acknowledge events, read a counter and write the value that you read
back to it. The events counted after the read stay in the counter, as long
as it stays below 0xFFFF and no core reset comes between the read and the
write.

The timing of reads and writes of a counter is exact. In the table, E is
the ``clk_reg`` edge that takes the request. E-1 and E+1 are the
``clk_core`` edges before and after it, and E+2 is the next ``clk_reg``
edge.

.. list-table::
   :header-rows: 1

   * - Request
     - Outcome
   * - Read taken at E
     - returns the count held just before E, which is the value after
       ``clk_core`` edge E-1
   * - Write of V taken at E
     - applied exactly once, at ``clk_core`` edge E+1 (the edge that ends
       a cycle with ``axil_phase`` low). The new count is
       min(0xFFFF, max(0, C - V) + ev), with C the count before E+1 and
       ev 1 if an event is counted at E+1, else 0.
   * - Read and write taken together at E
     - the read returns the count from before the write
   * - Read taken at E+2 or later, after a write at E
     - sees the subtraction

An event at the edge that applies a write is therefore counted after the
subtraction and is never lost. An event reaches its counter through the
core's pipelines a few ``clk_core`` edges after the port transfer that
causes it. A transfer within 4 edges of the edge at which a read or write
is taken may therefore be counted before or after that request.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``scan_en``
     - in
     - 1
     - Shift enable. Opens every clock gate.
   * - ``scan_mode``
     - in
     - 1
     - Test mode. Blocks every access to the data banks and every write to the index.
   * - ``scan_in``
     - in
     - 8
     - Chain inputs
   * - ``scan_out``
     - out
     - 8
     - Chain outputs

In mode ``func`` both ``scan_en`` and ``scan_mode`` are low. In mode
``shift`` both are high and ``clk_core`` runs at 10 ns. The chains are
inserted in layout, so ``scan_out`` is driven low in the RTL.

Port timing
-----------

The block comes in two speed grades with the same ports and the same
function, edge for edge. Releases 1.0 and 1.1 are the 1.125 GHz grade and
releases 2.0 and 2.1 are the 1.2 GHz grade.

.. list-table::
   :header-rows: 1

   * - Clock
     - 1.125 GHz grade (1.0, 1.1)
     - 1.2 GHz grade (2.0, 2.1)
   * - ``clk_core``, mode ``func``
     - 889 ps
     - 833 ps
   * - ``clk_reg``, generated inside
     - 1,778 ps, high for 444.5 ps
     - 1,666 ps, high for 416.5 ps
   * - ``clk_core``, mode ``shift``
     - 10 ns
     - 10 ns

Every port is launched and sampled at a rising edge of its clock. A rising
edge of ``clk_reg`` is the rising edge of ``clk_core`` that ends a cycle
with ``axil_phase`` high, so the ``clk_reg`` budgets span two ``clk_core``
cycles.

Delays count from the mean clock arrival at the block's registers, and the
minimum input and output delay is 0 everywhere. Every input is driven by
``BUFx4_ASAP7_75t_R``, and every output drives 4 fF, or 10 fF on
``gth_*``, whose receiver is across the modem. Every clock has 27 ps of
setup and 8 ps of hold uncertainty. The delay of a row is the input delay,
the output delay or both, as the port's direction gives. "Inside" is the
time that the delay leaves inside the block for setup, the period less the
delay and the 27 ps.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock edge
     - Delay, 1.125 GHz
     - Inside, 1.125 GHz
     - Delay, 1.2 GHz
     - Inside, 1.2 GHz
   * - ``ing_*``
     - rising ``clk_core``
     - 400 ps
     - 462 ps
     - 400 ps
     - 406 ps
   * - ``desc_*``
     - rising ``clk_core``
     - 445 ps
     - 417 ps
     - 445 ps
     - 361 ps
   * - ``gth_*``
     - rising ``clk_core``
     - 480 ps
     - 382 ps
     - 480 ps
     - 326 ps
   * - ``axil_*`` other than ``axil_phase``
     - rising ``clk_reg``
     - 889 ps
     - 862 ps
     - 833 ps
     - 806 ps
   * - ``axil_phase`` (output)
     - rising ``clk_core``
     - 444.5 ps
     - 417.5 ps
     - 416.5 ps
     - 389.5 ps
   * - ``scan_*`` in mode ``func``
     - rising ``clk_core``
     - 445 ps
     - 417 ps
     - 445 ps
     - 361 ps
   * - ``rst_core_n`` (input)
     - rising ``clk_core``
     - 444.5 ps
     - 417.5 ps
     - 416.5 ps
     - 389.5 ps
   * - ``rst_reg_n`` (input)
     - rising ``clk_reg``
     - 889 ps
     - 862 ps
     - 833 ps
     - 806 ps
   * - every port in mode ``shift``
     - rising ``clk_core`` at 10 ns
     - 4.0 ns
     - 5.973 ns
     - 4.0 ns
     - 5.973 ns

The delays of ``ing_*``, ``desc_*`` and ``gth_*`` are the neighbours'
clock-to-output and wire, which do not shrink with the period. They stay
in picoseconds in both grades, as does the delay of ``scan_*`` in mode
``func``, so the time inside the block is 56 ps shorter at 833 ps. The
register port and the resets take half the period of their clock in each
grade.

The port registers lie within 15 ps of the mean arrival by the plan. The
spread was 13.2 ps in the release runs of releases 1.0 and 1.1. In release
2.0 it is 24.8 ps at SS, inside the sign-off's limit of 5% of the period
(41.65 ps) but over the plan, because the read data registers of the odd
banks (``u_align.odd_word``) are clocked up to 29.5 ps after the mean. In
the release run of release 2.1 (commit a80336c) it is 13.2 ps at SS and
15.4 ps at FF. The sign-off times every port against the arrivals as built,
so the budgets in the table above hold. Each release's clock-to-output and
setup and hold at the ports, timed on its views, are given in *Pembina-CSB
hand-off views*, section "Figures".

Requests that meet
------------------

Index read and write of one word
   The index word written by ingest and the one read by a gather can be the
   same in one cycle, since three RBs share a word. The gather then holds
   its read for one cycle, so the read never meets the write in the macro.
   The read returns the entry that was committed, whichever cycle it takes.

A gather and a staged write at one bank
   Gathers have priority. A staged word is written in a cycle in which no
   gather RB needs its bank. A word that has waited 8 cycles at the head of
   the write queue takes its bank, and the gather leaves one issue slot
   empty for it. Neither request is lost, and each staged word is written
   within 9 cycles of reaching the head of the queue.

A gather and a commit of one RB
   An RB is issued at the first edge after its commit is visible in the
   count register. An RB whose count rises in the cycle of the check waits
   one cycle. Data returned is always that of the committed record.

A new slot over old data
   The first subcarrier of symbol s in a new slot clears the count of s two
   edges after it is taken. A gather RB of s issued at or before the edge of
   the clear returns the old slot's
   record, since its index entry and words are not overwritten for at least
   12 more cycles. Every RB of s issued after it waits for the new commit
   and returns the new record. A returned RB is never a mix of the two
   slots.

A gather and an abandon of its symbol
   An RB that the abandoned attempt's full words cover is returned. A
   gather waiting at a later RB ends in an error beat once the symbol is
   in fault. If the symbol is taken again before that, the RB waits for
   the new attempt instead. An error beat issued at or before the edge at
   which the new attempt clears the count belongs to the old attempt, in
   the same way as a returned record.

A descriptor in the first cycle after a reset
   ``desc_ready`` is low until the core reset pipeline and the
   configuration-ready flag allow it, so no descriptor is lost. The first
   descriptor accepted is served normally. Its RBs wait for ingest, since
   every commit count starts at zero.

A subcarrier in the first cycle after a reset
   ``ing_tready`` is low until the same condition holds. The first
   subcarrier taken starts a symbol only if it carries the first-subcarrier
   bit.

A register access in the first cycle after a reset
   After a register reset, the ready outputs rise at the first ``clk_reg``
   edge at which the register logic is out of reset and a request is seen.
   After a core reset, the first read can occur at the first
   ``axil_phase`` pulse. A write needs its readys raised at a ``clk_reg``
   edge that samples ``rst_core_n`` high, so after a core reset that the
   port holds low for three edges or more, the first write is taken no
   earlier than the second ``clk_reg`` edge after the reset.

A read and a write of one counter at one edge
   The read returns the count from before the write, and every read taken
   at a later ``clk_reg`` edge sees the subtraction. For example, with
   ``DESC_ERRORS`` at 5 and no further error, a read and a write of 5
   taken together at ``clk_reg`` edge E return 5, the count is 0 after
   ``clk_core`` edge E+1, and a read at E+2 returns 0.

A write and a count event at the edge that applies it
   The event is counted after the subtraction. With ``ING_ERRORS`` at 7,
   a write of 7 taken at E and an event counted at E+1 leave the count
   at 1. An event counted at E itself is part of the count from which 7
   is subtracted.

A write larger than the count
   The count becomes 0, plus 1 for an event counted at the edge that
   applies the write.

Back-to-back writes to different counters
   The slave takes one write at a time, and each write is applied at the
   ``clk_core`` edge after the ``clk_reg`` edge that took it, before the
   next write can be taken. Each counter is reduced by the value written
   to it, and neither write affects the other counter.

A write and a core reset
   A write taken at the ``clk_reg`` edge that first samples ``rst_core_n``
   low is answered with OKAY and applied at the next ``clk_core`` edge, so
   a read at the following ``clk_reg`` edge sees it, and the reset then
   clears the counter. A write taken one ``clk_core`` edge later, where that
   edge is a ``clk_reg`` edge, is answered with OKAY, and the reset clears
   its counter at the edge that would apply it. No write
   is taken while the core is in reset, since the write readys are not
   raised at an edge that samples ``rst_core_n`` low. A write whose request
   is still held when ``clk_reg`` stops is never applied after the reset.
   The counters start from 0 after the reset, and the first write after it
   is applied normally.

A write and a register reset
   A register reset leaves the counters as they are. A counter write taken
   at the ``clk_reg`` edge after ``rst_reg_n`` is first sampled low is
   applied, even if its response is dropped as described under "Register
   reset alone". Since the master is reset with ``rst_reg_n``, it may not
   see that response and cannot tell from the port whether the write was
   applied. Do not repeat such a write, because a write that was applied
   and is repeated subtracts its value twice.
