R03 first full pass on the frozen RTL
=====================================

Run R03 is ``make final`` on the frozen RTL (commit b6bf6b5 carries the same logic; two of its edits after this run only restate processes so that Icarus simulates them, and change no function). Synthesis gave 70,063 instances, 13,744 flip-flops, 130 clock gates and 18,665 SLVT cells (26.6%).

.. code-block:: text

   FLOORPLAN cells 10267.6 um2 (13744 flip-flops at scan area), macros 11235.8 um2
   FLOORPLAN H = sqrt(L / (0.82 * 1.5)) = 181.62 um, snapped to 181.98; W = 273.02 um
   FLOORPLAN notch from x 163.73 (0.6 W) and y 99.90 (0.55 H); L utilization 52.8%
   3_1_place_gp   setup WNS   -514.0 ps  TNS   -20706.9 ps  hold WNS     5.1 ps  cells 70462  cell area 10309 um2
   3_place        setup WNS      4.4 ps  TNS        0.0 ps  hold WNS     3.0 ps  cells 71158  cell area 10511 um2
   4_1_cts        setup WNS    -84.1 ps  TNS    -2260.2 ps  hold WNS   -76.6 ps  cells 73956  cell area 11104 um2
   4_cts          setup WNS      3.0 ps  TNS        0.0 ps  hold WNS     9.3 ps  cells 78856  cell area 11463 um2
   5_1_grt        setup WNS      5.2 ps  TNS        0.0 ps  hold WNS    10.0 ps  cells 80093  cell area 11558 um2

Placement. Global placement is routability-driven only (timing-driven placement projected to about 50 minutes a pass). repair_design and repair_timing after it closed the -514 ps of the unbuffered selects (bank select, flag-store read address and write data, each fanning out across the macro row) to +4.4 ps, within the 5% target at placement.

Clock tree. The SRAM clock pins are taken off before the tree and each gets a leaf buffer fed from the node above its nearest register's leaf. The tree put the clk registers at 411 to 485 ps (10th to 99th percentile at SS with placement parasitics) and the SRAMs at 427 to 459 ps. Hold repair inserted 4,892 buffers, most on scan links: a chain link joins two flops with no logic between them, so any skew between their leaves shows as a hold miss. Ordering each 10 um band of a chain by clock net before position kept most links within one leaf. An earlier tree, on a netlist with a gate per flag-store word (576 gates), stalled at -81 ps of hold with over 7,000 buffers, because the repair would not delay scan links whose driver also starts a failing setup path.

Global route. No overflow on any layer (M2 43%, M3 40%, M4 32%, M6 24%, M7 0.3%), 846 mm of wire. With routed parasitics 244 setup endpoints failed by up to 41 ps and 1,040 hold endpoints by up to 29 ps; repair closed both (1,200 more hold buffers).

The worst setup path after global route is the egress unit's peer-beat select into a FIFO entry. Its capture clock arrives 65 ps before its launch clock, which takes most of its margin:

.. code-block:: text

   Startpoint: u_egress.peer_beats[3]$_SDFF_PN0_
   Endpoint: u_egress.entries[1490]$_DFF_P_
                         448.6  448.6   clock network delay (propagated)
   ...     6 cells ...         1214.1   data arrival time
                         383.0 1292.0   clock network delay (propagated)
                               1219.3   data required time
                                  5.2   slack (MET)

Detailed route. Started at 12 threads (peak memory 29.9 GB). The first iteration took 49 minutes and ended with many markers, which the later iterations have to clear:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 29376.
   [INFO DRT-0267] cpu time = 08:27:08, elapsed time = 00:48:51, memory = 27009.64 (MB), peak = 29893.87 (MB)
   [INFO DRT-0195] Start 1st optimization iteration.

The marker count rose through the first iteration (6,780 at 30%, 13,340 at 60%, 17,898 at 90%), and the second iteration ran at about an hour per iteration (20% in 13 minutes), so the run was not converging within this pass. The run had not finished when this record was written, so fill, extraction, GDS, views and the sign-off run of this database are still open (signoff/pending). Where the markers lie, and whether the channels between the macro pairs need a lower cell density or soft blockages, has not been read yet; that comes first in the next pass.
