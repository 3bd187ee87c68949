=====================================
r01: first synthesis and TONE_TAPS
=====================================

The whole block was synthesized at SS (LVT flops, SLVT logic allowed) with
``TONE_TAPS`` = 8, the plan's starting value.

.. code-block:: text

   cells 30094
   registers 5363
   area 6123.197
   worst slack -101.7623

The count is 40% under the plan's 50,000. Trial synthesis of the tone filter
alone gave 4,540 cells at 8 taps and 8,315 at 16, so each further pair of
taps costs about 940 cells, half the plan's 1,800. The largest
legal value, 16 taps, comes nearest the planned count; it was chosen, and
the next synthesis gave 34,239 cells. No logic was added to reach a size.

The worst path of this run was not a datapath: it ran from ``ring_rst_n`` to
a reset synchronizer's clear, because synthesis had folded the test-mode
bypass of the reset synchronizers into shared gates (see r03).
