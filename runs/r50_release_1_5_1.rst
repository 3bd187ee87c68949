=====================================================================
r50: release 1.5.1, the reset mend as a metal-only change
=====================================================================

Release 1.5.1 adds the mend of r49 to release 1.5's change on release
1.4's spare cells (``eco/metal/change.tcl``), in the same four steps on
1.4's final database: spares connected, new wiring routed on M2 to M4 in a
scratch copy that holds every other wire, spliced into the connected DEF,
and the final database read from it. 1.4's database was rebuilt first
and kept the sums of its release notes. The four steps take about 20 s.

The change
==========

- The history memory's write enable (``_40783_``) takes a record step of
  its own, ``acc_run && adv_q && !frozen``, from three spares; 1.4's AND
  with the core reset keeps feeding the recorder's state, where the reset
  wins anyway.
- The ring's link reset (``_46817_``) takes the ring reset, from its strong
  inverter through a spare, in place of ``link_fault``, so that a core
  reset reaches it only through ``link_hold``.
- APPLY's busy, queued and core_in_reset terms take the link reset in the
  read mux (two spares and one moved pin).
- ``link_up`` is a spare flop on the core's leaf clock, fed through a
  spare buffer. The command halves and the acknowledge take their next
  values through it, and the acknowledge's toggle is built anew without
  ``link_down`` in slice 3's nearest group, 15 um from the core's control.

In all 16 more spares (34 of 406 used) and 8 more moved pins (10). No net
that loses a pin has wiring on V4 or above, so each is routed again whole
on M2 to M4; 81 nets change (51 routed whole, 30 tapped).

What failed on the way
======================

.. list-table::
   :header-rows: 1

   * - Try
     - What happened
     - Cause and fix
   * - 1
     - 5 nets that lose a pin have wiring on held layers
     - each change moved to a pin whose net has none
   * - 2
     - the branch of ``_05963_`` is not routed; two nets keep no sink
     - the command logic built from ``command_take``'s other polarity;
       the splice lets a net left with one pin lose its wiring
   * - 3
     - with every ring reader moved to ``link_hold``: proof refuted at
       ``ring_out_data[1]`` after 402 frames, and a side by side
       simulation of RTL and final netlist saw ``apply_count`` and
       ``fetch_busy`` miss the ring reset's first edge (18 register
       differences)
     - 1.4's logic lets ``link_reset`` stand in for the ring reset where
       both clear a register, so the link reset keeps the ring reset
   * - 4
     - sign-off hold in ``shift`` at FF, -2.2 ps from ``link_hold`` to the
       new flop
     - a spare buffer in front of the flop
   * - 5
     - by reasoning: with the acknowledge cleared by ``link_down`` as it
       rises and the halves by ``link_up``, a split capture could leave a
       served request pending for one edge and take it again
     - the acknowledge is cleared through ``link_up`` too
   * - 6
     - sign-off routing: corner spacing on M4 between three new routes and
       a held wire in the north group's busiest column
     - the trigger's AND and two inverters moved to other groups, the
       frozen input tapped elsewhere
   * - 7
     - own liberty check: ring_rst_n's setup in ``shift`` modelled 153 ps,
       then 78 ps, off flat timing
     - the check reads the Liberty in ``handoff/1.5/``, which still held
       an earlier try's views; with this layout's views copied there it
       passes. The link reset's ring-reset input stays on the reset's
       strong inverter, so that the synchronizer's select drives no more
       than in 1.4

Results
=======

- The project's proof of the final netlist against 1.5.1's RTL (``make
  metal-equiv``): EQUIVALENT, 1,267 of 1,267 compare points, 223 s on 4
  threads.
- Side by side simulation of RTL and final netlist (a scratch bench, not
  kept): 886 control registers of the ring and the core compared at every
  edge, 150 random resets of either kind or both among random ring
  traffic, three seeds: no difference (it had seen 18 on try 3).
- The change's timing (``make metal-report``): ``func`` setup +19.8 ps at
  SS, hold +9.1 ps at FF.
- Own checks (``make metal-checks``): 13 of 13, the liberty check
  within 0.07 ps of flat timing on every port in both modes.
- Sign-off (``signoff run signoff/pnc_15.toml --record``): SIGNOFF PASS,
  30 passed; setup +26.3 ps at SS, hold +8.5 ps at FF, logic power 26.65
  mW, clock power 5.64 mW, cell area 5,932.1 um2 (the same cells), static
  drop 0.85%, sign-off's skew 14.7 ps; the frozen check holds every base
  layer, the clock tree and every mask from V4 up to 1.4's. Mutants: the
  two survivors of 1.5 (delay-line resets) and no other; the equivalence
  with the synthesis of 1.5.1's RTL took 1,255 s.
