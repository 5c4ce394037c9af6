Hand-off view check on bad inputs
=================================

The view check of ``make handoff`` (``flow/handoff_check.tcl``) reads the
abstract, the three Liberty views, the netlist and the GDS back and compares
them with the ports, pins and die of the routed layout's DEF. Since commit
a0c34de it compares every pin's layer, edge and position in the abstract and
in the GDS, and the GDS outline. The first three runs below were made on the
working tree on top of commit 59bb9bd. The last two were made on the layout
of commit e9a5c1e (``build/snap7/layout``) with the views of::

   make -j3 handoff HANDOFF_FROM=build/snap7/layout HANDOFF_DIR=build/h2/handoff \
     HANDOFF_SPEF_DIR=build/signoff/full5/parasitics

Every bad copy was made under the hand-off folder and nothing of it is kept
in the repository.

Port taken out of the abstract
------------------------------

``make handoff-bad-input`` deletes the ``gth_tvalid`` pin from a copy of
``pembina_csb.lef`` and runs the check on it. On the layout of ``final.odb``
with SHA-256 ``369ca4cb`` it printed::

   handoff:   605 pins before, 604 after
   handoff check: LEF build/handoff/bad_input/pembina_csb.lef has no port gth_tvalid
   handoff check: LEF build/handoff/bad_input/pembina_csb.lef: 604 ports against 605 of the block, 1 missing, 0 extra, 0 of wrong direction
   handoff check: FAIL: 1 faults

The check exited with 1. The target passes only when the check exits with an
error and names the missing pin, and it printed::

   handoff: the check failed on the missing pin, exit 1, as it must

Wrong size and wrong direction
------------------------------

On the layout before that one (a die of 315.792 x 252.720 um), the check was
run once by hand on an abstract whose ``SIZE`` was changed to 252.5 um of
height, together with an SS view in which ``ing_tready`` was given as an
input::

   handoff check: LEF size 315.792 x 252.500 um differs from the die
   handoff check: Liberty build/handoff/bad_input/lib/pembina_csb_ss.lib gives ing_tready as input, the block as output
   handoff check: FAIL: 2 faults

It exited with 1.

Views older than the layout
---------------------------

The first views were made from a copy of a layout taken while a new
``make final`` ran. Once the new layout had landed, ``make handoff`` on it
remade nothing, because every view was dated after the new database. The
check then failed on the abstract of the old layout::

   handoff check: LEF size 315.792 x 252.720 um differs from the die
   handoff check: LEF size 315.792 x 252.720 um, die 316.008 x 252.720 um
   handoff check: FAIL: 1 faults

The ports were the same in both layouts, so only the size showed the stale
view, and the three Liberty views of the old layout passed the port
comparison. The fix was to make every view depend on a checksum of the
layout's database, DEF and GDS (``build/handoff/source.sha256``), which is
rewritten only when one of them changes, in place of the files' dates.

.. list-table::
   :header-rows: 1

   * - Run of ``make handoff`` on the new layout
     - Views remade
     - Check
   * - Views dated, before the fix
     - none
     - FAIL, abstract 315.792 um wide against a die of 316.008 um
   * - Views following the checksum, after the fix
     - all
     - PASS, abstract 316.008 x 252.720 um, 605 pins, three views of 603 pins

Pin taken out, layout of e9a5c1e
--------------------------------

The same target, run on the new views with the GDS comparison in place::

   make handoff-bad-input HANDOFF_FROM=build/snap7/layout HANDOFF_DIR=build/h2/handoff \
     HANDOFF_SPEF_DIR=build/signoff/full5/parasitics

It printed::

   handoff:   605 pins before, 604 after
   handoff check: LEF build/h2/handoff/bad_input/missing/pembina_csb.lef has no port gth_tvalid
   handoff check: LEF build/h2/handoff/bad_input/missing/pembina_csb.lef: 604 ports against 605 of the block, 1 missing, 0 extra, 0 of wrong direction
   handoff check: GDS build/h2/handoff/pembina_csb.gds: 605 pins compared by layer, edge and position, 0 differ
   handoff check: FAIL: 1 faults
   handoff: the check failed on the missing pin, exit 1, as it must

Pin moved along its edge
------------------------

