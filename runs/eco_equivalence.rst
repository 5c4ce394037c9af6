Release 1.1 synthesis and equivalence
=====================================

Release 1.1 makes the counters ``DESC_ERRORS``, ``ING_ERRORS`` and
``ING_SYMBOLS`` write-to-subtract. The patched RTL adds 19 registers to the
register slave, gates the write readys with ``rst_core_n`` and gives the
counters a new next state. This record shows that the patched RTL differs
from release 1.0 at exactly those registers, and gives the figures of its
synthesis.

The runs were made in branch ``eco-equiv`` at commit 8320070 on top of
3a0d741, with 4 threads. The patch was the copy whose SHA-256 begins with
``9e3b7388206e``. Its RTL hunks equal those of the patch in 3a0d741, and only
its testbench hunks differ. The runs were, in this order: ``make synth``,
``make eco-synth``, ``make eco-equiv``, ``make eco-equiv-bad``, the two
``make eco-equiv-final`` runs below and the check of the 1.0 netlist against
the 1.0 RTL (see *Tools*, section *Equivalence*).

Synthesis of the patched RTL
----------------------------

``make eco-synth`` synthesizes ``build/eco/src`` with the script and
settings of ``make synth`` into ``build/eco/synth/pembina_csb.v``. The 1.0
netlist that ``make synth`` writes is byte for byte the released one
(SHA-256 ``b17f5a7e…``). Counts are those that synthesis prints.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Cells, 22 memories included
     - 28,703
     - 29,008
   * - Standard cells
     - 28,681
     - 28,986 (+305)
   * - Registers
     - 8,837
     - 8,856 (+19)
   * - Area, memories included (um2)
     - 40,525.4
     - 40,562.3
   * - Slack by the synthesis estimate at 889 ps
     - +1 ps
     - +1 ps
   * - Inferred clock gates
     - 705
     - 705, the same instances

Every 1.0 register keeps its instance name in the 1.1 netlist. The latest
path by the estimate now ends at the enable of ``clockgate$_417`` instead of
``u_write_stage.used[1]``.

The counters are not behind a clock gate in either release. Their 48 flops
take the enable in their data logic. The 19 new registers sit behind the
instantiated register clock gate ``u_clock_reset.u_reg_clock_gate.u_icg``
alone, as every ``clk_reg`` register does, and synthesis added no gate of
its own for them.

.. list-table::
   :header-rows: 1

   * - Registers
     - Instances in the 1.1 netlist
     - Cells
   * - Counter write value (16)
     - ``u_regs.counter_write_value[0]$_DFF_P_`` to ``[15]``
     - ``DFFHQNx1_ASAP7_75t_R``
   * - Counter write request (3)
     - ``u_regs.counter_write_request[0]$_SDFF_PP0_`` to ``[2]``
     - ``[0]`` and ``[1]`` SL, ``[2]`` R
   * - Counters (48)
     - ``u_status.desc_errors[0]$_SDFFE_PP0P_`` to ``[15]``, and the same for
       ``ing_errors`` and ``ing_symbols``
     - R, except ``ing_errors[0]`` and ``[1]``, which are L

The readys stay ``u_regs.axil_awready$_SDFF_PP0_`` and
``u_regs.axil_wready$_SDFF_PP0_``.

What was compared
-----------------

The equivalence checker can't read a second RTL reference as its candidate
(see *Tools*, section *Release 1.1*), so ``make eco-equiv`` compares the reference of
the 1.1 RTL with the 1.0 netlist. The tools' own equivalence rule proves that
netlist equal to the 1.0 RTL, and it passed again in this run, in 16 s.

Both designs are cut at the registers of ``eco/equiv_points.txt``. Each of
them becomes an input of the same name in both, and the two new registers
exist in the reference alone. The proof run then has to find every output
and memory pin equal. Each changed register gets a further run, in which its
next state is an output too, and that run must find a difference there and
nowhere else. ``build/eco/equiv/result.txt`` gives the outcome.

