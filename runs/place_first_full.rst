First full placement
====================

The first placements of the full netlist were run with ``make place``, or its
stages by hand, from the working tree on top of commit 8b3d805. They decided
three settings of the flow: no soft blockages over the bank channels, a
placement density of 0.40, and a setup repair ahead of detailed placement.
Slack is the worst setup slack at SS in ``func`` with ideal clocks and wires
estimated from the placement. Overflow is that of a trial global route with
0.25 of every layer held back, in tracks over that capacity.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist cells
     - Channel blockages
     - Density
     - Setup repair
     - WNS (ps)
     - TNS (ps)
     - Overflow (tracks)
   * - A
     - 29,764
     - soft, whole channel
     - 0.55
     - no
     - -151.5
     - -3,026.9
     - 48
   * - B
     - 29,764
     - none
     - 0.55
     - no
     - -60.3
     - -975.1
     - 1,929
   * - C
     - 29,764
     - none
     - 0.40
     - no
     - -48.1
     - -825.6
     - 1,698
   * - D
     - 28,184
     - none
     - 0.40
     - no
     - -121.4
     - -5,772.8
     - 1,899
   * - E
     - 28,184
     - none
     - 0.40
     - yes
     - +53.4
     - 0
     - 2,842

Runs A to C used an earlier netlist of the same RTL work, so only A, B and C
compare with each other, and D with E.

Channel blockages
-----------------

In run A the soft blockages kept the placer out of the 14 um channels on the
pin edge of every bank. The read select of each row (``output_select`` and
the AND-OR gates on ``rd_out``) then sat in the central band, and the worst
path ran from ``u_even_group.output_select[0]`` through eight buffers and
three AND-OR stages to ``u_align.even_word[67]``, at -151.5 ps. Without the
blockages the gates follow the ``rd_out`` pins into the channels, which is
where the plan puts them, and the worst slack rose by 91 ps. The overflow
grew from 48 to 1,929 tracks, at the far ends of the channels, where the
mirrored north banks and the unrotated south banks have their ``rd_out`` pins.
Every overfull gcell edge of run E still has free tracks, because the trial
route held back a quarter of each layer. Its congestion table, by layer::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2             1124728         95972            8.53%             2 /  0 / 222
   M3             1502561        187491           12.48%             0 /  0 /  0
   M4             1122962        234645           20.90%             2 /  0 / 172
   M5             1977985        131558            6.65%             0 /  0 /  0
   M6             1249239        504313           40.37%             2 /  0 / 2448
   M7             1440058        129010            8.96%             0 /  0 /  0
   Total          8417533       1282989           15.24%             6 /  0 / 2842

The tightest gcell, at 108% of what detailed routing can fill, lies at the
north end of the channel beside ``u_even_group.g_bank[1]`` (x 91 um, y 246 um),
and 0.3% of the die is above 100%.

The blockages were therefore taken out. Most of the overflow is on M6, the
only horizontal signal layer over the banks, which carries the write data and
the read select along each row.

Setup repair
------------

Run D missed by 121 ps on the same read select paths and on the funnel shift
into ``u_align.aligned_record``, a chain of nine AO32 gates behind an
``even_word`` flop of drive 1 with 219 ps of slew. A setup repair after
``repair_design`` sized and rebuilt these paths, and run E meets the clock by
53.4 ps. Its worst path now runs from an index macro's read data
(``u_index.g_macro[8]``, 240 ps from the clock with the 10% derate) through the
entry select and the write arbitration to ``u_write_stage.used[1]``. Repair
did not raise the area (42,394 um2 with the macros and taps, 55% of the core),
and SLVT stays at 7.1% of the cells.

Open
----

These slacks rest on typical-only SRAM views and ideal clocks, so they are
estimates. The clock tree, hold repair and a real global route were not run,
and the channel ends have not been through detailed routing.
