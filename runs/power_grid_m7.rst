Power grid through M7
=====================

The first whole sign-off run failed DRC on two rules that stock ASAP7
blocks do not break.

.. code-block:: text

   fail rule/M7.W.2: 227 of 'Max. horizontal width of M7 : 640nm' at (178.96, 234.87) ...
   fail rule/V6.S.1-2-3: 2316 of 'Min. spacing between V6 : 45nm' at (179.12, 234.99) ...

Every marker lay under an M9 strap, where it crosses an M6 strap. The grid
joined M6 straight to M9, so pdngen built a via stack whose M7 pad was as
wide as the 1.6 um M9 strap, against the 640 nm width limit of the vertical
M7, and filled it with V6 cuts at its default pitch, closer than 45 nm.

The grid now has M7 straps of 0.544 um under each M9 strap, at the mesh
pitch of 21.6 um. M6 joins M7 and M7 joins M8 at a cut pitch of 78 nm
(32 nm cuts, so 46 nm apart), and M8 joins M9 at 114 nm as before. The
layout was rebuilt with ``make final`` at commit c16ff36.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (full1 layout)
     - After (c16ff36)
   * - M7.W.2 and V6.S.1-2-3 markers
     - 227 and 2,316
     - judged by the next whole sign-off run
   * - Router violations
     - 0
     - 0
   * - Setup WNS at SS, flow's timing
     - +37.7 ps
     - +32.9 ps
   * - Hold WNS at FF, flow's timing
     - +7.4 ps
     - +8.5 ps
   * - Global route overflow over the adjusted capacity
     - not read
     - 913 tracks, every edge with free tracks
   * - Hold buffers
     - 4,366
     - 828 (1.1% of cell area)

The M7 straps take two of every 270 M7 tracks. Detailed routing still
closed with no violation.