Unequal points
--------------

.. list-table::
   :header-rows: 1

   * - Point
     - Kind
     - Result
   * - All other points (5,154, among them 448 output bits and 4,664 memory pins)
     - proof
     - equal
   * - ``u_status.desc_errors[15:0]``
     - changed
     - unequal, first at bit 0
   * - ``u_status.ing_errors[15:0]``
     - changed
     - unequal, first at bit 0
   * - ``u_status.ing_symbols[15:0]``
     - changed
     - unequal, first at bit 0
   * - ``u_regs.axil_awready``
     - changed
     - unequal
   * - ``u_regs.axil_wready``
     - changed
     - unequal
   * - ``u_regs.counter_write_value[15:0]``
     - new
     - only in release 1.1
   * - ``u_regs.counter_write_request[2:0]``
     - new
     - only in release 1.1

Bad inputs
----------

``make eco-equiv-bad`` copies the 1.1 RTL and changes one more register.
``axil_bresp`` then answers a write of ``ING_SYMBOLS`` with ``SLVERR`` (the
compare ``write_word > WORD_ING_SYMBOLS`` becomes ``>=``). The proof run
fails at the output of that register, and the target passes only for that
reason::

   axil_bresp[1]                                proof         13  unequal, outside the expected set
   unexpected: axil_bresp[1]
   eco-equiv: FAIL
   eco-equiv-bad: failed as it must, unexpected: axil_bresp[1]

A run with a time budget of 1 s (``make eco-equiv ECO_EQUIV_BUDGET=1``)
ended each of its six runs without an answer, and ``eco-equiv`` failed with
one ``failed:`` line for each.

.. list-table::
   :header-rows: 1

   * - Input
     - Proof run
     - ``eco-equiv``
   * - Patched RTL
     - equal
     - PASS
   * - Patched RTL with the ``axil_bresp`` change
     - unequal at ``axil_bresp[1]``
     - FAIL
   * - Patched RTL, 1 s budget
     - no answer
     - FAIL

Final netlist
-------------

``make eco-equiv-final`` proves ``build/eco/layout/final.v`` equal to the
1.1 RTL, with ``scan_out`` taken off and ``scan_en`` held at 0, as
``make equiv-placed`` does for release 1.0. That netlist does not exist yet,
so the rule was run on the 1.1 synthesized netlist
(``ECO_FINAL_NETLIST=build/eco/synth/pembina_csb.v``), where it passed. On
the 1.0 netlist it failed at ``axil_awready``, as it must.

Run times
---------

.. list-table::
   :header-rows: 1

   * - Target
     - Wall time
   * - ``make synth`` (1.0, rebuilt in an earlier run of the same tree)
     - 11 s
   * - ``make eco-synth``
     - 13 s
   * - ``make eco-equiv`` (proof 7 s, five register runs 8 to 9 s each)
     - 58 s
   * - ``make eco-equiv-bad``
     - 69 s
   * - ``make eco-equiv-final`` on the 1.1 synthesized netlist
     - 16 s
   * - ``make eco-equiv-final`` on the 1.0 netlist (bad input)
     - 110 s
   * - 1.0 netlist against the 1.0 RTL
     - 16 s

Not checked
-----------

* Each changed register is shown to differ at the first bit that the checker
  finds, not at each of its bits.
* The points are outputs and memory pins. A register that differs without
  reaching either is not reported.
* The cut registers may hold any value in the proof run, including values
  that the design never reaches. A difference that only such values cause
  would fail the run, although it is not real. None appeared.
* The checker does not judge the crossing from the ``clk_reg`` registers to
  the ``clk_core`` counters. Its timing belongs to the constraints and the
  sign-off.
* ``make eco-equiv-final`` has not run on a netlist with stitched scan
  chains, nor on ``final.v``. The layout's finishing stage writes
  ``final.v`` without naming it as a target, so run ``make eco-final``
  before ``make eco-equiv-final``.
