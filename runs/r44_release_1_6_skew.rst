=====================================================================
r44: release 1.6's second layout, the leaf balance and the skew trim
=====================================================================

r43's layout missed two own checks: the skew of ``clk`` (16.2 ps against
15 ps) and the history recorder's share of its region (89.9%). The
regions changed as r43 gives, and the layout was built again in a folder
of its own (``make short-final BUILD=/var/cache/pnc-b2 THREADS=8``) while
the leaf balance and then a trim after routing were worked on, each from
the stage that it changes. The scripts as they stand are those of commit
e90a7ba.

The second layout
=================

With the new regions, global routing had no overflow on any layer (the
tightest spot 125% at (11.4, 65.0), over slice 2's delay memory, 1.2% of
the die above 100%), setup +29.6 ps and hold +8.4 ps on the estimate.
The regions check passed on the routed layout: the history recorder has
96.7% of its cells in the north region, and 0.84% of the cells are in no
unit (r43: 1.06%). The tone path's region is now the fullest, at 75.3%.

The balance
===========

Before the balance the registers of ``clk`` spread by 14.0 ps on the
estimate (199.7 / 207.2 / 213.8 ps), and the extraction of the routed
layout read 16.1 to 16.2 ps. Each try below ran the balance and the
stages after it again:

.. list-table::
   :header-rows: 1

   * - Balance
     - On the estimate
     - Extracted
   * - as in r43 (a round that adds delay cells kept whatever it gives)
     - round 1 18.9 ps, kept; end 16.0 ps
     - 16.1 ps
   * - a round that does not lower the skew set back, delay cells and
       all; only groups beyond 5 ps of the aim change
     - every round 18.9 ps or more, set back; end 14.0 ps
     - 16.2 ps
   * - tried shifts less the shift at the driver's input, no delay cell
       with a new gate size
     - round 1 15.3 ps, set back; end 14.0 ps
     - not built
   * - one size a step
     - no change worth its cost; end 14.0 ps
     - 16.2 ps

A trace of the rounds (``BALANCE_TRACE=1``) showed why. The earliest
group, slice 2's input port registers behind
``u_input.g_slice[2].u_port.g_group[0]``, lies on the input ports' hold
paths, whose room the balance keeps, so it is never moved. The moves that
it does make come out about twice as far as tried: slice 3's delay-line
step gate took a delay cell and two sizes up and came out 14.4 ps later,
and a tone filter gate two sizes up came out 6 ps earlier, the new
earliest group. Every rule above stays, since each keeps a round from
ending worse than it started, but none of them closes the 2 ps that the
extraction adds.

The trim
========

The ECO stage now trims the skew on the extracted wires before its other
repairs. The leaf buffer of the latest registers takes its SLVT twin, and
that of the earliest its LVT twin. The twins have the same footprint and
pins, so no wire moves, and each swap is kept only when it lowers the
skew:

.. code-block:: text

   Skew trim: registers 197.0 to 213.2 ps, skew 16.2 ps
   Skew trim: clkbuf_leaf_2__06344_ to BUFx6f_ASAP7_75t_SL, skew 15.9 ps
   Skew trim: clkbuf_0__06371_ to BUFx12f_ASAP7_75t_SL, skew 15.5 ps
   Skew trim: clkbuf_0__06374_ to BUFx12f_ASAP7_75t_SL, skew 15.3 ps
   Skew trim: clkbuf_leaf_3__06344_ to BUFx6f_ASAP7_75t_SL, skew 14.0 ps
   Skew trim: skew 14.0 ps, setup 34.9 ps, hold 8.6 ps
   ECO result func  slow setup    35.0 ps, hold    24.4 ps
   ECO result func  fast setup   267.3 ps, hold     9.3 ps

The four leaves serve the PLL's phase detector, the input stage's tone
sum and slice 0's partial sums. The own check on the final layout then
read 14.0 ps (insertion 197.0 / 205.9 / 211.0 ps), the regions passed,
and SLVT rose from 12.8% to 13.8%. The trim's target is 14.0 ps, a ps
under the bound for the wires that the ECO's later repairs move.
