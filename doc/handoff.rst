Pembina-CSB hand-off views
==========================

Pembina-CSB is handed to chip integration as a flat hard block in ASAP7. Every
view is made from one routed layout of the block (``final.odb`` and the DEF,
netlist and GDS written with it) and from the sign-off run of that layout,
so the views always describe one and the same layout. Release 1.0 was
handed off with views built in the clone of commit f524bc5 right after its
release run, whose sign-off passed. The views of release 1.1 are built in
the same way from the routed layout of its ECO, and they differ from those
of release 1.0 in the logic behind the register port only. The views of
release 2.0, the 1.2 GHz grade, are built from its own layout and
sign-off run in the same way, and so are those of release 2.1, which gates
the memory clocks of release 2.0 and keeps its ports, and those of release
2.2, which adds spare cells to the layout of release 2.1 and keeps its
ports, and those of release 2.3, which rewires spares of release 2.2 in
its metal layers. The views of releases 2.2 and 2.3 come with a spare map,
and release 2.3's marks the spares that it uses. The ports and their
timing budgets are specified in *Pembina-CSB interface* and *Pembina-CSB
integration notes*.

Building the views
------------------

Build the layouts and sign them off with ``make signoff``, then run::

   make -j3 handoff

The target builds the views of release 2.0 from the grade's layout into
``build/grade_1200mhz/handoff/``. ``RELEASE`` stays 2.0 by default. The
views of releases 2.3, 2.2 and 2.1 and of the 1.125 GHz grade are built
with::

   make -j3 handoff RELEASE=2.3
   make -j3 handoff RELEASE=2.2
   make -j3 handoff RELEASE=2.1
   make -j3 handoff RELEASE=1.1
   make -j3 handoff RELEASE=1.0

The first writes the views of release 2.3 from its own layout in
``build/release_2_3/layout`` to ``build/release_2_3/handoff/``, compares
their abstract with that of release 1.0 (``make metal-abstract``), and adds
the spare map with the binding of release 2.3 (see "Spare map"). The
second writes the views of release 2.2 from its own layout in
``build/release_2_2/layout`` to ``build/release_2_2/handoff/``, compares
their abstract with that of release 1.0 (``make spare-abstract``), and adds
the spare map ``pembina_csb_spares.txt`` (see "Spare map"). The third
writes the views of release 2.1 from its own layout in
``build/release_2_1/layout`` to ``build/release_2_1/handoff/``, and then
compares their abstract with that of release 1.0 (``make lp-abstract``).
Each abstract must be equal to release 1.0's in outline and in every pin.
Release 1.0's abstract is remade first in ``build/handoff`` wherever its
layout has changed, under a lock, so that the hand-offs of several
releases can run side by side. The fourth writes the views of release 1.1
from the ECO's layout to ``build/eco/handoff/`` and compares their abstract
with that of release 1.0 in the same way (``make eco-abstract``). The
fifth writes those of release 1.0 to ``build/handoff/``. Each folder can
also be given on the command line:

.. list-table::
   :header-rows: 1

   * - Variable
     - Release 2.0 (default)
     - Release 2.3
     - Release 2.2
     - Release 2.1
     - Release 1.1
     - Release 1.0
     - Contents
   * - ``HANDOFF_FROM``
     - ``build/grade_1200mhz/layout``
     - ``build/release_2_3/layout``
     - ``build/release_2_2/layout``
     - ``build/release_2_1/layout``
     - ``build/eco/layout``
     - ``build/layout``
     - the routed layout to read
   * - ``HANDOFF_DIR``
     - ``build/grade_1200mhz/handoff``
     - ``build/release_2_3/handoff``
     - ``build/release_2_2/handoff``
     - ``build/release_2_1/handoff``
     - ``build/eco/handoff``
     - ``build/handoff``
     - the views, with the working folders below unless they are moved
   * - ``HANDOFF_SPEF_DIR``
     - ``build/signoff/pembina_csb_1200mhz/parasitics``
     - ``build/signoff/pembina_csb_1200mhz_metal/parasitics``
     - ``build/signoff/pembina_csb_1200mhz_spare/parasitics``
     - ``build/signoff/pembina_csb_1200mhz_lp/parasitics``
     - ``build/signoff/pembina_csb_eco/parasitics``
     - ``build/signoff/pembina_csb/parasitics``
     - the sign-off parasitics of the same layout

