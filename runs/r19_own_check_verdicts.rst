=====================================================================
r19: verdicts of the own checks, and the stop in 1.2's ECO stage
=====================================================================

In r17, ``make signoff`` ended with exit 2 on release 1.2's hand-off
check. That miss stood in no pending list, and the README said that
nothing was open. The own-check targets only counted failures, so a known
miss, a new one and a row that no longer applied all looked alike. Each
miss of an own check now has a row in ``signoff/pending`` under a key
without a colon, ``LEVEL.CHECK`` (``pnc_12.handoff_liberty``), with its
figures and cause. ``make checks`` writes each check's result to a list,
and ``signoff/checks/verdict.py`` weighs that list against the level's
rows. A listed failure is OPEN. An unlisted failure fails, and so does a
row for a check that passes or that the level does not run. ``make
signoff`` ends with one line a level, from the level's sign-off verdict
and its own checks, and exits 0 only if every level is PASS or OPEN.

Sign-off reads the new row as the project's own. ``signoff run --only
lock`` passed on ``pnc``, ``pnc_eco`` and ``pnc_12`` with it, and opened
and failed nothing (``pass pending: 0 pending rows are not on the locked
list``). A row ``pnc_12:frozen`` added for one run turned that check's
missing start file into ``OPEN frozen``, so sign-off does read the file.

The four outcomes
=================

Each ran in a build folder of its own, at 4 threads, with release 1.0
built by ``make gds`` (3.5 minutes) and release 1.2 by the rebuild below.
``PENDING`` names a scratch pending list in place of ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Case
     - Command
     - Last line
     - Exit
   * - listed failure
     - ``make r12-checks``
     - ``pnc_12 own checks: OPEN pnc_12.handoff_liberty``
     - 0
   * - unlisted failure
     - ``make r12-checks``, ``PENDING`` an empty list
     - ``pnc_12 own checks: FAIL pnc_12.handoff_liberty``
     - 2
   * - stale rows
     - ``make checks``, ``PENDING`` a list with ``pnc.floorplan`` and
       ``pnc.handoff_liberty``
     - ``pnc own checks: FAIL stale pnc.floorplan; stale
       pnc.handoff_liberty``
     - 2
   * - all passing
     - ``make checks``
     - ``pnc own checks: PASS``
     - 0

Release 1.2's run passed 13 checks and failed the hand-off check, as in
r17. Release 1.0's passed 12 of 12. In the stale case the verdict names
each row:

.. code-block:: text

   pnc own checks: 12 passed, 0 failed
   FAIL  pnc.floorplan  stale row: the check passes
   FAIL  pnc.handoff_liberty  stale row: no such check at this level

The level lines of ``make signoff`` were seen on these results by the
recipe's verdict part, run alone with sign-off lines taken from r17 for
1.0 and 1.2 and the output of a ``--only lock`` run for 1.1:

.. code-block:: text

   pnc: PASS
   pnc_eco: FAIL SIGNOFF PARTIAL pnc_eco (not signed off): 1 passed; not run: ...
   pnc_12: OPEN pnc_12.handoff_liberty

A partial run counts as a failure at a level, as it must.

Release 1.2's ECO stage
=======================

The stage (``relayout/eco.tcl``) saved its database after the repair
branch without looking at the result. It now times the repaired layout on
a new extraction and stops before ``save_stage`` when setup is negative,
hold is below ``hold_target`` or the last route of the stage left
violations in its report. To see it stop, the stage ran on a copy of
1.2's ``11_finish.odb`` in a folder of its own, with a trial setting of
``hold_target`` at 1,000 ps (``RELAYOUT_TRIAL``). It took the repair
branch, routed 368 nets again and stopped after 33 s, with exit 1 and no
``12_eco.odb``:

.. code-block:: text

   Hold recovery: 279 of 1407 hold cells are not needed
   After the hold cells: setup 22.4 ps, hold 8.7 ps
   After repair: setup 22.4 ps, hold 11.1 ps
   Error: eco.tcl, 186 12_eco not saved: setup 22.4 ps, hold 11.1 ps (at least 1000.0 needed), 0 routing violations in .../reports/12_route_drc.rpt

The figures are the stage's own, on its extraction. Sign-off reads +27.0
and +8.4 ps on the same layout.

Without the router's hook, ``route_on_layers`` now writes a warning for
each call. On 1.2's ``7_clock_tree.odb`` with ``RELAYOUT_HOOKS`` unset it
gave:

.. code-block:: text

   Warning: no router hook for net layers, clock_trunk not bound to M6-M7
   Warning: no router hook for net layers, clock_quarter_net_0, clock_quarter_net_1 not bound to M6-M7

Release 1.2 rebuilt
===================

Both changes add a check and a message, so 1.2's built files must keep
their sums. A clone of commit 426add6, which holds both, ran ``make
r12-final r12-gds r12-views`` at 4 threads in an empty build folder in
6 minutes, synthesis included. The ECO stage passed its new check. Every
file has the sum of the release notes, and the committed views in
``handoff/1.2`` equal the ones built:

.. list-table::
   :header-rows: 1

   * - File
     - Release notes
     - This build
   * - ``eco/synth/pnc.v``
     - 1302a4cb...
     - 1302a4cb...
   * - ``r12/flow/final.def``
     - 60d47412...
     - 60d47412...
   * - ``r12/flow/final.gds``
     - 49170cbb...
     - 49170cbb...
   * - ``r12/views/pnc.v``
     - 7fb612c5...
     - 7fb612c5...
   * - ``r12/views/pnc_ss.spef``, ``pnc_ff.spef``
     - 41fc8444...
     - 41fc8444...

The stage no longer extracts a second time after saving. Its SPEF,
``12_eco.spef``, is the same as that of the earlier build (50eaae5b...).
Release 1.0's ``final.def`` and ``final.gds``, built in the same folder
for the verdict runs, kept their sums too (846b33a5..., 7ad0be30...).

Not run: a whole ``make signoff``, since it runs every level's sign-off in
full; release 1.1's own checks through the new verdict; a sign-off line
``SIGNOFF OPEN`` at a level, which no run has given; and a stop of the ECO
stage on a routing violation, which was not forced.
