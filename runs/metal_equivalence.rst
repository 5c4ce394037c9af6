Release 2.3 equivalence with release 2.1
========================================

Release 2.3 changes the register map alone (*Pembina-CSB design
specification*, section "Release 2.3: ingest error cause and revision
register, in metal only"). ``make metal-equiv`` proves the 2.3 RTL equal to
the 2.1 RTL at every register and output except the two cause registers
``u_ingest.ing_cause[1:0]`` and, each only where its address is read or
written, the read data and response bits of the table below. Every other
address is compared in full. ``make metal-equiv-bad`` is its bad input.

The runs were made with 4 threads in the working tree on top of commit
0b38bb4, with the release 2.3 patch whose SHA-256 begins with
``81e98013d93b``. They ran in this order: ``make metal-equiv``, ``make
metal-equiv-bad``, then ``make metal-equiv METAL_EQUIV_BUDGET=1`` into a
scratch folder.

Method
------

The equivalence checker takes the word-level view of an RTL as the golden
only, so each release is synthesized with every register kept, as ``make
lp-equiv-rtl`` does for release 2.1. Two runs are made for each pair of
copies. The netlist run proves the 2.3 netlist equal to the word-level view
of its own RTL. The release run compares the same netlist with the 2.1 RTL,
with the registers paired one to one by name, so that every register's next
state, every output bit and every memory pin is compared.

The changed points are masked by the same edit in both copies, made in the
run's own folder from ``metal/equiv_points.txt``. Where the request of the
point's channel is taken and address bits 7:2 equal its word, the point's
bits load 0. Both copies get the same lines, so that a difference elsewhere
still shows.

.. list-table::
   :header-rows: 1

   * - Point
     - Masked where
     - Release 2.1
     - Release 2.3
   * - ``u_regs.axil_rdata[3]``, ``[4]``
     - read of 0x08 (``STATUS``)
     - 0
     - ``ING_CAUSE``
   * - ``u_regs.axil_rdata[1:0]``, ``[9]``
     - read of 0x18
     - 0
     - 1 (``REVISION`` 0x0000_0203)
   * - ``u_regs.axil_rresp[1:0]``
     - read of 0x18
     - SLVERR
     - OKAY
   * - ``u_regs.axil_bresp[1:0]``
     - write of 0x18
     - SLVERR
     - OKAY
   * - ``u_ingest.ing_cause[1:0]``
     - not compared
     - absent
     - new

The copies are made in eight variants. The ``masked`` variant carries every
mask, and its release run is the proof. Each ``open`` variant carries every
mask but one and must differ at that point alone, at its address. The
``plain`` variant carries none. Where a variant still reads a cause bit,
that register has no partner in release 2.1, and the checker then stops at
the first difference or at none. Each kept cause bit of the 2.3 netlist is
therefore cut to an input, which the 2.1 design gets too, unread. In the
``masked`` variant synthesis removes both cause registers as unread, so
nothing is cut there.

Before any synthesis, the target compares the source lists of
``lp/design.json`` and ``metal/design.json``. The same 18 files stand in the
same order, and 15 of them are the same text in both releases. The other
three, ``csb_ingest.sv``, ``csb_regs.sv`` and ``pembina_csb.sv``, are the
files that the points file lists as edited.

Results
-------

``build/release_2_3/equiv/result.txt`` gives every run. Every netlist run
was equivalent, with 22,970 to 22,974 points compared.

.. list-table::
   :header-rows: 1

   * - Variant
     - Release run
     - Points that differ
     - Seconds
   * - ``masked``
     - equivalent, 22,970 points: 8,902 registers paired, 456 output bits,
       4,664 memory pins
     - none
     - 2
   * - ``plain``
     - not equivalent
     - ``axil_rdata[0]``, ``[1]``, ``[3]``, ``[4]``, ``[9]``,
       ``axil_rresp[1]``, ``axil_bresp[1]``
     - 4
   * - ``open`` (``axil_rdata[3]`` at 0x08)
     - not equivalent
     - ``axil_rdata[3]``
     - 2
   * - ``open`` (``axil_rdata[4]`` at 0x08)
     - not equivalent
     - ``axil_rdata[4]``
     - 5
   * - ``open`` (``axil_rdata[1:0]`` at 0x18)
     - not equivalent
     - ``axil_rdata[0]``, ``[1]``
     - 4
   * - ``open`` (``axil_rdata[9]`` at 0x18)
     - not equivalent
     - ``axil_rdata[9]``
     - 2
   * - ``open`` (``axil_rresp[1:0]`` at 0x18)
     - not equivalent
     - ``axil_rresp[1]``
     - 3
   * - ``open`` (``axil_bresp[1:0]`` at 0x18)
     - not equivalent
     - ``axil_bresp[1]``
     - 1

Each difference was found in one frame, at the point's own address, and the
list of differences was complete in every run. Bit 0 of both response codes
is 0 in both releases and does not differ. ``make metal-equiv`` took 115 s
of wall time: 16 syntheses of 2 to 6 s and 16 checker runs of 1 to 5 s, on
a machine shared with other runs.

Bad input
---------

``metal/bad_input/revision_decode.patch`` decodes word 6 from address bits
4:2 alone in a copy of the 2.3 RTL, on the read side, so that 0x38 answers
OKAY with 0x0000_0203. The masked release run of that copy then ends not
equivalent at the word 6 read points, for a read of 0x38, while its netlist
run is still equivalent. ``make metal-equiv`` fails on it, and ``make
metal-equiv-bad`` passes only for that reason (97 s)::

   metal-equiv-bad: masked release: unequal at u_regs.axil_rdata[0], read address 0x38, frame 1
   metal-equiv-bad: masked release: unequal at u_regs.axil_rdata[1], read address 0x38, frame 1
   metal-equiv-bad: masked release: unequal at u_regs.axil_rdata[9], read address 0x38, frame 1
   metal-equiv-bad: masked release: unequal at u_regs.axil_rresp[1], read address 0x38, frame 1
   metal-equiv-bad: failed as it must, NOT-EQUIVALENT at 4 points of 0x18, requested at 0x38, and nowhere else, in 2 s

.. list-table::
   :header-rows: 1

   * - Input
     - Masked release run
     - ``metal-equiv``
   * - 2.3 RTL
     - equivalent
     - PASS
   * - 2.3 RTL, word 6 from address bits 4:2
     - not equivalent at 4 points, read of 0x38
     - FAIL
   * - 2.3 RTL, 1 s budget per run
     - no answer
     - FAIL

With a budget of 1 s, all eight netlist runs and four of the eight release
runs ended without an answer, and the target failed with a line for each.
The other four release runs, all of them open runs, found their difference
within the second. A copy
of the 2.3 sources with one comment line added to ``csb_out.sv`` was refused
by the source comparison, run by hand, before any synthesis.

Not checked
-----------

* The cause registers are not compared. Their loading, their reset and the
  cause codes are left to the bench and to the sign-off.
* The masks hold the masked bits at 0, so the run does not show which value
  they take where they are masked (``ING_CAUSE`` in ``STATUS``, 0x0000_0203
  and OKAY at 0x18). The open runs show only that they differ from release
  2.1 there, with the cause bits as free inputs, not that a cause is
  reachable.
* Registers are compared from any state, reachable or not. A difference
  that only an unreachable state causes would fail the run, and none
  appeared.
* The golden of each run is the word-level view that synthesis writes of
  the RTL. A misreading of the RTL that both views share would not show.
* The checker does not judge the crossing of the cause from ``clk_core``
  to ``clk_reg``, which belongs to the constraints and the sign-off.
* Only the read side has a bad input in make. A copy that decodes word 6
  from address bits 4:2 on the write side was run once by hand: its masked
  release run differed at ``axil_bresp[1]`` alone, for a write of 0xD8.
* Only ``UNPACK_LANES`` = 12 was run. The metal ECO netlist against the 2.3
  RTL is the sign-off's ``equiv`` check and is not part of this record.
