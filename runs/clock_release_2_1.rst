Clock tree of release 2.1
=========================

Release 2.1 puts a clock gate on each of the 32 memory clock pins of the
1.2 GHz grade (*Pembina-CSB design specification*, section "Release 2.1:
memory clock gating in the 1.2 GHz grade"). This record follows the clock
tree from the first layout to the released one: the gates in the place of
the memory buffers, the lone register on a tap, and the balance of the
registers behind the aligner's odd clock gate (``u_align.u_odd_gate``),
which release 2.0 left up to 29.5 ps after the register mean.

Every step was judged at the clock tree stage (``3_1_clock_tree``) by the
flow's own estimate, which the log prints as ``flop_spread_ps``, the
earliest and latest register against the mean at SS. Each run rebuilt only
that stage with ``make GRADE=1200mhz RELEASE=2.1
build/release_2_1/layout/3_1_clock_tree.odb`` (15 to 26 s on 8 threads).
The two kept layouts were routed and signed off.

Memory gates
------------

The clock tree script takes each gate whose output clocks one memory pin
alone off the port's net, with the memory pins, and after the tree hangs
it 2 um from its pin on the tap of its stretch, as release 2.0 hangs the
pin's buffer. The first layout gave every gate ``ICGx5`` and then followed
release 2.0's order, delaying early pins and then swapping late ones to the
stronger cell, so that some pins were delayed and then made faster. The
script now gives the stronger gate (``ICGx8DC``) to the late gated pins
before any pin is delayed, and puts a delay buffer ahead of a gate, never
between the gate and its pin. In the released layout, at SS with the
sign-off parasitics (``make lp-checks``, clock report):

.. code-block:: text

   clock_report: SS: 32 memory clock gates, CLK inputs at 235.6 to 259.3 ps, gate delays 28.3 to 43.2 ps
   clock_report: FF: 32 memory clock gates, CLK inputs at 166.1 to 184.6 ps, gate delays 15.8 to 24.7 ps

.. list-table::
   :header-rows: 1

   * - Cell
     - Gates
     - Delay at SS, input to memory pin
   * - ``ICGx5_ASAP7_75t_SL``
     - 22 (banks even 2 and 4, odd 3 and 5, index macros 0, 1, 3 to 9)
     - 42.5 to 43.2 ps, against 41.2 ps of the ``BUFx4`` that it replaces
   * - ``ICGx8DC_ASAP7_75t_SL``
     - 10 (banks even 0, 1, 3, 5, odd 0, 1, 2, 4, index macro 2)
     - 28.3 to 29.2 ps

The memory pins lead the register mean by 31.5 to 45.4 ps at SS (plan 15
to 50 ps) and 22.4 to 33.7 ps at FF. Hold into a memory input at FF is
+18.0 ps (release 2.0: +19.0 ps).

Steps tried
-----------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Registers from the mean at 3_1 (ps)
     - Skew (ps)
     - Result
   * - 1
     - memory gates only
     - -122.4 / +47.7
     - 170.2
     - ``u_out.credit_return``, the one sink of tap 6, left on the trunk
       by the tree builder
   * - 2
     - a tap with fewer than 10 sinks gives them to its neighbour
     - -21.8 / +52.2
     - 109.0
     - kept; the late registers are those behind gates: the odd gate's
       256 at +32.7 to +48.6, and 4 to 6 behind each of about 40 small
       gates at +30 to +44
   * - 3
     - take out the root buffer behind a late gate (at most 8 loads after)
     - -22.4 / +51.3
     - 104.5
     - dropped: six branches shortened, but the gate then drives the next
       level over long wires and the odd gate's far leaf stayed at +51
   * - 4
     - lift the leaf drivers of late registers one level, three rounds
     - -22.2 / +80.9
     - 132.8
     - dropped: 63, 55 and 62 late drivers in the three rounds; each lift
       loads the parent net and makes its other leaves late
   * - 5
     - lift late gates' clock pins one level, three rounds
     - -19.7 / +73.3
     - 125.0
     - dropped: 37, 65 and 68 late gates; a lift onto a trunk net put
       memory pins up to 35 ps behind the mean
   * - 6
     - close the window of the early rounds to 36 ps below the latest
       register
     - -16.9 / +26.2
     - 76.1
     - the early registers come towards the late ones
   * - 7
     - window of 32 ps
     - -15.9 / +22.0
     - 70.3
     - routed and signed off: SIGNOFF PASS apart from the missing record
       row, 81.97 mW, setup +45.5 ps; port registers 18.0 ps from their
       mean at SS, over the plan's 15 ps
   * - 8
     - window of 22 ps
     - -15.7 / +17.3
     - 67.6
     - dropped: the delay rounds overshoot (mean 377.8 ps against 371.3)
   * - 9
     - window of 26 ps
     - -12.5 / +18.7
     - 68.0
     - kept: routed and signed off with ``--record``, SIGNOFF PASS
   * - 10
     - window of 26 ps, then lift the leaf drivers still over +12 ps
     - -12.9 / +25.8
     - 75.6
     - dropped: the five lifted leaves lie behind the odd gate, whose
       output net then drives them over long wires

Result
------

Run 9 is release 2.1's layout. With the sign-off parasitics at SS:

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Release 2.0
     - Run 7
     - Run 9
   * - Registers from their mean
     - at most 20 ps
     - -20.1 / +29.5 ps
     - 18.0 ps
     - -18.5 / +13.5 ps
   * - Registers behind ``u_align.u_odd_gate``
     - within 20 ps
     - +19.4 to +29.5 ps, 250 of 256 over 20 ps
     - 
     - -0.3 to +12.5 ps, none over 20 ps
   * - Port registers from their mean (sign-off port skew, SS)
     - at most 15 ps
     - 24.8 ps
     - 18.0 ps
     - 13.2 ps (14.0 at TT, 15.4 at FF)
   * - Mean register arrival
     - 
     - 291.5 ps
     - 319.7 ps
     - 320.2 ps
   * - Latest ``clk_core`` sink (limit 350 ps)
     - 
     - 321.0 ps
     - 
     - 333.6 ps
   * - Skew over all ``clk_core`` sinks (limit 80 ps)
     - 
     - 74.1 ps
     - 
     - 58.9 ps
   * - Worst setup, ``func``, SS
     - 
     - +34.6 ps
     - +45.5 ps
     - +16.5 ps

The window raises the mean register arrival by about 29 ps, and with it
the reference of the port delays, so the descriptor input, whose 445 ps
are fixed outside the block, is the worst path of release 2.1
(``desc_valid`` to ``u_gather_seq.queue_count``, +16.5 ps). It also adds
1,840 delay buffers at the leaves, 2.55 mW of clock tree power.

Timing classes
--------------

The sign-off's worst setup path of each class at SS (``make lp-checks``,
``path classes``):

