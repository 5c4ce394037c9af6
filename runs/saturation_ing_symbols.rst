ING_SYMBOLS saturation run
==========================

``ING_SYMBOLS`` counts the symbols whose 273 RBs were all committed, and it
saturates at 0xFFFF (*Pembina-CSB interface*, Registers). Only whole symbols
of 3,276 transfers count, so the count reaches its limit after about 215
million ``clk_core`` edges, far beyond the twelve runs of the sign-off bench.
The testbench ``tb/csb_saturation_tb.sv`` drives the block to that point
through its ports. You run it with ``make saturation``, and ``make signoff``
runs it after the bench at 6 lanes. It is not one of the sign-off bench's
runs, which stay as they were.

The bench powers the block up, reads every register at its reset value
(and SLVERR with 0 from address 0x18), and writes ``WIDTH`` to 0x1B, the
reverse of its reset mapping. It then gives the error counters values of
their own: one symbol with a symbol field of 14 and one whose RB field is
wrong at transfer 130 (``ING_ERRORS`` = 2), and three error descriptors
(``DESC_ERRORS`` = 3). After that it sends 65,549 whole symbols back to back,
symbols 0 to 13 in turn, which is 65,535 and one more slot. Each RB carries
one of the 1,024 RBs of the reference model's vectors in
``tests/cases``. The pool entry and the modulation order of an RB change with
every pass through the slot, so a gather that returns an earlier pass does not
match.

Every 4,096 symbols, and at 65,534, 65,535 and 65,536, the bench stops ingest
at a symbol boundary, waits 80 edges and reads ``CTRL``, ``WIDTH``,
``STATUS``, ``DESC_ERRORS``, ``ING_ERRORS`` and ``ING_SYMBOLS``. It also
gathers 20 RBs of the two latest symbols, the first and last RBs included.
At the end it gathers all 3,822 RBs of the last slot, every one written after
the count saturated, and compares each beat with the model's result for its
pool entry at its width. A core reset must then clear the count to 0 and
leave ``WIDTH`` at 0x1B, and one more symbol must read as 1.

The run fails with BENCH FAIL and exit code 1 on any mismatch. It also fails
when ``ing_tready`` is low with a transfer offered, when a register access
is not answered within 400 edges or gathers do not finish within 20,000
edges, on an edge watchdog, and on the make rule's limit of 900 s. It fails
as well if ``ING_SYMBOLS`` was not judged at least once below, once at and
twice above the saturation value, or if fewer than a whole slot of beats was
checked.

Simulator
---------

Built in Verilator with the sign-off bench's options, the bench ran at about
43,000 edges a second (a 300-symbol run took 987,292 edges in 23 s), so the
whole run would take about 83 minutes. A profile put 83% of the time in one
combinational function, the record aligner's bit loops, which Verilator
evaluates at every edge even while no gather runs. Unrolling those loops
(``--unroll-count 1024``) and compiling with ``-O2`` brought it to about
150,000 edges a second, still about 24 minutes, after a 4-minute build. The
simulator named in ``tools/README.rst`` runs the whole count in under a
minute on 4 threads, so ``make saturation`` uses it. ``make
saturation-verilator`` keeps the Verilator build with the bench's options,
and on a 100-symbol run both simulators printed the same lines.

Results
-------

Runs of commit 3fc0fd2, whose RTL is that of b3f3759. Each took 4 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Input
     - Result
     - Wall time
   * - ``make saturation``
     - 65,549 symbols, saturation expected at 0xFFFF
     - BENCH PASS, 214,749,420 edges, 23 register checks, 4,213 beats
     - 50 s
   * - ``make saturation-bad``
     - ``+saturation=fffe``
     - BENCH FAIL, 5 errors
     - 45 s
   * - ``make saturation-bad SATURATION_BAD=+symbols=1000``
     - 1,000 symbols
     - BENCH FAIL, saturation never reached
     - 3 s
   * - Counter fault
     - ``rtl/csb_status.sv`` copied with the saturation guard of
       ``ing_symbols`` taken out
     - BENCH FAIL, 4 errors
     - 50 s

The passing run, from its log ``build/saturation/saturation.log``:

.. code-block:: text

   saturation: 61440 whole symbols, edge 201280178, ING_SYMBOLS 0xf000, ING_ERRORS 2, DESC_ERRORS 3, 303 beats checked
   saturation: 65534 whole symbols, edge 214692280, ING_SYMBOLS 0xfffe, ING_ERRORS 2, DESC_ERRORS 3, 323 beats checked
   saturation: 65535 whole symbols, edge 214695714, ING_SYMBOLS 0xffff, ING_ERRORS 2, DESC_ERRORS 3, 343 beats checked
   saturation: 65536 whole symbols, edge 214699148, ING_SYMBOLS 0xffff, ING_ERRORS 2, DESC_ERRORS 3, 363 beats checked
   saturation: 65549 whole symbols, edge 214741894, ING_SYMBOLS 0xffff, ING_ERRORS 2, DESC_ERRORS 3, 383 beats checked
   saturation: last slot gathered, 3822 beats checked against the reference model's results
   saturation: core reset after 65549 whole symbols
   saturation: 0 whole symbols, edge 214745998, ING_SYMBOLS 0x0000, ING_ERRORS 0, DESC_ERRORS 0, 4205 beats checked
   saturation: 1 whole symbols, edge 214749420, ING_SYMBOLS 0x0001, ING_ERRORS 0, DESC_ERRORS 0, 4213 beats checked
   BENCH PASS

The bench told to expect saturation at 0xFFFE:

.. code-block:: text

   BENCH FAIL edge 214695832: ING_SYMBOLS reads 0x0000ffff response 0 after 65535 whole symbols, expected 0x0000fffe
   BENCH FAIL edge 214749578: ING_SYMBOLS judged 19 times below, 1 times at and 0 times above saturation (at least 1, 1 and 2 needed)
   saturation-bad: the run with +saturation=fffe fails, as it must

The run of 1,000 symbols:

.. code-block:: text

   BENCH FAIL edge 3284052: ING_SYMBOLS judged 5 times below, 0 times at and 0 times above saturation (at least 1, 1 and 2 needed)

With the counter left to wrap, in a copy of the status module under
``build/saturation/fault`` (the RTL itself was not changed):

.. code-block:: text

   BENCH FAIL edge 214699108: ING_SYMBOLS reads 0x00000000 response 0 after 65536 whole symbols, expected 0x0000ffff
   BENCH FAIL edge 214741854: ING_SYMBOLS reads 0x0000000d response 0 after 65549 whole symbols, expected 0x0000ffff

Not checked
-----------

Every register read is taken at a quiet point, with ingest stopped and no
gather running, so a read that meets a count change is not tested here. No
gather runs during ingest, ``gth_tready`` is never low, and the run stays at
one width table. ``ING_ERRORS`` and ``DESC_ERRORS`` are held at 2 and 3,
not driven to their own limits. The whole count was not run in Verilator,
nor on either netlist.
