=====================================================================
r56: release 1.6.1, the core's link reset at once with either reset
=====================================================================

Cause
=====

In the layout of r51 the link reset that the ring sends to the core was
``link_hold``, the registered copy of ``link_fault``. A core reset then
reached the core's link synchronizer only at the ``ring_clk`` edge after
``core_down`` rose, and a ring reset only at the edge after it was
asserted. Two faults followed:

- A core reset shorter than about 2.5 ns ended before that edge. The core
  reopened its end while the ring side's request toggles still held their
  old values, took an odd toggle count for a new request, reloaded the last
  transfer (DELAY 60 while the shadow held 80), cleared config_needed and
  got no automatic apply. A command and a fetch from before the reset were
  served a second time.
- A ring reset asserted 0.3 ns after the edge at which the node took a
  kind-1 FETCH left the core's end open for up to one ring cycle, so the
  core copied the status word and cleared ``lost``, and the ring reset then
  threw the word away.

The core's synchronizer clears asynchronously by design, so its reset must
rise with either reset at once, as in 1.6 (``link_fault | link_hold``). The
registered copy is what the ring side's own selects need. The RTL now
keeps both: ``link_reset`` to the core, ``link_reset_ring`` (``link_hold``)
to the ring's channel registers (``resets/short_rtl.patch``, on top of
``resets/rtl.patch``).

The bench (``make resets-edge``) has three new scenarios: E, a core reset
of 1.0 to 2.5 ns starting 0.3 to 1.0 ns after a ring edge with three
transfers made and DELAY 80 written after the last apply (9 cases); F, a
ring reset 0.3 ns after the edge that takes a FETCH of the status word
with ``lost`` set (2 cases); G, the core reset reaching ``adv_q`` and the
PLL's step counter 60 ps after the recorder's address, and with no spread
(2 cases). ``make resets-edge-faults`` applies the faults of
``resets/faults/`` to the current trees and requires E and F to fail on
1.6.1, and E and G on 1.5.1:

::

   release 1.5.1 with the faults: scenarios E G fail, as expected
   release 1.6.1 with the faults: scenarios E F fail, as expected

On the fault tree of 1.6.1, 5 of the 9 E cases fail (count 3 not 4, DELAY
60 in force, command and fetch taken twice), and in F the core copies the
status word 4.4 ns after the ring edge. On the current tree all of A to G
pass.

Layout
======

``make short`` (8 threads) from synthesis on, 2.5 minutes. The ECO stage
reads skew 14.3 ps, setup +28.7 ps and hold +8.5 ps on its own
extraction. Own checks (``make short-checks``): 13 of 13, once the new
views were copied to ``handoff/1.6/`` (the Liberty check reads the
hand-off copy, which still held r51's views on the first try and missed
flat timing by up to 71 ps). The final netlist is proved equal to 1.6.1's
RTL (``make short-equiv``): 1,258 of 1,258 compare points, 229 s on 8
threads.

Sign-off
========

``signoff run signoff/pnc_16.toml --record`` (681 s): ``SIGNOFF PASS
pnc_16: 30 passed; not applicable: antenna, levels, faults, record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - r51/r52 layout
     - This layout
     - Goal
   * - Setup at SS, ``func``
     - +34.5 ps
     - +35.2 ps
     - at least +20
   * - Hold at FF
     - +7.5 ps
     - +8.9 ps
     - at least +6
   * - Logic power at TT
     - 22.89 mW
     - 22.98 mW
     - at most 23.2
   * - Clock network power
     - 4.77 mW
     - 4.88 mW
     - at most 5.0
   * - Cell area
     - 5,821.3 um2
     - 5,831.7 um2
     - at most 6,100
   * - Static drop
     - 0.78%
     - 0.78% (5.43 mV)
     - at most 1.05%
   * - ``clk`` skew, own measure
     - 13.8 ps
     - 14.3 ps (209.2 to 223.5 ps)
     - at most 15
   * - ``clk`` skew, sign-off's figure
     - 14.3 ps
     - 18.4 ps
     - none
   * - SLVT share (own check)
     - 14.4%
     - 10.8%
     - at most 28%
   * - History unit in its region
     - 90.1%
     - 91.2%
     - at least 90%
   * - Mutants
     - 28 of 30
     - 28 of 30, the same two delay-line resets
     -

Sign-off's skew figure is not the specification's measure, which is the
own check's over every flop at SS; it rose by 4 ps with this layout and
was not looked into further.
