=====================================
r24: release run of release 1.3
=====================================

``signoff run signoff/pnc_13.toml --release`` ran on r23's clean checkout
of commit 5eb37c3, on the layout and views that ``make signoff`` built
there, with the release bars set: nothing may be open. It took 951 s.

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 4 s
   PASS  lock         3 of 3 items passed, 4 s
   PASS  ir           2 of 2 items passed, 824 s
   SIGNOFF PASS pnc_13: 31 passed; not applicable: antenna, levels, faults

Its figures are r21's (setup +34.4 ps, hold +7.3 ps, logic power
23.09 mW, clock network 4.90 mW, drop 0.78%, cell area 5,817 um2, die
11,699 um2). Release 1.3 is tag ``v1.3``. The own skew target that release
1.3 misses (15.5 ps against 15 ps) is the specification's, not a check of
sign-off's, and stays listed in the README and the release notes.
