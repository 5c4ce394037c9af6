Pembina-CSB integration notes
=============================

Pembina-CSB is a flat hard block in ASAP7 that buffers one slot of
compressed samples for one receive antenna. The modem places four
instances, one per antenna. Each instance takes subcarriers from the shared
FFT on its west edge, descriptors from the equalizer side on its north edge,
returns RBs to the equalizer on its east edge and is configured over
AXI4-Lite on its south edge. The ports and registers are specified in
*Pembina-CSB interface*, and the design behind them in *Pembina-CSB design
specification*.

Placement and clock entry
-------------------------

You place each instance with its southwest corner beside the modem's clock
root. ``clk_core``, ``rst_core_n`` and ``rst_reg_n`` have their pins within
10 um of that corner, and the block's own tree starts at the ``clk_core``
pin. Drive ``clk_core`` from the root with no further branching, because
the block's skew budget assumes one entry point.

The block generates ``clk_reg`` (562.5 MHz) inside, from ``clk_core``
through a clock gate. You do not supply it and you must not build a second
divided clock for the register master. The master runs on ``clk_core`` and
uses ``axil_phase`` as described below.

The insertion delay of the block's tree is given in the clock report of the
hand-off. Use the mean register arrival from that report as the block's
clock latency when you balance the modem's tree against it.

Resets and power-up
-------------------

Both resets are active low and synchronous. ``rst_core_n`` is timed on
``clk_core``, and ``rst_reg_n`` on ``clk_reg``. Bring the block up in this
order:

#. Start ``clk_core`` and hold both resets low together for at least 4
   ``clk_core`` edges.
#. Release ``rst_core_n``. ``clk_reg`` starts, and ``axil_phase`` begins to
   pulse every second cycle.
#. Keep ``rst_reg_n`` low until at least 4 ``axil_phase`` pulses have been
   seen after that release.
#. Release ``rst_reg_n`` at a ``clk_core`` edge that ends a cycle with
   ``axil_phase`` high, which is a ``clk_reg`` edge.

``ing_tready`` and ``desc_ready`` stay low until the register reset has been
released, so the FFT and the descriptor source can start as soon as they
like. Note that ``rst_reg_n`` is sampled by ``clk_reg`` only, and
``clk_reg`` stops during a core reset. If you release ``rst_reg_n`` before
``rst_core_n``, the register reset may never be seen, and the width table
and enables then keep their power-up values.

A core reset alone and a register reset alone are both allowed at any time
after power-up. What each clears, and what the ports do meanwhile, is given
in *Pembina-CSB interface*, section "Clocks and resets". After a core reset
in mid-symbol, ingest waits for the next first-subcarrier marker, so the FFT
does not need to be reset with the block.

Register access
---------------

The register slave runs on ``clk_reg``, and ``axil_phase`` is high in
every ``clk_core`` cycle that ends with a ``clk_reg`` edge. Clock the
AXI4-Lite master with ``clk_core`` and use ``axil_phase`` as its clock
enable on every cycle, not only to find the phase once. The master then
samples the slave's outputs and changes its own outputs only at edges that
end a cycle with ``axil_phase`` high, which are the only edges at which a
transfer can occur.

During a core reset ``axil_phase`` stays low, so a master that follows the
enable neither completes nor loses a transfer. It resumes at the first
``axil_phase`` pulse after the reset.

At the modem level, the paths between the master and the block span two
``clk_core`` cycles. You can time them against ``clk_reg`` as the block does,
with the budgets below. If you time them as two-cycle paths of
``clk_core`` instead, that multicycle path needs its own proof or testbench
assertion that the master's outputs change only after an ``axil_phase``
edge.

Port budgets
------------

Every input is driven by ``BUFx4_ASAP7_75t_R`` in the block's constraints,
and every output drives 4 fF, or 10 fF on ``gth_*``, whose receiver is
across the modem. Delays count from the mean clock arrival at the block's
registers, and the minimum input and output delay is 0 everywhere. Every
clock has 27 ps of setup and 8 ps of hold uncertainty. The last column is
the time left inside the block for setup.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Clock
     - Input delay
     - Output delay
     - Inside the block
   * - West, central band
     - ``ing_*``
     - ``clk_core``
     - 400 ps
     - 400 ps
     - 462 ps
   * - North, above the sequencer's channel
     - ``desc_*``
     - ``clk_core``
     - 445 ps
     - 445 ps
     - 417 ps
   * - East, central band
     - ``gth_*``
     - ``clk_core``
     - 480 ps
     - 480 ps
     - 382 ps
   * - South, west end
     - ``axil_*`` other than ``axil_phase``
     - ``clk_reg``
     - 889 ps
     - 889 ps
     - 862 ps
   * - South, west end
     - ``axil_phase``
     - ``clk_core``
     - 
     - 444.5 ps
     - 417.5 ps
   * - South, west end
     - ``scan_*`` in mode ``func``
     - ``clk_core``
     - 445 ps
     - 445 ps
     - 417 ps
   * - Southwest corner
     - ``rst_core_n``
     - ``clk_core``
     - 444.5 ps
     - 
     - 417.5 ps
   * - Southwest corner
     - ``rst_reg_n``
     - ``clk_reg``
     - 889 ps
     - 
     - 862 ps
   * - Every edge
     - every port in mode ``shift``
     - ``clk_core`` at 10 ns
     - 4.0 ns
     - 4.0 ns
     - 5.973 ns

Your side of each port has the input or output delay of its row, measured
from the same mean arrival. The port registers' spread around that mean is
at most 15 ps, and the clock report gives the measured figure.

Scan
----

The block has 8 scan chains, stitched in layout. In mode ``shift`` hold
``scan_en`` and ``scan_mode`` high and run ``clk_core`` at 10 ns (100 MHz).
``scan_en`` opens every clock gate inside, and ``scan_mode`` keeps the
memories from being accessed or written. In mode ``func`` tie both low. The
chain order is in the hand-off netlist.

Power
-----

The supply pins are on M9, on an M8 and M9 mesh, and M8 and M9 carry no
signals. Static IR drop inside the block is kept within 3% of each rail,
measured from the block's M9 pins with 4 mW for each data bank and 1 mW for
each index macro. The drop of the modem's grid up to those pins adds to it,
so the modem-level budget must leave room for the block's share.

Hand-off views
--------------

``make handoff`` builds every view from the routed database of the block
into ``build/handoff/``. *Pembina-CSB hand-off views* describes each file
and how it is checked.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the routed block with the standard cells merged in. The SRAM macros
       have abstract views only in the PDK, so they appear as cell
       references without layout.
   * - LEF
     - the block's abstract, with its pins at the edges given above, supply
       pins on M9 and obstructions over the whole die on every layer in use
   * - Liberty
     - timing views of the block at SS, TT and FF, one session each
   * - Netlist
     - the routed Verilog netlist with scan stitched and the clock tree
       inserted
   * - SPEF
     - parasitics of the routed block at each extraction corner, for flat
       timing of the modem with the block's netlist
   * - SDC
     - the block's constraints in modes ``func`` and ``shift``
   * - Pin order
     - every pin with its edge, layer and position, in order from the
       southwest corner
   * - Clock report
     - insertion delay and skew per sink class (flops, data banks, index
       macros, ``clk_reg`` sinks) at SS and FF

Every timing figure in these views rests on memory models with typical
timing only, so the figures at SS and FF are estimates. The views were
last built from the layout of commit e9a5c1e, the one that passed the
whole sign-off run, and ``make handoff`` read all of them back against the
block's 605 ports and its die.
