Global routing overflow and the trunk rule
==========================================

Global routing of the layout of commit e9a5c1e ended 1,254 tracks over the
adjusted capacity (1,223 after the repair's incremental route). Detailed
routing still ended clean, so every overflowing gcell edge had free tracks,
but the global route no longer foretold the detailed one.

.. code-block:: text

   M2   749691   97332   12.98%   6 / 0 / 546
   M6  1424875  574934   40.35%   1 / 0 / 456
   [INFO GRT-9010] 1192 gcell edges exceed the adjusted capacity by 1223 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (185.8, 11.4) (188.1, 13.7) um: 118% of what detailed routing can fill

Cause
-----

``scripts/congestion_map.py`` draws the overflowing edges over the macros
(``runs/route_overflow_before.png``). They sit in the channel between banks
2 and 3 of both rows and over bank 2, within about 40 um of the die edge.
The nets there are the banks' ``rd_out`` pins. Each bank's 256 read data
pins fill the 37 um of its pin edge next to the die edge, and synthesis
built each row's 6-to-1 read select from AO221 and AO32 cells that pair
banks (1, 2), (3, 4) and (0, 5). The placer put all 1,536 of these cells of
a row at the die edge end of that channel, where the pins of five banks
converge. Over the banks, M6 is the only horizontal signal layer (the
macros block M1 to M4, and M8 and M9 carry power), so the read bits of five
banks had to cross the row on M6 within the 37 um strip of the pins. The
overflow rose from 96 to over 800 tracks when the M7 straps went in at
commit c16ff36, which took part of the capacity that the strip had left.

Fix
---

A soft placement blockage now covers the far 38.1 um of every bank channel
(the read pins and the macro halo). The select then stands just past the
read pins, and each read bit can cross the row at any height on its way
there. The blockage is soft, so hold and repair buffers can still stand at
the pins.

The global router already takes the straps' tracks out of its capacity
(M6 resource 1,424,875 with 20% held back, 1,625,745 with 10%). M6 and M7
carry no cell pins, and in run 5 they carried 38,306 V5 and 21,136 V6 cuts
and 777 um of trunk at double spacing, together under 2% of their track
length. Their adjustment is therefore 0.1 in place of 0.2.

The trunk's rule was written with double width and double spacing on M6
and M7. ASAP7's M6 and M7 have no via or width entry for the doubled width,
so the router wrote all 776 um as taper, at the default rule. The rule now
gives double spacing at the default width, and ``scripts/trunk_rule.py``
checks the routed DEF. On the layout of e9a5c1e it fails with every trunk
net listed, for example::

   trunk rule: FAIL: clock_split_2_3_out has 39.3 um of taper on M6
   trunk rule: FAIL: no trunk wire lies on the rule's layers under the rule

and on the layouts of this change it passes::

   trunk rule: M6: 619.2 um under the rule, 0.0 um as taper
   trunk rule: M7: 158.2 um under the rule, 0.0 um as taper

Runs
----

Runs 1 to 5 used the netlist of e9a5c1e, and run 6 the netlist with the
changes of the second design review. The settings of runs 5 and 6 are those
of commit e8b2bd4. Overflow is from the first global route, in tracks over
the adjusted capacity. Setup and skew are the flow's figures at SS after
the repair at global route.

.. list-table::
   :header-rows: 1

   * - Run
     - Blockage depth
     - M6 and M7 held back
     - Overflow M2 / M4 / M6 / total
     - Setup (ps)
     - Skew (ps)
     - Router DRC
   * - 1 (layout of e9a5c1e)
     - none
     - 0.2
     - 546 / 120 / 456 / 1,254
     - +17.0
     - 81.5
     - 0
   * - 2
     - 38.1 um
     - 0.2
     - 33 / 3 / 58 / 94
     - +43.7
     - 78.6
     - 0
   * - 3
     - 77.6 um
     - 0.2
     - 65 / 43 / 79 / 187
     - +42.0
     - 73.2
     - 0
   * - 4
     - 77.6 um, whole west channel in the north
     - 0.2
     - 192 / 52 / 176 / 420
     - +51.1
     - 132.5
     - 0
   * - 5
     - 38.1 um
     - 0.1
     - 21 / 5 / 8 / 34
     - +30.2
     - 74.7
     - 0
   * - 6 (layout of commit b3f3759)
     - 38.1 um
     - 0.1
     - 0 / 0 / 4 / 4
     - +50.5
     - 76.4
     - 0

Runs 3 and 4 kept the channels clear up to the address pins. The select
then gathered at the far end of the west channel, which run 3 left open,
and in run 4 placement left registers far from their clock taps (113 ps
early at global route). Both were dropped.

What remains
------------

In run 6, on the netlist with the changes of the second design review, the
first global route ends 4 tracks over the adjusted capacity on M6 and the
repair's incremental route 2 tracks on 2 edges, each with free tracks, at
the pin edge of bank 2 in the north row and of bank 4 in the south row
(``runs/route_overflow_after.png``). In run 5, on the earlier netlist, 33
tracks remained at the same places. They come from the (0, 5) pairing of
the select, which still brings the read bits of the outer banks to the
middle of the row. Synthesis chooses that pairing from a flat OR of the
six banks, so it was left as it is. Detailed routing converges to no
violation in every run.
