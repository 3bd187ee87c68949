====
Runs
====

One row for each run that decided something, newest last. WNS and TNS are
setup at SS in ``func`` with the 5% derates and the uncertainty, hold is the
worst hold slack, and area is the cell area with the macros. Figures before
the clock tree use ideal clocks. The records beside this file give the
paths, the diagnosis and the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Cells
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - `r01 <r01_first_synthesis.rst>`_
     - 0d1fc0d
     - synthesis, TONE_TAPS 8
     - 30,094
     - -102 (estimate)
     - -12,499 (estimate)
     -
     -
     -
     - 6,123
   * - `r02 <r02_first_placement.rst>`_
     - 0d1fc0d
     - detailed placement, TONE_TAPS 16
     - 36,254
     - +3.1
     - 0
     - +10.5
     -
     -
     - 7,448
   * - `r03 <r03_reset_select.rst>`_
     - 77c55e5
     - synthesis
     - 35,202
     - -82 (estimate)
     - -8,066 (estimate)
     -
     -
     -
     - 6,777
   * - `r04 <r04_first_layout.rst>`_
     - 5290fd8
     - GDS
     - 40,891
     - +33.7
     - 0
     - +7.1 (FF)
     - 0
     - 0
     - 7,849
   * - `r05 <r05_first_signoff.rst>`_
     - 5290fd8
     - whole sign-off
     - 40,891
     - +33.7
     - 0
     - +7.1 (FF)
     - 0
     - 0 (router)
     - 7,849
   * - `r06 <r06_signoff_pass.rst>`_
     - 8f247e6
     - whole sign-off, SIGNOFF PASS
     - 40,891
     - +33.7
     - 0
     - +6.2 (FF)
     - 0
     - 0
     - 7,849
   * - `r07 <r07_closure.rst>`_
     - 763241f
     - whole sign-off, SIGNOFF PASS
     - 39,620
     - +36.0
     - 0
     - +7.5 (FF)
     - 1 edge (global route)
     - 0
     - 7,688
   * - `r08 <r08_release.rst>`_
     - 7a4c6e8 (v1.0)
     - clean checkout: make signoff, SIGNOFF PASS; release run, SIGNOFF PASS
     - 39,620
     - +36.0
     - 0
     - +7.5 (FF)
     - 1 edge (global route)
     - 0
     - 7,688
   * - `r09 <r09_squelch_eco.rst>`_
     - 4ce2507
     - release 1.1: ECO stage on 1.0's layout, whole sign-off (equiv
       undecided at patience 3, passed alone at 12)
     - 39,684
     - +36.0
     - 0
     - +7.5 (FF)
     - \-
     - 0
     - 7,696
   * - `r10 <r10_release_1_1.rst>`_
     - 4a05dcf
     - clean checkout: make signoff, SIGNOFF PASS at both levels (1.0: 30
       checks, 1.1: 31), own checks 12 and 12
     - 39,684
     - +36.0
     - 0
     - +7.5 (FF)
     - \-
     - 0
     - 7,696
   * - `r11 <r11_release_1_1_run.rst>`_
     - 4a05dcf
     - release run of release 1.1 on the r10 checkout, SIGNOFF PASS
     - 39,684
     - +36.0
     - 0
     - +7.5 (FF)
     - \-
     - 0
     - 7,696
   * - `r12 <r12_equivalence.rst>`_
     - 762eba6
     - equivalence of the final netlists with their RTL, proved in full
       for 1.0 and 1.1
     - 39,620 / 39,684
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - `r13 <r13_unit_regions.rst>`_
     - c9aa56a
     - release 1.2: unit regions through detailed placement, four
       variants; the last is the specification's
     - 38,180
     - -75 (ideal clocks)
     - \-
     - \-
     - \-
     - \-
     - 7,585
   * - `r14 <r14_clock_tree.rst>`_
     - 00a473b
     - release 1.2: the designed ``clk`` tree, five tries, three routed and
       read by the power check
     - 39,750
     - +22.4 (flow)
     - 0
     - +8.7 (FF, flow)
     - \-
     - 0
     - \-
   * - `r15 <r15_release_1_2_first_signoff.rst>`_
     - 00a473b
     - release 1.2: first whole sign-off, SIGNOFF PASS (30 checks); three
       tries at fewer hold cells
     - 39,750
     - +27.0
     - 0
     - +8.5 (FF)
     - \-
     - 0
     - 7,664
   * - `r16 <r16_hold_recovery.rst>`_
     - e72387a
     - release 1.2: hold cells that the routes do not need taken out on
       the routed layout; whole sign-off (29 checks and rebuilt on renewed
       views), the final netlist proved equal to 1.1's RTL
     - 39,471
     - +27.0
     - 0
     - +8.4 (FF)
     - \-
     - 0
     - 7,646
   * - `r17 <r17_three_releases.rst>`_
     - d4f5224
     - clean checkout: make signoff of releases 1.0, 1.1 and 1.2, SIGNOFF
       PASS at all three (30, 31 and 31 checks); own checks 12, 12 and 13
       of 14 (1.2's hand-off check fails); CI 11 steps passed
     - 39,471
     - +27.0
     - 0
     - +8.4 (FF)
     - \-
     - 0
     - 7,646
   * - `r18 <r18_release_1_2_run.rst>`_
     - d4f5224
     - release run of release 1.2 on the r17 checkout, SIGNOFF PASS
     - 39,471
     - +27.0
     - 0
     - +8.4 (FF)
     - \-
     - 0
     - 7,646
   * - `r19 <r19_own_check_verdicts.rst>`_
     - 426add6, dfda13e
     - own-check verdicts seen as OPEN, FAIL (unlisted, stale) and PASS;
       release 1.2's ECO stage stopped on a forced miss; 1.2 rebuilt with
       its notes' sums
     - 39,471
     - +27.0
     - 0
     - +8.4 (FF)
     - \-
     - 0
     - 7,646
   * - `r20 <r20_release_1_3_first_layout.rst>`_
     - dfda13e
     - first layout of release 1.3, judged at global routing; whole
       sign-off failed on the drop (1.65%)
     - 39,274
     - +37.3
     - 0
     - +8.3 (FF)
     - 0
     - 0
     - 5,813
   * - `r21 <r21_release_1_3_signoff.rst>`_
     - 671416c
     - release 1.3 with M5 at 2.7 um: SIGNOFF PASS, 13 own checks passed
     - 39,337
     - +34.4
     - 0
     - +7.3 (FF)
     - 0
     - 0
     - 5,817
   * - `r22 <r22_skew_trims.rst>`_
     - 9dbb896
     - five trims of clk skew on copies of r21's routed layout, all worse
       (17.4 to 26.5 ps against 15.5 ps), and a finer balance on the
       placement (15.4 ps); none taken
     - 39,337
     - +27.4
     - 0
     - +7.4 (FF)
     - 0
     - 0
     - 5,817
   * - `r23 <r23_four_releases.rst>`_
     - 5eb37c3
     - clean checkout, ``make signoff`` of the four releases: PASS, PASS,
       OPEN (1.2's listed hand-off miss), PASS; CI 13 passed
     - 39,337
     - +34.4
     - 0
     - +7.3 (FF)
     - 0
     - 0
     - 5,817
   * - `r24 <r24_release_1_3_run.rst>`_
     - 5eb37c3
     - release run of release 1.3 on the r23 checkout, SIGNOFF PASS
     - 39,337
     - +34.4
     - 0
     - +7.3 (FF)
     - 0
     - 0
     - 5,817
   * - `r25 <r25_skew_bound.rst>`_
     - 01b989d
     - own clock-tree check with the specification's skew bound: 1.3
       OPEN on ``pnc_13.clock_tree`` (15.5 ps), 1.2's layout 15.4 ps over
       every flop (``pnc_12.clock_tree``), the check seen to fail at 10 ps
     - 39,337
     - +34.4
     - 0
     - +7.3 (FF)
     - 0
     - 0
     - 5,817
   * - `r26 <r26_release_1_4_first_layout.rst>`_
     - 4b81d1b
     - release 1.4: first synthesis at 800 ps and layout, +25.1 ps after
       the tree's repair; whole sign-off FAIL on IR (1.093%), structure,
       rebuilt and record
     - 39,618
     - +32.9
     - 0
     - +10.0 (FF)
     - 0
     - 0
     - 5,924
   * - `r27 <r27_release_1_4_spares_grid.rst>`_
     - 87162d8
     - release 1.4: spare cells, regions re-derived, M6 over the memories
       in their grid; FAIL on IR (1.060%) and record
     - 39,866
     - +32.5
     - 0
     - +7.7 (FF)
     - 0
     - 0
     - 5,954
   * - `r28 <r27_release_1_4_spares_grid.rst>`_
     - 87162d8
     - release 1.4: the memories' M6 as a grid of its own, IR 0.853%;
       FAIL on record only; own skew 17.1 ps
     - 39,933
     - +26.1
     - 0
     - +7.4 (FF)
     - 0
     - 0
     - 5,951
   * - `r29 <r29_release_1_4_leaf_balance.rst>`_
     - 7433a18
     - release 1.4: leaves balanced on the global routes, own skew
       10.8 ps; own regions check failed (history recorder 88.6%)
     - \-
     - +22.2 (extracted, flow)
     - 0
     - +7.0 (FF, flow)
     - 0
     - 0
     - \-
   * - `r30 <r30_release_1_4_signoff.rst>`_
     - 5707b8d
     - release 1.4: north column's foot lowered; SIGNOFF PASS pnc_14 (30)
       recorded, own checks 13 of 13, own skew 14.5 ps
     - 39,748
     - +26.3
     - 0
     - +8.5 (FF)
     - 0
     - 0
     - 5,932
   * - `r31 <r31_release_1_4_run.rst>`_
     - c78a880
     - release run of release 1.4 on r30's build, SIGNOFF PASS (31),
       nothing open
     - 39,748
     - +26.3
     - 0
     - +8.5 (FF)
     - 0
     - 0
     - 5,932
   * - `r32 <r32_five_releases.rst>`_
     - 74371aa, 085ed15
     - clean checkout: make signoff built all five releases, every built
       file equal to its release notes' sums (the sign-offs still
       running); CI on a fresh clone 14 passed in 968 s
     - 39,748
     - +26.3
     - 0
     - +8.5 (FF)
     - 0
     - 0
     - 5,932
   * - `r33 <r33_five_releases_clean.rst>`_
     - fc5d055, 5b79177
     - clean checkout: make signoff built all five releases with their
       release notes' sums and ended PASS at pnc, pnc_eco and pnc_14 and
       OPEN at pnc_12 and pnc_13 on their listed rows, exit 0; CI on a
       fresh clone 14 passed in 960 s
     - 39,748
     - +26.3
     - 0
     - +8.5 (FF)
     - 0
     - 0
     - 5,932
   * - `r34 <r34_region_share.rst>`_
     - 5b79177
     - release 1.4's layouts read again: the history recorder's share of
       its region rises in the tree's repair by removed gates and the
       membership's vote, not by moves
     -
     -
     -
     -
     -
     -
     -
   * - `r35 <r35_eco_repair_branch.rst>`_
     - 5b79177
     - release 1.1's ECO on a scratch copy with hold uncertainty 20 ps:
       its repair branch added 2,492 hold cells and met every slack
     - +2,492
     - +30.4
     - 0
     - +5.1 (FF, 20 ps uncertainty)
     -
     - 0
     -
   * - `r36 <r36_release_1_5_change.rst>`_
     - 2313eef
     - release 1.5's change on 1.4's routed layout: 18 spare cells, 40 nets
       routed again on M2 to M4, frozen check and routing pass, own proof
       1,267 of 1,267
     - +0 (18 spares used)
     - +19.8 (the change's own timing, as 1.4's the same way)
     -
     - +9.1 (FF)
     -
     - 0
     - 5,932
   * - `r37 <r37_release_1_5_signoff.rst>`_
     - 2313eef
     - release 1.5's whole sign-off with ``--release``: every check passed
       but ``record`` (no row yet); the figures then recorded
     - 39,748 placed
     - +26.3
     - 0
     - +8.5 (FF)
     -
     - 0
     - 5,932
   * - `r38 <r38_six_releases_clean.rst>`_
     - 82ce3ae, d3416e2
     - make signoff of the six releases from a clean checkout: every sum
       as its release notes, PASS for 1.0, 1.1, 1.4, 1.5, OPEN for 1.2,
       1.3 on their rows
     -
     - +26.3 (1.5)
     - 0
     - +8.5 (1.5)
     -
     - 0
     -
   * - `r39 <r39_release_1_5_views.rst>`_
     - 61461d7
     - release 1.5's views: their 4 ps shift of ``clk`` insertion against
       1.4's traced to a final database without layer RC, and removed;
       views within 0.3 ps of 1.4's but ``ring_node_id[0]``'s hold; DEF,
       GDS, netlist unchanged
     -
     -
     -
     -
     -
     - 0
     - 5,932
   * - `r40 <r40_release_1_5_release.rst>`_
     - 61461d7
     - ``signoff run signoff/pnc_15.toml --release``: SIGNOFF PASS, 31
       passed, record 22 of 22, nothing open
     - 39,748 placed
     - +26.3
     - 0
     - +8.5 (FF)
     -
     - 0
     - 5,932
   * - `r41 <r41_six_releases_clean.rst>`_
     - eb66f4a
     - make signoff of the six releases from a clean checkout of one
       commit: every sum as its release notes, PASS for 1.0, 1.1, 1.4,
       1.5, OPEN for 1.2, 1.3 on their rows; CI 17 of 17
     -
     - +26.3 (1.5)
     - 0
     - +8.5 (1.5)
     -
     - 0
     -
   * - `r42 <r42_release_1_6_pin_trial.rst>`_
     - c4c10d9
     - 1.6's pin access trial: slice 0's delay memory and its strip routed
       alone, 206 of 206 pins reached, no fault
     - 451 nets
     -
     -
     -
     -
     - 0
     -
   * - `r43 <r43_release_1_6_first_layout.rst>`_
     - c4c10d9
     - 1.6's first full layout and sign-off of layout, logic and timing:
       skew 16.2 ps and the history region 89.9% missed
     - 39,349 placed
     - +35.1
     - 0
     - +7.8 (FF)
     - 0
     - 0
     - 5,796
   * - `r44 <r44_release_1_6_skew.rst>`_
     - e90a7ba
     - 1.6's second layout: regions, leaf balance tries, skew trim on the
       extracted wires (16.2 to 14.0 ps)
     - 39,624 placed
     - +35.0 (flow)
     - 0
     - +9.3 (FF, flow)
     - 0
     - 0
     -
   * - `r45 <r45_release_1_6_signoff.rst>`_
     - e90a7ba
     - ``signoff run signoff/pnc_16.toml --record``: SIGNOFF PASS, 30
       passed; own checks 13 of 13, proof 1,258 of 1,258
     - 39,609 placed
     - +40.7
     - 0
     - +8.6 (FF)
     - 0
     - 0
     - 5,837
   * - `r46 <r46_release_1_6_release.rst>`_
     - 70589ac
     - ``signoff run signoff/pnc_16.toml --release``: SIGNOFF PASS, 31
       passed, record 22 of 22, nothing open
     - 39,609 placed
     - +40.7
     - 0
     - +8.6 (FF)
     - 0
     - 0
     - 5,837
   * - `r47 <r47_ci_seven_releases.rst>`_
     - 70589ac
     - ``.ci/run`` on a fresh clone, with release 1.6's streams: 21 of 21
       passed in 864 s
     -
     -
     -
     -
     -
     -
     -
   * - `r48 <r48_seven_releases_clean.rst>`_
     - 05b6565
     - make signoff of the seven releases from a clean checkout, sign-offs
       side by side, 6,954 s: every sum as its release notes, PASS for
       1.0, 1.1, 1.4, 1.5, 1.6, OPEN for 1.2, 1.3 on their rows
     -
     - +40.7 (1.6)
     - 0
     - +8.6 (1.6)
     -
     - 0
     -
