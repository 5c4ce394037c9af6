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

These notes describe releases 1.1, 2.0, 2.1, 2.2 and 2.3. For you, release 1.1
differs from release 1.0 in the register map only. The three event
counters, read-only in 1.0, take a write that subtracts the value written
(see "Register access"). The ports, the outline and pins, the clock entry, the
resets and power-up, the port budgets, scan and the power pins are those
of release 1.0, because the change is made as an ECO on the routed layout
of release 1.0 whose rules keep them. Release 2.0 has the function of
release 1.1 at a faster clock, and release 2.1 has the function of release
2.0 with its memory clocks gated. Release 2.2 is release 2.1 with unused
spare cells inside the block, and release 2.3 adds the cause of the latest
ingest error and a revision register to release 2.2, made in its metal
layers only, as described below.

Release 2.0, the 1.2 GHz grade
------------------------------

Release 2.0 is for the platform that runs the receive path at 1.2 GHz. It
is a new layout with the function of release 1.1, and it behaves exactly
as release 1.1, edge for edge, at every port and register. Releases 1.0 and 1.1 form the
1.125 GHz grade and stay in production, so you choose the grade with the
platform. These are the changes for you:

* Drive ``clk_core`` at 833 ps (1.2 GHz) at SS. The block generates
  ``clk_reg`` at 1,666 ps (600 MHz) inside, as before, and the register
  master still runs on ``clk_core`` with ``axil_phase`` as its clock
  enable. Scan shift stays at 10 ns.
* The port budgets change only where they follow the clock period
  (section "Port budgets").
* Time and place an instance of release 2.0 with the views of release 2.0
  only. ``make handoff`` builds them into
  ``build/grade_1200mhz/handoff``: the Liberty views at SS, TT and FF
  (``pembina_csb_ss.lib``, ``pembina_csb_tt.lib``, ``pembina_csb_ff.lib``),
  the netlist, SPEF, constraints, GDS, abstract and pin order. The layout
  and its clock tree are new, so every arc, the clock latency and the
  constraints' latency numbers differ from those of release 1.1.
* The full-load power of the memories rises with the clock (section
  "Power").
* The outline (316.062 x 252.720 um), the ports, the pin shapes and the
  pin order are those of release 1.0, so the block goes into the same place
  as the 1.125 GHz grade. The sign-off of release 2.0 compares them with
  release 1.0's final layout.

Release 2.1, memory clock gating in the 1.2 GHz grade
------------------------------------------------------

Release 2.1 is a power revision of the 1.2 GHz grade. It has the function
of release 2.0, cycle for cycle, at 833 ps, and it goes into the place of
release 2.0. These are the changes for you:

* Nothing changes at the ports. The ports, the pins, the outline, the pin
  shapes and pin order, the constraints and the port budgets are those of
  release 2.0, and so are the clock entry, the resets, scan and the supply
  pins. The sign-off of release 2.1 compares the ports, pins, pin order and
  outline with release 1.0's final layout.
* Time and place an instance of release 2.1 with its own views, which
  ``make -j3 handoff RELEASE=2.1`` builds into
  ``build/release_2_1/handoff``. The layout and its clock tree are new, so
  the arcs, the clock latency and the constraints' latency numbers differ
  from those of release 2.0 (section "Figures").
* The block draws far less power, 82.4 mW against 179.4 mW in the
  ``workload`` run at 833 ps, and the IR drop falls with it. Both figures
  rest on the typical memory views and are estimates (section "Power").
* Each of the 32 memory clock pins has a clock gate of its own, which is
  enabled only in the cycles in which its memory port is accessed. The
  memories are therefore clocked only when they are accessed. In mode
  ``shift`` ``scan_en`` opens these gates as it opens every other clock
  gate, so the memories are clocked on every edge, and ``scan_mode`` still
  blocks every access.

The gates, their enables and the clock tree around them are described in
*Pembina-CSB design specification*, section "Release 2.1: memory clock
gating in the 1.2 GHz grade".

Release 2.2, spare cells in the 1.2 GHz grade
---------------------------------------------

