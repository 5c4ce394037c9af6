Spare stage of release 2.2
==========================

Release 2.2 adds 82 clusters of spare cells to the routed layout of release
2.1 (*Pembina-CSB design specification*, section "Release 2.2: spare cells
in the 1.2 GHz grade"). The stage ``flow/spares.tcl`` plans the clusters
with ``scripts/spare_plan.py``, lays their cells into the sites of the fill,
ties their inputs, hangs each spare flop on a clock leaf and routes the tie
nets and the leaves that gained a flop. The stage and its finishing stage
take about 45 s on 8 threads (``make spare-final``), so every rule below was
tried on a whole layout. This record follows the runs that decided the
stage, from the first early check to the layout of the release run.

Cluster places did not change between the runs: 82 clusters, 1,394 cells,
3.77% of the logic cells and 2.86% of their area, every register within
25 um of a complete cluster (the farthest, ``u_out.g_entry[5].stored[224]``,
24.87 um from cluster c09), the control zones with at least 52 gates and 8
flops and the register slave with 106 gates and 16 ``clk_reg`` flops (spare
report, ``make spare-report``). What changed was the choice of the leaf that
clocks each spare flop.

Early check
-----------

The first spare layout was judged with ``signoff run
signoff/pembina_csb_1200mhz_spare.toml --only
frozen,equiv,rtl,structure,constrained`` into a folder of its own. In the
first run (``build/signoff/spare_early1``) every check stopped at the
netlist reader:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 104 s
           error run: yosys exited with 1: .../final.v:151051: ERROR: Cannot add cell `\spare_c00_tie0' because a signal with the same name was already created at .../final.v:40300.7-40300.21!

Each tie net had the name of its tie cell. The nets are now named after
their level (``spare_c00_low0`` and ``spare_c00_low1``), and the second run
(``build/signoff/spare_early2``) passed all five checks. What each says of
the spares:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``frozen``
     - ports, pins, pin order, outline, placement, netlist and clock tree
       unchanged; ``frozen.except`` allows 1,394 netlist changes and 164
       clock tree changes, all of them ``spare*``; 1,394 cells added, none
       moved, removed or resized
   * - ``equiv``, ``rtl``
     - 8,888 registers' next states, 8,856 clocks and resets and 4,664
       macro inputs proved, the same counts as release 2.1: the spare flops,
       whose outputs are open, fall outside the comparison
   * - ``structure``
     - no latch, loop, constant output, unlisted unread input, undriven
       net or fighting driver; the tied spare inputs and open outputs need
       no entry
   * - ``constrained``
     - 46,660 timed endpoints, as release 2.1; no unconstrained endpoint
       and no register clock pin without a clock, so the spare flops' tied
       data pins are not left as unclocked endpoints

Leaves of the spare flops
-------------------------

Most registers of this design sit behind the 705 clock gates that synthesis
inserted, and only 326 registers hang on ungated ``clk_core`` leaves. With
those leaves alone the spare flops would hang 27.5 um from their leaf at
the median and up to 314 um, so the stage also takes the input leaves of the
register clock gates. A leaf that feeds a memory clock gate moved the
latest data bank pin by 7.5 ps in the flow's estimate and is never taken.

Most ungated leaves end a chain of ``BUFx2`` delay buffers ahead of a clock
gate, and a spare wire on such a leaf delays every register behind the
gate. The table gives the runs that decided the leaf rule. Sign-off figures
are at SS for setup and the clock, at SS and FF for hold. The latest
register, the skew over all ``clk_core`` sinks and the two spreads come from
the clock report of ``make spare-checks`` or the same script, read with the
parasitics of that run.

.. list-table::
   :header-rows: 1

   * - Run
     - Leaf rule
     - Setup (ps)
     - Hold SS / FF (ps)
     - Latest register (ps)
     - Skew (ps)
     - Registers / port registers from their mean (ps)
   * - Release 2.1, release run
     - no spares
     - +16.5
     - +30.1 / +10.8
     - 333.6
     - 58.9
     - 18.5 / 13.2
   * - 1, whole sign-off
     - nearest leaf
     - +16.1
     - not read / +6.0
     - not read
     - not read
     - not read
   * - 2, whole sign-off, final DEF MD5 ``2b56ea09``
     - nearest leaf with 15 um of spare wire a leaf, the budget doubled
       where no leaf has room
     - +18.6
     - +22.9 / +6.9
     - 347.7
     - 72.9
     - 27.2 / 12.9
   * - 3, sign-off parasitics, slack and clocks
     - run 2, and at most two spare flops on a delay-buffer leaf
     - +18.6
     - +22.9 / +6.9
     - 352.2, over the limit of 350
     - 77.5
     - not read
   * - 4, sign-off parasitics, slack and clocks, final DEF MD5
       ``e2f0d94b``
     - run 3, and a delay-buffer leaf takes only 15 um of spare wire; the
       flops beyond go to leaves of clock tree buffers
     - +16.2
     - +29.2 / +8.5
     - 339.8
     - 65.1
     - 19.4 / 19.4

In run 1 the worst hold path at FF ended behind ``clockgate$_448``, whose
leaf, a ``BUFx2`` that drives the gate alone, had taken both flops of cluster
c73 from 45 um away:

.. code-block:: text

   2    8.6470    0.0248    0.0180    0.2365 ^ clock_leaf_2_32410593/Y (BUFx2_ASAP7_75t_SL)
   6    3.8683    0.0124    0.0136    0.2501 ^ clockgate$_448/GCLK (ICGx2_ASAP7_75t_SL)

The wire budget of run 2 split such flops over several leaves. In run 2 the
latest register, ``u_out.read_pointer[2]``, sat behind ``clockgate$_1``,
whose delay-buffer leaf had taken four spare flops 25 to 31 um away. Run 3
held a delay-buffer leaf to two flops, which pushed the flops to other
delay-buffer leaves and made the latest register later still. Run 4 keeps
the delay-buffer leaves for short hookups only. It is the layout of the
release run.

Three other rules were tried in the flow's own timing alone and dropped. A
score that weighted the wire on a delay-buffer leaf six times, with a 10 um
credit for a leaf of registers, sent flops up to 200 um and left hold at FF
at +3.5 ps. The same weight without the credit left hold at -0.3 ps. A
budget of 40 um on tree-buffer leaves and 15 um on delay-buffer leaves left
setup at +5.4 ps.

The flow's setup figure misled in run 4. It read +5.6 ps, because its port
delays counted from ``spare_c66_dff0``, the register nearest the mean
arrival, at the end of a 128.2 um spare wire. Sign-off, with extracted
parasitics, gives +16.2 ps. Spare flops are registers to the timer, so they
take part in the mean arrival from which the port delays count.

What remains
------------

In the released layout 88 spare flops hang on input leaves of register
clock gates, 60 on ``clk_core`` leaves of registers and 16 on the three
``clk_reg`` leaves, on 88 leaves in all (the spare map of the release run).
Half the flops are within 2.9 um of a sink of their leaf, 28 are beyond
15 um, and the farthest, the two of cluster c66, are 128.2 and 128.8 um
away. Those far flops moved the registers of their leaves. The latest
register, ``u_gather_seq.queue_valid[1]``, is 6.2 ps later than the latest
of release 2.1, behind the leaf ``clknet_leaf_10_clock_tap_3_out``, which
took ``spare_c69_dff1`` from 85.8 um away. It is a port register, and the
port registers are 19.4 ps from their mean at SS, where the plan asks for
15 ps. Sign-off's port skew in ``func`` at SS is 19.5 ps against its bar of
41.65 ps (release 2.1: 13.2 ps). The spare flop at the end of a 128 um wire,
``spare_c66_dff0``, has the worst clock pin slew of the layout, 58.1 ps at
TT against the limit of 60 ps (release 2.1: 26.6 ps). Every limit of the
grade holds. A rule that chose each far flop's leaf by the timing margin of
the registers that it would move, or a planner that put the clusters of the
far regions nearer an ungated leaf, was not tried.
