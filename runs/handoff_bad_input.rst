Hand-off view check on bad inputs
=================================

The view check of ``make handoff`` (``flow/handoff_check.tcl``) reads the
abstract, the three Liberty views and the netlist back in OpenROAD and
compares them with the ports and die of the routed layout's DEF. It was run
on three bad inputs, all from the working tree on top of commit 59bb9bd. Every
bad copy was made under ``build/handoff/`` and nothing of it is kept in the
repository.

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

Not checked
-----------

The check does not read the GDS, and it does not compare the SPEF with the
netlist. It cannot see a Liberty view whose arcs are stale while its ports
are right, as the last case shows. The checksum now guards against that
case, but no check compares a view's timing with the layout.
