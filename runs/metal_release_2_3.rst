Release 2.3: the metal-only change
==================================

Release 2.3 makes ING_CAUSE and ``REVISION`` out of spares of release 2.2
with every base layer kept (*Pembina-CSB design specification*, section
"Release 2.3: ingest error cause and revision register, in metal only").
This record follows the change from the terms in the release 2.2 netlist to
the first sign-off runs on the layout. Every run here read release 2.2's
final DEF of its release run (MD5 ``e2f0d94b...``).

Terms
-----

``make metal-plan`` runs ``scripts/metal_terms.py`` on release 2.2's
netlist. It looks for each term of the change among the nets of the cones
that ``metal/terms.txt`` names, by its values on 8,192 random patterns of
every register output and port, and ``make metal-terms-proof`` then proves
each net found equal to its RTL signal (30 of 30 compare points equal).
``make metal-terms-proof-bad`` gives the read-taken term without its
register reset and fails at that point, as it must.

.. list-table::
   :header-rows: 1

   * - Term
     - Net of release 2.2
   * - bad start, field fault, overrun, first subcarrier while taking
     - none: synthesis merged all four into the error event's cone
       (``_44345_``, an AO32, and the OA332 before it)
   * - the error event's data input
     - ``net7385`` (and its complement ``net7384``), the two inverters
       that carry the event from ingest at y = 103 um down to its register
       at (27.9, 30.0) um
   * - first subcarrier, taking, finished
     - ``_03261_``, ``_04942_`` and ``_04943_``, the three registers'
       own outputs, inverted; ``_14106_`` is the first-subcarrier flag true
   * - core reset
     - ``net2857``
   * - read taken and not in reset, address bits, address bits 7:5 not
       zero, bits 7:4 zero
     - ``_15218_``, ``net10189`` to ``net10191``, ``_15219_``, ``_15237_``
   * - read of ``STATUS``, read or write of word 6, write address bits 7:5
       not zero
     - none
   * - next states of read data bits 0, 1, 3, 4 and 9, of SLVERR on the
       read and the write path
     - ``_15254_``, ``_15264_``, ``_15282_``, ``_15288_``, ``_15316_``,
       ``net11843``, ``net11640``, each on its register's data pin only
   * - write taken, write address bits
     - ``_15221_``, ``net10196`` to ``net10201``

The four classifications are no nets, but the change does not need them.
Under the event, a first subcarrier is a bad start (cause 1) unless a symbol
was being taken (cause 3), and any other flagged transfer is a field fault
(cause 2) unless the symbol had finished (cause 3). The cause is therefore
rebuilt as ``{not first or taking, first or finished}`` from the three
register outputs, which equals the RTL's code wherever the event loads it,
for every register state.

The error event register stands in the southwest corner beside the status
counters that it feeds, 71 um from the rest of ingest, among the register
slave's clusters. Within 25 um of it lie 5 clusters and within 50 um 9
(c00 to c07 and c79). Only c79's two flops are on ``clk_core``; the 16
flops of c00 to c07 are on ``clk_reg``. The ingest half and the slave share
those 9 clusters. The terms report (``build/release_2_3/layout/plan/terms.rst``)
counts the free spares of each kind within reach before any binding:

.. list-table::
   :header-rows: 1

   * - Place
     - Reach
     - Clusters
     - Free spares of each kind
   * - error event register (``u_ingest.ev_ing_error``)
     - 25 um
     - 5
     - AOI22 3, BUF 7, delay 4, flop 7, INV 8, NAND2 8, NOR2 8, OAI22 4,
       XNOR2 3, XOR2 3
   * - error event register
     - 50 um
     - 9
     - AOI22 9, BUF 18, delay 9, flop 18, INV 18, NAND2 18, NOR2 18, OAI22 9,
       XNOR2 9, XOR2 9
   * - ``STATUS`` read data (``u_regs.axil_rdata[3]``) and write response
       (``u_regs.axil_bresp[1]``)
     - 25 um and 50 um
     - 9
     - as the error event register at 50 um

Patch and binding
-----------------

