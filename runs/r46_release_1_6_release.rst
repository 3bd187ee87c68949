=====================================================================
r46: release 1.6's release run
=====================================================================

``signoff run signoff/pnc_16.toml --release -j 12 --out
build/signoff/pnc_16_release`` ran on the layout and views of r45, with
the recorded rows of commit b0768d6 and the files that commit 70589ac
holds, from 18:08 to 18:23 UTC (875 s), with nothing else running. It
ended ``SIGNOFF PASS`` with nothing open:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 5 s
   PASS  frozen       2 of 2 items passed, 212 s
   PASS  equiv        6 of 6 items passed, 269 s
   PASS  slack        45 of 45 items passed, 352 s
   PASS  rtl          7 of 7 items passed, 683 s
   PASS  drc          3 of 3 items passed, 771 s
   PASS  ir           2 of 2 items passed, 851 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS pnc_16: 31 passed; not applicable: antenna, levels, faults

The other 22 checks passed as well. Release 1.6 is tag ``v1.6`` on commit
70589ac.
