Clock tree cells, scan order and hold buffers
=============================================

These runs took the layout from the floorplan to GDS with ``make final`` on
the working tree on top of commit 9b94ba5, with the netlist of
``build/synth`` as it stood. Every run changed ``flow/settings.tcl``, so every
run rebuilt all stages. Run 0 is the layout that the flow gave before this
round. Runs 0, 1, 2, 4 and 5 were judged by
``signoff run signoff/pembina_csb.toml --only slack,electrical,clocks,parasitics``
on a copy of their final views, and by the clock report
(``scripts/clock_report.py``) on the SS and FF parasitics of that sign-off run.

Slack is the worst of the ``func`` and ``shift`` modes from the sign-off's
timing. Clock figures are those of the clock report with the sign-off's
parasitics at SS, where each arrival is the mean of the early and late arrival.
Hold buffers are counted by the area report on the final DEF.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup WNS SS (ps)
     - Hold WNS SS / FF (ps)
     - Latest clk_core sink (ps)
     - Register mean, spread (ps)
     - Skew (ps)
     - Memory pins ahead of the mean (ps)
     - Hold buffers
   * - 0
     - the flow before this round
     - +46.9
     - +26.1 / +0.4
     - 323.3
     - 294.7, -17.1 / +28.6
     - 73.9
     - 18.3 to 45.3
     - 4,366, 341.7 um2 (5.48%)
   * - 1
     - tree of BUFx12f and BUFx16f, leaf clusters of 24 sinks within 40 um, chains ordered by leaf
     - +48.8
     - +33.6 / +11.5
     - 320.4
     - 292.9, -15.1 / +27.5
     - 73.1
     - 19.4 to 45.6
     - 640, 51.1 um2 (0.86%)
   * - 2
     - leaf delay buffer in SLVT
     - +70.3
     - +28.7 / +10.9
     - 308.9
     - 292.0, -15.4 / +16.9
     - 62.4
     - 21.4 to 45.5
     - 635, 50.2 um2 (0.84%)
   * - 3
     - memory drivers stepped up in size, stopped at global routing
     - not timed
     - not timed
     - 338.3 (placement estimate, late)
     - -19.9 / +19.8 (estimate)
     - 68.9 (estimate)
     - -8.6 to 49.2 (estimate)
     - not counted
   * - 4
     - register window of 12 ps
     - +64.0
     - +28.6 / +11.5
     - 308.1
     - 292.5, -16.2 / +15.6
     - 61.5
     - 19.9 to 46.0
     - 562, 44.8 um2 (0.75%)
   * - 5
     - run 4 on the netlist synthesized again
     - +16.1
     - +32.5 / +12.1
     - 314.2
     - 296.7, -18.8 / +17.5
     - 63.9
     - 22.0 to 46.4
     - 957, 80.9 um2 (1.34%)

Synthesis wrote the netlist again from the current RTL while run 4 was being
judged (4,739.1 um2 of cells against 4,724.1), and run 5 is run 4's flow on
that netlist. Run 5 is the layout that ``build/layout`` holds. Detailed
routing ended with no violation in every routed run, and the ECO stage's
incremental route too.

Clock figures of the flow and of the sign-off
---------------------------------------------

The sign-off's parasitics and the flow's own extraction agree closely. Run 0
was extracted again as ``flow/finish.tcl`` does it, with the platform's rules.
With the same timer, every clk_core sink read 2.4 to 7.3 ps later (4.4 ps on
average) on the sign-off's SPEF than on that one. The latest sink read 338.8
ps on that extraction in both the router's timer and OpenSTA, as in the flow's
log.

The gap between the flow's log and the clock report comes from the
derates. The flow prints the late arrival, which carries the 5% late derate of
the constraints, and the clock report prints the mean of the early and late
arrival, in which the derates cancel. On run 0 the flow printed 338.8 ps for
the latest sink, and the clock report 323.3 ps. The sign-off's own mean
register arrival on that layout was 294.7 ps, equal to the clock report's.
To compare a figure of the flow's log with the specification's limit, divide
it by 1.05.

The sign-off's clock check passed on runs 0, 1, 2, 4 and 5. On run 4 it gave a
mean register arrival of 292.5 ps at SS, as the clock report did, a register
skew of 31.8 ps, a port skew of 15.3 ps and a clock-pin slew of 27.6 ps.

The figure of 362.5 ps that ``signoff/pending`` lists was taken on an
earlier layout (see "Parasitics of the clock report") and does not describe
run 0.

