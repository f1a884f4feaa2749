R05 clean make signoff
======================

Run R05 is ``make signoff`` in a fresh clone with an empty build folder. The clone was taken at commit 1d2d72c and moved to c3e2276 before global routing started; the two commits differ only in the slew margin of global routing, so every stage ran on c3e2276's inputs. Synthesis, floorplan, placement and the clock tree came out exactly as in R04 (70,086 cells after synthesis, W 273.02 um by H 181.98 um, 52.9% L utilization):

.. code-block:: text

   3_place        setup WNS     21.0 ps  TNS        0.0 ps  hold WNS     2.1 ps  cells 71179  cell area 10528 um2
   4_cts          setup WNS     11.2 ps  TNS        0.0 ps  hold WNS     9.8 ps  cells 77846  cell area 11398 um2
   5_1_grt        setup WNS      5.4 ps  TNS        0.0 ps  hold WNS    10.0 ps  cells 79036  cell area 11530 um2

Slew at global route
--------------------

In R04 twelve load pins on the flag store's read-address fan-out reached 342.8 ps at SS after routing, against 320 ps. Their nets are long (a BUFx3 driving 19 AO21 inputs over about 90 by 55 um, 64 fF of wire), and global routing had estimated the same pins at 236 to 257 ps, so routed slew on such nets comes out about 1.37 times the estimate. The global-route stage also left 6 other pins at up to 378 ps, because the timing repair that follows repair_design removes buffers and adds 763 hold buffers.

The global-route stage now repairs slew a second time after the timing repair, with a 30% margin (224 ps), and then repairs hold again. A first trial with a 20% margin on R04's clock-tree database left no violator against 320 ps at global route (118 buffers in 59 nets), but 20% (256 ps) would not have covered the 257 ps estimate, so the run uses 30%:

.. code-block:: text

   [INFO RSZ-0034] Found 232 slew violations.
   [INFO RSZ-0039] Resized 71 instances.
   [INFO RSZ-0038] Inserted 327 buffers in 169 nets.
   [INFO RSZ-0032] Inserted 20 hold buffers.

.. list-table::
   :header-rows: 1

   * - At global route
     - R04
     - R05
   * - Slew violators (320 ps)
     - 6, up to 378.0 ps
     - 0
   * - Setup WNS
     - +5.0 ps
     - +5.4 ps
   * - Hold WNS
     - +10.0 ps
     - +10.0 ps
   * - Cells
     - 78,689
     - 79,036
   * - Cell area
     - 11,470 um2
     - 11,530 um2

Global routing did not overflow, and the wire stayed at 869 mm. The detailed-route stage report now reads the extraction into both corners, which R04's did not.

Routing repair on the routed database
-------------------------------------

Before this run we tried the repair on R04's routed database instead: the extraction read into both corners, ``global_route -start_incremental``, ``repair_design`` (45 buffers in 38 nets), detailed placement with every other cell locked, the wires of the 83 touched nets removed, ``global_route -end_incremental`` and ``detailed_route``. The router again went over the whole block, at a slower pace than a route from scratch (10% in 6.6 minutes, 30% in 13.2 minutes with 760 markers, 31 GB), so it was stopped. A router run that keeps the untouched wires needs held nets written as special wires, and that is not built.

Detailed route
--------------

The first iteration took 45.4 minutes at 12 threads (R04: 31.7) and left 22,048 markers (R04: 21,235). The CPU time rose in the same proportion (8.3 hours against 6.0) for 0.4% more cells, so the machine was slower in this run.

The route had reached its second iteration when this part of the record was written; the rest follows when the run ends.