The constraints of mode ``func`` start with the period file of the
release's grade, ``constraints/grade_1200mhz.sdc`` for releases 2.0 to
2.3 and ``constraints/grade_1125mhz.sdc`` for the others. The target
checks that the sign-off run read the DEF of the layout given, so the views
cannot pair one layout with the parasitics of another.

The views of release 1.1 were built after the release run on commit
12bbc10, in its clone, in 747 s, and their abstract equalled that of
release 1.0 in outline and every pin. The views of release 1.0 were built
after its own release run, in 814 s. Their manifest names commit f524bc5
"with local changes", because ``make final`` had redrawn the two pictures
in ``doc/`` of that checkout. The pictures it drew are the ones committed
later. The views of release 2.1 were built by ``make -j3 handoff
RELEASE=2.1`` after the sign-off run of release 2.1 on commit cb2b465,
and again in the clone of commit a80336c right after its release run, in
264 s, with the same figures, abstract, netlist, views and constraints.
Every check of the views passed, and ``make lp-abstract`` found the outline
(316.062 x 252.720 um) and all 605 pins equal to those of release 1.0.
The views of release 2.2 were built by ``make -j3 handoff RELEASE=2.2``
in the clone of commit a6078b8 right after its release run, in 333 s.
Every check of the views passed, each of the six constraint files gave
the committed constraints' 1,156 port slacks within 0.001 ps, and ``make
spare-abstract`` found the outline (316.062 x 252.720 um) and all 605
pins equal to those of release 1.0. Its spare map is byte for byte the map
that the spare report of the release run wrote from the same DEF.
The views of release 2.3 were built by ``make -j3 handoff RELEASE=2.3``
in the clone of commit 76f6c42 right after its release run, in 435 s.
Every check of the views passed, each of the six constraint files gave the
committed constraints' 1,156 port slacks within 0.001 ps, and ``make
metal-abstract`` found the outline (316.062 x 252.720 um) and all 605 pins
equal to those of release 1.0. Its spare map names the patch cell of each
of the 40 spares in use and ``-`` for the other 1,354.

Spare map
---------

The views of release 2.2 add ``pembina_csb_spares.txt``, the map of the
1,394 spare cells that a later metal-only change can use. It is made by
``scripts/spare_report.py --map`` from the same DEF as the other views.
Its header lines begin with ``#``, and each other line gives one spare
cell in these columns:

.. list-table::
   :header-rows: 1

   * - Column
     - Contents
   * - ``cluster``
     - the cluster, ``c00`` to ``c81``
   * - ``instance``
     - the cell's instance name, ``spare_cKK_ROLE``
   * - ``master``
     - the cell, for example ``SDFHx1_ASAP7_75t_R``
   * - ``x_um``, ``y_um``
     - the place of the cell as the DEF gives it, the lower left corner of
       the placed cell, in um from the die's origin
   * - ``orientation``
     - the DEF orientation (``N``, ``FS`` and so on)
   * - ``clock_net``
     - for a flop, the leaf net of the clock tree that its CLK pin is on,
       and ``-`` for every other cell
   * - ``clock``
     - for a flop, the clock that the leaf carries, ``clk_core`` or
       ``clk_reg``, and ``-`` for every other cell
   * - ``leaf``
     - for a flop, ``registers`` if the leaf also clocks registers and
       ``gates`` if it clocks only the inputs of clock gates, and ``-`` for
       every other cell
   * - ``use``
     - release 2.3 only: the cell of the patch netlist that the spare is
       bound to (for example ``cause1_reg``), or ``-`` for a spare still
       unused

A flop whose leaf is ``gates`` is clocked about a gate delay ahead of the
registers around it. In release 2.2, 88 of the 164 spare flops have such a
leaf, 60 a ``clk_core`` leaf of registers and 16 a ``clk_reg`` leaf. Every unused spare input is tied low to a tie net of its
cluster, ``spare_cKK_low0`` or ``spare_cKK_low1``, and every unused spare
output is open. In release 2.3, 40 spares are in use, among them both
flops of c79 (``spare_c79_dff0`` and ``spare_c79_dff1``, the cause), and
their unused inputs stay tied. A spare whose ``use`` is not ``-`` is no
longer free for a later change. The clusters and the clocks of the spare flops are described in
*Pembina-CSB design specification*, section "Release 2.2: spare cells in
the 1.2 GHz grade".

Timing views
------------

Each view is the functional mode at one corner: SS (0.63 V, 100 C), TT
(0.70 V, 25 C) and FF (0.77 V, 0 C), with the cells of that corner and the extracted wires
of the layout. Each is written in a session of its own, in which no other
corner is loaded, so that no view takes another corner's delays. The
constraints are a run-time copy of the hand-off constraints of mode ``func``
at the same corner without the ``set_driving_cell`` line, because the
driving cell would otherwise be counted into every arc of the view.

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
netlist, the SPEF and the ``shift`` constraints of the corner.