The patch netlist ``metal/patch_2_3.txt`` has 38 gates and 2 scan flops:
11 gates and the 2 flops for the cause, 10 gates for the read of word 6, 8
for the read of ``STATUS`` and 9 for the write of word 6. Each register
that changes loads 0, or SLVERR, at the address that changes it in release
2.2, so an XOR or XNOR of its release 2.2 data input with the new term
gives its release 2.3 next state. ``scripts/metal_bind.py`` binds the
ingest half within 50 um of the error event register and starts from every
cluster whose two flops are free on an ungated ``clk_core`` leaf of
registers; c79 is the only one. The two cause flops took
``spare_c79_dff0`` and ``spare_c79_dff1`` on
``clknet_leaf_19_clock_tap_0_out``.

First binding
~~~~~~~~~~~~~

The first layout took the event's complement from ``net7384`` and the
first-subcarrier flag from ``_14106_``. Its finishing stage read setup
-27.3 ps at ``spare_c79_dff0/D``, and the error event register's own
setup fell from +177.0 ps to +26.4 ps:

.. code-block:: text

     3   12.53  196.54   88.14  906.59 ^ rebuffer7384/Y (INVx1_ASAP7_75t_R)
     3   10.66  159.89  135.83 1042.42 v rebuffer7385/Y (INVx1_ASAP7_75t_R)
     1    1.37   66.60   63.34 1105.75 ^ spare_c79_aoi22/Y (AOI22x1_ASAP7_75t_R)

The two inverters that carry the event had gained a 46 um branch and four
pins, and ``_14106_``, an INVx1 inside the event's cone, a 90 um branch.
The second binding takes the event once, through a spare BUFx4
(``spare_c79_buf0``) beside its register, makes its complement there with
a spare inverter, and takes the first-subcarrier flag from the register's
own output ``_03261_`` with a spare inverter. The event's nets then carry
one pin more. On the sign-off's parasitics (run ``metal_layout2``):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup at SS
     - Hold at FF
   * - ``spare_c79_dff0/D``, ``spare_c79_dff1/D`` (cause)
     - +60.5 ps, +59.9 ps
     - +61.0 ps, +75.7 ps
   * - ``u_ingest.ev_ing_error/D`` (release 2.2: +177.0 ps)
     - +180.9 ps
     - +115.2 ps
   * - ``axil_rdata`` bits 0, 1, 3, 4, 9
     - +286.8 to +331.3 ps
     - +30.1 to +34.9 ps
   * - ``axil_rresp[1]``, ``axil_bresp[1]``
     - +361.2 ps, +363.7 ps
     - +33.5 ps, +20.1 ps
   * - scan inputs of the two used flops and of the flops after them
     - +571.5 to +678.3 ps
     - +25.8 to +60.1 ps

Routing
~~~~~~~

Incremental global and detailed routing of the 85 nets that gained or lost
a pin ended with no violation, but the router had cleared its first 23
violations by moving two other nets, ``_24848_`` and ``net4740``, beside
the far taps at (5.6, 103) and (32.4, 101) um. Marking every other net
dont_touch did not stop it. The stage now writes the edited layout,
``scripts/def_wires.py`` marks the wires of every net that kept its pins
FIXED, the router routes the 85 nets around them (17 violations at first,
none after the fourth pass), and the script releases them and checks that
every cell and every other net is as in release 2.2. The sign-off counts
85 nets rerouted.

Early sign-off
~~~~~~~~~~~~~~

``signoff run signoff/pembina_csb_1200mhz_metal.toml --only
frozen,equiv,rtl,structure,constrained --out build/signoff/metal_early1``
on the first binding passed every check: ``frozen`` found 0 changes of the
base layers, ports, pins, pin order, outline and clock tree (0 cells added,
removed, resized or moved, 87 nets rerouted), and ``equiv`` and ``rtl``
proved the routed netlist against the synthesized 2.3 RTL and the 2.3 RTL,
the spare flops ``spare_c79_dff0`` and ``spare_c79_dff1`` in the place of
``u_ingest.ing_cause[1]`` and ``[0]``. On the second binding the run
``metal_layout2`` (every check but the function ones) passed 22 checks;
``goals`` failed only for want of the bench's figures, which that run did
not measure. It read 82.78 mW, setup +16.1 ps and hold +8.35 ps, as release
2.2.

Binding table
-------------

``scripts/metal_bind.py`` wrote this binding (``binding.tsv``, 40 cells,
586.4 um from the pins to their nets). Each length is the spare's distance
to the nets that its pins join, as the binding measured it before routing.

