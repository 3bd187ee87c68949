=====================================================================
r52: sign-off of releases 1.5.1 and 1.6.1
=====================================================================

On the files of commit 8d6412e (the layouts of runs r50 and r51; the last
commit before it changed a comment of the metal change, and 1.5.1's final
DEF, GDS and netlist kept their sums, b8772c99..., e03f4948...,
00d72faf...), one whole sign-off at a time:

.. code-block:: text

   signoff run signoff/pnc_15.toml --record   SIGNOFF PASS pnc_15: 30 passed; not applicable: antenna, levels, faults, record
   signoff run signoff/pnc_16.toml --record   SIGNOFF PASS pnc_16: 30 passed; not applicable: antenna, levels, faults, record

The figures are in the release notes of 1.5.1 and 1.6.1 and in
``runs/signoff.csv``. In both runs the mutant check left the two
delay-line reset survivors that 1.5 and 1.6 left, and no other.

Beside them, on the same build:

.. list-table::
   :header-rows: 1

   * - Run
     - 1.5.1
     - 1.6.1
   * - Own checks
     - 13 of 13 (``make metal-checks``)
     - 13 of 13 (``make short-checks``)
   * - Proof against its RTL
     - 1,267 of 1,267, 223 s
     - 1,258 of 1,258, 206 s
   * - Earlier cases on its RTL
     - 12 of 12 of 1.1's (``make metal-compat``)
     - 13 of 13 of 1.5's (``make short-compat``)
   * - Model tests
     - 93 passed
     - 119 passed
   * - Reset-edge bench
     - PASS (``make resets-edge``)
     - PASS
   * - As released (``make resets-edge-unmended``)
     - every scenario fails, 28 cases
     - every scenario fails, 28 cases

Releases 1.0 to 1.4 were built again from scratch after the constraints'
comment on the reset pins changed. Every built file kept the sums in
their release notes, 27 of 27; their hand-off SDCs changed in that
comment alone.

Before these runs a 1.6.1 sign-off failed only ``crossings``: its reset
entry still named the ring's synchronizers, whose outputs no longer reach
the core, as senders. The entries of 1.5.1 and 1.6.1 now name what each
sends.