Parasitics
----------

The SPEF is the sign-off's own extraction of the layout. The router's
extraction with the platform's rules gives the vias no resistance and read
the clock tree over 100 ps faster (*Parasitics of the clock report* in the
run records), so the views no longer use it. ``make handoff`` copies the
SPEF only after checking that the sign-off run read the layout's DEF, by
its checksum in the run's ``report.json``. The platform has one set of
extraction rules, so the SS, TT and FF files of the run are the same and
one SPEF serves every corner. The target fails if they differ.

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

The committed constraints take the clock latency from the sign-off
command's helper file, which is installed only with that command. Each
hand-off file holds the latency that the helper resolved on this layout as
numbers, and needs no outside file. How they are derived and checked is
given in *Pembina-CSB integration notes*, section "Clock latency in the
constraints". Read the file of the corner at which you time the block, and
time it with propagated clocks.

The constraint sessions read run-time copies of the sequential cell views in
which the clock gates' clock arc has no state condition. With the
condition, the timer passes no rising edge through a gate whose test
enable is held at 1, and in mode ``shift`` every register behind a gate
would be unclocked. The sign-off times those registers, and so do the
copies.

Figures
-------

These figures come from ``make handoff`` on the layout of each release
with the parasitics of its release run. In the second table the figure of
release 1.1 follows that of release 1.0 in parentheses. In release 1.1 clock to output of
``ing_tready`` and ``axil_rdata[0]`` is up to 6 ps later, and
``axil_wdata[0]``, which now also feeds a value register through the ECO's
gate, must arrive up to 33 ps earlier at SS. Every port still meets its
budget in the sign-off of release 1.1. The 19 new sinks on the ``clk_reg``
leaves account for 2.5 ps of the ``axil_rdata[0]`` change. The cause of
the ``ing_tready`` change, whose register and buffers the ECO did not
touch, was not traced. Port figures are
timed on the three views under a wrapper, with the clock propagated, zero
input transition and the block's own loads (4 fF, and 10 fF on ``gth_*``).
Clock-to-output is given early and late. Setup and hold are the view's own
checks at the ``clk_core`` pin, and a negative setup means the data may
arrive after the edge at that pin.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Die, abstract and GDS outline
     - 316.062 x 252.720 um
     - 316.062 x 252.720 um, the same outline
   * - Signal pins (south, east, north, west)
     - 603 (120, 405, 28, 50)
     - 603 (120, 405, 28, 50), equal in every shape
   * - Supply pins
     - ``VDD`` and ``VSS`` on M9, 15 straps each, 633 pin shapes in all
     - ``VDD`` and ``VSS`` on M9, 15 straps each, 633 pin shapes in all, equal

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - SS
     - TT
     - FF
   * - ``ing_tready`` clock to output, early / late
     - 477.1 / 507.6 (482.9 / 513.6)
     - 367.7 / 385.6 (372.3 / 389.9)
     - 306.0 / 320.7 (309.3 / 324.1)
   * - ``desc_ready`` clock to output
     - 523.0 / 556.6 (523.0 / 556.7)
     - 399.7 / 414.7 (399.7 / 414.7)
     - 326.1 / 340.8 (326.1 / 340.8)
   * - ``gth_tdata[0]`` clock to output
     - 466.6 / 497.4 (466.6 / 497.4)
     - 356.3 / 375.7 (356.4 / 375.7)
     - 295.4 / 309.6 (295.4 / 309.6)
   * - ``axil_rdata[0]`` clock to output
     - 416.7 / 444.4 (422.3 / 450.7)
     - 318.2 / 335.6 (322.3 / 340.1)
     - 265.1 / 277.7 (268.3 / 281.1)
   * - ``ing_tvalid`` hold / setup
     - 176.8 / -74.8 (176.8 / -74.8)
     - 161.6 / -84.0 (161.6 / -84.0)
     - 152.6 / -91.9 (152.6 / -91.9)
   * - ``desc_valid`` hold / setup
     - 196.2 / 53.1 (196.2 / 53.1)
     - 162.3 / 21.9 (162.3 / 21.9)
     - 146.5 / 6.1 (146.5 / 6.1)
   * - ``gth_tready`` hold / setup
     - 196.1 / -3.0 (196.1 / -3.0)
     - 170.9 / -33.3 (171.0 / -33.3)
     - 157.1 / -47.0 (157.1 / -47.0)
   * - ``axil_wdata[0]`` hold / setup
     - 186.8 / -73.3 (168.8 / -40.4)
     - 171.9 / -90.8 (160.4 / -70.1)
     - 162.9 / -102.6 (154.9 / -87.4)

