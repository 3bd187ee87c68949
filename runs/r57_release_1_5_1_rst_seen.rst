=====================================================================
r57: release 1.5.1, rst_seen and the core's link reset at once
=====================================================================

Cause
=====

Release 1.5.1 had the two link faults of r56 (its link reset was
``ring_rst | link_hold``, so a short core reset reopened the core's end
before the ring side had taken it), and a third of its own. The write at
the edge after the core reset's first reads registers that the reset may
have reached unevenly at that first edge. With hp reset and ``adv_q`` and
the PLL's step counter 60 ps late, the edge after wrote a partly reset
record at address 0, over a kept word (scenario G of the reset bench, on
the fault tree: "history word 0 reads 00002c50000000eb, not
92661665058305ea"). 1.4's clock tree, which the metal-only change keeps,
has no falling edge to sample the reset on, as 1.6.1's ``rst_late`` does.

The mend takes ``rst`` at every rising edge into ``rst_seen`` and holds
the record step off while it is high. That is enough only if the reset
reaches ``rst_seen`` no later, against its clock, than any register that
a write reads: then a register that took the reset at an edge means that
``rst_seen`` took it too. So ``rst_seen`` is a spare flop whose data pin
sits on the reset's root, the synchronizer's select (``_06787_``), and the
new own check ``reset_order`` compares the setup slack of the reset's
rising path at ``rst_seen`` with that at each of the 57 registers behind
the history memory's pins that the reset reaches, at SS and at FF, and
asks for a lead of 20 ps.

The core's link synchronizer takes ``link_fault | link_hold`` from a spare
NOR beside it, at once; the ring side's selects keep 1.5.1's
``ring_rst | link_hold`` on ``_46817_``.

Tries
=====

.. list-table::
   :header-rows: 1

   * - Try
     - What happened
     - Cause and fix
   * - 1
     - the change's own report: hold in ``shift`` at FF +1.9 ps, from
       ``link_hold`` to ``link_up``'s flop through the synchronizer's
       test bypass
     - the NOR is one gate shorter than 1.4's OR and inverter; the bypass
       leg takes the NOR through a spare buffer (+9.2 ps)
   * - 2
     - sign-off ``rtl``: 49 registers' next states differ (``frozen``,
       ``post_count``, ``record_count``, ``write_address``); the own
       proof ended INCONCLUSIVE twice, the second time with the same
       result (0 of 1,267 points)
     - ``rst_seen`` gated the write enable net ``_06799_``, which in
       1.4's netlist also advances hp, rc and the post count, while the
       RTL gated only the memory's pins; the RTL's record step now takes
       ``!rst_seen`` as a whole
   * - 3
     - moving the memory's pins off ``_06799_`` instead: the net has
       wiring on held layers
     - not taken
   * - 4, 5
     - gating 1.4's record-step AND (``_40777_``) at its reset input
       (``net3691``) or its frozen input (``_05944_``): both nets have
       wiring on held layers
     - its output is moved to a new net, and a spare NAND and inverter
       with ``rst_seen`` drive ``_06793_``, which has none

The change
==========

22 spare cells more than 1.5 (40 of 406) and 13 moved pins more (15), on
M2 to M4 with V1 to V3. 90 nets change, none with wiring on held layers.
New wiring of 1.5's and 1.5.1's change together: M2 14.9 um, M3 484.5 um,
M4 350.4 um. The change's report (``make metal-report``): ``func`` setup
+19.8 ps at SS and hold +9.2 ps at FF, as in r50; ``shift`` hold +9.2 ps.

Changing the comment on the reset pins in 1.4's constraints made 1.4's
synthesis and layout run again from scratch at 8 threads; every built
file of 1.0 to 1.4 kept the sum in its release notes (27 of 27), and
1.4's hand-off SDC differs from its committed copy in that comment only.

Results
=======

``reset_order`` on the final layout:

::

   slow: registers the reset reaches  57
   slow: hold-off register            590.7 ps
   slow: earliest other               481.9 ps (u_history.frozen$_SDFF_PP0_)
   slow: lead                         108.8 ps (at least 20)
   fast: lead                         62.3 ps (at least 20)
   CHECK reset_order: PASS

The check was seen to fail on two wrong inputs: with ``adv_q``'s flop
named as the hold-off register (lead -194.1 ps at SS, -115.4 ps at FF),
and with a spare NAND that the reset does not reach.

- Own checks (``make metal-checks``): 14 of 14, the Liberty views within
  0.37 ps of flat timing at every port once this layout's views were in
  ``handoff/1.5/`` (on the first run the check read the earlier views and
  missed ``rst_n`` and ``ring_rst_n`` by 30 ps in ``shift``).
- The final netlist proved equal to 1.5.1's RTL (``make metal-equiv``):
  EQUIVALENT, 1,267 of 1,267 compare points, 211 s on 8 threads.
- The reset bench on the final RTL: A to G pass on both releases;
  ``make resets-edge-faults`` fails E and G on 1.5.1 and E and F on
  1.6.1; ``make resets-edge-unmended`` gives 28 failing cases on each of
  1.5 and 1.6. Model tests 93 passed, ``make metal-compat`` 12 of 12.

Sign-off
========

``signoff run signoff/pnc_15.toml --record`` (1,530 s): ``SIGNOFF PASS
pnc_15: 30 passed; not applicable: antenna, levels, faults, record``. The
frozen check finds no change to base layers, clock tree, ports, pins, pin
order or outline, and 90 nets rerouted; ``rtl`` took 1,189 s and
``equiv`` 1,522 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - r50/r52 change
     - This change
     - Goal
   * - Setup at SS, ``func``
     - +26.3 ps
     - +26.3 ps
     - at least +10
   * - Hold at FF
     - +8.5 ps
     - +8.5 ps
     - at least +6
   * - Logic power at TT
     - 26.65 mW
     - 26.65 mW
     - at most 28.3
   * - Clock network power
     - 5.64 mW
     - 5.64 mW
     - at most 6.0
   * - Cell area
     - 5,932.1 um2
     - 5,932.1 um2 (the same cells)
     - at most 6,700
   * - Static drop
     - 0.85%
     - 0.85% (5.96 mV)
     - at most 1.05%
   * - ``clk`` skew, own measure; sign-off's
     - 14.5 ps; 14.7 ps
     - 14.5 ps; 14.7 ps
     - at most 15 (own)
   * - Mutants
     - 28 of 30
     - 28 of 30, the same two delay-line resets
     -