.. list-table::
   :header-rows: 1

   * - Patch cell
     - Kind
     - Spare
     - Cluster
     - Wire to its nets (um)
   * - ``event_buf``
     - BUF
     - ``spare_c79_buf0``
     - c79
     - 15.6
   * - ``event_inv``
     - INV
     - ``spare_c07_inv1``
     - c07
     - 11.7
   * - ``first_inv``
     - INV
     - ``spare_c05_inv1``
     - c05
     - 14.1
   * - ``cause1_code``
     - NAND2
     - ``spare_c79_nand0``
     - c79
     - 98.4
   * - ``cause0_code``
     - NAND2
     - ``spare_c79_nand1``
     - c79
     - 99.7
   * - ``cause1_hold``
     - NOR2
     - ``spare_c79_nor0``
     - c79
     - 3.2
   * - ``cause0_hold``
     - NOR2
     - ``spare_c79_nor1``
     - c79
     - 3.4
   * - ``cause1_mux``
     - AOI22
     - ``spare_c79_aoi22``
     - c79
     - 6.7
   * - ``cause1_inv``
     - INV
     - ``spare_c79_inv0``
     - c79
     - 4.1
   * - ``cause0_mux``
     - OAI22
     - ``spare_c79_oai22``
     - c79
     - 7.1
   * - ``cause0_inv``
     - INV
     - ``spare_c79_inv1``
     - c79
     - 3.6
   * - ``cause1_reg``
     - SDFH
     - ``spare_c79_dff0``
     - c79
     - 3.3
   * - ``cause0_reg``
     - SDFH
     - ``spare_c79_dff1``
     - c79
     - 3.0
   * - ``rev_p``
     - NAND2
     - ``spare_c00_nand1``
     - c00
     - 11.1
   * - ``rev_q``
     - NAND2
     - ``spare_c02_nand0``
     - c02
     - 5.8
   * - ``rev_s``
     - NOR2
     - ``spare_c02_nor1``
     - c02
     - 4.3
   * - ``rev_sn``
     - INV
     - ``spare_c00_inv0``
     - c00
     - 2.7
   * - ``rev_read``
     - NOR2
     - ``spare_c00_nor1``
     - c00
     - 13.3
   * - ``rev_read_n``
     - INV
     - ``spare_c05_inv0``
     - c05
     - 0.9
   * - ``rdata0``
     - XOR2
     - ``spare_c00_xor``
     - c00
     - 16.5
   * - ``rdata1``
     - XOR2
     - ``spare_c05_xor``
     - c05
     - 18.8
   * - ``rdata9``
     - XNOR2
     - ``spare_c05_xnor``
     - c05
     - 5.2
   * - ``rresp``
     - XNOR2
     - ``spare_c02_xnor``
     - c02
     - 15.3
   * - ``status_m``
     - NAND2
     - ``spare_c02_nand1``
     - c02
     - 3.8
   * - ``status_n``
     - NAND2
     - ``spare_c00_nand0``
     - c00
     - 5.4
   * - ``status_read``
     - NOR2
     - ``spare_c02_nor0``
     - c02
     - 7.2
   * - ``status_read_n``
     - INV
     - ``spare_c01_inv1``
     - c01
     - 4.7
   * - ``status3``
     - NOR2
     - ``spare_c05_nor0``
     - c05
     - 11.0
   * - ``status4``
     - NOR2
     - ``spare_c01_nor1``
     - c01
     - 14.7
   * - ``rdata3``
     - XOR2
     - ``spare_c02_xor``
     - c02
     - 6.6
   * - ``rdata4``
     - XOR2
     - ``spare_c04_xor``
     - c04
     - 10.4
   * - ``wrev_p``
     - NAND2
     - ``spare_c03_nand0``
     - c03
     - 29.4
   * - ``wrev_q``
     - NAND2
     - ``spare_c04_nand0``
     - c04
     - 18.8
   * - ``wrev_s``
     - NOR2
     - ``spare_c03_nor0``
     - c03
     - 6.9
   * - ``wrev_sn``
     - INV
     - ``spare_c00_inv1``
     - c00
     - 3.0
   * - ``wrev_u``
     - NOR2
     - ``spare_c04_nor1``
     - c04
     - 25.6
   * - ``wrev_v``
     - NOR2
     - ``spare_c00_nor0``
     - c00
     - 28.4
   * - ``wrev_t``
     - NAND2
     - ``spare_c04_nand1``
     - c04
     - 4.8
   * - ``rev_write``
     - NOR2
     - ``spare_c04_nor0``
     - c04
     - 5.5
   * - ``bresp``
     - XOR2
     - ``spare_c03_xor``
     - c03
     - 32.3

