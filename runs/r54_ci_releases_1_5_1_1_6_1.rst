=====================================================================
r54: CI with releases 1.5.1 and 1.6.1, on a fresh clone
=====================================================================

``.ci/run`` on a fresh clone of commit 52374e0, with an empty build
folder under ``/var/cache`` and an empty HOME, from 08:58 to 09:11 UTC
with nothing else running:

.. code-block:: text

   == ci-prepare passed in 73 s
   == ci-equiv passed in 391 s
   == ci-early passed in 125 s
   == ci-eco-early passed in 65 s
   == ci-r12-early passed in 71 s
   93 passed in 9.67s
   == ci-metal-model passed in 10 s
   == ci-metal-compat passed in 3 s
   == ci-function passed in 692 s
   == ci-metal-function passed in 692 s
   == ci-short-function passed in 692 s
   119 passed in 6.90s
   == ci-short-model passed in 692 s
   == ci-short-compat passed in 692 s
   == ci-resets-edge passed in 692 s
   == ci-short passed in 692 s
   ci: 22 passed, 0 failed

It took 774 s of wall time. The background and parallel lines give the
time from the start of those streams to the last of them, not each
stream's own time. The model tests are 1.5.1's (93) and 1.6.1's (119),
and ``ci-resets-edge`` runs both the reset-edge bench on the two patched
trees and its check that every scenario fails on 1.5 and 1.6 as
released.
