R01 first synthesis and the lane count
======================================

The first flat synthesis of the full RTL (``LANES`` = 4, flow/synth.tcl with ABC's default script and a 909 ps target) gave the figures below. It decided the lane count and set the outline.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Synthesis
   * - Instances
     - about 50,000
     - 61,734
   * - Flip-flops
     - about 8,700
     - 13,490 (13,582 after the arbiter's counter fix)
   * - Clock gates
     -
     - 576
   * - Cell area
     - 7,500 um2
     - 8,265 um2 (before the scan swap)
   * - Macro area
     - 11,236 um2
     - 11,236 um2

The flip-flops exceed the plan mainly through the egress FIFO (2,432), the normalizer pipelines (1,307) and the slices' six 128-bit registers (3,072). The flag store is 4,096 as planned.

Lane count. Three lanes would remove one slice, two macros, a quarter of the flag-free datapath and about a quarter of the normalizer, which by an estimate (not synthesized) would bring the count to about 47,000, nearer the 50,000 estimate. The design keeps four lanes all the same. With three lanes the six macros give an outline whose 0.55 H bottom strip is lower than the 84 um macro (design review R5), and no three-lane floorplan has been drawn or reviewed. The size check allows 1.5 times the limits' 100,000 cells, so 61,734 is far inside it (R10). The count against the 50,000 estimate is reported in the README.

Outline. With scan flops the cell area becomes 9,289 um2, and cells plus macros at 53% of the L give 38,725 um2. With W = 1.5 H and the L at 0.82 W H, H is 177.4 um, snapped to the row grid at 177.66 um, and W is 266.54 um (flow/floorplan.tcl prints this derivation). The bottom strip, 0.55 H = 97.7 um, holds the 84 um macro row with 13.7 um to spare.

Timing. A wire-free timing estimate of this netlist at SS (OpenSTA with constraints/func.sdc) gave -241 ps. ABC's default script had turned the normalizer's prefix trees into OR chains and relaxed every path up to the period. Mapping with a delay script against a 700 ps target (flow/abc_speed.script) gave a netlist of 61,564 instances and 8,289 um2 whose only negative endpoints in the same estimate were the 512-way fan-out of the flag store's write data, which placement buffers. The flow uses that script from run R02 on.
