======================================
r08: release 1.0 from a clean checkout
======================================

Release 1.0 is commit 7a4c6e8 (tag ``v1.0``). It differs from the layout of
r07 in two files that make reads: the GDS merge now writes no timestamps,
and the LEF's M4 and M5 obstructions carry ``DESIGNRULEWIDTH``. A clean
clone of the tag was built and judged in three runs.

``make signoff`` rebuilt every result from the checkout (synthesis, layout,
GDS, views) at 8 threads, ran the whole sign-off and then the own checks,
in 897 s:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed
   PASS  slack        45 of 45 items passed, 235 s
   PASS  record       21 of 21 items passed, 0 s
   figures: power_mw=71.864 setup_slack_ns=0.035988 hold_slack_ns=0.007501
            synth_cells=35739 die_area_um2=13566
   SIGNOFF PASS pnc: 29 passed; not applicable: lock, frozen, antenna,
   levels, faults
   checks: 12 passed, 0 failed

The clone stood outside the project's parent folder, where the locked
limits are kept for comparison, so ``lock`` had nothing to compare; the
release run below checked it. Every figure equals r07's, and the built
files have the SHA-256 sums given in the release notes, all seven equal to
those of the working build.

``signoff run signoff/pnc.toml --release`` on the same checkout and build,
moved beside the locked limits:

.. code-block:: text

   signoff 1.6d: pnc (block, asap7); logs in build/signoff/release
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 3 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS pnc: 30 passed; not applicable: frozen, antenna, levels,
   faults

It took 645 s, and its report gives the verdict PASS with the release bars
set.

``.ci/run`` on a fresh clone of the tag, with an empty HOME, passed in
409 s (ci: 7 passed, 0 failed).

Nothing was left open. The memories' figures rest on their typical-only
views and are estimates.
