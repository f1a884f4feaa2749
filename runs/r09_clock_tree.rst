R09 second clock tree of release 1.2
====================================

Run R09 is the second tree of release 1.2. It keeps R08's tree step and global route and changes the stages after detailed routing: the routed clock trim (flow/clock_trim.tcl) now corrects whole subtrees at their root cell, judging each corner alone, and aims 10 ps (metric) under the mean arrival; the balancing pass aims the flag store's read registers (``u_flags.read_clk``) 10 ps later than the rest (design review C5); the routed setup repair (flow/eco.tcl) swaps paths up to a margin of 10 ps. The run is ``make`` in a fresh clone under /var/cache with an empty build folder, taken at c9ee0c5 with these changes in its working tree, and moved to 0f6a779, which commits them with identical content, before ``make record``. ``make release`` was not run in this session.

Trials at global route
----------------------

Before the run, a pass that settles the tree on global-route parasitics, ahead of the routed repairs, was tried on the run's own 4_cts.odb in scratch sessions, and measured with flow/tree_report.sh on global-route parasitics. None was taken into the flow.

.. list-table::
   :header-rows: 1

   * - Trial
     - Moves
     - Spread, mid arrivals, SS / TT / FF
   * - none (global route of 4_cts.odb)
     -
     - 46.7 / 40.4 / 46.9 ps
   * - S1
     - flavour swaps to RVT, LVT and SLVT, larger cells, delay buffers; metric only; 6 rounds
     - 62.5 / 38.4 / 35.3 ps
   * - S2
     - S1 without RVT, with removal of the balancing pass's delay buffers, each corner judged alone
     - 75.3 / 60.7 / 53.3 ps
   * - S3
     - LVT and SLVT swaps only, each corner judged alone
     - stopped: rounds 2 to 6 swapped the same buffers back and forth; group means 363.7 to 413.1 ps before, 366.0 to 410.2 ps after (metric)

S1 narrowed FF and widened SS: an RVT buffer is about twice as much slower at SS as at FF, so groups that were early only at FF went late at SS. In S2 the removal of a delay buffer hands its long wire to the net above, which moves the sibling subtrees; the latest groups (``u_slice_0.drain_clk`` and ``u_slice_0.history_1_clk``/``history_2_clk``, 420 to 425 ps in the metric, behind ``clock_delay_372`` and ``clkbuf_leaf_27_clk``) stayed where they were. S3's swaps are too small for those groups. A repair command after the pass in the same session stopped with ``EST-0104 inconsistent parasitics state``, and a swap without a new estimate dropped the swapped nets' parasitics (group means fell to 226 ps in a first form of S3, discarded). The correction therefore moved to the routed trim, on extracted parasitics, where a swap keeps each net's parasitics.

The run
-------

.. code-block:: text

   R08  4_cts     setup WNS  10.1 ps  TNS    0.0 ps  hold WNS  9.0 ps  cells 77287  cell area 11365 um2
   R09  4_cts     setup WNS  10.4 ps  TNS    0.0 ps  hold WNS  9.0 ps  cells 77289  cell area 11364 um2
   R08  5_1_grt   setup WNS   5.1 ps  TNS    0.0 ps  hold WNS 10.0 ps  cells 78701  cell area 11518 um2
   R09  5_1_grt   setup WNS   5.0 ps  TNS    0.0 ps  hold WNS 10.0 ps  cells 78206  cell area 11478 um2
   R08  5_route   setup WNS -22.6 ps  TNS -108.4 ps  hold WNS 4.5 ps  cells 78701  cell area 11518 um2
   R09  5_route   setup WNS -30.2 ps  TNS -105.2 ps  hold WNS 2.3 ps  cells 78206  cell area 11478 um2
   R08  5_eco     setup WNS   0.2 ps  TNS    0.0 ps  hold WNS 4.5 ps  cells 78701  cell area 11518 um2
   R09  5_eco     setup WNS  10.9 ps  TNS    0.0 ps  hold WNS 2.3 ps  cells 78206  cell area 11478 um2
   R09  6_final   setup WNS  10.7 ps  TNS    0.0 ps  hold WNS  8.0 ps  cells 78206  cell area 11478 um2

