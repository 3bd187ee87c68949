=============
Design review
=============

The plan was reviewed before design work by readers who had no part in it and
got only the requirements and the plan. They worked cases through it by hand
and ran nothing. A second reading of the plan and the requirements added the
cases S1 to S5, and a reading of the signed-off layout of run r06 added C1
to C7. The table keeps each failing case, its severity, the fix or
the reason for none, and the run or check that covers it. Bench runs are named
by their ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``sym_in`` registered every cycle while ``sym_out`` moves under
       ``adv_q``: with ``adv_en`` = 1,1,0,1,1,1 a token is lost and the next
       repeated, and two blocks built alike fall out of lock-step.
     - serious
     - Both symbol port registers are enabled by ``adv_q`` and transfer at
       the steps only.
     - bench ``stall``: random gaps, single and in runs, bit-identical to the
       gap-free stream at the same latency in steps
   * - R2
     - Registers behind ``adv_q`` clock gates miss a synchronous reset that
       falls in a gap.
     - serious
     - Every gate's enable is ``adv_q`` or the core reset.
     - bench ``reset_core``: reset asserted and released inside a gap;
       four-state reset simulation
   * - R3
     - Unreset tone-path registers feed the cleared accumulators after reset,
       and outputs are released before a defined phase reaches them.
     - serious
     - The loop filter, accumulators, lock detector and history start at
       step L_LF; ``sym_out`` is zero until its word is valid; the model does
       the same.
     - bench ``reset_core`` (output checked from the first cycle after
       reset); gate-level simulation from random and all-ones starts;
       four-state reset simulation
   * - R4
     - Without padding, zero walk-off falls at D = 12.5 for 8 taps, below the
       shortest delay of 16, and moves with TONE_TAPS.
     - serious
     - The tone path is padded by N_pad = 14 - floor(T/2) registers and a
       half cycle in the interpolator, so zero walk-off is D = 24 for every T.
     - bench ``delay``: D = 16, 24 and 127 with a known walk-off, against the
       model
   * - R5
     - A reset of one domain alone breaks the pairing of a toggle handshake:
       a false apply, or an apply taken as done while the core samples a
       changing transfer register.
     - serious
     - Both ends of each toggle pair are cleared by either reset, a channel
       is ignored while either side is in reset, and the reload after a core
       reset is an ordinary apply.
     - bench ``reset_ring`` and ``reset_core``, each in mid-apply
   * - R6
     - After a core reset, symbols pass with default or stale configuration
       for a number of cycles that depends on the ring's phase.
     - serious
     - The core stays in its reset state until the reload has landed; the
       step count and apply stamps are readable.
     - bench ``reset_core``, aligned with the model from the readable stamps
   * - R7
     - Ring reads of core-side state can't finish within a hop, or while
       ``adv_en`` is low or the core is in reset.
     - serious
     - Ring-domain registers answer in place; core words are fetched by a
       posted request with a ready flag; a fetch during a core reset
       completes at once; crossings run on the ungated clock.
     - bench ``ring`` and ``history`` (freeze and read with ``adv_en`` low),
       ``reset_core`` (fetch during reset)
   * - R8
     - The delay macro is not promised to hold its output while disabled.
     - minor
     - The macros read every cycle.
     - bench ``stall``
   * - R9
     - Configuration applied only in an enabled cycle, so bring-up with
       ``adv_en`` low never completes.
     - minor
     - Covered by the fix of R7.
     - bench ``ring``: configuration with ``adv_en`` low
   * - R10
     - A history read and a re-arm crossing on separate toggles could meet a
       recording write.
     - minor
     - The core serves a history read only while frozen; otherwise
       "not frozen".
     - bench ``history``: read while recording
   * - R11
     - The ``adv_q`` enable budget of 700 ps left out the clock gates' early
       clock and the macros' clock lead.
     - minor
     - Budget restated as about 620 ps (640 ps for SRAM enables).
     - placed timing of the enable paths at SS, recorded in runs/
   * - R12
     - The 3% IR-drop limit could be read as the whole drop from the hub's
       bumps to the cells.
     - minor
     - None: the limit is the block's own drop at its M9 pins, and the
       integration notes state the feed points and that the hub's drop comes
       on top.
     - sign-off IR-drop check with the stated feed points
   * - R13
     - The reason given for a 15 um west strip (short rows get no taps) was
       disputed.
     - minor
     - The strip is sized from its contents, and taps on the short rows are
       checked.
     - sign-off placement tap rule on the floorplan
   * - S1
     - In a gap, the delay line's read address has already moved on, so
       each gap loses one word and repeats the next.
     - serious
     - In a cycle with ``adv_q`` low the macro gets the address presented in
       the last enabled cycle, so it reads the same word again.
     - bench ``stall``
   * - S2
     - If the ring reset ends after the core reset, the core waits for an
       apply that nobody starts.
     - serious
     - The core raises "configuration needed" until a load lands, and the
       ring side applies whenever it sees it with no apply in flight.
     - bench ``reset_ring``: ring reset released long after the core reset
   * - S3
     - A ring reset during an apply can leave the running core with a mixed
       configuration.
     - serious
     - The transfer register has no reset and changes only when an apply
       starts; the core loads it from one registered load pulse; the ring
       clears its request toggle two ring cycles after reset.
     - bench ``reset_ring``: ring reset during an apply
   * - S4
     - A second apply before the first is acknowledged has no defined
       outcome and can be lost.
     - serious
     - Applies merge: a queued flag starts one more transfer of the current
       shadows when the acknowledge arrives.
     - bench ``ring``: two applies back to back, the last value takes effect
   * - S5
     - A D raised soon after reset sends out memory words not written since
       the reset.
     - serious
     - A written-word count marks reads with D above it invalid, and invalid
       words leave as zero; the model does the same.
     - bench ``delay``: D raised soon after reset
   * - C1
     - The block has 35,739 synthesized and 40,891 placed cells at the
       largest tone filter (16 taps), against about 50,000 planned, and the
       specification gave no account of the difference.
     - minor
     - Cells and area by unit against the plan's estimate, from a synthesis
       with the modules kept; every unit is under its estimate, most of it
       in the arithmetic. Neither padding nor a cut in function.
     - ``make unit-report``; the specification's section on cells by unit
   * - C2
     - Hold cells were 2,882 of 40,909 placed cells (7%), 1,808 of them on
       scan inputs, where chains ordered by location alone joined flops on
       different clock gates (2,383 of 5,936 links, up to 22.6 ps of skew
       at FF).
     - minor
     - Chains keep each clock gate's flops together; 1,634 hold cells, 209
       on scan inputs. The 991 on port inputs are set by the input budgets,
       which count a minimum delay of 0 from the registers' early mean
       arrival to a late port register.
     - ``make reports`` (hold cells by class); run r07
   * - C3
     - No excerpt of the worst paths stood beside the run records, so the
       limiting stages and the next step for a faster clock could not be
       read from the repository.
     - minor
     - Five worst setup paths at SS and hold paths at FF in each mode, with
       their largest stages, beside the run's record.
     - ``runs/timing_excerpt.py`` on run r07
   * - C4
     - The layout picture showed the macro outlines on a grey field, and the
       data flow could not be read from it.
     - minor
     - Pictures of the cells coloured by unit and of the power grid, made by
       ``make picture`` from the final layout.
     - ``doc/layout_units.png``, ``doc/layout_grid.png``
   * - C5
     - ``clk`` reaches its registers at 221 ps mean, a quarter of the
       period, and the hub must balance eight copies against it; the
       tree's structure was not written down.
     - minor
     - The tree's structure and insertion are reported; six stages where
       the distances need five, and sixteen builder settings gained at most
       6 ps without more skew. The insertion at SS and FF is in the
       integration notes.
     - ``make reports`` (clock trees); the specification's section on
       clock trees
   * - C6
     - The functional mode's hold exceptions from ``rst_n`` and
       ``ring_rst_n`` named no endpoints.
     - minor
     - Each ends at its own synchronizer's stages. On the r06 layout no
       hold check is lost or added; without the exception the pins have
       three and two removal checks, all at those stages.
     - run r07 (``exceptions``, ``slack``)
   * - C7
     - The hold margin that the block keeps for the hub's flat timing was
       not stated (+6.2 ps at FF in r06).
     - minor
     - The specification's budgets keep at least 6 ps at FF for the hub,
       against 4 to 6 ps that flat timing has been seen to lose inside an
       ASAP7 block; r07 leaves 7.5 ps.
     - run r07 (``slack``)

