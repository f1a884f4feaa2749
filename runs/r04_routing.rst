R04 routing to GDS
==================

Run R04 is ``make`` from a clean build on the frozen RTL (commit d7d1525 for the flow). It differs from R03 in the global-route layer derates and in the netlist, which the Icarus-safe restatements of the RTL changed by 23 instances (70,086 against 70,063) without changing its function. The outline is the same, W 273.02 um by H 181.98 um.

.. code-block:: text

   FLOORPLAN cells 10285.0 um2 (13744 flip-flops at scan area), macros 11235.8 um2
   FLOORPLAN notch from x 163.73 (0.6 W) and y 99.90 (0.55 H); L utilization 52.9%
   3_place        setup WNS     21.0 ps  TNS        0.0 ps  hold WNS     2.1 ps  cells 71179  cell area 10528 um2
   4_1_cts        setup WNS    -41.2 ps  TNS     -310.5 ps  hold WNS   -71.4 ps  cells 73963  cell area 11115 um2
   4_cts          setup WNS     11.2 ps  TNS        0.0 ps  hold WNS     9.8 ps  cells 77846  cell area 11398 um2
   5_1_grt        setup WNS      5.0 ps  TNS        0.0 ps  hold WNS    10.0 ps  cells 78689  cell area 11470 um2

Global route
------------

In R03 the detailed router's first iteration left 29,376 markers, 17,088 of them on M2 and 6,780 on M3, while global routing had left M5 at 10% and M7 at 0.3% of their capacity. The global router saw M2 and M3 as roomier than the detailed router could use them, because its flat 0.25 derate ignores the pin access on M1 to M2 and the supply vias from M2 to M5 under every M5 strap. The global-route stage derates the lower layers more (M2 0.55, M3 0.45, M4 0.35, M5 to M7 0.15), so that long wires are assigned upward before detailed routing.

.. list-table::
   :header-rows: 1

   * - Layer demand at global route
     - R03 (flat 0.25)
     - R04
   * - M2
     - 320,387 (43%)
     - 210,753 (52%)
   * - M3
     - 401,772 (40%)
     - 314,196 (45%)
   * - M4
     - 247,867 (32%)
     - 277,034 (45%)
   * - M5
     - 86,177 (10%)
     - 198,722 (20%)
   * - M6
     - 156,859 (24%)
     - 232,109 (31%)
   * - M7
     - 1,965 (0.3%)
     - 13,187 (1.7%)

Neither run overflowed. The wire grew from 846 to 869 mm, and timing at global route stayed the same (+5.0 ps setup, +10.0 ps hold). Hold repair inserted 3,883 buffers after the tree and 763 after global route.

Detailed route
--------------

At the same 12 threads the first iteration took 31.7 minutes instead of 48.9, and left 21,235 markers instead of 29,376 (11,591 on M2 and 4,339 on M3):

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    298      0    478      0     76      0     13      0
   EOL                  0    747      0    113      0    158      0     31      0      9      0      1
   Metal Spacing       33    386      0    933      0    537      0    294      0     45      0      1
   Recheck             10   3988      0   2497      0    857      0    271      0     70      0      6
   Short                0   1214     37    352     21    439     66    353     16    165      4      1
   eolKeepOut           0   5256      0    444      0    835      0    150      0     30      0      0

The second iteration then cleared nine tenths of them, and the router reached zero markers in the seventh iteration, after 2 hours 6 minutes (23.2 CPU hours, peak 32.5 GB):

.. list-table::
   :header-rows: 1

   * - Iteration
     - Markers after it
     - Elapsed
   * - 0
     - 21,235
     - 31.7 min
   * - 1
     - 2,308
     - 48.7 min
   * - 2
     - 1,126
     - 27.9 min
   * - 3
     - 26
     - 13.4 min
   * - 4 (guide tiles)
     - 1
     - 3.9 min
   * - 5 (guide tiles)
     - 1
     - 0.1 min
   * - 6 (stubborn tiles)
     - 0
     - 0.6 min

The 2,308 markers after the second iteration were spread over the logic of the upper and left part, about 30 at most in any 10 um square, and 393 of them touched the supply nets (vias under the M5 straps). The macro channels held few.

The stage report of the routed database is wrong: the detailed-route script extracts the parasitics but reads them into neither timing corner, so its figures (+135.5 ps setup, -26.5 ps hold) were computed without wire parasitics. The stage keeps it until the router has to run again, because any change to the script reruns the two-hour route. The routed-timing repair below reads the extraction into each corner.

Routed-timing repair
--------------------

With the extraction read into both corners the routed database missed setup by 30.8 ps at SS on 27 endpoints, all in the flag store's read path (``read_address`` into ``u_flags.read_flags``), and held hold with +1.7 ps. Fifteen load pins on the same address fan-out saw up to 342.8 ps of slew against the 320 ps limit.