``make handoff-moved-pin`` moves the shape of ``gth_tvalid`` in a copy of
the abstract by 2 um in y, along the east edge, and passes only when the
check exits with an error and names the moved pin::

   make handoff-moved-pin HANDOFF_FROM=build/snap7/layout HANDOFF_DIR=build/h2/handoff \
     HANDOFF_SPEF_DIR=build/signoff/full5/parasitics

It printed::

   handoff:   <         RECT  315.978 130.368 316.062 130.392 ;
   handoff:   >         RECT 315.978 132.368 316.062 132.392 ;
   handoff check: LEF build/h2/handoff/bad_input/moved/pembina_csb.lef: 605 ports against 605 of the block, 0 missing, 0 extra, 0 of wrong direction
   handoff check: LEF build/h2/handoff/bad_input/moved/pembina_csb.lef pin gth_tvalid lies at M4 east (316.020, 132.380), the block's at M4 east (316.020, 130.380)
   handoff check: LEF build/h2/handoff/bad_input/moved/pembina_csb.lef: 605 pins compared by layer, edge and position, 1 differ
   handoff check: GDS build/h2/handoff/pembina_csb.gds: 605 pins compared by layer, edge and position, 0 differ
   handoff check: FAIL: 1 faults
   handoff: the check failed on the moved pin, exit 1, as it must

The port comparison alone, as it stood before commit a0c34de, passes this
copy, since the pin keeps its name and direction.

Pin moved in the GDS
--------------------

The GDS comparison was run once on a copy of ``pembina_csb.gds`` in which
the ``gth_tvalid`` pin shape (M4.PIN) and its label were moved 2 um north
with KLayout's Python module. The script that made the copy is not kept, and
no make rule repeats this run. The check exited with 1 and printed::

   handoff check: GDS pin shape M4 315978 132368 316062 132392 (nm) belongs to no pin of the block
   handoff check: GDS lacks the pin shape M4 315978 130368 316062 130392 (nm) of the block
   handoff check: GDS build/h2/handoff/bad_input/gds/pembina_csb.gds pin gth_tvalid lies at M4 inside (316.020, 132.380), the block's at M4 east (316.020, 130.380)
   handoff check: GDS 633 pin shapes against 633 of the block, 1 missing, 1 extra
   handoff check: FAIL: 3 faults

A pin is placed in the GDS by its label, which is a point, so a label that
lies outside its pin's shapes is reported as "inside" the die rather than
at an edge.

.. list-table::
   :header-rows: 1

   * - Input to the check, layout of e9a5c1e
     - Ports (LEF)
     - Pins that differ (LEF, GDS)
     - Result
   * - the views of ``make handoff``
     - 605 of 605
     - 0, 0
     - PASS
   * - abstract without ``gth_tvalid``
     - 604 of 605
     - 0, 0
     - FAIL, as it must
   * - abstract with ``gth_tvalid`` 2 um north
     - 605 of 605
     - 1, 0
     - FAIL, as it must
   * - GDS with ``gth_tvalid`` 2 um north
     - 605 of 605
     - 0, 1
     - FAIL, as it must

Bad copies of the GDS on the released layout
--------------------------------------------

``make handoff-bad-gds`` makes two copies of the released GDS with
``flow/handoff_bad_gds.py`` and runs the check on each, with the good
abstract. In the first the outline's top edge lies 1 um low, and in the
second the ``gth_tvalid`` pin shape and its label lie 2 um north. It was run
in the clone of the release run (commit f524bc5 with the rule added) and
printed, among the other lines::

   handoff:   bad gds: outline top moved down by 1.0 um
   handoff check: GDS outline 0 0 316062 251720 nm differs from the die, 0 0 316062 252720 nm
   handoff check: FAIL: 1 faults
   handoff: the check failed on the short outline, exit 1, as it must
   handoff:   bad gds: pin shape of gth_tvalid on M6 moved by 2.0 um
   handoff check: GDS pin shape M6 315993 140880 316062 140912 (nm) belongs to no pin of the block
   handoff check: GDS lacks the pin shape M6 315993 138880 316062 138912 (nm) of the block
   handoff check: FAIL: 3 faults
   handoff: the check failed on the moved GDS pin, exit 1, as it must

Not checked
-----------

The check does not compare the SPEF with the netlist,
and it cannot see a Liberty view whose arcs are stale while its ports are
right. The checksum guards against views of an older layout, but no check
compares a view's timing with the layout.
