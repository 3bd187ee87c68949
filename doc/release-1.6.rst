===========
Release 1.6
===========

Release 1.6 is the short-reach derivative of release 1.5. It keeps 1.5's
function at 1.125 GHz with a 64-word delay line and a 128-word history,
on smaller memories and in a smaller outline. Hubs whose leaves sit
within short reach see far less walk-off between the pilot and the data
than the +103 cycles that the 128-word delay line covers, and their
firmware needs a shorter history window. DELAY.D runs from 16 to 63, so 1.6 covers
walk-offs from -8 to +39 cycles, the history holds 128 words, and the ID
reads 0x504E4304. Everything else is release 1.5's, cycle for cycle, the
loss-of-lock flag included.

The delay line stands on four 1R1W 64x64 register files
(``fakeregfile_64x64``) and the history on a single-port 128x64 SRAM
(``fakeram7_128x64``), each behind a wrapper of its own. The memories
shrink from 1,825.8 to 1,297.5 um2, and the die is 88.776 x 123.39 um,
10,954 um2, 6.4% less than release 1.3's and 19.3% less than that of
releases 1.0 to 1.5. It is a new implementation from RTL to GDS and not a
drop-in for any earlier release. The picture (``make short-picture``)
shows the cells by unit, the regions and the spare cells in green.

.. image:: layout_units_16.png
   :width: 300

What is delivered
=================

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - Specification: memories, function, outline, floorplan, pin access,
       grid, clock tree with the leaf balance and the skew trim, spare
       cells, regions, targets
     - Design specification, Release 1.6
   * - Interface: the fields whose range changed, the IDs with their delay
       range and history depth
     - Interface description, Smaller memories (release 1.6)
   * - Patches on release 1.5's patched RTL, model and testbench, the
       layout's stages and settings, constraints, make rules and CI steps
     - ``short/``
   * - Design description
     - ``short/design.json``
   * - Sign-off configuration, with the release's own locked limits and
       the frozen check of ports and pin order against release 1.5's
       final DEF
     - ``signoff/pnc_16.toml``, ``signoff/pnc_16.limits.toml``
   * - LEF abstract, Liberty at SS and FF in both modes, constraints for the
       top
     - ``handoff/1.6/``
   * - GDS, netlist, SPEF at SS and FF
     - built by ``make short`` (not kept in the repository)
   * - Notes for the hub
     - Integration notes, Release 1.6
   * - Review
     - Design review, V1 to V4
   * - Run records
     - ``runs/``, r42 to r45

Releases 1.0 to 1.5 keep their scripts, views and built files, and
nothing that 1.6 adds changes them.

Building it
===========

Release 1.6's RTL, model, testbench and cases are release 1.5's patched
copies with the patches in ``short/`` on top, in ``build/short/src``. The
layout's stages write into ``build/short``.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make short``
     - synthesis at 888.9 ps, the layout to the final database, the GDS,
       the views, and release 1.5's final DEF without its memories for
       the frozen check, for which 1.5's layout is built first
   * - ``make short-checks``
     - the project's own 13 checks on 1.6's layout and views
   * - ``make short-signoff``
     - ``make short``, then sign-off of ``pnc_16`` and the own checks
   * - ``make short-equiv``
     - the final netlist proved equal to 1.6's RTL in full
   * - ``make short-compat``
     - release 1.5's cases on 1.6's RTL against 1.6's model, with every
       case that differs listed by name and field
   * - ``make short-pin-trial``
     - slice 0's delay memory and its part of the input strip routed
       alone on the placed layout

``make signoff`` builds 1.6 with the other releases and runs its
sign-off and own checks beside theirs.

Built files
===========

The same folders now build release 1.6.1 (its own release notes give its
sums); release 1.6's files below are built from tag ``v1.6``.

