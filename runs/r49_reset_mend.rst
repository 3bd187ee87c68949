=====================================================================
r49: resets between clock edges, the mend in RTL and its bench
=====================================================================

A reset pin may fall at any moment, and its synchronizer passes the
assertion on at once. Up to release 1.6 three places took it through logic
into storage that it does not clear: the history memory's enables
(``record_step`` had ``!rst``), the ring's selects of registers that a
core reset does not clear (``link_reset`` in the starts, the fetch block
and the APPLY count's enable), and in the core the two history command
halves, two registers cleared by ``link_down`` that a ring reset could
split. The mend (commit d3054d0) takes the reset into each of them through
a register: ``adv_q`` for the history write (1.6.1 also ``rst_late``, the
core reset at the falling edge), ``link_hold`` for every ring-side reader
of the link reset, and ``link_up`` for the command halves.

Bench of the mend
=================

``resets/reset_edge_tb.sv`` drops ``rst_n`` at 0.1, 0.3, 0.6 and 0.9 of
the ``clk`` period while the recorder writes (A), ``rst_n`` at 0.3 and
0.7 of the ring period with five kinds of ring traffic in flight (B), and
``ring_rst_n`` at 0.3 and 0.7 of the ``clk`` period while the core takes
an arm-and-trigger command (C). It fails if a history memory enable, a
ring select or a command half moves other than at an edge, or if a case
misses its condition.

.. list-table::
   :header-rows: 1

   * - Tree
     - Result
   * - 1.5.1 (``make resets-edge``)
     - PASS: 16 cases, 0 changes between edges (18 with scenario D)
   * - 1.6.1 (``make resets-edge``)
     - PASS: 16 cases (18 with scenario D), 0 changes between edges; the history pins move
       at the falling edge in 4 cases, where ``rst_late`` takes the reset
   * - 1.5 as released (``make resets-edge-unmended``)
     - FAIL in A (8 pin changes), B (18 select changes) and C (2)
   * - 1.6 as released
     - FAIL in A, B and C, the same counts

``make resets-edge-unmended`` passes only when all three scenarios fail on
both released trees. The bench was also seen to fail with the wrong probe
set, with a case whose condition was never reached, and without its
period.

Model and cases
===============

With the history enables on registers, a core reset whose first edge ends
a step writes that step's record before hp and rc restart. The model takes
it as ``core_reset(ends_step=True)``, and the case generator sets that for
every reset that the bench asserts in an enabled cycle (0.3 period before
the closing edge, in the second half, so 1.6.1's ``rst_late`` lets it
through too). That is one reset each in scan, squelch and lost and one or
two in reset_core, and one more that scan now adds, after which a freeze
reads the written word back. Five model tests cover the new argument.

.. list-table::
   :header-rows: 1

   * - Run
     - 1.5.1
     - 1.6.1
   * - Model tests (``make metal-model``, ``short-model``)
     - 93 passed
     - 119 passed
   * - Bench, 12 runs with the new cases
     - 12 of 12
     - 12 of 12
   * - Earlier cases (``metal-compat``, ``short-compat``)
     - 12 of 12 of 1.1's
     - 13 of 13 of 1.5's
   * - Released RTL against the new cases
     - scan fails at address 30
     - scan fails at address 30, reset_core at address 110

Later cases
===========

Sign-off's mutant check then drew two survivors on the mended RTL, each
fixed by a case rather than by the design. ``link_up`` stuck at 1 passed
every case, so ``reset_ring`` now serves history commands across two ring
resets (hp, rc and stamps read back after each); with the mutant the
core takes the last arm again during the reset and hp reads 24 or 32
instead of 100, on both releases. ``!link_reset`` stuck at 1 in the APPLY
count's enable passed too, so the reset-edge bench has a scenario D, a
core reset taken at the edge at which an apply's acknowledge arrives,
whose count must not rise; the mutant raises it on both releases. The
cases' README describes the new ``reset_ring`` scenario for 1.6.1 only,
since 1.6's patch rewrites that row.

Not covered
===========

- The bench runs the RTL with zero delays. It shows that the pins and
  selects move only at edges; it cannot show a register that takes a
  reset late, which is what ``rst_late`` guards against in 1.6.1.
- The clock gates' enables are ``adv_q | rst`` in five units, so they
  take the core reset between edges. What they gate is cleared by the
  reset or reloaded before it is used, as the model's unknown values after
  a core reset show, and the bench does not probe them.
- Release 1.5.1 has no falling-edge copy (its clock tree is 1.4's), so a
  reset that reaches the recorder's registers unevenly at its first edge
  can still let the edge after write a partly reset record. This is
  reasoned, not simulated.
