=============
Release 1.6.1
=============

Release 1.6.1 is release 1.6 with the reset mend, a new layout in 1.6's
outline with 1.6's floorplan, grid, flow and pins. The history memory's
write enable no longer takes the asynchronously asserted core reset: it
is ``adv_q && acc_run && !frozen``, held off while ``rst_late``, the core
reset taken at the falling ``clk`` edge, is high, so that a write goes
ahead only when every register it reads was taken before the reset
reached them. The ring's link reset is ``link_hold``, the registered copy
of the link's fault, and the core's history command channel clears its
acknowledge and both halves through ``link_up``. The function, the ID
(0x504E4304), the ports and the timing of normal operation are 1.6's.
What changes at the ports is listed in the interface description (Resets,
releases 1.5.1 and 1.6.1).

``rst_late`` is the one falling-edge flop; it has no scan twin and stays
out of the chains with the synchronizers' flops. The unit membership of
1.6.1 gives a cell whose every net is wider than the vote its drivers'
unit (run r51 has the reason).

What is delivered
=================

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - Specification of the mend
     - ``doc/plan.rst``, Releases 1.5.1 and 1.6.1
   * - Interface: resets between clock edges
     - ``doc/interface.rst``, Resets
   * - RTL and model patches after 1.6's
     - ``resets/short_rtl.patch``, ``resets/short_model.patch``, on top of
       ``resets/rtl.patch`` and ``resets/model.patch`` in 1.5.1's tree
   * - Bench of resets between clock edges
     - ``resets/``
   * - Sign-off configuration
     - ``signoff/pnc_16.toml``
   * - LEF, Liberty at SS and FF in both modes, constraints
     - ``handoff/1.6/`` (the LEF is 1.6's)
   * - Run records
     - ``runs/``, r49 and r51

The folders and make targets are release 1.6's (``make short``,
``short-checks``, ``short-equiv``, ``short-compat``), which now build
1.6.1; release 1.6 itself is built from tag ``v1.6``.

Built files
===========

Built at 8 threads (runs r51 and r52), release 1.6.1's files have these
SHA-256 sums:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``build/short/synth/pnc.v``
     - ``58d07727d94ef7b05e4a5f81664be3bbf53b01821b4780acce45c6b2852ed567``
   * - ``build/short/flow/final.def``
     - ``8d6ffbfe568a26dfd4eb0f5a5728812b91cfb236332f78fbb1d677d9034d8461``
   * - ``build/short/flow/final.gds``
     - ``5fe83c95fffe8b7b1d91a7f12835efcbaacd2ecbd321ecfe5f97a83eef19d3ff``
   * - ``build/short/views/pnc.v`` (final netlist)
     - ``a0075adff5ca31c1c0bea82b3139984caf9216e3185fa36dd5b3ac203f9ecb52``
   * - ``build/short/views/pnc_ss.spef``, ``pnc_ff.spef``
     - ``762979136083d7339a2dee0494fca3964c3759e42e4af01ff3ce41291768281f``

Results
=======

From run r52 (sign-off with ``--record`` on the files of commit 8d6412e,
the layout of run r51), beside release 1.6's run r45.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6
     - Release 1.6.1
   * - Setup at SS, ``func``
     - +40.7 ps
     - +34.5 ps (target at least +20)
   * - Hold at FF
     - +8.6 ps
     - +7.5 ps (target at least +6)
   * - Logic power at TT on the workload
     - 22.98 mW
     - 22.89 mW (target at most 23.2)
   * - Clock network power at TT
     - 4.80 mW
     - 4.77 mW (target at most 5.0)
   * - Cell area, spare cells included
     - 5,837 um2
     - 5,821 um2 (target at most 6,100)
   * - Static IR drop
     - 0.78%
     - 0.78% (target at most 1.05%)
   * - Die area
     - 10,954 um2
     - 10,954 um2 (target at most 11,000)
   * - ``clk`` skew, own measure; sign-off's
     - 14.0 ps; 13.7 ps
     - 13.8 ps; 14.3 ps (target at most 15)
   * - SLVT share of placed cells
     - 13.8%
     - 14.4% (target at most 28%)
   * - Unit regions
     - 91.6% or more
     - 90.1% or more (the history recorder; target at least 90%)
   * - Equivalence
     - 1,258 of 1,258
     - 1,258 of 1,258 against 1.6.1's RTL (``make short-equiv``, 206 s)

Checks that passed
==================

- Run r52: ``SIGNOFF PASS pnc_16``; ``record`` wrote the figures to
  ``runs/signoff.csv``. Mutants: the two survivors of 1.6, both
  delay-line resets, and no other.
- Own checks (``make short-checks``, r51): 13 of 13.
- The bench (12 runs with the regenerated cases), 1.5's cases on 1.6.1's
  RTL (``make short-compat``, 13 of 13), the model's tests (119 passed),
  and the reset-edge bench (``make resets-edge``).

What stays open
===============

- The history unit's share of its region is 90.1%, 0.1% over the bound:
  the gates between the PLL and the history memory's write-data pins
  lie on the border of the north region's foot, and the earlier layouts
  of run r51, before the drivers' rule, put 87.4% and 87.5% of the unit
  inside.
- ``rst_late`` is one flop that samples the asynchronously asserted reset
  at the falling edge and drives the memory's enables half a period
  later, so metastability has that half period to resolve.
- The clock gates' enables take the core reset between edges, as in 1.6;
  what they gate is cleared by the reset or reloaded before it is used.
- The memories have typical views only, and 1.6's other open items stand.