Tree cells
----------

The tree builder had built the branches below the eight taps mostly from
BUFx4, and the path to the latest register ran through three branch levels of
34 to 57 ps each. Run 1 gives it BUFx12f and BUFx16f only, with leaf clusters
of at most 24 sinks within 40 um. The latest sink moved only from 323.3 to
320.4 ps, because the trunk to the taps takes about 180 ps at SS and the
branch cells were not the largest part of the rest.

The latest register of run 1 sat behind one of the delay buffers that the flow
puts in front of an early leaf driver. That buffer was BUFx2 in RVT, which adds
about 48 ps at SS, so a leaf 16 ps early came out 30 ps late. Run 2 uses BUFx2
in SLVT, and the register spread fell from +27.5 to +16.9 ps with the latest
sink at 308.9 ps. Run 4 narrows the window for early leaves from 15 to 12 ps,
with little change.

Run 3 stepped each late memory pin's driver up through BUFx4 to BUFx16f and
delayed each early one, round by round. The larger drivers loaded the tap
nets, which made every pin on those taps later, and after eight rounds the
memory pins spread from 8.6 ps behind to 49.2 ps ahead of the register mean.
The run was stopped at global routing and the change was taken back.

Scan order and hold buffers
---------------------------

In run 0 the chains were stitched by location before the tree, so neighbours
on a chain hung on different leaves. Of its 4,366 hold buffers, 3,708 lay on
nets that lead to scan inputs (SI). The clock tree stage now orders each chain
again once the tree stands. A chain keeps its flops, its head and its tail, so
``scan_chains.txt`` stays true. The flops are grouped by the net on their clock
pin, the groups are taken in order of their arrival in bins of 10 ps, and each
bin is swept along y. A hop between groups then runs from an earlier to a later
clock. The first attempt stopped with ``scan order: chain 0 has 0 flops but 2
in the new order``, because repair had put inverter pairs on the scan-in nets.
The chain is now followed through buffers and inverters, as the floorplan check
does.

.. list-table::
   :header-rows: 1

   * - Hold buffers by the pins that their net reaches
     - Run 0
     - Run 4
     - Run 5
   * - scan inputs
     - 3,710
     - 146
     - 179
   * - register data inputs
     - 641
     - 394
     - 768
   * - data bank and index macro inputs
     - 5
     - 10
     - 0
   * - other logic or output ports
     - 10
     - 12
     - 10
   * - all, count and area
     - 4,366, 341.7 um2
     - 562, 44.8 um2
     - 957, 80.9 um2

A hold buffer is counted once, under the first row whose pins its net reaches,
through any chain of buffers. The flop-to-flop length of the chains grew from
47.4 to 48.4 mm. The scan shift check passed on the final DEF of runs 2, 4 and 5
(8 chains, 300 bits each, none wrong), and the floorplan check passed on the
placed design.

Electrical
----------

In every run, the sign-off's electrical check found no pin over the slew limit
and no switching port without a buffer. It failed only on the three rows of
``signoff/pending`` for those items, which nothing fails any more::

   FAIL  electrical   13 of 16 items passed, 852 s
           fail pending/slew/func/SS: nothing fails under the pending row pembina_csb:electrical:slew/func/SS: remove the row
           fail pending/port_buffers: nothing fails under the pending row pembina_csb:electrical:port_buffers: remove the row

Open
----

* The memory clock pins are 22.0 to 46.4 ps ahead of the register mean at SS
  in run 5 (19.9 to 46.0 ps in run 4), against 30 to 50 ps. The flow places
  them 40 ps ahead on its placement estimate, and routing moves them.
* The registers spread from -18.8 to +17.5 ps about their mean in run 5
  (-16.2 to +15.6 ps in run 4), against 15 ps each way.
* Run 5 needed more hold buffers than run 4 (957 against 562), almost all on
  register data inputs. Its setup slack was -29.0 ps on the flow's extraction
  before the ECO and +16.1 ps at sign-off, against +64.0 ps in run 4. The
  cause in the new netlist was not looked for.
* Global routing ends with 919 tracks over the adjusted capacity on 880 gcell
  edges in run 5 (835 on 730 in run 4), all with free tracks. The overflow of
  run 0 was not read.
* The memories have typical views only, so every figure that involves them is
  an estimate.
* Run 3 was stopped before routing and has no sign-off figures.
