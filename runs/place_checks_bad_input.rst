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
