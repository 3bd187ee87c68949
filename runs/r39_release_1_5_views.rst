======================================================================
r39: release 1.5's views, their shift against 1.4's traced and removed
======================================================================

Release 1.5's Liberty views of runs r36 to r38 put the ``clk`` insertion
4.4 ps (SS) and 5.5 ps (FF) later than 1.4's, min and max alike, and moved
some arcs up to 8.5 ps, although the change adds no cell, moves none and
leaves the clock tree's wires alone. The integration notes had traced only
a small part of it, to the reference registers of the port budgets.

Trace
=====

Each step was a session of the router's timer on the final databases in
``build/speed/flow`` (1.4) and ``build/metal/flow`` (1.5), at SS, with the
views' constraints of ``func``:

.. list-table::
   :header-rows: 1

   * - Try
     - Result
   * - 1.5's timing model written again at 8 threads, and at 4 (its views
       ran at 4, 1.4's at 8)
     - the same file at both: not the thread count
   * - 1.5's database and SPEF with 1.4's views' constraints (1.4's
       reference registers)
     - insertion 114.41 / 220.32 ps, as 1.5's: not the constraints
   * - 1.5's database with 1.4's views' SPEF (the 17 new nets left
       without parasitics)
     - 110.43 / 216.14 ps, 1.4's: the SPEF
   * - Clock nets' total capacitance in the two SPEFs
     - 41 clock nets differ, by at most 0.35 fF (a ``ring_clk`` leaf): too
       little for 4 ps on every pin
   * - Latency by ``report_clock_latency``, 1.5's database with 1.5's own
       ``12_eco.spef`` (the report step's), and with its views' SPEF
     - 104.91 / 226.95 ps (as 1.4's) and 108.69 / 231.33 ps: the views'
       extraction alone differs
   * - The two views' extraction logs
     - on 1.5's database the extraction warns that the LEF gives no
       resistance for M1 to M9 and V1 to V8 and guesses them from the
       layers' sizes; on 1.4's only Pad and V9
   * - Layer resistance and capacitance stored in the two databases
     - 1.4's holds those of the kit's RC settings and M8/M9; 1.5's holds
       zeros

Cause: the step that reads 1.5's final database from the spliced DEF
(``eco/metal/final.tcl``) read the LEFs and the DEF alone. Every stage of
1.4 reads its database, loads the slow corner's cells and sets the kit's
layer RC and M8/M9's resistance, and writes them with the database; the
change's database had none, and the views' extraction guessed them.
Sign-off, the own checks and the change's timing report read their own
parasitics or the report step's, which set the RC, so none of their
figures moved; only the SPEF and the Liberty views did.

A first try that set the RC before loading any cell view stored values a
billion times off (the units come from the cell views); the step loads the
slow corner's cells first.

Fix and result
==============

Commit 61461d7: ``eco/metal/final.tcl`` loads the slow corner's cells,
reads LEF and DEF, sets the kit's layer RC and M8/M9's resistance, and
writes the database; the layer table equals 1.4's line for line.
``make metal THREADS=8`` then rebuilt the final database, GDS, views and
the report step in 125 s:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256 (first 12)
   * - ``build/metal/flow/final.def``
     - 2c7bdcd2162c, unchanged
   * - ``build/metal/flow/final.gds``
     - 27f46c03fb84, unchanged
   * - ``build/metal/views/pnc.v``
     - 571ddedc8aaf, unchanged
   * - ``build/metal/synth/pnc.v``
     - b48165f2ef4e, unchanged
   * - ``build/metal/views/pnc_ss.spef``, ``pnc_ff.spef``
     - 76f45835dfbd (was 94f145ae30d9)
   * - ``build/metal/flow/12_eco.spef`` and the change's timing report
     - unchanged

The views' extraction now warns only of Pad and V9, as 1.4's. The
hand-off constraints pick 1.4's reference registers again and equal 1.4's
files; the LEF is unchanged. ``handoff/1.5/`` takes the new Liberty views
and constraints. The comparison with ``handoff/1.4/``
(``signoff/checks/handoff_liberty.py``, both ways round):

.. list-table::
   :header-rows: 1

   * - Class
     - Largest change, SS / FF
   * - ``clk`` insertion
     - 0.01 / 0.01 ps (was 4.4 / 5.5)
   * - ``ring_clk`` insertion
     - 0.09 / 0.01 ps (was 6.7 / 6.7)
   * - ``clk`` pin capacitance
     - 0.00 fF
   * - Setup, later
     - 0.29 / 0.10 ps, ``rst_n`` in ``shift`` (was 6.9 / 8.5)
   * - Hold, later
     - 0.07 / 0.04 ps (was 4.4 / 5.1)
   * - Hold, earlier
     - 36.5 / 19.1 ps, ``ring_node_id[0]`` only
   * - Clock to output, transition
     - 0.10 / 0.05 ps (was 5.4 / 6.0)

The one large change is ``ring_node_id[0]``'s hold time, which eases: on
1.5's layout ``u_ring.ring_out_data[0]``'s register takes its D through
the spare AO22 ``spare_north_0_mux0`` that sets bit 0 of the ID, so the
shortest path from the pin gains that cell (135.4 ps to 171.3 ps of
arrival at SS, the path's hold slack 39.3 ps to 75.9 ps). The earlier
views had it too (35.8 / 18.4 ps); the comparison had been run one way
round only, which sees arcs that get worse.

``make metal-checks`` on the new views: 13 of 13 passed, the four Liberty
checks among them.

Not done
========

- Sign-off on the new views: run r40.