The views of release 2.0, timed in the same way, were built by ``make -j3
handoff`` after its sign-off run. The abstract compare found its outline
and every pin equal to release 1.0's. The views of release 2.1 were timed
in the same way.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
     - Release 2.2
     - Release 2.3
   * - Die, abstract and GDS outline
     - 316.062 x 252.720 um, the outline of release 1.0
     - 316.062 x 252.720 um, the outline of release 1.0
     - 316.062 x 252.720 um, the outline of release 1.0
     - 316.062 x 252.720 um, the outline of release 1.0
   * - Signal pins (south, east, north, west)
     - 603 (120, 405, 28, 50), equal to release 1.0's in every shape
     - 603 (120, 405, 28, 50), equal to release 1.0's in every shape
     - 603 (120, 405, 28, 50), equal to release 1.0's in every shape
     - 603 (120, 405, 28, 50), equal to release 1.0's in every shape
   * - Supply pins
     - ``VDD`` and ``VSS`` on M9, equal to release 1.0's
     - ``VDD`` and ``VSS`` on M9, equal to release 1.0's
     - ``VDD`` and ``VSS`` on M9, equal to release 1.0's
     - ``VDD`` and ``VSS`` on M9, equal to release 1.0's
   * - ``ing_tready`` clock to output, early / late, SS / TT / FF
     - 435.6 / 464.7, 336.9 / 354.9, 282.8 / 296.6
     - 498.9 / 525.3, 384.3 / 400.0, 318.9 / 333.5
     - 498.9 / 525.4, 384.3 / 400.1, 318.9 / 333.5
     - 498.9 / 525.4, 384.3 / 400.0, 318.9 / 333.5
   * - ``desc_ready`` clock to output, SS / TT / FF
     - 529.0 / 551.8, 397.3 / 411.8, 323.8 / 336.6
     - 486.2 / 509.9, 374.7 / 389.1, 310.4 / 323.9
     - 494.6 / 518.4, 380.3 / 394.8, 314.3 / 327.9
     - 494.6 / 518.4, 380.3 / 394.8, 314.3 / 327.9
   * - ``gth_tdata[0]`` clock to output, SS / TT / FF
     - 446.5 / 478.9, 340.8 / 360.2, 282.3 / 296.0
     - 452.7 / 485.0, 348.7 / 368.3, 291.4 / 305.9
     - 452.8 / 485.0, 348.7 / 368.3, 291.4 / 306.0
     - 452.8 / 485.0, 348.7 / 368.3, 291.4 / 306.0
   * - ``axil_rdata[0]`` clock to output, SS / TT / FF
     - 426.2 / 454.1, 325.4 / 342.6, 270.8 / 282.9
     - 449.5 / 479.8, 342.3 / 361.0, 284.3 / 297.7
     - 451.5 / 482.2, 343.8 / 362.6, 285.3 / 298.9
     - 452.3 / 483.0, 344.2 / 363.1, 285.7 / 299.2
   * - ``ing_tvalid`` hold / setup, SS / TT / FF
     - 210.2 / -109.6, 182.2 / -106.9, 165.2 / -107.2
     - 173.8 / -78.5, 164.9 / -88.8, 158.1 / -97.1
     - 174.4 / -79.0, 165.4 / -89.3, 158.7 / -97.5
     - 174.4 / -78.9, 165.4 / -89.3, 158.7 / -97.5
   * - ``desc_valid`` hold / setup, SS / TT / FF
     - 193.4 / 1.3, 161.2 / -19.1, 144.8 / -31.3
     - 222.0 / 1.1, 182.5 / -23.6, 160.0 / -36.5
     - 226.2 / 1.0, 185.4 / -23.7, 162.2 / -36.5
     - 226.2 / 1.0, 185.4 / -23.7, 162.2 / -36.5
   * - ``gth_tready`` hold / setup, SS / TT / FF
     - 207.1 / -34.7, 177.3 / -45.4, 166.4 / -51.5
     - 213.4 / -34.3, 183.7 / -45.5, 169.5 / -51.2
     - 222.8 / -36.6, 189.7 / -45.5, 173.8 / -51.2
     - 222.8 / -36.6, 189.7 / -45.5, 173.8 / -51.2
   * - ``axil_wdata[0]`` hold / setup, SS / TT / FF
     - 201.9 / -44.7, 182.1 / -72.8, 171.2 / -89.7
     - 206.9 / -88.2, 187.4 / -103.0, 176.9 / -112.3
     - 209.8 / -90.9, 189.6 / -105.7, 179.4 / -113.5
     - 209.8 / -90.9, 189.6 / -105.8, 179.5 / -113.5

