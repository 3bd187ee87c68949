=========================================
r02: first placement at TONE_TAPS = 16
=========================================

Synthesis, floorplan, power grid, scan swap, global placement, chain
stitching and detailed placement ran end to end in about 30 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells after synthesis
     - 34,239 (5,971 registers)
   * - placed cells
     - 36,254, of which 17.0% SLVT
   * - core
     - 93.64 x 137.16 um, aspect 1.46, utilization 58.1% after placement
   * - scan
     - 5,944 flops swapped, 27 synchronizer flops left out, chains 0 to 6
       of 772 flops, chain 7 of 540
   * - setup at SS, ideal clocks
     - WNS +3.1 ps, TNS 0
   * - hold
     - +10.5 ps

The worst paths all end in the tone filter's sum of four products (F3),
a chain of about 25 adder cells at 832 ps. The aspect is 1.46 rather than
1.4 because four delay macros of 33.6 um, stacked with 2 um keep-outs,
need 137 um of core height; at 56% utilization and aspect 1.4 the core
would be 128 um tall. The next floorplan stacks them closer.
