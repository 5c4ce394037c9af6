CI time
=======

CI runs the README's test command, ``make ci``, which is
``scripts/ci.sh``. Its last clean run, from a fresh clone with an empty
``HOME`` and an empty ``build/``, was reported at about 24 minutes against an
aim of 20, with about 20 of them in the sign-off function step (lock, design,
bench, coverage and mutants). That run was not repeated for this record.

Cause
-----

Every step was timed alone in a clone of commit 804b499, with at most 4
threads each. The layout steps, pinned at 8 threads in CI, were given 4 for
this, so the flow time is an upper bound.

.. list-table::
   :header-rows: 1

   * - Step
     - Threads
     - Time (s)
   * - ``model``
     - 1
     - 1.5
   * - ``signoff-function``
     - ``-j 4``
     - 358 (17.5 minutes of CPU)
   * - ``bench-lanes``
     - 4
     - 11.1
   * - ``powerup-xcheck``
     - 4
     - 0.7
   * - ``flow``
     - synthesis 4, layout 4
     - 57.4
   * - ``equivalence``
     - 4
     - 15.9
   * - ``signoff-early``
     - ``-j 4``
     - 199.6

The steps add up to under 11 minutes even on 4 threads, so the time goes to
the two sign-off steps. Both ran without ``-j`` before. A probe of the
mutant check without ``-j`` showed up to 13 of its processes at once, so its
default is not a single core, but why the function step took 20 minutes in
the last run was not found out.

Fix
---

``scripts/ci.sh`` now gives both sign-off steps an explicit core count and
runs the steps in two lanes side by side. The function lane runs the sign-off
function checks with ``-j 7``, then the bench at 6 lanes and the four-state
power-up run (4 threads each). The flow lane runs the reference model, the
flow through placement (synthesis on 4 threads, layout on its pinned 8), the
equivalence check (4) and the early sign-off with ``-j 8``. At no point do
the two lanes take more than 15 threads. Every step still writes its own log
under ``build/ci`` and a result file beside it, and a step that leaves no
result counts as failed. The script closes with a table of the step times,
its wall time and the line ``N passed, N failed``.

Result
------

CI was run on a fresh clone of commit 8807ade with an empty ``HOME``
(``HOME=$(mktemp -d) .ci/run``). It started at a machine load of 7.2 and
took 251 s from start to exit, package install included:

.. code-block:: text

   ci: step times (s)
   ci:   model              pass          2
   ci:   signoff-function   pass        232
   ci:   bench-lanes        pass         13
   ci:   powerup-xcheck     pass          1
   ci:   flow               pass         56
   ci:   equivalence        pass         15
   ci:   signoff-early      pass        171
   ci: wall time 246 s
   7 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - CI wall time
     - about 24 minutes (last clean run, as reported)
     - 251 s
   * - Sign-off function step
     - about 20 minutes
     - 232 s (``-j 7``), mutants 231 s
   * - Early sign-off step
     - not known
     - 171 s (``-j 8``)

The lanes end within a few seconds of each other (246 s and 244 s).

CI on the release
-----------------