Not examined, and left to the specification: the extremes of the fractional
delay, the decimation limits, TONE_TAPS at 4 and 16 in detail, the
saturation of every accumulator and sum, and the switch between functional
and shift modes.

Release 1.1
===========

The output squelch of release 1.1 had two readings. The first, of the
plan's release 1.1 section against the released design, gave E1 to E5,
which the specification took in before the change was built. A second
reader, new to the change, got the requirements, the interface description
and the specification with the change, and the released RTL, worked cases
by hand and ran nothing; that reading gave F1 to F4.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - With no transfer bit, ``cfg_squelch`` would load from the ring
       shadow itself: a LOCK write 5 ns after an apply's start can land
       after the core's load edge, the shadow changes near an unsynchronized
       sampling edge, and a ring reset in flight gives a mixed configuration.
     - serious
     - ``xfer_squelch`` joins the transfer register, loaded when the apply
       starts, inside the listed qualified crossing.
     - bench ``squelch`` (release 1.1): a LOCK write in the slot right after
       an apply, both ways, and ring resets 0.5 to 11 ns into an apply of
       squelch, each against the model
   * - E2
     - The squelch window led the symbol's own phase by three steps: with
       LOCK length 1, one bad phase after step k zeroed the good output
       k + 6 and let the bad output k + 9 pass; with length 0 squelch
       never acted.
     - serious
     - ``locked`` is carried three steps, reset to not locked, so that each
       output is judged by the lock count that includes its own phase's
       error; the interface states the step rule and the effect of length 0.
     - bench ``squelch`` (release 1.1): lock lost and regained at LOCK
       length 1, 4 and 64, zeroed steps bit-exact with the model; model
       tests
   * - E3
     - The frozen check's clock-tree item counts sinks, so the new flops
       would fail it on the first ECO run.
     - serious
     - The six new flops are named under ``[frozen]`` ``except`` in the
       ECO's configuration, with the reason; the start cells' placement
       stays frozen, which holds the trees' own cells.
     - the ECO's sign-off run (``frozen``)
   * - E4
     - The 1.0 cases expect ID 0x504E4301 and LOCK read-back 0x00FFFFFF
       after writing all ones; 1.1 returns 0x504E4302 and 0x01FFFFFF, so
       "every ring response equals 1.0's" was false.
     - minor
     - The claim names both differences. The 1.0 runs at 1.1 come from the
       patched copy, with cases regenerated by the patched model.
     - the 1.0 runs on the ECO's final netlist with squelch at 0 (the ECO
       sign-off run's gate-level bench)
   * - E5
     - A locked pending row ``*`` was expected to admit nothing, having no
       colon; it admits a row of any name.
     - not a fault
     - none
     - \-
   * - F1
     - "A LOCK length of 0 makes L(k) = 1 at every step" is false for the
       three steps after an apply that sets length 0 while vectors are
       being zeroed: they are judged by L(s - 3) to L(s - 1), taken with
       the old length, and leave as zero.
     - minor
     - The interface states that length 0 acts on the vectors from step
       s + 3 on, and that L(-3) to L(-1) are 0 after a reset.
     - model test ``test_lock_length_applied_acts_three_steps_on``; bench
       ``squelch`` (length 0 applied at a chosen step)
   * - F2
     - The frozen placement would count removed fillers, and the plan let a
       repair resize a start cell that gains loads, which moves its
       neighbours.
     - minor
     - Start cells are 1.0's instances other than fillers, memories
       included; a repair may add buffers but resizes no start cell. The
       ECO's goals bound cells moved and resized at 0.
     - the ECO's sign-off run (``frozen``, ``goals``)
   * - F3
     - "About 300 nets routed again" had no bound, and the frozen list
       named neither the memories nor the power grid.
     - minor
     - The ECO's configuration bounds cells added at 140, cells moved at 0
       and nets routed again at 300. The memories are start cells; the grid
       and pins are not touched, and the 1.1 LEF equals 1.0's.
     - the ECO's sign-off run (``goals``, ``frozen``); ``rebuilt`` on the
       1.1 LEF
   * - F4
     - The four core flops could all go to one chain, which breaks the
       chains' balance, and an odd number added to a chain flips its
       end-to-end inversion, which the hub's test program must know.
     - minor
     - One new flop on each of four core chains; every chain's length and
       inversion after the ECO is in the integration notes.
     - scan shift simulation of the ECO's layout (``make eco-checks``)

