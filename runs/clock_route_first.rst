Clock tree and routing, first full runs
=======================================

These runs took the 28,184-cell netlist of place run E through the clock
tree, global and detailed routing, fill, the timing ECO and the stream-out,
with ``make final`` from the working tree on top of commit 5f2718f. The
netlist was not synthesized again for them. Each run
rebuilt every stage from the floorplan, because each changed
``flow/settings.tcl`` or the floorplan. They decided the position of the
clock trunk, its layers and cells, the x phase of the index macros, the
balancing of the register leaves and the parasitics that the final timing
reads.

Slack and clock figures are at the slow corner (SS) unless marked FF. Slack
at global route is on the router's own estimate of the global routes. Final
slack is on wires extracted with the platform's rules. Clock figures are late
arrivals of the rising edge at the register and memory clock pins, as
``flow/clock_report.tcl`` prints them. Overflow is counted against the
capacity left after the layer adjustments, and in every run no gcell edge
was short of physical tracks.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Stage reached
     - Setup WNS (ps)
     - Hold WNS SS / FF (ps)
     - Overflow (tracks)
     - Router DRC
     - Flop arrival, max (ps)
     - Skew (ps)
   * - 1
     - trunk in the middle of the band, LVT
     - 5_route
     - +10.4 (global route)
     - +26.7 / +6.2
     - 328
     - 1,142
     - 436.5
     - 79.3
   * - 2
     - trunk north of the index row, on M6 and M7
     - 5_route
     - +27.0 (global route)
     - +21.1 / +9.5
     - 208
     - 1,154
     - 396.2
     - 79.5
   * - 3
     - index macros on one x phase
     - 7_eco, GDS
     - +24.8 (sign-off)
     - +27.7 / +2.1 (sign-off)
     - 161
     - 0
     - 403.4 (global route)
     - 85.6 (global route)
   * - 4
     - SLVT tree, early leaves delayed, strong buffers for late memories
     - 7_eco, GDS
     - +18.2
     - +26.4 / +9.4
     - 93
     - 0
     - 330.0
     - 73.2
   * - 5
     - leaf window 10 ps, port buffers, slew margin
     - 4_groute, stopped
     - +53.6 (global route)
     - +32.8 / +9.2
     - n/a
     - n/a
     - 359.2 (global route)
     - 83.1 (global route)
   * - 6
     - leaf window 15 ps on the first mean, port buffers, slew margin
     - 7_eco, GDS
     - +49.4, sign-off +42.2
     - +33.3 / +8.7, sign-off +33.2 / +10.7
     - 96
     - 0
     - 330.1
     - 74.2

Trunk position
--------------

In run 1 the trunk ran along the middle of the central band, which is where
the index row lies. The legalizer pushed the trunk's buffers into the 6 um
channels between the index macros, and the estimate put the mean register
arrival at 414 ps at global route. The trunk's nets were also routed on M4 to
M6, where the router chose. In run 2 the trunk's buffers stand in the rows
just north of the index row (y 154.8 um), and the router hook holds the trunk
nets to M6 and M7. The latest register came 40 ps earlier.

Index pin access
----------------

Runs 1 and 2 left over 1,100 violations in detailed routing, and extraction
then refused the layout (``RCX-0577 184 faults of the layout``). They lay at
the pin edges of index macros 0, 4, 7 and 8 only::

   Violations left: 545 Metal Spacing on M4, 243 Short on M4, 160 Lef58EolKeepOut on M4, ...
     29 at ( 149.52 121.01 ) - ( 149.63 122.33 ): pins or wires hemmed in by obstructions or supply wires
     26 at ( 92.06 121.01 ) - ( 92.17 122.33 ): pins or wires hemmed in by obstructions or supply wires

The index pins are 24 nm wide at the macro's west edge, and each macro's x
was snapped to the site only. Where an M5 track fell inside the pin, the
router's via into the pin reached past it and broke the spacing to the
macro's own M4 supply rails. The macros whose edge lay 18 nm past an M5 track
and 9 nm past an M3 track had no violation. The floorplan now keeps every
index macro on that phase (x = 0.270 um modulo 0.432 um), and run 3 routed
with no violation.

Clock tree speed and balance
----------------------------

With LVT buffers the register arrival reached 403 ps in run 3, over the
insertion limit of 350 ps. Run 4 builds the trunk, the branches and the
clock gates in SLVT, about 1,100 cells, and SLVT is still 6.8% of the cells
in run 6. The tree builder
left registers on shallow branches up to 55 ps ahead of the mean. A buffer is
now put in front of every leaf driver whose registers are more than 15 ps
ahead, round by round, and the memories whose pin comes late get a stronger
buffer. At global route the register spread fell from -54/+31 ps in run 3
to -21/+25 ps in run 4.

Run 5 narrowed the window to 10 ps. Each round then moved the mean later and
found more early leaves (108 to 140 a round), and after six rounds the spread
was -26/+31 ps and the skew 83 ps. The run was stopped at detailed routing,
and the window went back to 15 ps, now measured from the mean before the
first round.