The built files are not kept in the repository. Built at 8 threads from
commit e90a7ba's scripts (run r45), release 1.6's have these SHA-256
sums. The SS and FF SPEF are one extraction, since ASAP7 has one set of
extraction rules.

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``build/short/synth/pnc.v``
     - ``3800e87b8830be03292bdbac9e0dd424ce9890e8dd1e11ecc6783d550a58e4c4``
   * - ``build/short/flow/final.def``
     - ``e84e34e0b07746e474eb1c0f34259a5774aeb17d70e9740c2d69221c3d4c2717``
   * - ``build/short/flow/final.gds``
     - ``7918ca3447a816ad0b079a7cf85e7df1490b3f70453701796560b282748c3d70``
   * - ``build/short/views/pnc.v`` (final netlist)
     - ``e26c0188dc03e8f62e7f6c8b91e0d2862af83f4ec112798dce5fe1d05bbd2bc6``
   * - ``build/short/views/pnc_ss.spef``, ``pnc_ff.spef``
     - ``cfdd084d11689f738746f282cb36e9bd0d6e80d4cfd5e3578e31a04eaf7d355c``

Results
=======

The table sets 1.6 beside release 1.3, the last new outline at 1.125 GHz.
The figures of 1.6 are those of run r45 unless another run is named.

