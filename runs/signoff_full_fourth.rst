Fourth whole sign-off run
=========================

The fourth whole run (out folder ``build/signoff/full4``) judged the layout
of commit f14cd74, whose routed repair kept a 40% slew margin. It was
stopped after 7 minutes, once electrical had failed on exactly the net of
the third run and the cause was found.

.. code-block:: text

   FAIL  electrical   fail slew/func/SS: 27 pins over; worst load_slew5507/A 0.3226 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 273 s
   PASS  lvs          7 of 7 items passed, 431 s

The over-limit net is ``net5493``, one branch of the scan-enable buffer
tree with about 60 SE pins of the aligner's registers. The wider margin
changed nothing on it, because the repair never saw a slew there: both
modes hold ``scan_en`` constant by case analysis, so the timer propagates
no transition on its tree, while the sign-off's electrical check reads the
slew of every net. The routed repair now lifts the case analysis on
``scan_en`` and ``scan_mode`` for its slew pass and sets it again afterwards
(commit e9a5c1e). The rebuilt layout added 8 um2 of buffers, and the fifth
whole run judges it.
