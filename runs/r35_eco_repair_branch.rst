==============================================================
r35: release 1.1's ECO stage repairs a provoked hold miss
==============================================================

Release 1.1's squelch ECO (``eco/squelch.tcl``) repairs the routed
database when the change misses timing or an electrical limit: it marks
every cell of release 1.0 dont_touch, runs the repairs, legalizes the
added cells, routes again only the nets whose pins changed, and extracts
once more. In every build so far the change met timing, so that branch
had never run. This run gives it a real miss on a scratch copy.

Set-up
======

A clone of commit 5b79177 under ``/var/cache/r35/src``, with one line
changed in its copy of ``constraints/func.sdc``: the hold uncertainty of
every clock raised from 8 ps to 20 ps, which release 1.0's layout misses
by up to 4.2 ps at FF. The stage ran unchanged on release 1.0's final
database from the clean build of r33 (``build/flow/13_final.odb``, sums
equal to release 1.0's notes), at 4 threads, with its own output folder
``/var/cache/r35/eco``:

.. code-block:: sh

   FLOW_DIR=/var/cache/r35/eco ECO_START=<r33 build>/flow/13_final.odb \
     DESIGN=pnc THREADS=4 PLATFORM_DIR=$FLOW_HOME/platforms/asap7 \
     LAYOUT_OPTIONS=tools/layout_options.tcl <layout tool> eco/squelch.tcl

Result
======

The branch ran from end to end in 36 s of wall time and the stage ended
with every figure met:

.. code-block:: text

   [INFO RSZ-0046] Found 1691 endpoints with hold violations.
       0 |       0 |       0 |            0 |    +0.0% |  -4.203 | -41.983 | u_ring.in_data\[32\]$_DFF_P_/D
   final |       0 |    2492 |            0 |    +1.9% |   5.275 |   0.000 | u_slice\[3\].u_lane0.real_sum\[5\]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 2492 hold buffers.

   Cells added by repair: 2492
   Start cells moved: 0, removed: 0
   Nets routed anew: 5106
   Router violations after fill: 0
   Antenna violations: 0

   Worst slack from the extracted parasitics (ps), all met:
     mode   corner    setup     hold
     func   SS         30.4     31.2
     func   FF        272.6      5.1
     shift  SS       5091.0     43.2
     shift  FF       5504.6     17.1

(The hold figures in ``func`` count the raised 20 ps of uncertainty.)
Repair added 2,492 hold cells (2,487 HB1xp67, 5 HB2xp67) and no other
cell; no cell of release 1.0 moved or went. The router met 90
violations in its first iteration over the touched nets, 31 after its
fifth and none at its end. It changed the wires of 22 nets that were not
touched, which the stage lists. The scan chains came out as in the clean
build's ECO (the squelch's six flops added, 772 to 773 and 540 to 542).

What this shows and what it does not
====================================

The repair branch works on a real miss: dont_touch on the old cells,
repair of hold, legalizing, routing of only the changed nets and the
second extraction. Its DRT-1231 recovery, which routes again the nets
that the router names when a pin has no access point, did not run: the
router met no such pin here, and no input has yet been found that
provokes one. The scratch layout was not signed off; its figures are the
stage's own, from its extraction.