The second reader found sound, by working the cases: the three steps of
``locked`` against the stage counts (nine steps from ACC to ``sym_out``,
five to the lock counter), lengths 1, n, 255 and 0, lock lost and regained,
an apply of squelch or length and a change of lock in one step, enable
gaps, each reset alone and both, a ring reset during an apply, the
read-back and ID, equality with 1.0 at squelch 0, the crossing of the new
transfer bit, the new path's timing at SS, and the cell estimate. Not
examined by that reader: the constraint files, the 1.0 netlist and routed
database, hold at FF on the new paths, IR drop and the views.

Release 1.2: power recovery by a new layout
===========================================

The plan's release 1.2 section was read by one reader who had no part in
it. The reader got the requirements, the plan with that section and the
released design (specification, integration notes, floorplan and
clock-tree scripts, constraints, sign-off configurations and run records),
looked for ways in which 1.2 would fail in operation, at limits and mode
changes, or against its budgets and the hub, and ran nothing. The plan was
fixed as the table says. The results come from r15 and r16, the first
two whole sign-off runs of release 1.2 (``signoff/pnc_12.toml``), and from
the project's own checks.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The hub balances each ``clk`` pin against 1.1's Liberty insertion. A
       shorter tree swapped in without rebalancing fires every block
       register early (at FF, ``sym_out`` hold into the demapper would lose
       about 26 ps against a 6 ps margin). Frozen pins and outline catch
       none of it.
     - serious
     - The insertion at the pin is part of the hand-off (the
       specification, Release 1.2, Clock tree and Targets). The Liberty
       ``clk`` insertion minimum and maximum stay within 10 ps of 1.1's at
       SS and FF, no interface arc gets worse by more than 5 ps, and the
       ``clk`` pin capacitance stays within 1 fF. The designed tree is
       shorter, and a common delay at the root makes up the difference.
       The root buffer stands where the pin's load equals 1.1's 9.55 fF,
       and the 53 um wire from the pin to it is the common delay. The
       ``ring_clk`` root is placed the same way for 7.23 fF.
     - own check ``signoff/checks/handoff_liberty.py``
       (``make check-handoff-liberty``). It fails on a hold value raised
       6 ps, on ``clk`` insertion raised 11 ps, on ``clk`` capacitance
       raised 1.1 fF and on a removed arc, and passes on 1.1's rebuilt
       views against ``handoff/1.1``. On 1.2 (r16) the ``clk`` insertion
       is within 10 ps and the pin capacitance within 1 fF in all four
       views. The ``ring_clk`` insertion is within 5 ps of 1.1's at FF and
       6.2 ps off at SS, more than the 5 ps that the check allows it.
       Interface arcs are worse than 1.1's by more than 5 ps, so the check
       fails, and this stays open (``README.rst``, Open items). The
       regions put the port registers at their pins (output registers
       along the east edge, input registers in the strip), so the port
       paths are shorter than 1.1's and differ pin by pin (at 20 ps slews
       and 5 fF, ``sym_out``'s clock to output at SS is 28 ps earlier on
       average, and ``sym_in``'s hold requirement is 5 to 10 ps larger).
       Matching every pin within 5 ps would take delay cells on about 500
       ports, some 0.12 mW against the 0.08 mW that the logic power has
       to spare, and 500 cells against the hold cells' 224.
   * - G2
     - The floorplan script would size the core from the new netlist, which
       gives 1,789 sites and a die of 13,573 um2, above the locked 13,570,
       and moves the east pins by 0.054 um.
     - serious
     - 1.2 takes 1.1's die and core as fixed numbers, 1,788 sites by 501
       rows with 1.08 um margins (the specification, Release 1.2,
       Outline; ``relayout/settings.tcl``), and reports the starting
       utilization against them, 55.9%.
     - the frozen check of ``pnc_12`` on 1.1's final DEF (ports, pins, pin
       order and outline), 4 of 4 items passed in r15 and r16, and the
       die-area limit, met at 13,566 um2
   * - G3
     - Regions by RTL hierarchy conflict with the data. ``u_ctrl``'s
       configuration flops feed the tone path, and r07's third to fifth
       worst setup paths ran from ``u_ctrl.cfg_coef`` into the filter's
       products.
     - serious
     - Membership follows the data (the specification, Release 1.2, Units
       and membership). Configuration registers go with the unit that
       reads them, ``cfg_delay`` with the delay-line controls in the
       strip, the final sum with the tone path, and each delay line's read
       data with its slice. ``relayout/units.tcl`` holds the rule for both
       the floorplan and the check.
     - region check (``make check-regions``,
       ``signoff/checks/regions.tcl``). It fails on 1.1's layout with 11
       units short (the PLL at 0.2%, the tone filter at 68.8%). On 1.2
       (r16) every unit has 94.0% or more inside its region (the history
       recorder lowest), and the check passes.
   * - G4
     - Regions sized from the unit report's synthesized area would
       overfill.
     - serious
     - Regions are sized from 1.1's placed cells by unit at about 63%
       local density, the strip at 35% and the north region at 51% (the
       specification, Release 1.2, Regions).
     - region check, which prints each region's density on the final
       layout. On r15's layout the strip is at 36.9%, the tone path at
       62.7%, the slices at 65.3 to 67.2% and the north region at 54.0%,
       and no region is overfilled.
   * - G5
     - A denser layout could pass the 3% IR-drop limit while using up the
       share of the hub's grid.
     - serious
     - A goal of ``ir_drop_pct`` at most 1.05 in ``pnc_12`` (the
       specification, Release 1.2, Targets).
     - sign-off ``ir`` check with that goal, 1.027% in r15 and r16

