Project checks on bad inputs
============================

The three layout checks of ``scripts/checks.mk`` (``make clock-report``,
``make area-report`` and ``make scan-shift``) were each run once on a good
layout and once on a copy of it with one fault written into the DEF. The good
inputs were ``build/layout/2_place.def`` and ``build/layout/3_cts.def`` from
``make place`` and ``make cts``, built from the working tree on top of commit
c162e26. Every bad copy was made under ``build/checks/bad/`` by a short edit
of the DEF text, and none of it is kept in the repository. Each bad run exited
with 2 from make, after the script itself exited with 1.

Scan shift
----------

The scan input of ``u_out.g_entry[6].stored[162]``, the 549th of 1,096 flops
of chain 5, was taken off its net in a copy of ``2_place.def``. The netlist
trace stopped at the open input, and the simulation shifted unknowns out of
chain 5 from the first compared cycle on::

   scan_shift: FAIL: chain 5: after 548 flops the net _01348_ reaches 0 scan inputs
   scan: chain 5 cycle 1096 out x expected 1
   scan: chain 5 length 1096 checked 300 mismatches 300
   SCAN FAIL
   scan_shift: FAIL: chain 5, 1096 flops, 300 bits checked, 300 wrong
   scan_shift: FAIL: simulator exit 1, verdict FAIL, see build/checks/bad/scan/sim.log

The other seven chains passed in the same run. A second bad input was tried
on the good netlist: the length of chain 3 was given as 1,095 instead of
1,096, and the bench reported 153 of 300 bits wrong on that chain, which is
the share of random bits that differ from their neighbour.

Area
----

Two copies of ``2_place.def`` were made. In the first, two of every five RVT
logic cells were given their SLVT twin. In the second, 8,000 ``BUFx4`` cells
named ``hold900000`` to ``hold907999`` were added to the components, which is
how a runaway hold repair would look to the script.

.. list-table::
   :header-rows: 1

   * - Input
     - Hold buffers (% of logic cell area)
     - SLVT (% of logic cells)
     - Exit
   * - ``2_place.def``
     - 0.00 (1 buffer)
     - 8.5
     - 0
   * - SLVT twins
     - 0.00
     - 42.1, FAIL
     - 1
   * - Added hold buffers
     - 12.54 (8,001 buffers), FAIL
     - 6.8
     - 1

The script knows a hold buffer by its name. A trial hold repair by the
router on ``2_place.def`` added 100 buffers, every one named ``hold``
followed by a number, and in the routed layout the other buffers are named
``rebuffer``, ``load_slew``, ``wire`` and ``clock_`` followed by the tree's
own words.

Renaming every buffer of the setup repair (2,422 cells) to a hold buffer's
name was tried first as the hold-buffer fault, but those buffers come to only
4.49% of the logic cell area, so that copy passed.

Clock report
------------

The clock gate of ``clk_reg`` (``u_clock_reset.u_reg_clock_gate.u_icg``) was
moved in a copy of ``3_cts.def`` from its place near the southwest corner to
(290.0, 240.0) um, near the northeast corner. Both runs estimated parasitics
from the placement with the clock wires on M5.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - ``3_cts.def``
     - Gate moved
     - Limit
   * - clk_core insertion delay, SS
     - 449.8
     - 486.2
     - 350
   * - clk_reg insertion delay, SS
     - 435.2
     - 1,137.0
     - 420
   * - clk_core skew, SS
     - 76.2
     - 112.6
     - 80
   * - clk_core insertion delay, FF
     - 308.9
     - 331.3
     - 350
   * - clk_reg insertion delay, FF
     - 303.0
     - 889.4
     - 420
   * - clk_core skew, FF
     - 61.8
     - 84.3
     - 80

The good input already misses two limits at SS, so what the bad run shows is
the FF items that turned from pass to fail::

   clock_report: FAIL: insertion delay, clk_reg sinks, FF 889.4 ps, limit 420 ps
   clock_report: FAIL: skew, all clk_core sinks, FF 84.3 ps, limit 80 ps
   clock_report: FAIL: 5 of 6 limits missed

The report also fails on a layout without a clock tree. On ``2_place.def`` it
printed ``FAIL: no clock tree in build/layout/2_place.def, clocks ideal,
nothing measured``, because the ``clk_core`` port drives 1,001 register and
memory clock pins directly.

Not checked
-----------

The plan figures of the clock report (memory clock pins 30 to 50 ps ahead of
the mean register, registers within 15 ps of their mean) are printed but do
not decide the check, so no bad input was made for them. No bad input was
tried on a routed layout, where the clock report extracts parasitics from the
wires, and none on a SPEF given to it.

Trunk rule, worst paths and memory hold
---------------------------------------

``scripts/trunk_rule.py`` failed on the final DEF of commit e9a5c1e, whose
trunk was written as taper, with a line for each trunk net (see *Global
routing overflow and the trunk rule*) and exit code 1.

``scripts/worst_paths.py`` and ``scripts/memory_hold.tcl`` excerpt the
sign-off run's reports and fail when a report is missing. On a copy of the
release run's folder that held only the SS setup report (paths here are
relative to the run folder that the script was given)::

   worst paths: func SS setup: 50.1 ps, desc_valid to u_gather_seq.queue_count[0][2]$_DFFE_PP_
   worst paths: FAIL: [Errno 2] No such file or directory: 'timing/func/FF/hold.rpt'

and on a folder without parasitics::

   Error: cannot read file parasitics/FF.spef.

Both exited with 1.
