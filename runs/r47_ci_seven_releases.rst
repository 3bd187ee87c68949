=====================================================================
r47: CI with release 1.6's streams, on a fresh clone
=====================================================================

``.ci/run`` on a fresh clone of commit 70589ac (tag ``v1.6``), with an
empty build folder under ``/var/cache``, an empty HOME and ``CI=true``,
from 18:54 to 19:10 UTC with nothing else running:

.. code-block:: text

   == ci-prepare passed in 93 s
   == ci-equiv passed in 460 s
   == ci-early passed in 114 s
   == ci-eco-early passed in 75 s
   == ci-r12-early passed in 65 s
   == ci-function passed in 760 s
   == ci-short-function passed in 760 s
   == ci-short-compat passed in 760 s
   == ci-short passed in 760 s
   ci: 21 passed, 0 failed

It took 864 s of wall time, within the 860 to 940 s that CI of releases
1.0 to 1.5 took alone. The steps, with release 1.0's equivalence proof of
its stitched netlist (460 s), are the longest stream; the background and
parallel streams, release 1.6's among them, had all ended 760 s after the
preparation. The background and parallel lines give the time from the
start of those streams to the last of them, not each stream's own time.

Release 1.6 adds four of the 21: its model tests, release 1.5's cases on
its RTL (``make short-compat``), its function checks of sign-off
(``--only lock,design,bench,mutants,coverage``) and its layout stream
(synthesis, floorplan, global placement, spare cells and chains, the
placed and floorplan checks, the early sign-off on the stitched DEF and
the proof of the stitched netlist against its RTL). A first whole CI of
1.6's streams in a folder of the working tree took 1,500 s, with release
1.6's sign-off running beside it, and is not counted.
