=====================================================================
r31: release run of release 1.4
=====================================================================

``signoff run signoff/pnc_14.toml --release`` on the working build of
r30 (commit c78a880, whose later commits change only documents, run
records and CI rules), in 1,176 s beside a
fresh-clone CI and a clean-checkout build:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 4 s
   PASS  lock         3 of 3 items passed, 4 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS pnc_14: 31 passed; not applicable: antenna, levels, faults

Its figures equal r30's (setup +26.3 ps at SS, hold +8.5 ps at FF, logic
26.646 mW, cell area 5,932.1 um2), and the record check compared 22 of
them with r30's row in ``runs/signoff.csv``. Nothing was open.
