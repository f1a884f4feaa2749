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

Before this run, the repair was tried on R04's routed database instead: the extraction read into both corners, ``global_route -start_incremental``, ``repair_design`` (45 buffers in 38 nets), detailed placement with every other cell locked, the wires of the 83 touched nets removed, ``global_route -end_incremental`` and ``detailed_route``. The router again went over the whole block, at a slower pace than a route from scratch (10% in 6.6 minutes, 30% in 13.2 minutes with 760 markers, 31 GB), so it was stopped. A router run that keeps the untouched wires needs held nets written as special wires, and that is not built.

Detailed route
--------------

The router reached zero markers in its eighth iteration, after 2 hours 51 minutes at 12 threads (30.4 CPU hours, peak 32.9 GB). Each iteration took 1.1 to 1.5 times as long as in R04 with about as many markers, and the CPU time rose by 31% (R04: 23.2 hours) for 0.4% more cells, which points to a slower machine rather than a harder route.

.. list-table::
   :header-rows: 1

   * - Iteration
     - Markers after it (R04)
     - Elapsed (R04)
   * - 0
     - 22,048 (21,235)
     - 45.4 min (31.7)
   * - 1
     - 2,341 (2,308)
     - 63.3 min (48.7)
   * - 2
     - 1,170 (1,126)
     - 39.9 min (27.9)
   * - 3
     - 38 (26)
     - 15.2 min (13.4)
   * - 4 (guide tiles)
     - 3 (1)
     - 6.0 min (3.9)
   * - 5 and 6 (guide tiles)
     - 1, 1
     - 0.2 min
   * - 7 (stubborn tiles)
     - 0
     - 0.6 min

Routed-timing repair
--------------------

With the extraction read into both corners, the routed database missed setup by 32.6 ps on 9 endpoints and held hold with +1.6 ps, and no pin broke the slew or capacitance limit. The threshold-swap stage mended setup in two rounds:

.. code-block:: text

   5_route        setup WNS    -32.6 ps  TNS     -103.6 ps  hold WNS     1.6 ps  cells 79036  cell area 11530 um2
   ECO round 0: 9 failing endpoints, 42 cells swapped
   ECO round 1: 1 failing endpoints, 7 cells swapped
   ECO 49 cells swapped to SLVT, 0 undone for hold
   5_eco          setup WNS      8.5 ps  TNS        0.0 ps  hold WNS     1.6 ps  cells 79036  cell area 11530 um2

Final database and views
------------------------

The final stage placed fillers and read the extraction into both corners: setup +8.5 ps at SS, hold +1.6 ps at FF, 79,036 instances and 11,530 um^2 of cells, 55.9% of the L as routed. The stages from synthesis to the hand-off views took 3 hours 52 minutes.

Sign-off
--------

``make signoff`` ran ``signoff run signoff/rosefish_cre.toml -j 8 --record`` whole, both modes at SS, TT and FF, in 37 minutes. Slew passed at every corner, and the only failure was the pending row for slew, under which nothing failed any more:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 744 s
   FAIL  electrical   13 of 14 items passed, 732 s
           fail pending/slew/*: nothing fails under the pending row rosefish_cre:electrical:slew/*: remove the row
   SIGNOFF FAIL rosefish_cre (not signed off): 26 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clone also lay where sign-off could not reach the locked limits, so ``lock`` read N/A. The row was removed, the locked limits were made reachable from the clone's folder, and ``make signoff`` was started again in the same clone. The first run was stopped while its own scripts ran, since the second repeats them. The second found every stage up to date and ran the sign-off and the own scripts:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  electrical   13 of 13 items passed, 781 s
   PASS  slack        36 of 36 items passed, 785 s
   SIGNOFF PASS rosefish_cre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

This second ``make signoff`` took 35 minutes with the own scripts, and exited 0. Its figures equal the first run's and are recorded in runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Whole sign-off run
     - R04
     - R05
   * - Setup slack (func, SS)
     - +2.1 ps
     - +8.5 ps
   * - Hold slack (func, FF)
     - +1.7 ps
     - +1.6 ps
   * - Worst slew at SS (limit 320 ps)
     - 342.8 ps, 12 pins over
     - 303.4 ps
   * - Port skew (clk, SS; limit 45.45 ps)
     - 30.2 ps
     - 29.3 ps
   * - Clock slew at TT (limit 60 ps)
     - 53.4 ps
     - 52.7 ps
   * - IR drop VDD and VSS (estimate; limit 2%)
     - 1.53%, 1.67%
     - 1.53%, 1.69%
   * - Power on ``workload`` at SS (estimate)
     - 72.46 mW
     - 72.57 mW
   * - Routed wire
     - 711 mm
     - 711 mm

The own scripts passed on the final database and netlist: L utilization 52.86% at the floorplan and 55.92% as placed, SLVT share 23.7% (18,767 of 79,036), no trace of the withdrawn macro, the floorplan and scan targets (12 checks), scan shift through all nine chains with no mismatch, the four-state reset check (1,325 core and 118 ring samples), and the notch check on the L-shaped LEF, which fails as it should on the bounding-box abstract.

Not done in this run: the DRC deck ran on the 107 windows of 532 that sign-off samples, so the other windows are unchecked, and the SRAM figures (timing, power, IR) rest on the typical-only model and the assumed 3 mW per SRAM.