.. list-table::
   :header-rows: 1
   :widths: 22 18 24 36

   * - Figure
     - Release 1.3 (r21)
     - Target of 1.6
     - Release 1.6
   * - Die area
     - 11,699 um2
     - at most 11,000 um2, 1,604 sites by 449 rows
     - 10,954 um2, 1,604 sites by 449 rows (floorplan check)
   * - Clocks, budgets, uncertainty, OCV, IR 3%, routing to M7, cells
     - met
     - met (locked limits)
     - met
   * - Setup slack at SS, ``func`` and ``shift``
     - +34.4 ps
     - at least +20 ps
     - +40.7 ps, +5,145 ps
   * - Hold slack at FF, ``func`` and ``shift``
     - +7.3 ps
     - at least +6 ps
     - +8.6 ps in both
   * - Logic and clock network power at TT on the workload
     - 23.09 and 4.90 mW
     - at most 23.2 and 5.0 mW
     - 22.98 and 4.80 mW
   * - Cell area, spare cells included
     - 5,817 um2
     - at most 6,100 um2
     - 5,837 um2, 39,609 placed cells
   * - Static IR drop
     - 0.78%
     - at most 1.05%
     - 0.78% on VSS at slice 1's delay memory, 0.57% on VDD at a memory
       clock buffer in the strip
   * - Throughput
     - 16 symbols a cycle
     - 16 symbols in every enabled cycle
     - 16 (bench)
   * - SLVT share of placed cells
     - 12.1%
     - at most 28%
     - 13.8% (own check)
   * - PLL loop delay
     - 6
     - 6
     - 6 (own check and bench)
   * - ``clk`` skew, own measure
     - 15.5 ps (listed miss)
     - at most 15 ps
     - 14.0 ps (own check), 13.7 ps by sign-off's measure
   * - Unit regions
     - 90% or more
     - at least 90% of each unit's cells in its region
     - 91.6% or more (the interpolator the lowest, the history recorder
       96.7%), 0.84% of the cells in no unit
   * - Spare cells
     - none
     - about 1% of placed cells, in every region
     - 406 in 29 groups, 40.6 um2, in every region (1.1% of the cells
       placed at that stage, 1.0% of the final 39,609)
   * - Routing
     - clean
     - 0 overflow after global routing, DRC and LVS clean
     - 0 overflow on every layer (the tightest spot 125% at (11.4, 65.0),
       over slice 2's delay memory), 0 router violations, DRC and LVS pass
   * - Equivalence
     - proved
     - final netlist equal to its synthesis, proved in full against 1.6's
       RTL
     - equal to its synthesis (sign-off), and 1,258 of 1,258 compare
       points proved against 1.6's RTL (own proof)
   * - Pin access at the delay column
     - \-
     - every pin reached on the trial
     - 206 of 206 pins reached, 0 faults (r42)

The logic power is the total of 70.22 mW less the memories' 47.24 mW. The
balance of the ``clk`` leaves on the global routes changed no cell on this
layout (14.0 ps before and after, on the estimate). The extraction read
16.2 ps, and the ECO stage's trim took it to 14.0 ps with four leaf
buffers swapped to their SLVT twins (insertion 197.0, 205.9 and 211.0 ps
at SS for the first, mean and last register).

Checks that passed
==================

Run r45 ran ``signoff run signoff/pnc_16.toml --record`` on the build of
commit e90a7ba and ended ``SIGNOFF PASS pnc_16: 30 passed``. The checks
``antenna`` (the kit has no antenna rules), ``levels`` and ``faults`` did
not apply, and ``record`` wrote 20 figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Sign-off check
     - Result in r45
   * - ``rebuilt``
     - the seven text views in ``handoff/1.6/`` equal the built ones
   * - ``frozen``
     - ports and pin order as release 1.5's, 0 changes
   * - ``bench``
     - 12 runs pass, the stall run among them, 16 symbols a cycle
   * - ``gatesim``
     - every bench run passes on the synthesized and the final netlist
       from four starts each
   * - ``coverage``
     - 99.4% of lines, 99.3% of branches
   * - ``mutants``
     - 28 of 30 caught, 20 of 20 on control
   * - ``equiv``
     - equal to the synthesis in 305 of 305 outputs, 5,968 of 5,968
       registers and 650 of 650 memory inputs
   * - ``rtl``
     - 305 of 305 outputs proved against the RTL, 4,525 of 5,968
       registers by proof and the rest over 64 random runs of 20,000
       cycles
   * - ``routing``, ``drc``, ``lvs``
     - no violation, open or short
   * - ``slack``, ``clocks``, ``electrical``
     - pass at SS, TT and FF in both modes, port skew at SS 7.7 ps on
       ``clk`` (at most 44.4 ps)
   * - ``power``, ``ir``, ``goals``
     - pass, the goals 10 of 10

The project's own checks and runs:

- Own checks (``make short-checks``, r45), 13 passed: floorplan with the
  fixed core and the memories' places, starting utilization (64.11%),
  aspect (1.400), SLVT share, loop delay, clock tree with its bound,
  four-state reset, ring of eight, scan shift through all eight chains,
  LEF, Liberty at SS and FF in both modes, eight copies placed and routed
  to from 1.6's LEF (476 nets, 0 violations), and the unit regions.
- The final netlist proved equal to 1.6's RTL in full, 1,258 of 1,258
  compare points, 305 outputs and 650 memory pins among them
  (``make short-equiv``, r45).
- Release 1.5's cases on 1.6's RTL against 1.6's model (``make
  short-compat``): 13 of 13 runs pass. The cases that differ from 1.5's
  are delay (``sym_out``), history (history words), lock (hp), lost (ID,
  hp), reset_ring and squelch (ID), and ring (DELAY after a write above
  63, HISTORY with post above 127, HISTORY's reset value, ID). The rest
  read as in 1.5.
- The pin access trial at the delay column (``make short-pin-trial``,
  r42): 206 of 206 connected pins reached, 0 routing faults after the
  router's third pass, so no fallback was taken.

What stays open
===============

- The memories have typical views only, so power and IR are estimates,
  and paths through the memories are timed with the 10% derate.
- The skew is met by the trim on the extracted wires, 1 ps under its
  bound. The balance on the global routes resized no cell in any of its
  four rounds on this layout. Its earliest group, slice 2's input port
  registers, lies on the input ports' hold paths, whose room the balance
  keeps, and the tries of r44 show that its rules stop a round from
  ending worse but do not close the 2 ps that the extraction adds. The
  ps left under the bound is for the wires that the ECO stage's later
  repairs move.
- The four-state reset run simulates 1.6's RTL, not its final netlist.
  The scan shift runs on the final netlist.
- Two mutants survive, as in release 1.5. Each takes the core reset away
  from one delay-line register, the write pointer ``wp`` of slice 3 and
  the held read address ``held_read_addr`` of slice 2. Neither can show at
  the ports in the bench's two-state runs: reads and writes both address
  from ``wp``, and the word read before the first step is always marked
  invalid. A hand-made copy of the first fails the four-state run; the
  second passes it too.
- The DRC deck ran on 36 of the die's 117 windows, and 41,364 markers in
  15 rules that stock blocks break too are not judged.
- The pin access trial judged slice 0's delay memory alone. The other
  three are covered by the full layout's routing and DRC.
- CI on a fresh clone of commit 70589ac, with 1.6's streams, passed 21
  of 21 in 864 s (r47). ``make signoff`` of all seven releases on a clean
  checkout of commit 05b6565 (r48, 6,954 s) rebuilt every file with the
  sums above and read PASS for 1.6.
