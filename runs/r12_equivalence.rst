===========================================================
r12: full equivalence of each release's final netlist
===========================================================

Sign-off's ``rtl`` check passes on both releases with the note "not a full
proof". It compares the RTL with the synthesized netlist, and 1,441 of
18,877 compare points (1.0) and 1,028 of 18,895 (1.1) rest on 20,000
random cycles. Our own equivalence run compared the RTL only with the
placed netlist (``6_detail_place.v``), so no full proof reached the netlist
that is handed off.

``make equiv`` now takes the netlist, the RTL, the synthesis stages that
guide the proof and an output folder as variables (commit 762eba6; see
``tools/README.rst``). By default it proves release 1.0's final netlist
against ``rtl/``, and ``make eco-equiv`` proves release 1.1's against the
patched RTL (commits b2066f0 and 4856184). The run passes only when the
checker finds the designs equal and its report shows every compare point
compared and proved. An undecided point or a spent budget fails.

The final netlists (``build/flow/13_final.v``, ``build/eco/flow/13_final.v``)
carry the SHA-256 sums of the release 1.0 and 1.1 notes (bc4e8881...,
1d80a52a...) and were read in place.
Scan enable is held at 0 and the scan outputs are left out on both sides.
Taps and fillers are dropped (164,615 cells in 1.0, 164,348 in 1.1), while
clock-tree, hold and repair buffers and the ECO's 64 cells are compared as
logic.

The runs
========

Both ran at 4 threads with a 2,400 s budget, one after the other:

.. code-block:: text

   make equiv THREADS=4
   equivalence: EQUIVALENT, 1267 of 1267 compare points proved (305 outputs, 659 macro pins),
   registers 6120 in the reference and 6072 in the netlist, 264 s wall on 4 threads

   make eco-equiv THREADS=4
   equivalence: EQUIVALENT, 1267 of 1267 compare points proved (305 outputs, 659 macro pins),
   registers 6126 in the reference and 6078 in the netlist, 266 s wall on 4 threads

The whole make calls took 265 s and 267 s. The 1,267 compare points are
the 305 outputs (``sym_out``, ``ring_out_data``, ``ring_out_valid``), 659
input pins of the five memories and the 303 pins of the 101 clock gates. Registers are not paired one to
one. The proof covers every state that the netlist can reach, which is why
it counts far fewer points than the ``rtl`` check, where each register is
one. The 48 registers found only in the reference are bits of the
interpolator's third stage (``u_interp.u_stage3``) that nothing reads.

.. list-table::
   :header-rows: 1

   * - Release
     - Netlist
     - RTL
     - Points
     - Proved
     - Time
     - Result
   * - 1.0
     - ``build/flow/13_final.v``
     - ``rtl/``
     - 1,267
     - 1,267
     - 264 s
     - pass, exit 0, ``build/equiv/run.log``
   * - 1.1
     - ``build/eco/flow/13_final.v``
     - ``build/eco/src/rtl``
     - 1,267
     - 1,267
     - 266 s
     - pass, exit 0, ``build/equiv_eco/run.log``
   * - 1.1, guided by 1.0's stages (job by hand)
     - ``build/eco/flow/13_final.v``
     - ``build/eco/src/rtl``
     - 1,267
     - none, 32 undecided
     - 2,012 s
     - fail, exit 2, ``build/equiv_dev_eco/run.log``
   * - 1.0, stitched stage (CI's call)
     - ``build/flow/5_scan_stitch.v``
     - ``rtl/``
     - 1,267
     - 1,267
     - 272 s
     - pass, exit 0, ``build/equiv_ci/run.log``

Release 1.1's hints
===================

The first proof of 1.1, a job written by hand like the rule's, was guided
by release 1.0's synthesis stages, because most of the ECO's layout comes
from that synthesis. It ran out of
its budget after 2,012 s with 32 compare points undecided and 7.0 GB in
use. The stages lead from 1.0's RTL to 1.0's netlist, so they decided none
of the points against the patched RTL, and the checker's own search was
left with the whole design. Its diagnosis named 14 ring registers
(``ring_out_data``, ``fetch_data``, ``fetch_address``, ``shadow_post``) under
a guessed pairing, without a difference at any port. The same 14 appear
in the diagnosis of the bad netlist below, whose fault is elsewhere, so
they do not point at the ECO.

With the stages of the patched RTL's own synthesis (``build/eco/synth``)
the same netlist was proved in 266 s. Given both folders, the checker took
1.1's and proved it in 271 s. ``make eco-equiv`` uses 1.1's stages alone.

Seen to fail
============

Two bad inputs, each through ``make equiv``:

- 1.0's final netlist with the drivers of ``sym_out[0]`` and ``sym_out[1]``
  swapped (``build/equiv_bad_input/13_final_swapped.v``): a difference at
  ``sym_out[0]`` in 94 s, checker exit 1, make failed.
- 1.0's final netlist with ``EQUIV_BUDGET=20``: no answer in 20 s, exit
  2, make failed.

A copy of the passing report with one compare point marked open also
fails the report reader.

Not covered
===========

The proof holds scan enable at 0, so shift mode is left to the scan shift
simulation. Glitches on clocks and resets are not looked for, because the
pulse rule must be off with two clocks, and the crossings are sign-off's
``crossings`` check. The memories are compared at their pins. The proof is
one way: every power-up of the netlist behaves as some power-up of the RTL.
Release 1.2 has no final netlist yet, and its call is given in
``tools/README.rst``.