The two cause flops went into chain 0 between ``u_status.desc_errors[1]``
and ``u_status.ing_symbols[13]`` (no more wire) with scan enable from
``net6475``, and into chain 1 between ``u_align.odd_word[41]`` and
``u_write_stage.entry_data[3][156]`` (5.5 um more) with scan enable from
``net6469``.

Release 2.3 beside release 2.2
------------------------------

Release 2.3's figures come from its sign-off in the release run of release
2.3 (*Release run of release 2.3*) and from ``make metal-checks`` on the same
layout. Release 2.2's come from the release run of release 2.2, and its
clock figures with the spare flops from ``make spare-checks`` of the
release run of release 2.3.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2
     - Release 2.3
   * - Setup at SS, ``func`` (``shift``)
     - +16.2 ps (+5,473.1 ps)
     - +16.1 ps (+5,452.5 ps, ``axil_araddr[4]`` to ``axil_rdata[0]``)
   * - Hold at SS and FF
     - +29.2 ps and +8.3 ps
     - +29.2 ps and +8.3 ps
   * - Latest ``clk_core`` sink at SS, spare flops included
     - 345.3 ps
     - 345.3 ps
   * - Latest ``clk_reg`` sink at SS, spare flops included
     - 318.0 ps
     - 318.0 ps
   * - Skew of every ``clk_core`` sink at SS (FF)
     - 70.6 ps (52.4 ps)
     - 70.6 ps (52.4 ps)
   * - Power, ``workload`` run at 833 ps, TT
     - 82.78 mW
     - 82.78 mW
   * - Static IR drop, VDD and VSS
     - 0.71% and 0.64%
     - 0.71% and 0.64%
   * - Wire length
     - 842,082 um
     - 843,009 um
   * - Cells added, removed, moved, resized
     - 
     - 0, 0, 0, 0; 85 nets rerouted

The sign-off's ``[frozen]`` table found 0 changes of the base layers,
ports, pins, pin order, outline and clock tree against release 2.2's final
DEF. The layer comparison of the two GDS files (``make metal-gds-xor``)
found every layer below M1 equal and these 10 masks of the change:

.. code-block:: text

   differs: 20/0 M2 drawing (metal): XOR 3.0849 um2 in 398 polygons
   differs: 21/0 V1 drawing (metal): XOR 0.0823 um2 in 254 polygons
   differs: 25/0 V2 drawing (metal): XOR 0.1918 um2 in 592 polygons
   differs: 30/0 M3 drawing (metal): XOR 10.1315 um2 in 351 polygons
   differs: 35/0 V3 drawing (metal): XOR 0.0937 um2 in 217 polygons
   differs: 40/0 M4 drawing (metal): XOR 8.2578 um2 in 158 polygons
   differs: 45/0 V4 drawing (metal): XOR 0.0518 um2 in 90 polygons
   differs: 50/0 M5 drawing (metal): XOR 10.9693 um2 in 66 polygons
   differs: 55/0 V5 drawing (metal): XOR 0.0184 um2 in 24 polygons
   differs: 60/0 M6 drawing (metal): XOR 5.5443 um2 in 13 polygons
   PASS: only metal layers differ, 10 of them

M1 and M7 to M9 are equal. The copy with ``u_align.u_aligned_gate.u_icg``
shifted by 54 nm fails on 15 base layers, as it must.

Spares left
-----------

The spare report on the 2.3 layout checks each of the 40 used spares
against its binding and the 1,354 unused ones as in release 2.2, and gives
these figures for the next change. They are not held to release 2.2's
minimums.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.3
     - Release 2.2 rule
   * - Registers within 25 um of a whole unused cluster
     - 8,853 of 8,856 (not reached: ``u_align.odd_word[56]`` at 34.94 um,
       ``u_ingest.ev_ing_error`` at 30.16 um, ``u_align.odd_word[53]`` at
       26.84 um)
     - every register
   * - Register slave, fewest gates and ``clk_reg`` flops within 25 um
     - 75 gates (``u_regs.axil_rdata[18]``), 16 flops
     - 96 and 16
   * - Gather sequencer and write stage, fewest gates and flops
     - 52 and 8, 52 and 8
     - 48 and 8
   * - Fewest gates within 25 um of any register
     - 4 (``u_align.odd_word[56]``), median 30
     - 

