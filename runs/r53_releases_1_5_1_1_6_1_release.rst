=====================================================================
r53: release runs of releases 1.5.1 and 1.6.1
=====================================================================

On the layouts and views of r50 and r51, with the rows that r52 recorded
in ``runs/signoff.csv`` and the files of commit e98350c (whose sign-off
inputs are those of commit 8d6412e; the commits between them change
documents, pictures and run records only), one whole sign-off at a time,
with nothing else running:

.. code-block:: text

   signoff run signoff/pnc_16.toml --release --out build/signoff/pnc_16_release   521 s
   PASS  equiv        6 of 6 items passed, 103 s
   PASS  frozen       2 of 2 items passed, 110 s
   PASS  slack        42 of 42 items passed, 194 s
   PASS  drc          3 of 3 items passed, 338 s
   PASS  ir           2 of 2 items passed, 405 s
   PASS  rtl          7 of 7 items passed, 521 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS pnc_16: 31 passed; not applicable: antenna, levels, faults

   signoff run signoff/pnc_15.toml --release --out build/signoff/pnc_15_release   1,526 s
   PASS  frozen       16 of 16 items passed, 184 s
   PASS  slack        42 of 42 items passed, 259 s
   PASS  drc          3 of 3 items passed, 466 s
   PASS  ir           2 of 2 items passed, 534 s
   PASS  rtl          7 of 7 items passed, 1223 s
   PASS  equiv        6 of 6 items passed, 1520 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS pnc_15: 31 passed; not applicable: antenna, levels, faults

The other 23 checks of each run passed as well. The figures the runs read
are r52's: setup +26.3 ps and hold +8.5 ps for 1.5.1 (``setup_slack_ns``
0.026334, ``hold_slack_ns`` 0.008482, logic power 26.648 mW), setup +34.5 ps
and hold +7.5 ps for 1.6.1 (0.034461, 0.007487, 22.894 mW).

In both runs the mutant check named the two delay-line reset survivors of
1.5 and 1.6 and no other. The ``rtl`` check, which passed, notes that its
comparison is not a full proof: 1,022 of 18,917 compare points of 1.5.1
and 1,438 of 18,846 of 1.6.1 rest on 20,000 random cycles. The project's
own proofs of the final netlists against the RTL are r52's (1,267 and
1,258 points, every one proved).

Releases 1.5.1 and 1.6.1 are tags ``v1.5.1`` and ``v1.6.1`` on commit
e98350c.
