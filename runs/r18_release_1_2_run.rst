===================================
r18: the release run of release 1.2
===================================

On r17's clean checkout of commit d4f5224, after ``make signoff``,
``signoff run signoff/pnc_12.toml --release --out
build/signoff/pnc_12_release`` ran with the release bars: ``SIGNOFF
PASS``, 31 checks passed, nothing open, in 407 s.

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   figures: ... cell_area_um2=5820.7 ...
   SIGNOFF PASS pnc_12: 31 passed; not applicable: antenna, levels, faults

The release bars judge sign-off's checks only. The project's own
hand-off check is not among them and still fails on the interface arcs
(r17, README's open items).
