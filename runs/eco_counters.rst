Counter ECO on the routed layout of release 1.0
===============================================

Release 1.1 makes the three event counters write-to-subtract. The RTL change
is ``eco/release_1_1.patch``, and the layout change is the scripted stage
``flow/eco_counters.tcl``, which ``make eco-final`` runs on
``build/layout/7_eco.odb``, the routed and filled database of release 1.0.
The stage's output is finished by the same fill and view stage as release
1.0 (``flow/finish.tcl``) into ``build/eco/layout``.

What the stage does
-------------------

The stage finds every object that it joins by query: the 48 counter
registers and the three event registers by their RTL names, the write
readys and the clock and reset registers of the slave and the divider, the
leaf nets of ``clk_reg`` that clock the register file, the input buffers of
the ports that it reads, and the nearest scan enable net. It stops if a
counter sits behind a clock gate, since that gate's enable would then have
to take the write. None does (``eco: none of the 48 counter registers is
behind a clock gate``).

It then adds 387 cells and the 19 registers:

* the decode of a taken write to 0x0C, 0x10 or 0x14, and an AND gate that
  holds both write readys low at an edge that samples ``rst_core_n`` low
* the 16 value registers and 3 request registers, which take the three
  leaves of the register file's clock in turn, so no clock cell is added
  or moved
* nine input buffers for ``axil_wdata[15:8]`` and ``axil_wstrb[1]``, which
  release 1.0 left unread
* the select of the named counter, one 16-bit subtractor with a Sklansky
  borrow tree, the floor at zero, the all-ones tree of the remainder, and
  for each counter the count of an event of the same edge and an AO22 in
  front of each of its 48 registers

The new registers go into the chains after the nearest register of each
chain that is short of 1,107. Fill is taken out while the new cells are
placed, with every release 1.0 cell held (FIRM), and put back wherever no
new cell covers it. Repair may size and buffer only new cells and the nets
that the change reaches (543 of 39,270). Only those nets are rerouted.

Runs
----

The first run of the stage, on commit a5e5b89, placed and routed cleanly in
under two minutes. Its sign-off (timing, layout and frozen checks only)
passed every timing item, with setup +38.2 ps at SS on a new path and hold
+8.1 ps at FF in ``shift`` mode, from ``axil_wdata[12]`` to the new value
register. Hold repair had run with the flow's 5 ps margin in ``func``
only, where that path is not the worst. The stage now repairs hold with
15 ps of margin, and starts the select, apply and carry gates that drive
all 16 bits at a stronger size.

The frozen check of that run failed on its own exception: the placement
comparison leaves filler and decap cells out, so the listed fill matched
no change. The exception was dropped, and ``cells_moved`` and
``cells_removed`` got goals of 0.

The whole sign-off run ``eco_full1`` judged the present stage (commit
3303200) with the RTL of the committed patch and the release 1.0 bench:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 376 s
   PASS  equiv        6 of 6 items passed, 331 s
   PASS  rtl          6 of 6 items passed, 561 s
   PASS  slack        36 of 36 items passed, 340 s
   PASS  drc          ran 258 rules
   PASS  lvs          7 of 7 items passed, 632 s
   figures: ... setup_slack_ns=0.03644 hold_slack_ns=0.011949 ...
   SIGNOFF FAIL pembina_csb_eco (not signed off): 29 passed; failed: record

``record`` failed only because ``runs/signoff.csv`` held no row of the new
configuration yet.

The bench then found a fault in the first 1.1 RTL: a write taken at the
``clk_reg`` edge that first samples ``rst_core_n`` low was never applied
(``runs/eco_bench.rst``). The mended RTL (commit 57b29be) lets
``core_reset_early`` admit that one apply, and the stage builds the same
gate, a NAND2 in place of an inverter. The whole run ``eco_full2`` on that
commit, with the bench of release 1.1, recorded the configuration's figures
in ``runs/signoff.csv``:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 327 s
   PASS  goals        6 of 6 items passed, 0 s
           note: cells_added = 499, with no bound
           note: cells_resized = 0, with no bound
           note: nets_rerouted = 692, with no bound
   figures: ... setup_slack_ns=0.049376 hold_slack_ns=0.011047 ...
   SIGNOFF PASS pembina_csb_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its worst setup path is release 1.0's, ``desc_valid`` to the sequencer
queue, at +49.4 ps. The worst hold is +11.0 ps at FF in ``shift``, from
``rst_reg_n`` to ``reg_reset_early``, also a release 1.0 path.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - ECO layout, ``eco_full1``
   * - Setup, ``func`` SS
     - +50.1 ps
     - +36.4 ps, ``counter_write_request[0]`` to ``ing_errors[14]``
   * - Hold, FF
     - +12.4 ps
     - +11.9 ps, ``rst_reg_n`` to ``reg_reset_early`` (``shift``)
   * - Cells added, removed, moved, resized
     - none
     - 500, 0, 0, 0
   * - Nets rerouted
     - none
     - 696
   * - Fill cells taken out under new cells
     - none
     - 481 of 142,286
   * - Cell area
     - 6,056.1 um2
     - 6,115.4 um2
   * - ``clk_reg`` sinks, port skew at SS
     - 53
     - 72, 0.6 ps
   * - Static IR drop, VDD
     - 2.27%
     - 2.27%
   * - Power, ``workload``
     - 168.6 mW
     - 168.6 mW

Weaknesses
----------

* The 19 registers sit in the register file's corner, while six of the
  eight chains run far from it. Their scan links are 100 to 367 um long
  (Manhattan) in chains 2 to 7. They carry only shift data at 10 ns, and
  shift hold is positive, but they add about 8 mm of wire.
* Repair works on placement estimates for the new nets. It took the
  stronger select, apply and carry gates back to x1, because those
  estimates showed slack. In ``eco_full1`` the new path was the layout's
  worst setup path, at +36.4 ps; in ``eco_full2`` it was not.
* The project's own equivalence job of the final netlist with the 1.1 RTL
  (``make eco-equiv-final``) ended undecided (exit 2). It finds no relation
  between the registers of the repaired netlist. The sign-off's ``equiv``
  and ``rtl`` checks proved the same netlist.