Function
--------

The bench of the patched sources keeps the twelve runs of release 2.1's,
and the sign-off's ``bench`` passed all twelve with 100% of 690 lines and
289 branches covered. ``make metal-bench-bad`` runs it on three bad copies
of the RTL, and each fails in the run that should catch it:

.. code-block:: text

   bench-bad:   BENCH FAIL edge 39326 (32797567): register 0x38 reads 0x00000203, expected 0x00000000 under mask 0xffffffff
   bench-bad: run test=config fails with revision_decode.patch, as it must
   bench-bad:   BENCH FAIL edge 89904 (74979619): register 0x08 reads 0x00000009, expected 0x00000019 under mask 0xffffffff
   bench-bad: run test=errors fails with cause_priority.patch, as it must
   bench-bad:   BENCH FAIL edge 22688 (18921575): ING_SYMBOLS reads 1, expected 0 to 0
   bench-bad: run test=core_reset fails with coarse_valid_reset.patch, as it must

The own mutant draw on the patched sources caught 28 of 30 and 18 of 20,
with the four survivors of every earlier release. The draws of seeds 2 and
3 were first run by hand on the bench of commit fe23446 and gave 30 of 30
and 19 of 20 (survivor 105, as on the release 2.0 sources) and 27 of 30 and
19 of 20. Two of the seed 3 survivors had not been seen before, since the
earlier seed draws ran on the release 2.0 sources:

* 94 (control), the packer's record valid loading 1 in a core reset, so
  the first edge after a core reset replays the last record. A whole
  symbol then counts in ``ING_SYMBOLS``, and a gather of a symbol not taken
  since the reset returns old data. The run ``core_reset`` gained
  ``core_reset_after_record``, which fails on it with ``ING_SYMBOLS reads
  1, expected 0 to 0``. The release run's draw of seed 3 then caught 27 of
  30 and 20 of 20, and its draw of seed 2 30 of 30 and 19 of 20.
* 15, the read clock gate of index macro 0 held open. No port sees it, and
  the edge count does: ``make metal-edges-mutant`` finds 56,571 pin edges
  without an access at that macro's read clock in the ``workload`` run
  (*Pembina-CSB design specification*, section "Mutants that no test can
  catch").

The sign-off's ``equiv`` and ``rtl`` proved the routed netlist against the
synthesized 2.3 RTL and the 2.3 RTL, and ``gatesim`` passed all twelve runs
on both netlists from four starts. The own proof of the 2.3 RTL against
release 2.1's is recorded in ``runs/metal_equivalence.rst``.

Weaknesses
----------

* The cause's two codes take the three ingest registers' outputs 90 um
  away, since no spare lies within 50 um of the error event register on
  the way to them. Each of those nets now carries a 90 um branch, which
  slows the registers' other paths: the worst from
  ``u_ingest.beat_user[15]`` (to ``u_ingest.sc_fault[7]``) falls from
  +248.9 ps to +138.0 ps of setup, the worst from ``u_ingest.taking`` from
  +342.1 ps to +255.2 ps, and the worst from the core reset register from
  +188.2 ps to +169.3 ps (run ``metal_layout2`` against release 2.2's
  timing on the parasitics of its finishing stage).
* c79 held the only two ``clk_core`` flops in reach of the error event
  register, so a later change there has none left within 50 um.
* The error event register itself is no longer within 25 um of a whole
  unused cluster (30.16 um from c06), and the register slave keeps 75
  gates where release 2.2's rule asked for 96. A change of the same size
  in the slave still fits; a second change of the cause does not without
  far wires.
* The new read path of ``STATUS`` and word 6 sets the worst setup of the
  ``shift`` mode at SS (+5,452.5 ps from ``axil_araddr[4]``), which has
  far more margin than it needs; in ``func`` the read data bits keep
  +286.8 ps or more.
* The term search finds nets by their values on random patterns, and only
  the proof decides. Four terms of the plan (bad start, field fault,
  overrun, first subcarrier while taking) are no nets of release 2.2, and
  the change does without them, so a later change that needs them must
  rebuild them too.