``.ci/run`` was run again in a fresh clone of commit 166c237, after the
release run, with an empty ``HOME``. It printed ``7 passed, 0 failed``
after 251 s (the script's own wall time 246 s), with the function lane's
sign-off step at 235 s and the early sign-off at 170 s.

CI on release 1.1
-----------------

Release 1.1 adds a step to the function lane, ``eco-function``, which
applies the patch and runs the sign-off's lock, design, bench, coverage and
mutant checks on ``signoff/pembina_csb_eco.toml`` with ``-j 7``, then the
four-state power-up run on the patched sources. ``.ci/run`` was run in a
fresh clone of commit d4f8f1c with an empty ``HOME``, and printed
``8 passed, 0 failed`` after 546 s:

.. code-block:: text

   ci: step times (s)
   ci:   model              pass          3
   ci:   signoff-function   pass        257
   ci:   bench-lanes        pass         12
   ci:   powerup-xcheck     pass          1
   ci:   eco-function       pass        269
   ci:   flow               pass         68
   ci:   equivalence        pass         19
   ci:   signoff-early      pass        194
   ci: wall time 540 s
   8 passed, 0 failed

The function lane now sets the wall time (540 s against 281 s for the flow
lane), still well inside the aim of 20 minutes. The lock item was judged
in this clone.

After the release run, ``.ci/run`` was run again in a fresh clone of
commit 7f1cc93, whose code is that of the release (later commits change
documents only), with an empty ``HOME``. It printed ``8 passed, 0 failed``
after 505 s (the script's own wall time 499 s), with ``eco-function`` at
245 s and ``signoff-function`` at 240 s.

CI on release 2.0
-----------------

Release 2.0 adds three steps to the end of the flow lane, for the 1.2 GHz
grade: ``grade-flow`` (``make grade-ci-flow``, the grade's synthesis and
flow through detailed placement, held to the router's own checks),
``grade-early`` (``make grade-early`` with ``-j 8`` and its output in
``build/ci/signoff_grade_early``) and ``grade-equivalence``
(``make grade-equiv-placed``, the placed and scan-stitched netlist against
the release 1.1 RTL). ``grade-early`` is given ``-o grade-ci-flow``, so that
it does not repeat the router checks that ``grade-flow`` has just made
(18 s).

``.ci/run`` was run in a fresh clone of commit 6974a23 beside the main
working tree, with an empty ``HOME`` and no other environment than
``PATH``, ``FLOW_HOME`` and ``PDK_ROOT``. It printed ``11 passed, 0 failed``
after 731 s (the script's own wall time 725 s):

.. code-block:: text

   ci: step times (s)
   ci:   model              pass          3
   ci:   signoff-function   pass        335
   ci:   bench-lanes        pass         15
   ci:   powerup-xcheck     pass          1
   ci:   eco-function       pass        315
   ci:   flow               pass         90
   ci:   equivalence        pass         22
   ci:   signoff-early      pass        266
   ci:   grade-flow         pass         81
   ci:   grade-early        pass        241
   ci:   grade-equivalence  pass         22
   ci: wall time 725 s
   11 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Lane
     - Release 1.1 (d4f8f1c)
     - Release 2.0 (6974a23)
   * - Function lane
     - 540 s
     - 666 s
   * - Flow lane
     - 281 s
     - 725 s (the grade's steps 344 s)
   * - Wall time of ``.ci/run``
     - 546 s
     - 731 s

The flow lane now sets the wall time, and CI stays inside the aim of 20
minutes, so no third lane was added. A whole sign-off run of the grade
(``signoff/pembina_csb_1200mhz.toml``) ran on the machine for the whole of
this CI run, and the one-minute load stood between 18 and 27 on the 15
cores. The steps that both releases share took 16% to 37% longer than in
the run on d4f8f1c, so the figures above are upper bounds.

Repeat on the documents of release 2.0
--------------------------------------

``.ci/run`` in a fresh clone of commit 86e9e89, with an empty HOME, ended
with ``11 passed, 0 failed`` after 840 s (the script's own wall time) and
848 s in all. The release run of release 2.0 (``make signoff``, in its
sign-off of release 1.0) ran on the machine for the whole of it.

.. code-block:: text

   ci:   model              pass          3
   ci:   signoff-function   pass        382
   ci:   bench-lanes        pass         22
   ci:   powerup-xcheck     pass          2
   ci:   eco-function       pass        369
   ci:   flow               pass        109
   ci:   equivalence        pass         34
   ci:   signoff-early      pass        286
   ci:   grade-flow         pass        103
   ci:   grade-early        pass        276
   ci:   grade-equivalence  pass         29
   ci: wall time 840 s
   11 passed, 0 failed

Repeat on the strengthened testbench
------------------------------------

``.ci/run`` in a fresh clone of commit 78cf764, with an empty HOME and no
other environment than ``PATH``, ``FLOW_HOME`` and ``PDK_ROOT``, ended with
``11 passed, 0 failed`` after 351 s (the script's own wall time) and 355 s
in all. Nothing else ran on the machine during it, where the runs above
shared it with other jobs, so these times are not comparable with theirs.

.. code-block:: text

   ci:   model              pass          1
   ci:   signoff-function   pass        158
   ci:   bench-lanes        pass          6
   ci:   powerup-xcheck     pass          1
   ci:   eco-function       pass        186
   ci:   flow               pass         29
   ci:   equivalence        pass          7
   ci:   signoff-early      pass         96
   ci:   grade-flow         pass         32
   ci:   grade-early        pass        102
   ci:   grade-equivalence  pass         11
   ci: wall time 351 s
   11 passed, 0 failed

With release 2.1
----------------

CI gained release 2.1's flow through placement, its early sign-off and
the equivalence of its placed netlist with its RTL. ``.ci/run`` in a fresh
clone of commit 4d76506, with an empty ``HOME``, ended with ``14 passed, 0
failed`` after 237 s. No other job ran on the machine during it.

.. code-block:: text

   ci:   model              pass          1
   ci:   signoff-function   pass        116
   ci:   bench-lanes        pass          3
   ci:   powerup-xcheck     pass          1
   ci:   eco-function       pass        116
   ci:   flow               pass         18
   ci:   equivalence        pass          5
   ci:   signoff-early      pass         57
   ci:   grade-flow         pass         18
   ci:   grade-early        pass         53
   ci:   grade-equivalence  pass          6
   ci:   lp-flow            pass         19
   ci:   lp-early           pass         54
   ci:   lp-equivalence     pass          6
   ci: wall time 237 s
   14 passed, 0 failed

With release 2.2
----------------

Release 2.2 adds no CI step: its spare stage starts from the routed layout
of release 2.1, and CI builds the flow through placement only. The
floorplan and scan check that CI runs on every placed release gained the
spare rule. ``.ci/run`` in a fresh clone of commit 827d8a7, the first
commit after the release run of release 2.2, with an empty ``HOME`` and only
the default ``PATH``, ended with ``14 passed, 0 failed`` after 360 s. No
other job ran on the machine during it.

.. code-block:: text

   ci:   model              pass          1
   ci:   signoff-function   pass        123
   ci:   bench-lanes        pass         14
   ci:   powerup-xcheck     pass          0
   ci:   eco-function       pass        148
   ci:   flow               pass         41
   ci:   equivalence        pass          6
   ci:   signoff-early      pass         59
   ci:   grade-flow         pass         41
   ci:   grade-early        pass         77
   ci:   grade-equivalence  pass         13
   ci:   lp-flow            pass         39
   ci:   lp-early           pass         73
   ci:   lp-equivalence     pass          8
   ci: wall time 358 s
   14 passed, 0 failed

CI on release 2.3
-----------------

Release 2.3 adds ``metal-function`` to the end of the function lane: ``make
metal-function`` applies the release 2.3 patch and runs the sign-off's lock,
design, bench, coverage and mutant checks on
``signoff/pembina_csb_1200mhz_metal.toml`` with ``-j 7``, then the
four-state power-up run on the patched sources. The step is counted among
the results, so the script now reports 15 steps. ``.ci/run`` was run in a
fresh clone of commit 76f6c42 with an empty ``HOME`` and no other
environment than ``PATH``, ``FLOW_HOME`` and ``PDK_ROOT``, while the release
run of release 2.3 ran on the same machine (one-minute load 15.2 at the
start). It ended with ``15 passed, 0 failed`` after 610 s (the script's own
wall time 604 s):

.. code-block:: text

   ci:   model              pass          2
   ci:   signoff-function   pass        221
   ci:   bench-lanes        pass         10
   ci:   powerup-xcheck     pass          2
   ci:   eco-function       pass        194
   ci:   metal-function     pass        177
   ci:   flow               pass         47
   ci:   equivalence        pass         14
   ci:   signoff-early      pass        143
   ci:   grade-flow         pass         46
   ci:   grade-early        pass        134
   ci:   grade-equivalence  pass         12
   ci:   lp-flow            pass         26
   ci:   lp-early           pass         76
   ci:   lp-equivalence     pass          8
   ci: wall time 604 s
   15 passed, 0 failed

The function lane sets the wall time (604 s of its steps against 508 s
for the flow lane), inside the aim of 20 minutes.

After the document corrections and the new locked limits
--------------------------------------------------------

``.ci/run`` in a fresh clone of commit 4a1fa60, whose changes since
76f6c42 are documents and the locked limits of the compact outline of the
1.2 GHz grade, with an empty ``HOME`` and no other environment than
``PATH``, ``FLOW_HOME`` and ``PDK_ROOT``, ended with ``15 passed, 0
failed`` and exit 0, with a wall time of 516 s (520 s for ``.ci/run`` with
its package step). The lock item found all locked files of the project.
No other job ran on the machine.

.. code-block:: text

   ci:   signoff-function   pass        155
   ci:   eco-function       pass        149
   ci:   metal-function     pass        204
   ci:   signoff-early      pass         91
   ci: wall time 516 s
   15 passed, 0 failed

Not checked
-----------

The sign-off's lock item was not applicable in the clone of commit
8807ade, so it was not judged in that run. Other jobs ran on the machine at
the same time, so the times can move by some tens of seconds. The layout
steps were timed at 4 threads for the table above and at 8 only in the CI
run.
