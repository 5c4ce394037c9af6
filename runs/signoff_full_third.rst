Third whole sign-off run
========================

The third whole run (out folder ``build/signoff/full3``) judged a copy of
the layout of commit 2c4a8c0, with M7 straps at half the mesh pitch and
the routed repair at a 25% slew margin. It was stopped after 16 minutes,
before DRC and the mutants, once its result for IR drop was in and a new
layout had been built for the one check that failed. Every check that
finished passed except electrical.

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 184 s
   PASS  bench        15 of 15 items passed, 207 s
   FAIL  electrical   fail slew/func/SS: 27 pins over; worst load_slew5507/A 0.3226 ns (at most 0.32),
                      u_gather_seq.record_user[6]$_DFFE_PP_/SE 0.3226 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 295 s
   PASS  lvs          7 of 7 items passed, 461 s
   PASS  gatesim      24 of 24 items passed, 858 s
   PASS  ir           2 of 2 items passed, 945 s

The denser M7 straps brought the static drop from 3.23% to 2.27% on VDD
(15.9 mV of 0.70 V, read from the run's voltage table) and 2.23% on VSS.
The electrical failure is a single scan-enable net in the aligner, whose
27 loads read 0.3205 to 0.3226 ns. The routed repair read it inside its
25% margin, so the margin was raised to 40% (commit f14cd74), which the
fourth whole run judges.
