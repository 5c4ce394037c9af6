Timing of the 1.2 GHz grade
===========================

Release 2.0 is laid out by ``make GRADE=1200mhz final`` with the stage
scripts and settings of release 1.0. Only the period file of the constraints
(``constraints/grade_1200mhz.sdc``, 833 ps) and the pin file
(``grade/pins_release_1_0.txt``) differ. The sources are the release 1.1
sources, synthesized again at 833 ps. The floorplan is release 1.0's.

The plan expected each of four path classes of release 1.0 to be about
5 ps short at 833 ps, and listed the counter write paths of release 1.1
with them. The first layout of the grade closed all five, so no setting was
changed and no RTL patch was made.

Placement
---------

The placement report (``make GRADE=1200mhz place-reports``) times the
placed design at SS with ideal clocks, the scan flops and clock gates in
place, the 5% derates and 27 ps of setup uncertainty. The gate before the
clock tree is -42 ps, 5% of 833 ps. The worst path of each class, from
``scripts/path_classes.tcl`` in that report:

.. code-block:: text

   place func: worst slack 15.7 ps, total negative slack 0.0 ps
   path classes place: descriptor_input     60.1 ps  desc_valid to u_gather_seq.queue_count[1][8]$_DFFE_PP_/D
   path classes place: funnel_shift         33.7 ps  u_align.select_32[3]$_DFFE_PP_/QN to u_align.aligned_record[195]$_DFF_P_/D
   path classes place: index_to_address     15.7 ps  u_index.g_macro[8].u_sram.u_macro/rdata_out[29] to u_even_group.bank_address[3][7]$_DFFE_PP_/D
   path classes place: index_to_guard       20.5 ps  u_index.g_macro[2].u_sram.u_macro/rdata_out[18] to u_write_stage.used[1]$_SDFF_PP0_/D
   path classes place: counter_write        21.3 ps  u_regs.counter_write_request[0]$_SDFF_PP0_/QN to u_status.ing_symbols[15]$_SDFFE_PP0P_/D

Synthesis at 833 ps mapped the same RTL to 28,988 cells, against 28,703
at 889 ps for release 1.0's RTL (its own estimate). The placed design has
7.2% SLVT and 11.2% LVT cells, against 5.3% and 7.9% for release 1.0, so
synthesis and the placement repair already spent the Vt mix where the
shorter period asked for it.

Flow stages
-----------

The flow's own slack at SS (setup) and FF (hold) after each stage, against
release 1.0 at 889 ps:

.. list-table::
   :header-rows: 1

   * - Stage
     - 1.0 at 889 ps, setup / hold
     - 2.0 at 833 ps, setup / hold
   * - ``2_place``, ideal clocks
     - +40.6 ps / not timed
     - +15.7 ps / not timed
   * - ``3_1_clock_tree``, before repair
     - -93.7 / -42.3 ps
     - -44.9 / -63.4 ps
   * - ``3_cts``, after repair
     - +24.7 / +6.2 ps
     - +29.2 / +6.4 ps
   * - ``4_groute``, after repair
     - +50.5 / +7.0 ps
     - +31.3 / +7.9 ps
   * - ``7_eco``, routed, filled
     - +33.8 / +9.0 ps
     - +26.6 / +9.6 ps

Global routing left 11 tracks over the adjusted capacity on 11 gcell
edges, and 9 after its repair, all with free tracks (release 1.0: 4 and 2).
Detailed routing ended with no violation, as did the routed timing ECO.

The flow's own clock report shows the grade's tree later and wider than
release 1.0's, although the tree settings are the same: at ``7_eco`` the
latest ``clk_core`` sink is at 340.2 ps and the skew 81.3 ps at SS on the
flow's extraction, against 331.2 and 71.6 ps for release 1.0, and the 72
``clk_reg`` sinks (53 in release 1.0, since release 1.1 added 19) arrive
at 312.2 ps against 301.7 ps. The sign-off figures against the limits of
350, 420 and 80 ps are in the clock report of the release run.

Sign-off
--------

The first sign-off run of the grade (``signoff run
signoff/pembina_csb_1200mhz.toml``) passed every check but ``record``,
which needs the grade's figures in ``runs/signoff.csv``. A second run with
``--record`` wrote them. The worst path of each class on the sign-off's
own timing at SS (``make path-classes`` on that run):

.. code-block:: text

   path classes signoff: descriptor_input     47.1 ps  desc_valid to u_gather_seq.queue_count[2][2]$_DFFE_PP_/D
   path classes signoff: funnel_shift         66.8 ps  u_align.odd_word[77]$_DFF_P_/QN to u_align.aligned_record[33]$_DFF_P_/D
   path classes signoff: index_to_address     37.5 ps  u_index.g_macro[8].u_sram.u_macro/rdata_out[29] to u_even_group.bank_address[0][2]$_DFFE_PP_/D
   path classes signoff: index_to_guard       34.6 ps  u_index.g_macro[9].u_sram.u_macro/rdata_out[49] to u_write_stage.used[2]$_SDFF_PP0_/D
   path classes signoff: counter_write        39.7 ps  u_regs.counter_write_request[0]$_SDFF_PP0_/QN to u_status.ing_errors[14]$_SDFFE_PP0P_/D

The index read to the write guard is the worst setup path of the whole
run, 34.6 ps at SS, and the worst hold is 9.7 ps at FF in ``func``
(``u_odd_group.write_data[199]`` to ``[201]``, a scan link) and 6.5 ps in
``shift``. The descriptor input keeps 47.1 ps, where the plan expected it
to be short, because its 445 ps budget counts from the mean clock arrival
at the registers and not from the clock pin.

Checks on the path class report
-------------------------------

On release 1.0's sign-off run the report failed with ``no path in class
counter_write``, as it must, since release 1.0 has no counter writes.
``make signoff`` runs it on release 1.0 without that class. Its worst
class path agreed with the sign-off's own worst setup path on the grade
(34.6 ps, the same endpoint).

The report first read the run's effective constraints in the cells' time
unit (ps), where the run writes them in ns, and gave slacks near -800 ps.
It now sets the command units to ns before reading them. The memory hold
report of ``make worst-paths`` had read them the same way, and timed a
netlist against a SPEF whose hierarchy divider it did not set. It now reads
the run's own database the same way as the path class report.

Not done
--------

The Vt mix, the sizes and the placement were not tuned for the grade,
because no class missed. The grade's N = 6 build was not laid out.