The reader found sound the like-for-like power comparison, the room for
the regions, five clock stages with the clock gates, the memories' clock
reach, the setup and hold targets, and that 1.0's and 1.1's sums hold only
if 1.2's settings and stages are files of their own. Stall, resets,
squelch and loop delay are unchanged with the RTL.

Findings of the review of release 1.1
=====================================

A review of the project as released at 1.1 found four gaps in its records
and its flow. Each has been closed as below.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Id
     - Finding
     - Now
   * - H1
     - The two mutants that survive at 1.0 and 1.1 were written down
       nowhere.
     - Each is explained in the section "Mutants that survive" below.
   * - H2
     - The README's release 1.0 table gave the ring clock an item count
       instead of its slack.
     - The row gives the worst setup slack, +2.360 ns at SS, and the worst
       hold slack, +7.5 ps at FF, from the timing reports of run r10,
       whose built files equal r07's.
   * - H3
     - Sign-off's ``rtl`` check passes with the note "not a full proof".
       It compares the RTL with the synthesized netlist, and 1,441 of
       18,877 compare points at 1.0 and 1,028 of 18,895 at 1.1 rest on
       20,000 random cycles.
     - The project's own equivalence run proves each release's final
       netlist equal to its RTL in full (``make equiv``, ``make
       eco-equiv``). In run r12 each proof took about 265 s and proved
       1,267 of 1,267 compare points. Release 1.2's final netlist is
       proved the same way (``make r12-equiv``, run r16: 1,267 of 1,267,
       233 s).
   * - H4
     - The ECO stage printed "NOT MET" and still wrote its database.
     - ``eco/squelch.tcl`` now stops with an error before it writes any
       result when timing or a limit is missed, or when a routing or
       antenna violation is left. It was seen to stop on a copy of the
       stage with the timing verdict forced to a miss (exit 1, no
       ``eco.odb`` written). The ECO stage was rerun and its final DEF is
       unchanged (4efb94cf...), so release 1.1's built files keep the sums
       of its notes.