Final timing
------------

The final stage first reported a hold slack of -32.7 ps on run 3, because the
timer takes extracted wires only through a SPEF file and had none. The stage
now writes the SPEF and reads it for both corners. The ECO stage reads the
sign-off's parasitics when the sign-off last read the same layout, and its own
extraction otherwise. In run 6 it inserted hold buffers against the extracted
wires, which moved the FF hold slack from +5.6 to +8.7 ps.

Sign-off
--------

``signoff run signoff/pembina_csb.toml --only slack,electrical,clocks`` on the
final DEF of run 3::

   FAIL  electrical   10 of 13 items passed, 284 s
           fail slew/func/SS: 4 pins over; worst rebuffer1894/A 0.3352 ns (at most 0.32), rebuffer3588/A 0.3328 ns (at most 0.32)
           fail port_buffers: 25 ports meet logic with no buffer or pad between: axil_araddr[2], axil_araddr[3], ...
   PASS  slack        36 of 36 items passed, 286 s
   PASS  clocks       13 of 13 items passed, 795 s
   figures: period_ns=0.889 setup_slack_ns=0.024805 hold_slack_ns=0.002061

Run 6 therefore buffers every port after the tree (113 input and 456 output
buffers), and repairs slew with a margin of 10% at global route and in the
ECO. The same command on the final DEF of run 6::

   PASS  electrical   13 of 13 items passed, 377 s
   PASS  slack        36 of 36 items passed, 380 s
   PASS  clocks       13 of 13 items passed, 811 s
   figures: period_ns=0.889 setup_slack_ns=0.042168 hold_slack_ns=0.010695
   SIGNOFF PARTIAL pembina_csb (not signed off): 3 passed; not run: lock, design, ...

Its report gives a mean register arrival of 287 ps at SS and 201 ps at FF,
a clock skew of 38 ps, a port skew of 21 ps and a clock-pin slew of 34 ps.
The hold slack is +33.2 ps at SS and +10.7 ps at FF.

Clock report of run 6
---------------------

From ``build/layout/reports/7_eco_clock.rpt`` (late arrivals, derates
included, in ps):

.. list-table::
   :header-rows: 1

   * - Sink class
     - Sinks
     - SS min / mean / max
     - FF min / mean / max
   * - registers on ``clk_core``
     - 8,717
     - 286.9 / 307.1 / 330.1
     - 197.3 / 213.3 / 226.0
   * - data banks
     - 12
     - 257.3 / 267.0 / 278.4
     - 177.2 / 184.7 / 193.2
   * - index macros (read and write clocks)
     - 20
     - 255.9 / 264.0 / 281.8
     - 178.7 / 182.8 / 192.2
   * - registers on ``clk_reg``
     - 53
     - 296.3 / 297.0 / 298.0
     - 208.5 / 209.2 / 210.3

Over all ``clk_core`` sinks the spread is 74.2 ps at SS and 48.8 ps at FF.
The data banks are 28.7 to 49.8 ps and the index pins 25.3 to 51.2 ps ahead of
the register mean at SS, and 20.1 to 36.1 and 21.1 to 34.6 ps at FF.

Checks on bad inputs
--------------------

The stream-out check was run once on the final DEF of run 6 with a copy of
the settings in ``build/layout/bad/gds/`` whose list of cells allowed to be
empty names ``fakeram.*`` only. It stopped with exit code 1::

   gds: 2 empty cells, 1 of them not allowed
   gds: no layout for fakeregfile_128x64

The size check on ``doc/layout.png`` failed in run 3, where the picture at
0.5 um a pixel came to 354 KB, and make stopped there. The picture is now
drawn at 0.7 um a pixel (189 KB).

Open
----

* The register window is -20/+23 ps at SS in run 6, against 15 ps each way.
  One data bank pin is 28.7 ps and one index pin 25.3 ps ahead of the
  register mean, against the 30 ps low end.
* Of 4,560 hold buffers (354 um2, 5.7% of the cell area), about 2,700 sit on
  scan inputs (SI) and hold buffers that feed them, and almost none on the
  memory inputs. Chains are stitched by location before the tree, so
  neighbours on a chain can hang on different leaves.
* The memories have typical views only, so every figure that involves them is
  an estimate.
* The data banks and index macros have no GDS, and the stream-out leaves
  their cells empty.
* The router writes the trunk's 776 um of double-width wire as taper, at the
  layers' own width and spacing, because ASAP7's M6 and M7 have no cut or
  width entry for the doubled width. The trunk therefore runs on M6 and M7
  at the default rule.
* Global routing ends with 96 tracks of overflow against the adjusted
  capacity. No gcell edge is short of physical tracks, and detailed routing
  closed with no violation, but the rule of running detailed routing only
  without overflow was not kept to the letter.
* ASAP7's technology LEF has no antenna rules, so the antenna check has
  nothing to measure.
