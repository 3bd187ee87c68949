=================================================
r15: release 1.2's first whole sign-off, and hold
=================================================

The layout of commit 00a473b (r13's regions, r14's tree, try 5), built by
``make r12-final r12-views r12-gds`` at 8 threads in 2 minutes, was signed
off whole with ``signoff run signoff/pnc_12.toml --record``: ``SIGNOFF
PASS``, 30 checks passed, in 590 s. The goals passed 10 of 10. The own
checks (``make r12-checks``) passed but the hand-off check.

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  slack        45 of 45 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        10 of 10 items passed
   figures: ... cell_area_um2=5838.4 ...
   SIGNOFF PASS pnc_12: 30 passed; not applicable: antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (r10)
     - r15
   * - Logic power at TT (mW)
     - 24.73
     - 23.16
   * - Clock network power (mW)
     - 6.26
     - 4.89
   * - Registers, other logic (mW)
     - 11.09, 7.38
     - 11.03, 7.24
   * - Internal, switching, leakage (mW)
     - 43.13, 9.03, 0.72
     - 42.04, 8.64, 0.72
   * - Setup at SS, func (ps)
     - +36.0
     - +27.0
   * - Hold at FF (ps)
     - +7.5
     - +8.5
   * - Clock skew, sign-off's / own (ps)
     - 13.5 (own)
     - 12.3 / 12.7
   * - Static IR drop
     - 1.05%
     - 1.03%
   * - Cell area (um2)
     - 5,870
     - 5,838
   * - Placed cells
     - 39,684
     - 39,750
   * - Wire (um)
     - 206,622
     - 206,910
   * - Hold cells
     - 1,634
     - 1,689

The hand-off check (``make check-handoff-liberty``) read 1.2's four views
against ``handoff/1.1``. The ``clk`` insertion lies within 10 ps (margins
+3.2 ps at SS and +6.0 ps at FF), the ``clk`` pin capacitance within 1 fF
(margin +0.65 fF), the ring clock's insertion within 6.2 ps; the interface
arcs fail at most pins, with the cause in the integration notes.

Hold cells
==========

Release 1.1 had 1,634 hold cells, 991 of them at the input ports. The
report of the worst input hold paths before any repair
(``build/r12/flow/reports/8_input_hold_before.rpt``) shows the cause of the
port share:

.. code-block:: text

   Startpoint: sym_in[27] (input port clocked by clk)
   Endpoint: u_input.g_slice[0].u_port.g_group[0].value[27]$_DFF_P_
                  195.6  195.6   clock network delay (propagated)
                   0.0  195.6 v input external delay
                        216.6   data arrival time
                  235.0  235.0   clock network delay (propagated)
                   8.0  243.0   clock uncertainty
                   7.3  250.3   library hold time
                        -33.7   slack (VIOLATED)

The input's minimum delay of 0 counts from the reference register's early
arrival (195.6 ps), while the port register captures on its own late one
(235.0 ps): the 40 ps between them are the 5% derates on the tree, and with
the uncertainty and the hold time every input misses by about 34 ps at SS
and 25 ps at FF. Three tries to need fewer cells:

.. list-table::
   :header-rows: 1

   * - Try
     - Hold cells
     - Port inputs
     - What it showed
   * - repair as in 1.0's flow, after the tree and at global routing
     - 1,689
     - 881
     - 242 cells at the memory inputs are needed nowhere on the routed
       layout
   * - one delay cell per input, chosen at the worst corner, before repair
     - 1,774
     - 863
     - the cell covers SS but not FF, and repair adds more behind it
   * - one or two cells per input for both corners, and hold repair only
       at global routing
     - 1,842
     - 916
     - the global routes read hold worse than the placement's estimate,
       and their repair added 680 cells more

An earlier clock at the port registers would cut the port share, but the
skew target (15 ps) leaves no room for it. The cells that the routed layout
does not need are taken out on it in r16.

Not checked in this run: the equivalence of the final netlist with the RTL
by the project's own run (r16).