Mutants that survive
====================

The mutants check of sign-off leaves two survivors at releases 1.0 and 1.1,
both on the reset branch of the delay line's pointer register
(``rtl/pnc_delay_line.sv`` line 43, ``if (rst) begin``). Neither can be seen
at the ports in a two-state simulation, which is what sign-off's bench runs
are, so no bench can catch them. The first shows in a four-state simulation
from power-up, and the project's four-state reset simulation catches it.
The numbers are those of each release's ``mutants.csv``.

.. list-table::
   :header-rows: 1
   :widths: 12 20 26 42

   * - Mutant
     - Change
     - Effect in the delay line
     - Answer
   * - 3 (1.0 and 1.1)
     - ``u_slice[3].u_delay.wp`` sees the core reset as 0, so the write
       pointer is not reset.
     - wp keeps counting through the reset instead of restarting at 0, so
       after the reset the slice writes and reads other addresses than
       the specification's wp(s) = s mod 128.
     - Not observable in two states. A read is at wp - D, D words behind
       the write of the same step, so the symbol taken at step n still
       leaves at step n + D + 6 whatever value wp started from. What
       changes is which word from before the reset lies D behind the
       pointer, and the written-word count wc, which the mutant leaves
       alone, marks any read of such a word as invalid, so it leaves as
       zero in both designs. In four states wp never becomes known after
       power-up, the write address stays unknown and ``sym_out`` goes
       unknown at the first valid word. The four-state reset simulation
       (``make check-four-state`` on the changed copy) fails on it at both
       releases with ``unknown output, sym_out xxxx...`` from 90.8 ns, and
       passes on both releases' RTL. Sign-off's mutant runs are two-state,
       so the mutant stays a survivor there.
   * - 27 at 1.1, 26 at 1.0
     - ``u_slice[2].u_delay.held_read_addr`` sees the core reset as 0, so
       the held read address is not cleared.
     - In the cycles between the reset and the first step the macro reads
       the word at wp - D instead of word 0.
     - Not observable, not even in four states. The read register R takes
       that word at the first step together with the valid bit that the
       reset has cleared, so the word leaves the slice as zero. From the
       first step on, the held address is loaded at each step as in the
       true design. The four-state reset simulation passes with it.

We made each change by hand in a copy of the delay line module, where it
acts on all four slices, and also ran it in a comparison of two copies of
the block, the true RTL and the changed one. Both were driven alike with
random symbols and gaps, delays from 16 to 127 applied between resets, ring
resets, and about 14,000 core resets per run, each asserted and released at
a random point of the cycle and lasting from a fraction of a cycle to 200
cycles. The copies started from different random states, and all ports
were compared in each cycle. Three runs of about 6.6 million cycles for
each mutant and release, one of them with ``test_mode`` high, gave no
difference. The same run with wc left unreset differed from the first reset
on, so the comparison does see a change in the written-word check.

Release 1.3: area derivative in a smaller outline
=================================================

Review of the plan
------------------

The plan's section on release 1.3 was read against the requirements, the
locked limits and the released design, with the figures worked by hand.
Four cases would have failed had the derivative been built as first
planned; the plan was changed, and each case is covered below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 34 26

   * - Id
     - Failing case
     - Fix
     - Covered by
   * - K1
     - At 68% starting utilization, 1.2's cells would fill 79% of the tone
       path's and slices' ground, above the 63 to 67% at which 1.2
       closed, and the placement density of 0.62 lay below every region's
       fill.
     - The outline is sized at 65%. The specification gives every
       region's box and density (strip 39%, tone 71%, slices 70 to 71%,
       north 61%), a placement density of 0.76 above the fullest region,
       and eight free rows for the cells of no unit; the cell area goal is
       6,000 um2.
     - run r20: judged at global routing (0 overflow on every layer,
       tightest area 108% over 0.1% of the die) and after repair (5,835
       um2, +27.4 ps) before detailed routing; r21: cell area 5,817 um2,
       every unit at 93.3% or more inside its region
   * - K2
     - Delay memories laid down at R90 would face their pins north or
       south, out of reach of horizontal M4; standing, only three fit in
       one column.
     - Slices 3 to 1 stand in the column from the north edge, slice 0's
       memory in a second column at the south edge, beside the strip's
       foot and 49 um clear of the history memory's keep-out; all at R0.
       The specification gives the write, read, ``adv_q`` and phase
       distances.
     - ``make check-floorplan-13`` (in CI on the stitched placement, and
       in ``make r13-checks``); sign-off DRC and routing of r21 with no
       fault; ``r13/distances.tcl`` on r21 (every such path +313 ps or
       more)
   * - K3
     - A grid simply made again for the smaller core would miss the 1.05%
       drop, with the east edge about 20 um from the last VDD strap on M9.
     - M8 at 5.4 um pitch. The first full layout (r20) dropped 1.65%, at
       the strip's memory clock buffers rather than at the east edge, so
       the core's M5 runs at 2.7 um as well.
     - the ``ir`` check and goal of ``pnc_13``: 1.65% in r20, 0.78% VDD
       and 0.62% VSS in r21, with where each peaks
   * - K4
     - The die goal was below a core rounded up to whole rows.
     - The core is fixed at 1,660 sites by 464 rows, die 91.80 x 127.44 um
       (11,699 um2), and is not rounded again.
     - ``die_area_um2`` goal of ``pnc_13`` (11,699 against 11,700 um2);
       the site and row counts in ``make check-floorplan-13``

