==============================================
r16: hold cells taken out on the routed layout
==============================================

Of r15's 1,689 hold cells, the hold report found 242 at the memory inputs
needed by no scenario on the routed layout. Hold repair adds them at
global routing, where the memories' long clock wires read late on the
estimated wires. Release 1.2's ECO stage (``relayout/eco.tcl``) now takes
such cells out on the routed database before its last repairs: a cell
named by hold repair goes where the worst hold slack through it, in both
modes and at both corners, less its own early delay there, stays at least
14 ps, and of a chain of such cells one goes. The nets that they leave are
routed anew, and the layout is extracted and timed again before any repair.

.. list-table::
   :header-rows: 1

   * - Margin kept (ps)
     - Cells out
     - Hold after, before repair (ps)
     - Repair
   * - 9
     - 585
     - -0.8
     - added 427 hold cells back
   * - 14
     - 409
     - +8.5
     - none
   * - 20
     - 126
     - +8.7
     - none

At 9 ps several cells on one path went together and left a path at
-0.8 ps; the repair, which strings small cells, added nearly as many back.
At 14 ps nothing needed repair. Taking out cells on the paths from the
input ports raised ``sym_in``'s hold time in the Liberty views by 5 ps on
average (G1), so those stay: the stage keeps every cell on a path that
starts at an input port, and took out 279 cells.

The layout of commit e72387a (this stage, 14 ps, input paths kept), built
by ``make r12-final`` at 8 threads, was signed off whole (``signoff run
signoff/pnc_12.toml --record``, 557 s): 29 checks passed and ``rebuilt``
failed, because ``handoff/1.2`` still held r15's Liberty views. With the
views copied in, ``--only rebuilt`` passed 7 of 7. The figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (r10)
     - r15
     - r16
   * - Logic power at TT (mW)
     - 24.73
     - 23.16
     - 23.12
   * - Clock network power (mW)
     - 6.26
     - 4.89
     - 4.89
   * - Registers, other logic (mW)
     - 11.09, 7.38
     - 11.03, 7.24
     - 11.03, 7.20
   * - Setup at SS, func (ps)
     - +36.0
     - +27.0
     - +27.0
   * - Hold at FF (ps)
     - +7.5
     - +8.5
     - +8.4
   * - Static IR drop
     - 1.05%
     - 1.03%
     - 1.03%
   * - Cell area (um2)
     - 5,870
     - 5,838
     - 5,821
   * - Placed cells
     - 39,684
     - 39,750
     - 39,471
   * - Hold cells (``make r12-reports``)
     - 1,634 (991 at input ports)
     - 1,689 (881)
     - 1,410 (881)

The worst setup path at SS now runs from ``u_ctrl.cfg_coef[13]``, in the
tone region by the membership rule, into the filter's products
(``u_tone_filter.u_product.g_group[1].value[46]``, +27.0 ps), then two more
from the same coefficient bit and two into the interpolator's second stage
(+32.2 and +32.4 ps). The coefficient paths that were r07's third to fifth
are still among the worst: moving the coefficients beside the filter took
their wire off, but the products' logic depth stays.

The project's own equivalence run proved the final netlist equal to
release 1.1's RTL in full (``make r12-equiv``, 4 threads): 1,267 of 1,267
compare points, 233 s.

.. code-block:: text

   equivalence: EQUIVALENT, 1267 of 1267 compare points proved (305 outputs, 659 macro pins),
   registers 6126 in the reference and 6078 in the netlist, 233 s wall on 4 threads

The own checks (``make r12-checks``) passed 13 and failed the hand-off
check on the interface arcs, as in r15.