Release 2.2 is release 2.1 with 1,394 spare cells, in 82 clusters, added
to its routed layout, so that a later function change of the 1.2 GHz grade
can be made in the metal layers only. It has the RTL and the function of
release 2.1, cycle for cycle, at 833 ps, and it replaces release 2.1 in its
place. These are the changes for you:

* Nothing changes at the ports. The ports, the pins, the outline, the pin
  shapes and pin order, the constraints and the port budgets are those of
  release 2.1, and so are the clock entry, the resets, scan and the supply
  pins. The sign-off of release 2.2 compares the ports, pins, pin order,
  outline, placement, netlist and clock tree with release 2.1's final
  layout and finds no change but the spare cells and their connections.
* Time and place an instance of release 2.2 with its own views, which
  ``make -j3 handoff RELEASE=2.2`` builds into
  ``build/release_2_2/handoff``. They are the views of release 2.1 in the
  same form, with the spare map ``pembina_csb_spares.txt`` added
  (*Pembina-CSB hand-off views*). The spare flops hang on leaves of the
  clock tree, so the clock arrivals, the arcs and the constraints' latency
  numbers differ from those of release 2.1 (section "Figures").
* The netlist holds the spare cells, named ``spare_cKK_ROLE``, and their
  tie nets, ``spare_cKK_low0`` and ``spare_cKK_low1``. Every spare input is
  tied low and every spare output is open, so no path of flat timing starts
  or ends at a spare. The spare flops are not on the scan chains, which
  keep 1,107 registers each.
* Power and IR drop rise a little, and they stay estimates that rest on
  the typical memory views.

The figures below come from the sign-offs of releases 2.1 and 2.2 in the
release run of release 2.2 on commit a6078b8 (*Release run of release 2.2*
in the run records), in the ``workload`` run at 833 ps and TT. Release
2.1's are those of its own release run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 2.2
   * - ``power_mw``, memories included
     - 82.39 mW
     - 82.78 mW
   * - Clock tree (``clock_power_mw``)
     - 8.10 mW
     - 8.26 mW
   * - Sequential cells
     - 2.74 mW
     - 2.97 mW
   * - Memories in the IR load
     - 68.53 mW
     - 68.53 mW
   * - Static IR drop, ``VDD`` / ``VSS`` (limit 3%)
     - 0.67% (4.7 mV) / 0.64% (4.5 mV)
     - 0.71% (4.9 mV) / 0.64% (4.5 mV)

The rise of 0.39 mW lies in the clock tree (0.17 mW) and the sequential
cells (0.23 mW), where the 164 spare flops are clocked on every edge of
their leaves. The spares
and the change that will use them are described in *Pembina-CSB design
specification*, section "Release 2.2: spare cells in the 1.2 GHz grade".

Release 2.3, ingest error cause and revision register
-----------------------------------------------------

Release 2.3 is release 2.2 with two additions to the register map, made by
rewiring spare cells of release 2.2 in the metal layers only. Every base
layer of release 2.2 is kept, so release 2.3 shares its base masks and
replaces it in its place. These are the changes for you:

* ``STATUS[4:3]`` holds ING_CAUSE, the cause of the latest transfer that
  ingest flagged as an error, and ``REVISION`` at 0x18 reads 0x0000_0203.
  Addresses from 0x1C up answer SLVERR, where release 2.2 answers SLVERR
  from 0x18 up (*Pembina-CSB interface*, sections "Registers", "Ingest error
  cause" and "Revision"). Software reads ``REVISION`` first: a block that
  answers it with SLVERR is release 2.2 or earlier and has no ING_CAUSE.
* Nothing changes at the ports. The ports, the pins, the outline, the pin
  shapes and pin order, the constraints and the port budgets are those of
  release 2.2, and so are the clock entry, the resets and the supply pins.
  The sign-off of release 2.3 compares the base layers, ports, pins, pin
  order, outline and clock tree with release 2.2's final layout and finds
  no change.
* Two spare flops now hold the cause and stand on scan chains 0 and 1,
  which grow to 1,108 registers each; the other six keep 1,107. Use the
  chain lengths of the release 2.3 views for your scan patterns.
* Time and place an instance of release 2.3 with its own views, which
  ``make -j3 handoff RELEASE=2.3`` builds into
  ``build/release_2_3/handoff``. The spare map in them marks the spares
  that release 2.3 uses (*Pembina-CSB hand-off views*).
* Power and IR drop are those of release 2.2 to within the rounding of
  the sign-off, and they stay estimates that rest on the typical memory
  views.

Placement and clock entry
-------------------------

You place each instance with its southwest corner beside the modem's clock
root. ``clk_core``, ``rst_core_n`` and ``rst_reg_n`` have their pins within
10 um of that corner, and the block's own tree starts at the ``clk_core``
pin. Drive ``clk_core`` from the root with no further branching, because
the block's skew budget assumes one entry point.

The block generates ``clk_reg`` (562.5 MHz, or 600 MHz in releases 2.0,
2.1 and 2.2) inside, from ``clk_core`` through a clock gate. You do not
supply it and you must not build a second divided clock for the register
master.
The master runs on ``clk_core`` and uses ``axil_phase`` as described below.

The block's tree is built and routed. Its insertion delay, per sink class and
corner, is given in the clock report of the hand-off and in the table under
"Figures". Use the mean register arrival of ``clk_core`` at each corner as
the block's clock latency when you balance the modem's tree against it.

Resets and power-up
-------------------

Both resets are active low and synchronous. ``rst_core_n`` is timed on
``clk_core``, and ``rst_reg_n`` on ``clk_reg``. Bring the block up in this
order:

#. Reset the register master with ``rst_reg_n``, at power-up and at every
   register reset. A request that the block takes at the ``clk_reg`` edge
   after ``rst_reg_n`` is first sampled low has its response raised there,
   and the response is dropped at the next ``clk_reg`` edge, at which the
   register logic enters reset, unless the master takes it at that edge. A
   master that is not reset with ``rst_reg_n`` can therefore be left
   waiting for a response that never comes.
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

In release 1.1 you acknowledge the events of ``DESC_ERRORS``,
``ING_ERRORS`` and ``ING_SYMBOLS`` by writing back the value that you read.
The write subtracts it, floored at 0, and the events counted after the
read stay in the counter, as long as it stays below 0xFFFF and no core
reset comes between the read and the write. The exact rules and timing
are in *Pembina-CSB interface*, section "Event counters". In release 1.0 a
write to these addresses was ignored, so firmware that writes them for any
other reason must be changed before it runs on release 1.1.

At the modem level, the paths between the master and the block span two
``clk_core`` cycles. You can time them against ``clk_reg`` as the block does,
with the budgets below. If you time them as two-cycle paths of
``clk_core`` instead, that multicycle path needs its own proof or testbench
assertion that the master's outputs change only after an ``axil_phase``
edge.

Port budgets
------------

The clocks and the port budgets of both speed grades, with the drivers and
loads that the block's constraints assume, are given in *Pembina-CSB
interface*, section "Port timing". Your side of each port has the delay of
its row there. The delays of the ingest, descriptor and gather edges are
the same in both grades, so the FFT, the descriptor source and the
equalizer keep their budgets in releases 2.0, 2.1 and 2.2. The register
master and the resets have half the period of their clock in each grade.

Clock latency in the constraints
--------------------------------

The committed constraints take the mean arrival from the sign-off command's
helper file, which the modem's flow does not have. While the SDC is read,
the helper times the built tree, picks for each clock the register whose
arrival (midway between early and late) is nearest the mean of all the
clock's registers, and gives every port delay that register as
``-reference_pin``. The timer then starts an input at the register's early
arrival for hold and its late arrival for setup, and it ends an output at
the same sides.

The hand-off constraints carry the result as numbers, in one file for each
mode and corner (``pembina_csb_func_ss.sdc`` and so on), because the
latency changes by about 86 ps between SS and FF and a propagated clock
takes no ``set_clock_latency``. ``flow/handoff_sdc.tcl`` reads the committed
SDC on the routed layout with the sign-off parasitics, one session per mode
and corner, takes the register that the helper chose and writes its early
and late arrival as ``core_early`` and ``core_late`` (``reg_early`` and
``reg_late`` for ``clk_reg``). Each port delay then names its clock and has
the latency added, for example::

   set_input_delay -clock clk_core -max [expr {400 + $core_late}] $ingest_in
   set_output_delay -clock clk_core -max [expr {400 - $core_late}] [get_ports ing_tready]

For ``clk_reg`` the timer already adds the clock gate's own insertion to
each port delay as the generated clock's source latency. The ``reg_*``
values are therefore counted from the gate's output. The copies end with
``set_propagated_clock [all_clocks]``, and they are only valid with
propagated clocks.

``flow/handoff_sdc_check.tcl`` times each copy alone, with no outside file,
and compares the setup and hold slack through every port with those of the
committed SDC on the same layout. ``make handoff`` fails if any port differs
by more than 1 ps. The latencies and the largest difference are in the table
under "Figures".

Note that an output is held to the reference register's late arrival for
setup and its early arrival for hold, which are the lenient sides. Against
the mean, an output budget is therefore lenient by half the tree's derate
spread, 22.6 ps at SS and 15.5 ps at FF on ``clk_core``, and an input
budget is strict by the same amount. Keep that margin on your side of an
output that is close to its budget.

Scan
----

The block has 8 scan chains, stitched in layout. In mode ``shift`` hold
``scan_en`` and ``scan_mode`` high and run ``clk_core`` at 10 ns (100 MHz).
``scan_en`` opens every clock gate inside, the memory clock gates of
releases 2.1 and 2.2 included, and ``scan_mode`` keeps the memories from
being accessed or written. In mode ``func`` tie both low. The chain order
is in the hand-off netlist.

Power
-----

The supply pins ``VDD`` and ``VSS`` are on M9, each as 15 straps of 1.6 um
across the full height of the core, on an M8 and M9 mesh. M8 and M9 carry
no signals. You join the supply on M9 at the pins.

The specification keeps static IR drop inside the block within 3% of each
rail, measured from the block's M9 pins. It counts the full-load power of
each memory, which scales with the clock: 4 mW for each data bank and 1 mW
for each index macro in the 1.125 GHz grade, and 4.27 mW and 1.07 mW in
releases 2.0, 2.1 and 2.2 (1.2 / 1.125 times as much). The sign-off runs of
releases 1.0 and 1.1 loaded more: each memory got its typical view's
internal power at the activity of the ``workload`` run with those 4 mW or
1 mW added, about 7.2 mW per memory and 157.7 mW for the 22 memories. The
sign-off of release 2.0 adds 4.27 mW or 1.07 mW in the same way, about
7.6 mW per memory and 168.2 mW for the 22 memories. The sign-off of
release 2.1 adds the same full-load power, but its memories are clocked far
less often, and they load about 3.1 mW per memory and 68.5 mW for the 22
memories. The sign-off of release 2.2 loads them with the same 68.5 mW. The
drop in the tables below rests on that load. The drop of the
modem's grid up to the pins adds to it, so the modem-level budget must
leave room for the block's share.

Clock gating of the memories in release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The memories' typical views charge the internal power of a clock edge at
every edge of a clock pin, whatever the memory's enables say. In release
2.0 every memory clock pin takes every edge, and in release 2.1 each pin
takes an edge only in the cycles in which its memory port is accessed.
``make lp-power`` splits ``power_mw`` of the sign-off run of release 2.0
(the release run of the strengthened testbench, commit 0ce7954) and of the
sign-off run of release 2.1 on commit cb2b465, both in the ``workload`` run
at 833 ps and TT. The IR drop comes from the same two runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - ``power_mw``, memories included
     - 179.38 mW
     - 82.39 mW
   * - Memory clock pins
     - 103.23 mW, 31.97 edges a cycle over the 32 pins
     - 3.58 mW, 1.11 edges a cycle over the 32 pins
   * - Full-load memory power added for IR
     - 61.94 mW
     - 61.94 mW
   * - Memory leakage
     - 2.84 mW
     - 2.84 mW
   * - Memory data and address pins
     - 0.18 mW
     - 0.17 mW
   * - Standard cells
     - 11.19 mW
     - 13.85 mW, of which the 32 memory clock gates take 0.05 mW
   * - Memories in the IR load
     - 168.18 mW
     - 68.53 mW
   * - Static IR drop, ``VDD`` / ``VSS`` (limit 3%)
     - 2.42% (16.9 mV) / 2.38% (16.6 mV)
     - 0.67% (4.7 mV) / 0.64% (4.5 mV)

Every figure of the table but the standard cells rests on the typical
memory views and is an estimate. That covers the power of the memory clock
pins, every power figure that includes the memories and the IR drop. The
standard cells take 2.7 mW more in release 2.1, mostly in the clock tree
(``clock_power_mw`` 8.10 mW against 5.55 mW), which holds more delay
buffers at its leaves.

The power of the memory clock pins follows the traffic. The ``workload``
run clocks them 1.11 times a cycle in all, and a heavier gather load clocks
them more often. In mode ``shift`` ``scan_en`` opens every memory gate, so
the memories take every edge of the 10 ns shift clock, as in release 2.0.

Figures
-------

The figures of release 1.0 come from its released layout. "release" is
the release run, ``make signoff`` in a fresh clone of commit f524bc5, whose
sign-off passed, and "hand-off" is ``make -j3 handoff`` run after it in the
same clone, with the parasitics that its sign-off extracted. The figures of
release 1.1 come from its release run, ``make signoff`` in a fresh clone of
commit 12bbc10 (*Release run of release 1.1* in the run records), and from
``make -j3 handoff`` run after it in the same clone. The layout of that
clone is byte for byte the one of the later release run on commit 4d2e534,
which changed the testbench only. The figures of release 2.0 come from
its release run, ``make signoff`` in a fresh clone of commit 6f6a3f2
(*Release run of release 2.0* in the run records), and from ``make -j3
handoff`` run after it in the same clone, on commit 4fd1344. The figures
of release 2.1 come from the sign-off run of release 2.1 on commit cb2b465
and ``make -j3 handoff RELEASE=2.1`` after it, with the parasitics that
this sign-off extracted. Its release run, ``make signoff`` in a fresh clone
of commit a80336c (*Release run of release 2.1* in the run records), and
``make -j3 handoff RELEASE=2.1`` after it in the same clone, built the same
layout byte for byte and gave the same figures. In the column of release
2.1, "release" stands for that release run.

The figures of release 2.2 come from its release run, ``make signoff`` in
a fresh clone of commit a6078b8 (*Release run of release 2.2* in the run
records), with the clock report of ``make spare-checks`` that it ran on the
parasitics of its sign-off, and from ``make -j3 handoff RELEASE=2.2`` run
after it in the same clone. The sign-off counts the spare flops among the
registers, and the clock report leaves them out. The latency numbers of
the hand-off constraints come from the register nearest the sign-off's
register mean, which counts the spare flops.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Run
     - Release 1.1
     - Release 2.0
     - Release 2.1
     - Release 2.2
   * - Worst setup slack, mode ``func``, SS
     - +50.1 ps
     - release
     - +49.4 ps
     - +34.6 ps
     - +16.5 ps
     - +16.2 ps
   * - Worst hold slack, mode ``func``, SS / FF
     - +31.4 ps / +12.4 ps
     - release
     - +31.4 ps / +12.4 ps
     - +27.6 ps / +9.7 ps
     - +30.1 ps / +10.8 ps
     - +29.2 ps / +8.5 ps
   * - Mean register arrival, ``clk_core``, SS / TT / FF
     - 297.3 / 239.3 / 209.7 ps
     - release
     - 297.3 / 239.3 / 209.7 ps
     - 291.5 / 234.4 / 205.3 ps
     - 320.2 / 256.6 / 223.8 ps
     - 320.3 / 256.7 / 223.9 ps, spare flops
       counted (320.4 ps at SS and 224.0 ps at FF without them)
   * - Mean register arrival, ``clk_reg``, SS / TT / FF
     - 286.2 / 231.5 / 203.6 ps
     - release
     - 288.7 / 233.6 / 205.4 ps
     - 294.1 / 237.4 / 208.4 ps
     - 315.6 / 253.4 / 221.5 ps
     - 317.2 / 254.6 / 222.6 ps, spare flops
       counted (317.1 ps at SS and 222.4 ps at FF without them)
   * - Register skew, ``clk_core``
     - 32.6 ps
     - release
     - 32.6 ps
     - 49.6 ps
     - 31.9 ps
     - 55.7 ps, spare flops counted (38.1 ps
       without them)
   * - Port registers from their mean, at most
     - 13.2 ps
     - release
     - 13.2 ps
     - 24.8 ps
     - 13.2 ps at SS, 15.4 ps at FF
     - 19.5 ps at SS, 15.4 ps at FF
   * - Latest ``clk_core`` sink, SS / FF (limit 350 ps)
     - 312.2 / 222.6 ps
     - hand-off
     - 312.3 / 222.7 ps
     - 321.0 / 229.1 ps
     - 333.6 / 239.2 ps
     - 339.8 / 239.2 ps (clock report of ``make
       spare-checks``)
   * - Latest ``clk_reg`` sink, SS / FF (limit 420 ps)
     - 286.6 / 204.1 ps
     - hand-off
     - 289.2 / 206.0 ps
     - 295.0 / 209.1 ps
     - 316.0 / 221.8 ps
     - 317.8 / 223.2 ps (clock report of ``make
       spare-checks``)
   * - Skew over all ``clk_core`` sinks, SS / FF (limit 80 ps)
     - 64.5 / 48.9 ps
     - hand-off
     - 64.5 / 48.9 ps
     - 74.1 / 56.4 ps
     - 58.9 / 49.0 ps
     - 65.1 / 49.1 ps (clock report of ``make
       spare-checks``)
   * - ``core_early`` / ``core_late``, mode ``func``, SS
     - 275.609 / 318.880 ps
     - hand-off
     - 274.938 / 319.638 ps
     - 269.328 / 313.709 ps
     - 296.006 / 344.307 ps
     - 295.902 / 344.680 ps
   * - ``core_early`` / ``core_late``, mode ``func``, TT
     - 221.139 / 257.412 ps
     - hand-off
     - 222.125 / 256.477 ps
     - 217.576 / 251.145 ps
     - 237.931 / 275.369 ps
     - 237.480 / 275.984 ps
   * - ``core_early`` / ``core_late``, mode ``func``, FF
     - 193.990 / 225.415 ps
     - hand-off
     - 193.955 / 225.497 ps
     - 190.377 / 220.194 ps
     - 207.739 / 239.916 ps
     - 207.926 / 239.856 ps
   * - ``reg_early`` / ``reg_late`` after the gate, SS / TT / FF
     - 18.890 / 22.625, 14.587 / 17.390, 12.352 / 14.551 ps
     - hand-off
     - 20.235 / 24.346, 15.612 / 18.674, 13.150 / 15.552 ps
     - 19.985 / 24.236, 15.433 / 18.562, 13.113 / 15.488 ps
     - 50.861 / 60.271, 38.583 / 45.112, 31.845 / 36.997 ps
     - 52.318 / 62.049, 39.644 / 46.503, 32.766 / 38.160 ps
   * - ``core_early`` / ``core_late``, mode ``shift``, SS / TT / FF
     - 275.043 / 319.330, 221.155 / 257.294, 194.020 / 225.305 ps
     - hand-off
     - 274.294 / 320.139, 221.740 / 256.763, 194.061 / 225.322 ps
     - 269.052 / 314.028, 217.644 / 251.124, 190.814 / 219.810 ps
     - 295.790 / 344.449, 237.941 / 275.304, 207.739 / 239.916 ps
     - 296.057 / 344.462, 237.462 / 275.955, 207.771 / 239.957 ps
   * - Port slack of the hand-off constraints against the committed ones
     - at most 0.001 ps apart, 1,138 port slacks in each mode and corner
     - hand-off
     - at most 0.001 ps apart, 1,156 port slacks in each mode and corner
     - at most 0.001 ps apart, 1,156 port slacks in each mode and corner
     - at most 0.001 ps apart, 1,156 port slacks in each mode and corner
     - at most 0.001 ps apart, 1,156 port slacks in each mode and corner
   * - Register arrivals of the clock report against the release run, SS and FF
     - means equal, every register within 0.001 ps
     - hand-off
     - means equal, every register within 0.001 ps
     - means equal, every register within 0.001 ps
     - means equal, every register within 0.001 ps
     - means equal, every register within
       0.001 ps, spare flops left out
   * - Static IR drop, ``VDD`` / ``VSS`` (limit 3%)
     - 2.27% (15.9 mV) / 2.23% (15.6 mV)
     - release
     - 2.27% (15.9 mV) / 2.23% (15.6 mV)
     - 2.42% (16.9 mV) / 2.38% (16.6 mV)
     - 0.67% (4.7 mV) / 0.64% (4.5 mV)
     - 0.71% (4.9 mV) / 0.64% (4.5 mV)
   * - Power, ``workload`` run at TT, memories included
     - 168.6 mW
     - release
     - 168.6 mW
     - 179.4 mW at 833 ps
     - 82.4 mW at 833 ps
     - 82.8 mW at 833 ps

Figures on the typical memory views
-----------------------------------

Both memories have a typical timing view only, and it is used at every
corner with a doubled derate. These figures rest on it and are estimates:

* every slack of a path that starts or ends at a memory. In the release run
  the worst setup path (``desc_valid`` into the sequencer's queue) and the
  worst hold path (a scan link between two registers of the sequencer)
  touch no memory. The worst hold into a memory input is +17.1 ps at FF,
  and from a memory output +182.0 ps. In the sign-off run of release 2.1
  the worst setup and hold paths touch no memory either, and the worst
  hold into a memory input is +18.0 ps at FF, and from a memory output
  +150.3 ps (``make lp-checks`` on the parasitics of that run). In the
  release run of release 2.2 the worst setup and hold paths touch no
  memory either, and the worst hold into a memory input is +18.1 ps at FF,
  and from a memory output +150.3 ps (``make spare-checks`` on the
  parasitics of its sign-off),
* the arcs of the Liberty views that pass through a memory,
* the clock arrival at the memory clock pins, and to a small degree every
  arrival of the tree, since the memory clock pins' load comes from the
  typical view. In release 2.1 each memory clock pin is reached through
  its own clock gate, whose delay into that load (28.3 to 43.2 ps at SS in
  the clock report of release 2.1) is part of the arrival,
* the power of the memories and therefore the IR drop.

The port budgets, the register arrivals and the latencies in the
constraints do not pass through a memory.

Hand-off views
--------------

``make handoff`` builds every view from the routed layout of one release.
By default it builds those of release 2.0 from the grade's layout into
``build/grade_1200mhz/handoff``. The views of release 1.1 are built with
``RELEASE=1.1`` from the ECO's routed layout, and those of release 1.0 with
``RELEASE=1.0`` from the layout that ``make final`` rebuilds. The views of
release 2.1 are built with ``make -j3 handoff RELEASE=2.1`` from its own
routed layout in ``build/release_2_1/layout`` and the parasitics of its
sign-off run into ``build/release_2_1/handoff``, and their abstract is then
compared with release 1.0's in outline and every pin. Those of release 2.2
are built in the same way with ``RELEASE=2.2`` into
``build/release_2_2/handoff``, with the spare map added. *Pembina-CSB
hand-off views* describes each file, how each release's views are built
and how they are checked.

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
       inserted, and a physical netlist with every cell and the supplies
   * - SPEF
     - the sign-off extraction of the routed block, which serves every
       corner, for flat timing of the modem with the block's netlist
   * - SDC
     - the block's constraints in modes ``func`` and ``shift``, one file for
       each mode and corner, with the clock latency as numbers
   * - Pin order
     - every pin with its edge, layer and position, in order from the
       southwest corner
   * - Clock report
     - insertion delay and skew per sink class (registers on ``clk_core``,
       data banks, index macros, registers on ``clk_reg``) at SS and FF,
       compared with the sign-off run. In release 2.1 it also gives the
       memory clock gates' inputs as a class, and each gate with its memory
       pin.
