Parasitics of the clock report
==============================

The clock report (``make clock-report``) was run three times on one routed
layout, the ``7_eco`` stage of ``make final`` built from the working tree on
top of commit c162e26, with three sources of parasitics. The reference is the
SPEF that the sign-off extraction wrote for its timing checks
(``signoff run --only slack,clocks,electrical``).

.. list-table::
   :header-rows: 1

   * - Parasitics, SS corner
     - Mean (ps)
     - Latest clk_core sink (ps)
     - Skew (ps)
   * - Sign-off SPEF
     - 338.9
     - 362.5
     - 67.7
   * - OpenROAD ``extract_parasitics``, platform rules
     - 204.0
     - 235.1
     - 67.3
   * - Placement estimate, clock wires on M5
     - 426.7
     - 460.8
     - 89.0

The sign-off run's own clock figures on the same layout were a mean
arrival of 339.0 ps and a skew of 67.2 ps, within 0.5 ps of the report with
its SPEF. OpenROAD's extraction with the platform's rules read the tree
135 ps faster than that, and the placement estimate 88 ps slower.

The report therefore uses a SPEF when one is given, and otherwise the
placement estimate, even on a routed layout. ``make signoff`` hands it the
SPEFs of its own sign-off run. A report without a SPEF is pessimistic and
says which parasitics it used in its first paragraph.

Not checked
-----------

The FF corner was compared only between the SPEF (234.2 ps at the latest
sink) and the placement estimate (313.9 ps). The cause of the gap of the
platform's extraction rules was not looked for.
