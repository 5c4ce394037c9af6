Placement checks on bad inputs
==============================

The floorplan check (``scripts/check_floorplan.py``) and the flow checks that
``make ci-flow`` runs (``flow/check_flow.tcl`` under the router's strict mode)
were each run once on a deliberately broken copy of a good placement, to see
them fail. The good input was ``build/layout/2_place.def`` and ``.odb`` from
``make place`` on the 28,184-cell netlist, from the working tree on top of
commit 8b3d805. Every bad copy was made in ``build/layout/bad/`` and nothing
of it is kept in the repository.

Floorplan check
---------------

In the first copy the DEF orientation of one north bank
(``u_even_group.g_bank[0]``) was changed from ``FS`` to ``N``. The check
found it and nothing else::

   check_floorplan: FAIL: north banks are MX (1 otherwise)
   check_floorplan: 1 checks failed

In the second copy the scan input of one flop (``u_align.odd_word[15]``) was
taken off its net, which cuts chain 4 after 1,043 flops::

   check_floorplan: FAIL: chain 4 runs from scan_in[4] to scan_out[4] through 1043 flops
   check_floorplan: FAIL: 8 chains balanced within one register (1043 to 1097)
   check_floorplan: FAIL: every scan flop is on a chain (53 are not)
   check_floorplan: FAIL: chain lengths agree with build/layout/scan_chains.txt
   check_floorplan: 4 checks failed

Both runs exited with 1. On the good DEF all 38 of its checks pass.

Floorplan check on the final DEF
--------------------------------

The floorplan check must hold on the final DEF too, because ``make signoff``
will run it there. It was run on ``2_place.def`` and ``final.def`` of the
layout of commit e9a5c1e (the copies in ``build/snap7/layout``), with
``flow/settings.tcl``, that layout's ``scan_chains.txt`` and
``build/synth/pembina_csb.v``. The placed DEF passed
all 38 checks, and the final DEF failed the scan-enable tree::

   check_floorplan: pass: scan enable reaches 8794 of 8794 flops
   check_floorplan: FAIL: scan enable port drives a buffer tree (35 loads on the port)
   check_floorplan: 1 checks failed

The tree meets the item in both DEFs, since the port drives one buffer
(``load_slew5360``) in each. The routed repair rebuffered the tree below
that buffer (406 repeaters after placement, 413 in the final DEF, some of
them SLVT), but the check traces through repeaters, so that change did not
matter. The cause was the DEF reader of the check. It took every pair in
parentheses in a net's entry for a pin, and in a routed DEF the wiring that
follows the pins is written as points such as ``( 55980 5520 )`` and
``( 45996 * )``. The port's net carries 34 of them, so the item counted 35
loads. Over the whole final DEF, 37,963 of the 38,098 nets were read with
1,348,538 such false pins. No other item counts the members of a net, and
the items that trace nets (the chains and the scan-enable reach) look for
pin names that no point carries, so they passed on the final DEF for the
right reason.

The reader now takes the pairs of a net's entry only up to its first option
(``+ ROUTED``, ``+ USE`` and the like), which holds for the placed and the
routed DEF alike. The item is unchanged.

.. list-table::
   :header-rows: 1

   * - DEF
     - Before the fix
     - After the fix
   * - ``2_place.def``
     - 38 of 38 pass, 1 load on the port
     - 38 of 38 pass, 1 load on the port
   * - ``final.def``
     - 37 of 38 pass, 35 loads on the port
     - 38 of 38 pass, 1 load on the port

After the fix, the check prints the same lines for both DEFs, the file name
aside. To see the item
fail again, the SE pins of 20 flops (the first found, starting with
``u_even_group.write_data[24]``) were taken off their buffer nets and put on
the net of the ``scan_en`` port, once in a copy of the placed DEF and once in
a copy of the final DEF, where they stand ahead of the net's wiring. Both
copies failed this item and nothing else, and both runs exited with 1::

   check_floorplan: pass: scan enable reaches 8794 of 8794 flops
   check_floorplan: FAIL: scan enable port drives a buffer tree (21 loads on the port)
   check_floorplan: 1 checks failed

In a third copy, of the final DEF, the SE pin of ``u_align.odd_word[15]`` was
taken off its net. The reach item failed alone, with exit 1::

   check_floorplan: FAIL: scan enable reaches 8793 of 8794 flops
   check_floorplan: 1 checks failed

These copies were made in ``build/h4/bad/``. The earlier bad inputs (the
turned bank and the cut chain) were not run again on the final DEF. The
``check-floorplan`` rule still reads the placed DEF, so the runs on the final
DEF were started outside make, with the same arguments.

Flow checks
-----------

.. list-table::
   :header-rows: 1

   * - Bad input
     - What stopped the run
     - Exit
   * - Functional SDC with ``set_false_path -to [get_pins no_such_register/D]``
     - ``pin 'no_such_register/D' not found``, and the strict mode stops there
     - 2
   * - Functional SDC without the output delays of ``gth_*``
     - ``There are 404 unconstrained endpoints.``, and the strict mode stops there
     - 2
   * - ``u_odd_group.g_bank[1]`` moved 20 um west, onto its neighbour
     - ``u_odd_group.g_bank\[1\].u_sram.u_macro overlaps u_odd_group.g_bank\[0\].u_sram.u_macro``
     - 1
   * - The ``VDD`` pin of one repair buffer taken off its net
     - the router's own power-grid check, with one supply pin on no net
     - 1

Note that OpenROAD's own ``check_power_grid`` passed the last copy, because
it traces the shapes of the grid and not the pins on each net. The router's
power-grid check, named in the hook of the strict mode, is what failed it.

Not checked
-----------

A missing clock on a register and a combinational loop were not tried as bad
inputs, although ``check_setup`` is asked for both.