.. code-block:: text

   path classes signoff: descriptor_input     16.5 ps  desc_valid to u_gather_seq.queue_count[0][5]$_DFFE_PP_/D
   path classes signoff: funnel_shift         55.4 ps  u_align.odd_word[253]$_DFF_P_/QN to u_align.aligned_record[31]$_DFF_P_/D
   path classes signoff: index_to_address     45.5 ps  u_index.g_macro[8].u_sram.u_macro/rdata_out[29] to u_even_group.bank_address[2][6]$_DFFE_PP_/D
   path classes signoff: index_to_guard       47.9 ps  u_index.g_macro[9].u_sram.u_macro/rdata_out[28] to u_write_stage.used[1]$_SDFF_PP0_/D
   path classes signoff: counter_write        63.7 ps  u_regs.counter_write_request[1]$_SDFF_PP0_/QN to u_status.ing_errors[15]$_SDFFE_PP0P_/D
   path classes signoff: bank_gate_enable    238.3 ps  u_even_group.bank_select[5]$_SDFF_PP0_/QN to u_even_group.g_bank[5].u_sram.u_clock_gate.u_icg/ENA
   path classes signoff: index_read_enable   270.3 ps  u_gather_seq.index_address[10]$_DFFE_PP_/QN to u_index.g_macro[7].u_sram.u_read_gate.u_icg/ENA
   path classes signoff: index_write_enable  450.8 ps  u_index.write_select[8]$_SDFF_PP0_/QN to u_index.g_macro[8].u_sram.u_write_gate.u_icg/ENA

The worst paths of the run:

.. code-block:: text

   worst paths: func SS setup: 16.5 ps, desc_valid to u_gather_seq.queue_count[0][5]$_DFFE_PP_
   worst paths: func FF hold: 10.8 ps, u_gather_seq.queue_rb[0][7]$_DFFE_PP_ to u_gather_seq.queue_rb[0][6]$_DFFE_PP_
   worst paths: shift SS setup: 5470.5 ps, axil_wstrb[0] to u_regs.width_table[7]$_SDFFE_PP1P_
   worst paths: shift FF hold: 10.8 ps, u_gather_seq.queue_rb[0][7]$_DFFE_PP_ to u_gather_seq.queue_rb[0][6]$_DFFE_PP_
   memory hold: worst slack from a memory output 150.3 ps, to u_align.odd_word[49]$_DFF_P_/D

Placed timing at SS before the tree was +17.7 ps against the gate of
-42 ps. Global routing ended 10 tracks over the adjusted capacity after
repair, and detailed routing with no violation. The hold buffers are 742
cells, 0.95% of the logic cells' area, and SLVT cells 17.2% of the cells.

What was not checked
--------------------

The steps were judged on the flow's estimate at the clock tree stage,
whose spread runs a few ps wider than the sign-off's. Only runs 7 and 9
were routed and timed with the sign-off parasitics. The memories have
typical views only, so every arrival at a memory pin and every path
through a memory is an estimate.