The figures of release 2.1 are those of ``pembina_csb_figures.txt`` in
``build/release_2_1/handoff``. The clock tree of release 2.1 is new, with
a mean register arrival of 320.2 ps at SS against 291.5 ps in release 2.0,
so every arc moves. Each port still meets its budget in the sign-off of
release 2.1.

The figures of release 2.2 are those of the same file in
``build/release_2_2/handoff``, from the views built after its release run.
Most of its arcs in the table lie within 3 ps of release 2.1's, but for
three. ``desc_ready`` leaves up to 8.5 ps later (at SS), because its
register hangs on a leaf that took two spare flops from 29.2 and 56.6 um
away, and ``desc_valid`` and ``gth_tready`` ask for up to 4.2 and 9.4 ps
more hold. Each port still meets its budget in the sign-off of release 2.2
(36 of 36 slack items).

The figures of release 2.3 are those of ``pembina_csb_figures.txt`` in
``build/release_2_3/handoff``, from the views built after its release run.
The change keeps release 2.2's clock tree and every cell, and every arc
lies within 0.8 ps of release 2.2's, ``axil_rdata[0]`` moving most. Each
port still meets its budget in the sign-off of release 2.3 (36 of 36 slack
items).

The hold figures are large because each arc includes the block's clock tree
(a mean register arrival of 297.3 ps at SS in the release run). A modem tree that is
balanced to that latency, as the integration notes ask, absorbs it. The
clock latencies in the constraints and the clock report's figures are given
in *Pembina-CSB integration notes*, section "Figures".

What is checked
---------------

``make handoff`` reads the views back against the routed layout that they
were built from and fails on any difference:

* the abstract is read in OpenROAD, and its pins must match the ports of the
  layout's DEF in name and direction, every pin's shapes must match the
  DEF's in layer and position (and so in edge), its size must equal the die,
  and ``VDD`` and ``VSS`` must lie on M9 only,
* the GDS is read with KLayout: its outline must equal the die, every pin
  shape of the DEF must be found on the layer's pin purpose and no other,
  and every pin's label must lie inside one of its shapes,
* each Liberty view is read in OpenROAD, must hold exactly one cell named
  ``pembina_csb``, and its pins must match the DEF's signal ports in name
  and direction,
* the port declarations of ``pembina_csb.v`` must match the DEF's signal
  ports,
* the pin order must place every signal pin on an edge of the die,
* the SPEF must come from a sign-off run that read the layout's DEF,
* each hand-off SDC must hold no ``source``, no helper call and no reference
  pin, and must give every port the setup and hold slack of the committed
  SDC within 1 ps (at most 0.001 ps apart on the released layout),
* the clock report must meet the specification's limits at SS and FF, and
  its register arrivals must agree with the sign-off run within 1 ps,
* the three views must load as corners in OpenSTA under a wrapper and give a
  path to every port of the figures.

``make handoff-bad-input`` and ``make handoff-moved-pin`` run the view check
on a copy of the abstract without the ``gth_tvalid`` pin, and on one with
that pin moved 2 um along its edge, and ``make handoff-bad-gds`` runs it on
a copy of the GDS with the outline 1 um short and on one with that pin and
its label moved 2 um. Each passes only when the check fails.
The runs are recorded in *Hand-off view check on bad inputs*.

The view check compares the views of release 1.1 with the ECO's layout,
not with release 1.0. That the ECO kept the ports, the pin shapes and
order and the outline of release 1.0 is judged by the ECO's sign-off
against the final DEF of release 1.0. The same holds for releases 2.0 and
2.1, whose sign-offs compare the ports, pins, pin order and outline with
that DEF, and for release 2.1 ``make lp-abstract`` also compares its
abstract with release 1.0's. The sign-off of release 2.2 compares them with
release 2.1's final DEF, and ``make spare-abstract`` compares its abstract
with release 1.0's.

The SPEF was not read with the netlist by the target. Whether a router at
the modem level can reach the pins through the abstract's full-layer
blockage has not been tried. The timing views have not been compared with
flat timing of the block's netlist and SPEF.
