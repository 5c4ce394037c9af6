Pembina-CSB hand-off views
==========================

Pembina-CSB is handed to chip integration as a flat hard block in ASAP7. Every
view is made from the routed layout of the block (``build/layout/final.odb``
and the DEF, netlist and GDS written with it), so the views always describe
one and the same layout. The ports and their timing budgets are specified in
*Pembina-CSB interface* and *Pembina-CSB integration notes*.

Building the views
------------------

Route the block first with ``make final``, then run::

   make handoff

The target writes every view to ``build/handoff/``. It reads the layout in
``build/layout/`` unless you name another folder with ``HANDOFF_FROM=DIR``.
The views follow a checksum of the layout's database, DEF and GDS, so any new
layout remakes all of them. Do not start ``make final`` while ``make handoff``
runs, because the two would then read different layouts. The target ends by
writing ``build/handoff/manifest.sha256``, which holds the checksums of the
layout that was read and of every view.

.. list-table::
   :header-rows: 1

   * - File in ``build/handoff/``
     - View
     - Contents
   * - ``pembina_csb.gds``
     - layout
     - the routed block with the standard cells merged in. The two memory
       macros have no layout in the PDK and stand as empty cells, to be
       replaced by the memory views of the foundry kit.
   * - ``pembina_csb.lef``
     - abstract
     - the block's outline, its 603 signal pins and the ``VDD`` and ``VSS``
       pins on M9, with every layer in use blocked over the whole die
   * - ``pembina_csb_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing
     - one Liberty cell ``pembina_csb`` a corner, in libraries
       ``pembina_csb_ss``, ``_tt`` and ``_ff``, in ps and fF
   * - ``pembina_csb.v``
     - netlist
     - the routed netlist without fill, decap and tap cells, for simulation
       and for timing with the SPEF
   * - ``pembina_csb_physical.v``
     - netlist
     - every placed cell, fill, decap and tap cells included, with the
       supply connections and ``VDD`` and ``VSS`` as ports, for LVS and power
   * - ``pembina_csb.spef``
     - parasitics
     - the extracted wires of the routed block
   * - ``pembina_csb_func.sdc``, ``_shift.sdc``
     - constraints
     - the block's constraints of modes ``func`` and ``shift``, as committed
   * - ``pembina_csb_pins.csv``
     - pin order
     - every pin with its edge, layer, centre and size
   * - ``pembina_csb_clock.rst``
     - clock report
     - insertion delay and skew per sink class (registers on ``clk_core``,
       data banks, index macros, registers on ``clk_reg``) at SS and FF
   * - ``pembina_csb_figures.txt``
     - figures
     - clock-to-output, setup and hold of a few ports at each corner, timed
       on the three Liberty views

Timing views
------------

Each view is the functional mode at one corner: SS (0.63 V, 100 C), TT
(0.70 V, 25 C) and FF (0.77 V, 0 C), with the cells of that corner and the extracted wires
of the layout. Each is written in a session of its own, in which no other
corner is loaded, so that no view takes another corner's delays. The
constraints are a run-time copy of ``constraints/pembina_csb_func.sdc``
without its ``set_driving_cell`` line, because the driving cell would
otherwise be counted into every arc of the view.

Every arc counts from the ``clk_core`` pin and includes the block's own
clock tree. Time the block with propagated clocks. With an ideal clock, a
timer takes the block's tree out of each arc by the view's clock tree path
groups. Each arc is given twice, the early values in the group that carries
an ``sdf_cond`` and the late values in the other one, and a timer takes the
smaller for hold and the larger for setup.

The arcs carry the block's own derates: 5% on cells and wires, and 10% on
the memory macros. Do not give the block's instance a cell derate at the
modem level, because it would then be counted twice.

The memories have a typical timing view only, and it is used at every
corner. Every figure of the timing views therefore is an estimate, at SS and
FF as much as at TT.

Only the functional mode has a timing view. Scan shift runs at 10 ns with
4.0 ns port budgets. If you need it at the modem level, time it flat with the
netlist, the SPEF and ``pembina_csb_shift.sdc``.

Parasitics
----------

The platform has one set of extraction rules, so one SPEF serves every
corner. The SPEF annotates every net of ``pembina_csb.v`` that has a load.
When the SPEF of the run below was read in the timer with that netlist, 109
drivers were left without parasitics. Each of them drives no load: 100 are the
unused read data bits 54 to 63 of the ten index macros, and 9 are unused
outputs of standard cells.