Findings of the review of release 1.2
-------------------------------------

A review of the project as released at 1.2 found six gaps in its records,
its verdicts and its flow. Each has been closed as below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 34 26

   * - Id
     - Finding
     - Fix
     - Covered by
   * - L1
     - The README said that nothing was open, while release 1.2's own
       hand-off check failed and stood in no pending list.
     - The miss is the row ``pnc_12.handoff_liberty`` of
       ``signoff/pending``, with its figures and cause. The README says
       that release 1.2 is not signed off on its hand-off target, names
       the three tries and their runs (r14, r15, r16), and what was not
       tried.
     - run r19: ``make r12-checks`` ends OPEN with that row
   * - L2
     - The own-check targets and ``make signoff`` counted failures only.
       A known miss, a new one and a row with nothing failing under it
       looked alike, and ``make signoff`` gave no verdict per release.
     - Each own check's result goes to a list, and
       ``signoff/checks/verdict.py`` weighs it against the level's rows
       (``LEVEL.CHECK``): a listed failure is OPEN, an unlisted one or a
       stale row fails. ``make signoff`` ends with one line a level and
       exits 0 only when every level is PASS or OPEN.
     - run r19: OPEN, FAIL on an unlisted failure, FAIL on stale rows and
       PASS, each on a real run of ``make r12-checks`` or ``make checks``
   * - L3
     - Release 1.2's ECO stage saved its database after the repair branch
       without checking that the repairs closed timing and left no
       routing violation, the fault that release 1.1's stage already
       stopped on (H4).
     - ``relayout/eco.tcl`` times the repaired layout on a new extraction
       and stops before it saves when setup is negative, hold is below
       ``hold_target`` or the stage's last route left violations.
     - run r19: with ``hold_target`` at 1,000 ps the stage stopped with
       exit 1 and no ``12_eco.odb``; rebuilt, release 1.2's files keep
       the sums of its notes
   * - L4
     - Without the router's hook file, ``route_on_layers`` did nothing,
       so a run could route the clock trunk on any layer with no word in
       the log.
     - The fallback writes a warning for each call, naming the nets and
       the layers that it could not bind. A warning rather than a stop,
       because the layout stays within the routing limits on another
       router (the comment in ``relayout/settings.tcl``).
     - run r19: two warnings on 1.2's clock tree database; rebuilt
       files unchanged
   * - L5
     - The integration notes opened release 1.2 as a swap of views, and
       only their last paragraph said that ``sym_out`` misses the
       demapper's hold margin against 1.1's timing.
     - The release 1.2 section now says at its start that ``sym_in`` and
       ``sym_out`` must be timed again with 1.2's views.
     - \-
   * - L6
     - The hand-off check holds ``ring_clk``'s insertion within 5 ps of
       1.1's, a bound that the specification did not state.
     - The specification states it among release 1.2's targets, with its
       reason (the ring chain between copies and its hold margin), and
       that 1.2 misses it by 1.2 ps at SS (6.2 ps off, r17). The miss is
       in the same pending row as the arcs.
     - own check ``make check-handoff-liberty``, ring insertion margin
       -1.23 ps at SS in r17 and r19

Release 1.4: speed grade at 1.25 GHz
====================================

Review of the plan
------------------