3_place.odb is identical byte for byte to R08's. The tree step took 353 s, global route 640 s, and detailed routing 3,028 s at 12 threads (R08: 8,945 s), with 23,139, 2,319, 1,215, 29, 4 and 4 markers after its passes and none after the seventh. The threshold-swap repair brought setup at SS from -30.2 to +10.9 ps. The trim took 104 s and made 812 swaps in five rounds:

.. code-block:: text

   TRIM 13284 sinks, target 341.0 ps, mean fast early arrival 199.9 ps
   TRIM round 1: group means 325.7 to 386.1 ps (slow late 326.1 to 384.1, fast early scaled 320.9 to 392.4), 302 swaps
   TRIM result: group means 333.2 to 373.5 ps (slow late 328.4 to 368.7, fast early scaled 330.2 to 381.9), 812 swaps

The routed hold repair, in its fresh session:

.. code-block:: text

   SS setup 10.694 hold 11.785
   TT setup 169.339 hold 10.436
   FF setup 246.465 hold 8.015

Routed tree
-----------

flow/tree_report.sh on 5_eco.odb (before the trim) and on 5_trim.odb (after it, the clock of the final database), each with 5_route.spef:

.. list-table::
   :header-rows: 1

   * - Figure
     - R07 (release 1.1)
     - R08 final
     - R09 before the trim
     - R09 after the trim
     - Target
   * - Spread, mid, SS / TT / FF
     - 87.0 / 80.8 / 77.8
     - 39.6 / 34.8 / 38.6
     - 54.7 / 45.2 / 46.0
     - 37.0 / 30.2 / 34.9
     - 43.5 / 40.4 / 38.9
   * - Spread, late, SS / TT / FF
     - 92.3 / 86.5 / 83.6
     - 42.2 / 39.3 / 42.6
     - 58.7 / 49.8 / 50.4
     - 42.3 / 31.9 / 38.1
     - 46.1 / 43.2 / 41.8
   * - Spread, early, SS / TT / FF
     - 81.6 / 75.0 / 72.0
     - 37.2 / 30.9 / 34.7
     - 50.7 / 41.6 / 41.7
     - 34.2 / 28.4 / 31.7
     - 40.8 / 37.5 / 36.0
   * - Mean mid arrival of the registers, SS / TT / FF
     - 338.4 / 257.9 / 213.7
     - 329.0 / 255.6 / 216.8
     - 326.1 / 253.5 / 215.1
     - 320.6 / 250.0 / 213.1
     - at most release 1.1's
   * - Hold buffers
     - 4,666
     - 3,586
     - 3,140
     - 3,140
     - reported
   * - Clock buffers
     - 1,867
     - 2,571
     - 2,571
     - 2,571
     - reported
   * - Clock wire (routed)
     - 45,566 um
     - 46,228 um
     - 46,193 um
     - 46,193 um
     - reported

All figures are in ps unless marked. Every spread target is met after the trim, and the mean insertion delay meets release 1.1's at each corner, with only 0.6 ps of margin at FF. The flag store is the latest unit at FF (217.3 ps against 209.5 to 212.7 ps for the others), as the useful skew of C5 asks. Setup at SS is +10.7 ps in the flow's final report, against +8.5 ps for release 1.1. These figures rest on the typical-only SRAM model for the SRAM paths and are estimates there.

The tree as routed, drawn by ``make tree-picture`` from R09's final database: the same 3,471 tree cells as R08 (1,868 buffers, 8 SRAM buffers, 778 dummy loads, 113 gates, 704 delay buffers), with the trim's swaps changing flavours only.

.. image:: r09_tree.png
   :width: 100%

Not done in this run
--------------------

- ``make release`` was not run: the session ended first. Run R10 (:doc:`r10_release_1_2`) is the release run of this flow, from an empty build.

``make record`` on the same build (signoff run --record) re-recorded runs/signoff.csv and ended ``SIGNOFF FAIL`` with 28 checks passed and only ``clocks`` failed, by one item: nothing fails any more under the pending row for clock slew (R08's 61.6 ps at TT), so sign-off asks for the row to be removed, and it is. Its figures against R07's record: setup +10.7 ps and hold +8.0 ps (worst over the corners), power 74.39 mW on the workload activity (R07: 72.57 mW, R08: 73.98 mW), wire length 709,850 um, cell area 11,478 um2. The SRAM paths and power in these figures rest on the typical-only SRAM model and are estimates.
- The cell count after the trim and the routed utilization of the L are those of the final stage summary above; power against R07 is in the record's comparison only.