Abstract and pins
-----------------

The abstract has the die's size and every pin at its place in the layout.
The signal pins are on M4 to M7 at the die's edge. ``VDD`` and ``VSS`` each
have 15 straps of 1.6 um on M9 across the full height of the core. Every
layer that carries wiring inside the block, M1 to M9, is blocked over the
whole die, and the pins lie inside that blockage. You therefore route no
wire over the block. You join the supply on M9 at the pins.

The pin order lists the signal pins counterclockwise from the southwest
corner: the south edge from west to east, the east edge from south to north,
the north edge from east to west and the west edge from north to south. The
supply straps follow. Positions are the centres of the pin shapes in um from
the die's lower left corner.

Constraints
-----------

Both SDC files refer the port delays to the mean clock arrival at the
block's registers through the procedure ``at_mean_arrival``, which they take
from the sign-off command's helper file ``/opt/signoff/sdc.tcl``. Where that
file is not installed, replace each ``{*}$core`` and ``{*}$reg`` by
``-clock clk_core`` and ``-clock clk_reg``, and give the block's clock
latency from the clock report instead.

Figures
-------

These figures come from ``make handoff`` on the routed layout of the working
tree on top of commit 59bb9bd (``final.odb`` with SHA-256 ``369ca4cb``). Port
figures are timed on the three views under a wrapper, with the clock
propagated, zero input transition and the block's own loads (4 fF, and
10 fF on ``gth_*``). Clock-to-output is the late arrival. Setup and hold are
the view's own checks at the ``clk_core`` pin, and a negative setup means
the data may arrive after the edge at that pin.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die and abstract size
     - 316.008 x 252.720 um
   * - Signal pins (south, east, north, west)
     - 603 (120, 405, 28, 50)
   * - Supply pins
     - ``VDD``, ``VSS`` on M9

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - SS
     - TT
     - FF
   * - Minimum period of the view
     - 851.3
     - 684.0
     - 596.0
   * - ``ing_tready`` clock to output
     - 519.8
     - 397.9
     - 332.1
   * - ``desc_ready`` clock to output
     - 595.0
     - 436.9
     - 349.1
   * - ``gth_tdata[0]`` clock to output
     - 525.2
     - 387.7
     - 313.8
   * - ``axil_rdata[0]`` clock to output
     - 450.6
     - 340.6
     - 281.9
   * - ``ing_tvalid`` setup / hold
     - -57.6 / 156.2
     - -74.8 / 151.3
     - -85.4 / 147.4
   * - ``desc_valid`` setup / hold
     - 55.3 / 196.9
     - 13.8 / 163.1
     - -7.0 / 149.4
   * - ``gth_tready`` setup / hold
     - 24.0 / 180.1
     - -9.1 / 161.4
     - -28.2 / 153.9
   * - ``axil_wdata[0]`` setup / hold
     - -93.1 / 210.6
     - -104.5 / 188.7
     - -111.0 / 177.2

The hold figures are large because each arc includes the block's clock tree
(a mean register arrival of 174.4 ps at SS in the clock report of the same
run). A modem tree that is balanced to that latency, as the integration notes
ask, absorbs it.

What is checked
---------------

``make handoff`` reads the views back against the routed layout and fails
on any difference:

* the abstract is read in OpenROAD, and its pins must match the ports of the
  layout's DEF in name and direction, its size must equal the die, and
  ``VDD`` and ``VSS`` must lie on M9 only,
* each Liberty view is read in OpenROAD, must hold exactly one cell named
  ``pembina_csb``, and its pins must match the DEF's signal ports in name
  and direction,
* the port declarations of ``pembina_csb.v`` must match the DEF's signal
  ports,
* the pin order must place every signal pin on an edge of the die,
* the three views must load as corners in OpenSTA under a wrapper and give a
  path to every port of the figures.

``make handoff-bad-input`` runs the same check on a copy of the abstract with
the ``gth_tvalid`` pin taken out, and passes only when the check fails.

The GDS is not read back by the target. The SPEF was read with the netlist
once, for the run above, and not by the target. Whether a router at the
modem level can reach the pins through the abstract's full-layer blockage
has not been tried. The timing views have not been compared with flat timing
of the block's netlist and SPEF.