The plan's section on release 1.4 was read against the requirements, the
locked limits of the released levels and the released design, with the
figures worked by hand. Four serious faults and a set of minor notes were
found; the plan was changed, and each case is covered below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 34 26

   * - Id
     - Failing case
     - Fix
     - Covered by
   * - P1
     - A stage inside the derotator paid for by one pad register and one
       cycle of the delay line's offset moves the tone sample one step
       earlier at the phase detector: the loop closes on another sample, or
       every apply, trigger and fetch lands one sample late and the
       squelch's delay is one short.
     - A stage on the tone path is paid for on the same side of the phase
       detector, and a change is taken only if every locked run passes.
     - No RTL change was needed (the estimate after the tree's repair was
       +25.1 ps in r26 and +19.7 ps in r30): 1.4 is built from 1.1's RTL
       unchanged. Sign-off of ``pnc_14`` runs the locked bench, every run
       (16 of 16), and the own loop-delay check reads 6.
   * - P2
     - The first power goals left room for about 190 added flops, so the
       plan's fallback of a register inside the derotator products could
       not pass them.
     - Goals derived as 1.2's at the clock rate plus 10%: logic at most
       28.3 mW, clock network at most 6.0 mW; the derotators close by
       faster launch flops, Vt and placement.
     - Locked goals of ``pnc_14`` in r30; no flop added to the function,
       29 spare flops added (release notes 1.4).
   * - P3
     - The RTL step was triggered by placed timing with ideal clocks, which
       reads 90 to 100 ps worse here than after the tree's repair.
     - Each step is judged on the estimate after the tree's repair.
     - Runs r26 and r30: the estimate after the tree's repair beside the
       ideal-clock figure and sign-off's for the same layout (r26: -97.9,
       +25.1 and +32.9 ps).
   * - P4
     - Spare flops kept off the tree and out of the chains would be
       unclocked register pins, which fail sign-off's constraint check and
       the own placed and chain checks.
     - Each spare flop is clocked from its region's ungated leaf, with D
       tied, and stitched into its region's chain.
     - Sign-off of ``pnc_14`` (constrained, structure, clocks); own checks
       of r30 (chains of 776 or 777 flops with the spares, scan shift
       through every chain, placed layout).
   * - P5
     - The plan asked for 60 to 70 ps where 72 ps are needed, named two
       classes of paths where there are three, and the bench and the power
       check would have taken 1.1's period from its design description.
     - The plan states 72 ps, the three classes and the Vt gain, and 1.4
       has its own design description with ``clk`` at 0.8 ns.
     - Run r26: endpoints within 90 ps of the period by class after
       detailed placement and after the tree's repair; sign-off's period
       figure 0.8 ns and its power check on ``speed/design.json``.

Review of release 1.3
---------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 34 26

   * - Id
     - Finding
     - Fix
     - Covered by
   * - Q1
     - The own clock-tree check printed the skew without a bound, so 1.3's
       miss of 15 ps (15.5 ps) stood in no pending row and ``make
       signoff`` read PASS for 1.3.
     - The check holds each release's skew to the bound that its
       specification states (15 ps for 1.2 to 1.4, none for 1.0 and 1.1)
       and fails above it. The misses stand under ``pnc_13.clock_tree``
       and ``pnc_12.clock_tree`` (1.2 is 15.4 ps over every flop, where
       the clock report had read 12.7 ps without the registers behind
       delay cells).
     - Run r25: the check fails on 1.2 at 10 and at 15 ps and on 1.3 at
       15 ps; ``make r13-checks`` reads OPEN on its row; 1.3's built files
       unchanged. Run r33: ``make signoff`` from a clean checkout reads
       OPEN for 1.2 and 1.3 on these rows (15.37 and 15.47 ps).
   * - Q2
     - Release folders and run records shared numbers (``r13/`` is a
       release, ``runs/r13_unit_regions.rst`` a run of 1.2).
     - Release 1.4's files are in ``speed/`` and build in
       ``build/speed``; the README maps each release to its folders.
     - README, "Layout".
   * - Q3
     - The README had grown to 556 lines with every release's tables.
     - The README is short and each release's detail stands in its release
       notes.
     - README (under 200 lines); release notes 1.0 to 1.4.

Release 1.5: loss-of-lock flag, a metal-only change
===================================================

Review of the plan
------------------

The plan's section on release 1.5 was read against the requirements, the
locked limits of ``pnc_14`` and ``pnc_15`` and the released design, by a
reader who had no part in it and who worked by reading alone. Three cases
would have failed had the flag been built as first planned.

.. list-table::
   :header-rows: 1
   :widths: 6 34 34 26

   * - Id
     - Finding
     - Fix
     - Covered by
   * - U1
     - The lock counter moves only at steps, through its clock gate, while
       the flag's spare flop sits on an ungated leaf. After the step that
       loads a bad error, ``locked`` is 1 and ``in_lock`` 0 through every
       cycle of the gap before the loss step, so a set term without the
       step sets the flag early, and a kind-1 fetch in the gap reads
       ``lost`` 1 with ``locked`` 1.
     - The set term is ``adv_q & acc_run & locked & !in_lock`` with
       LOCK.length not 0, written out in the specification (Release 1.5,
       Function). It takes two NOR2, an AO22 and a NAND2 on 1.4's own
       decodes, and is two gates from ``in_lock`` to the flop (run r36).
     - The bench's ``lost`` run: a kind-1 fetch in a 12-cycle gap before
       the loss step at step 1223 reads ``locked`` 1 and ``lost`` 0, the
       next reads ``lost`` 1; the model's
       ``test_fetch_in_a_gap_before_the_loss_step``; the same run fails on
       a set term without ``adv_q``. Gate-level simulation of the final
       netlist in sign-off (run r37).
   * - U2
     - The core clears the flag at the edge at which it copies a kind-1
       word. A ring reset before the ring node takes the word drops it, so
       a loss that the copy cleared is never reported.
     - The interface description (Loss-of-lock flag) states the window and
       that firmware takes the loss status as unknown after a ring reset;
       the spares cannot close it.
     - The bench's ``lost`` run: a ring reset 12.5 ns after the ring
       samples the fetch, after the copy and before the node takes the
       word, leaves FETCH reading 0 and the next word's flag 0, as the
       interface description gives; one at 0.5 ns keeps the flag. The
       model's ``test_ring_reset_drops_a_fetched_flag``.
   * - U3
     - The sign-off equivalence check compares the final netlist with a
       fresh synthesis of the changed RTL, which in release 1.1 passed only
       at a patience of 12, and a proof guided by an older release's stages
       had left points undecided.
     - ``signoff/pnc_15.toml`` sets patience 12 with its reason. The own
       proof is guided by 1.5's synthesis stages.
     - ``equiv`` and ``rtl`` of ``pnc_15`` in the recorded sign-off (run
       r37). The own proof (``make metal-equiv``), guided by 1.5's stages:
       1,267 of 1,267 compare points, once the flag's spare flop takes its
       RTL name in the proof's copy of the netlist (run r36).

