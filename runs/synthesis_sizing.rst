Synthesis at both lane counts
=============================

The full RTL of commit 2edf905 was synthesized at the slow corner with
``make synth`` and ``make synth UNPACK_LANES=6``, with the flow's own
synthesis script and the functional constraints. Counts are those that
synthesis prints for the mapped netlist, before scan, the clock tree and
repair. Area includes the 22 memories (35,774.5 um2 in their Liberty).

.. list-table::
   :header-rows: 1

   * - Figure
     - N = 12
     - N = 6
   * - Cells
     - 28,555
     - 25,672
   * - Registers
     - 8,794
     - 7,268
   * - Area, memories included (um2)
     - 40,498.6
     - 39,878.8
   * - Standard-cell area (um2)
     - 4,724.1
     - 4,104.3
   * - Slack by the synthesis estimate at 889 ps
     - +6 ps
     - +4 ps
   * - Replay of a slot in the testbench (edges)
     - 3,829
     - 7,650

The specification plans about 50,000 cells and accepts 6 to 12 lanes after
trial synthesis. Both sizes come out well under the plan, and 12 lanes is
the nearer, so ``UNPACK_LANES`` stays at 12. Twelve lanes also replay a
slot in 3,829 edges against the limit of 4,000, where six lanes would use
7,650 of 8,000. The difference between the two is mostly the output buffer
(8 entries at 12 lanes, 4 at 6) and the second half of the unpacker.

At 6 lanes the latest path in the synthesis estimate runs from the aligner's
shift select through the shared unpacker to the output register
(``u_align.select_128[0]`` to ``u_out.gth_tdata[284]``), as the
specification foresaw.

The routed design at 12 lanes holds 37,514 cells without fill and taps
(hand-off netlist of the first routed layout), since scan, the clock tree,
port buffers and hold repair add to the synthesized count.
