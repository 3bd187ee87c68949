============================================
r11: the release run of release 1.1
============================================

``signoff run signoff/pnc_eco.toml --release`` ran on the clean checkout
and build of r10 (commit 4a05dcf), beside the locked limits, and took
2,410 s. Its report gives the verdict PASS with the release bars set and
nothing left out.

.. code-block:: text

   signoff 1.6d: pnc_eco (block, asap7)
   PASS  rebuilt      7 of 7 items passed, 2 s
   PASS  lock         2 of 2 items passed, 2 s
   PASS  frozen       7 of 7 items passed, 141 s
   PASS  rtl          7 of 7 items passed, 1072 s
   PASS  equiv        6 of 6 items passed, 2402 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS pnc_eco: 31 passed; not applicable: antenna, levels, faults

The inputs that the report lists carry the sums of the release 1.1 notes
(for example ``final.def`` 4efb94cf..., ``final.gds`` e463b3b5...). Nothing
was open. Power and IR drop rest on the memories' typical-only views and
are estimates.