Release 1.6: short-reach derivative on smaller memories
=======================================================

Review of the plan
------------------

The plan's section on release 1.6 was read against the requirements, the
locked limits of ``pnc_16``, the released specification and interface
description, and the kit's abstracts and Liberty of the old and new
memories, by a reader who had no part in it and who worked by reading
alone. It found one serious fault and three minor ones. The plan was
changed, and each case is covered below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - 1.4's leaf balance trades setup for skew down to a floor of 14 ps
       on its estimate from the global routes, a floor set for 1.4's goal
       of +10 ps. A 1.6 layout that reaches the balance at +30 ps could
       fall to 14 ps there, and with r29's gap of 3.9 ps between the
       estimate (+18.3 ps) and the extraction (+22.2 ps) it would sign
       off near +17.9 ps against 1.6's goal of +20 ps.
     - serious
     - The floor is derived from 1.6's own goal: at least 20 ps on the
       estimate, or the setup before the balance where that is lower
       (``setup_allowed`` in ``short/leaf_balance.tcl``). The run record
       gives the estimate beside the extraction.
     - runs r44 and r45: the balance stage's setup at SS before and
       after it on the estimate (+30.9 ps both in r45, above the 20 ps
       floor), beside the extraction of the routed layout (+34.9 ps before
       the ECO stage's repairs); the locked setup goals of ``pnc_16`` at
       SS in sign-off run r45, +40.7 ps in ``func`` and +5,145 ps in
       ``shift``
   * - V2
     - The outline was to be sized at the derivative's RTL freeze from
       its own netlist at 65%, under a die ceiling of 11,000 um2 with
       46 um2 to spare. A netlist of 5,515 um2, 0.7% over 1.1's, needs
       10,550 um2 of core, which rounds to 1,608 sites by 451 rows and a
       die of 11,029 um2, over the goal.
     - minor
     - The core is fixed now as numbers, 1,604 sites by 449 rows
       (86.616 x 121.23 um, die 88.776 x 123.39 um, 10,954 um2), and the
       starting utilization of 1.6's netlist is reported against it.
     - the ``die_area_um2`` goal of ``pnc_16`` in sign-off run r45
       (10,954 um2); the floorplan check of 1.6
       (``signoff/checks/floorplan_16.tcl``), which holds the site and row
       counts and the die against the plan's numbers, in run r45 (1,604
       sites by 449 rows, starting utilization 64.11%)
   * - V3
     - The plan gave the delay memory's pin spacing as 0.12 um (0.16 um
       on the 128x64). The abstracts put the pins 0.096 um apart, every
       second M4 track, against 0.144 um, every third, and the history
       memory's 0.144 um against 0.288 um. Release 1.0's access from the
       side on M4, with M5 closed over the pin column, was proven at the
       wider spacing only.
     - minor
     - The figures are corrected. Slice 0's delay memory with its part of
       the input strip is routed alone as a trial before the first full
       layout, and the fallback is named in advance: the keep-out west of
       the column widened from 2.0 to 3.0 um, then the M5 closure from
       0.1 to 0.3 um (design specification, Release 1.6, Pin access).
     - run r42: the trial's pin access (0 of 206 memory pins without a
       wire) and the router's faults at the column (0, ``make
       short-pin-trial``); sign-off's routing and DRC on the full layout
       in run r45
   * - V4
     - The plan listed only a wrap at 256 among 1.5's test differences
       and called ring responses unchanged. After 166 records hp reads
       166 in 1.5 and 38 in 1.6, and HISTORY reads 0x00004000 after reset
       against 0x00008000, so 1.5's ``lost`` case and every case that
       reads HISTORY differ in fields the plan did not list.
     - minor
     - The listed differences name the ID, DELAY above 63, HISTORY's
       reset value and post above 127, hp from 128 records on, and
       history words after a wrap at 128 (interface description, Smaller
       memories). Each 1.5 case that differs is listed by name with its
       fields.
     - ``make short-compat``: 1.5's cases on 1.6's RTL against 1.6's
       model, with the list of differing cases and their fields, 13 of 13
       runs pass (run r45)

The reader also checked the memories' areas, the column against the core
height (the 2.31 um gaps), the port pin spacing, the delay line at D = 63
and in gaps, an apply that changes D while running, post clamped at 127,
history fetches above 127, the DELAY clamp and reset value, the new
memories' timing, the locked limits and the spare flops' share of the
power margins, and found no fault there, though the power margins are
tight.