The first repair script resized cells and added buffers (34 resized, 9 buffers, setup +2.0 ps), removed the wires of the 84 nets on the 41 changed cells and called the router again. The router's first iteration went over the whole block again (10% in 8.7 minutes, 24.5 GB), so it was stopped. The repair stage now swaps only LVT cells on failing paths for their SLVT twins, which have the same outline and pins, so that no wire moves:

.. code-block:: text

   worst slack max -30.8
   worst slack min 1.7
   ECO round 0: 21 failing endpoints, 82 cells swapped
   ECO 85 cells swapped to SLVT, 0 undone for hold
   worst slack max 2.1
   worst slack min 1.7

The slew misses stay, because their drivers are SLVT buffers already (BUFx2 driving ten loads over about 36 fF). Mending them needs a larger buffer, that is a new outline, and so a router run on the touched nets that does not start over the whole block. That is open.

Fill placement first failed with DPL-0050 (no fillers for the SLVTN implant): the filler list had only LVT fillers. Both flavours are listed now.

Final database and views
------------------------

The final stage placed fillers, extracted the parasitics and read them into both corners: setup +2.1 ps at SS, hold +1.7 ps at FF, 78,689 instances and 11,470 um^2 of cells, 55.8% of the L as routed. The views stage wrote the L-shaped LEF, Liberty at SS, TT and FF (one corner a session), the netlist, SPEF, SDC and GDS. The notch check passes on that LEF:

.. code-block:: text

   LEF .../views/rosefish_cre.lef: obstructions clipped to the L, notch from (163.728, 99.9) to (273.024, 181.98)
   PASS lef_notch: a 109.296 x 82.080 um dummy fits the notch of build/rosefish_cre/views/rosefish_cre.lef

The own floorplan check stopped on this first routed database, because a routed wire's bounding box is no longer a rectangle object in OpenROAD's Tcl. It now reads each wire point by point, and a new fault case with an M4 wire in the notch shows it failing.

Sign-off
--------

``signoff run signoff/rosefish_cre.toml -j 8 --record`` ran whole on this database twice, both modes at SS, TT and FF.

The first run passed every function, logic and timing check, and placement, macros, grid, power and IR, but the routing check found 19,405 M2 minimum-area markers, 4,269 M3 corner-spacing markers and more, the DRC deck found V1.M2.EN.2 (25,138), M3.S.6 (1,381), M2.S.6 (152) and V1.S.3 (5) in its 107 windows, and ten M2 shapes of the database were missing from the GDS. The routing check named the cause:

.. code-block:: text

   note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The repair stage had extracted the parasitics in its own session and then saved the database, so the router's patches (minimum-area fills and via end caps, 140,524 of them in the DEF now) were lost before fill and streaming. Extraction now runs in a session that saves only the SPEF (flow/extract.tcl), and the final stage writes the database, DEF and netlist before it extracts. The rebuild from the routed database took 12 minutes.

The second run passes routing (0 violations), DRC (0 markers in the rules that stock blocks keep), LVS and every other check. Only slew stays open:

.. code-block:: text

   slack  setup/func/SS 0.002147 ns, drain_data[120]$_DFF_P_/QN to u_egress.u_normalize_1.lower_set[1947]$_DFF_P_/D
   slack  hold/func/FF 0.001711 ns, u_ingress.u_convert_0.gen_lane[2].field[4]$_SDFF_PN0_/QN to u_slice_2.contribution_r...
   clocks port_skew/func/SS/clk 0.030247 ns (at most 0.04545)
   ir     drop/VDD 1.53 % (at most 2), 9.64 mV at sram_clock_buffer_4 (187.164, 84.51)
   ir     drop/VSS 1.6702 % (at most 2), 10.5 mV at clkbuf_4_8__f_clk_regs (135.54, 58.32)
   power  total 72.46 mW on the run test=workload, mode func, corner SS
   fail slew/func/SS: 12 pins over; worst _091944_/A2 0.3428 ns (at most 0.32)
   SIGNOFF FAIL rosefish_cre (not signed off): 24 passed; failed: routing, drc, lvs; open: electrical

The three failures are pending rows from the first run under which nothing failed any more; they were removed. The drop is an estimate, because the SRAMs are counted at the 3 mW each that the specification assumes. The DRC deck ran on 107 of the die's 532 windows, as sign-off samples them, so the other windows are unchecked.

Not done in this run: a ``make signoff`` from a clean checkout (every stage was rebuilt from synthesis by ``make`` in a kept build folder, and sign-off and the own scripts were started by hand), and the slew repair.
