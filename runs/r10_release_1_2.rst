R10 release 1.2
===============

Run R10 is the release run of release 1.2, the ``clk`` tree planned from the floorplan. It builds R09's flow unchanged (flow/clock_balance.tcl, flow/clock_trim.tcl and flow/eco.tcl as committed at 0f6a779) from the frozen RTL in a fresh clone under /var/cache with an empty build folder, placed so that sign-off finds the locked limits.

- The clone was taken at eb3aa76, which empties signoff/pending because R09 met the rows it held, and ``make release`` built every stage from synthesis to the hand-off views, then ran ``signoff run signoff/rosefish_cre.toml --release`` and the project's own scripts.
- That first release run ended ``SIGNOFF FAIL``, with 29 checks passed and only ``faults`` failed. The planted fault ``scan_chain_link`` could not run clean, because the project's scan shift check (``make check-scan``) stopped on the unfaulted design with ``no simulation model for cell ICGx1_ASAP7_75t_R``. The routed clock trim of release 1.2 swaps clock gates too, and one gate in the final netlist is an RVT ``ICGx1``. The check had models for the LVT and SLVT gates only. The own scripts failed on the same check.
- Commit e6b2a96 adds the RVT clock gates to the check's models (checks/scan_shift/clock_gates.v). No flow input changed. The clone was moved to 2716ca0, and ``make release`` was run again in the same build: every stage was up to date, and sign-off and the own scripts ran again.
- ``make record`` ran on the same build after that and ended ``SIGNOFF PASS rosefish_cre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record``. It wrote runs/signoff.csv unchanged: every figure equals R09's record (setup +10.7 ps, hold +8.0 ps, power 74.39 mW, wire length 709,850 um, cell area 11,478 um2), so the file stays as committed with R09.

Verdict
-------

The second ``make release``, at 2716ca0, ended::

   SIGNOFF PASS rosefish_cre: 30 passed; not applicable: frozen, antenna, rebuilt, levels

and the project's own scripts passed beside it (among them scan shift through all nine chains, 9 passed, 0 failed, and the tree report's fault cases), so ``make release`` exited 0. Every check of the release bars passed or had nothing to judge, with nothing on the pending list: ``faults`` passed 9 of 9 items, ``record`` 17 of 17 against runs/signoff.csv as recorded from R09. The first ``make release``, at eb3aa76, had ended::

   SIGNOFF FAIL rosefish_cre (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels

``make check-tree`` on the same build (flow/tree_report.sh on 6_final.odb with 6_final.spef, then checks/clock_tree.py) passed all twelve items.

Stages
------

.. code-block:: text

   3_place        setup WNS     21.0 ps  TNS        0.0 ps  hold WNS     2.1 ps  cells 71179  cell area 10528 um2
   4_cts          setup WNS     10.4 ps  TNS        0.0 ps  hold WNS     9.0 ps  cells 77289  cell area 11364 um2
   5_1_grt        setup WNS      5.0 ps  TNS        0.0 ps  hold WNS    10.0 ps  cells 78206  cell area 11478 um2
   5_route        setup WNS    -30.2 ps  TNS     -105.2 ps  hold WNS     2.3 ps  cells 78206  cell area 11478 um2
   5_hold         setup WNS     10.7 ps  TNS        0.0 ps  hold WNS     8.0 ps  cells 78206  cell area 11478 um2
   6_final        setup WNS     10.7 ps  TNS        0.0 ps  hold WNS     8.0 ps  cells 78206  cell area 11478 um2

Every stage came out as in R09, figure for figure, and 3_place.odb is identical to R08's and R09's (md5 9a3c6642). Detailed routing went through the same markers as R09 (23,139, 2,319, 1,215, 29, 4, 4, 0) in 7,524 s at 12 threads (22.9 CPU hours, peak 32.7 GB), against 3,028 s for R09 and 2 h 28 min for R07; the machine ran at 2.0 GHz in this session. The stages to the hand-off views took 11,569 s (3 h 13 min).

The routed setup repair swapped 170 cells to SLVT in five rounds (setup at SS from -30.2 to +10.9 ps, none undone for hold). The routed clock trim made 812 swaps in six rounds:

.. code-block:: text

   TRIM 13284 sinks, target 341.0 ps, mean fast early arrival 199.9 ps
   TRIM round 1: group means 325.7 to 386.1 ps (slow late 326.1 to 384.1, fast early scaled 320.9 to 392.4), 302 swaps
   TRIM round 6: group means 333.2 to 373.5 ps (slow late 328.4 to 368.7, fast early scaled 330.2 to 381.9), 0 swaps
   TRIM result: group means 333.2 to 373.5 ps (slow late 328.4 to 368.7, fast early scaled 330.2 to 381.9), 812 swaps

The routed hold stage swapped 198 cells to a slower flavour (169 endpoints under its aim of +8 ps at the start), and its fresh report reads:

.. code-block:: text

   HOLD SS setup 10.694 hold 11.785
   HOLD TT setup 169.339 hold 10.436
   HOLD FF setup 246.465 hold 8.015
   HOLD 223 RVT instances

Release 1.2 against release 1.1
-------------------------------

R07 is the release run of 1.1. The tree figures are from ``make check-tree`` (flow/tree_report.sh on 6_final.odb with 6_final.spef, then checks/clock_tree.py, all twelve items passed); the timing, power, IR, slew and skew figures are sign-off's, from the release run; the SLVT share and the utilization of the L are the own scripts'. SRAM paths, power and IR rest on the typical-only SRAM model and an assumed 3 mW per SRAM, and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - R07 (release 1.1)
     - R10 (release 1.2)
     - Target of 1.2
   * - ``clk`` spread, mid arrivals, SS / TT / FF
     - 87.0 / 80.8 / 77.8 ps
     - 37.0 / 30.2 / 34.9 ps
     - 43.5 / 40.4 / 38.9 ps
   * - ``clk`` spread, late arrivals
     - 92.3 / 86.5 / 83.6 ps
     - 42.3 / 31.9 / 38.1 ps
     - 46.1 / 43.2 / 41.8 ps
   * - ``clk`` spread, early arrivals
     - 81.6 / 75.0 / 72.0 ps
     - 34.2 / 28.4 / 31.7 ps
     - 40.8 / 37.5 / 36.0 ps
   * - Mean ``clk`` insertion delay over the registers, SS / TT / FF
     - 338.4 / 257.9 / 213.7 ps
     - 320.6 / 250.0 / 213.1 ps
     - at most R07's
   * - Mean ``clk`` arrival at the eight SRAM clock pins
     - 350.9 / not quoted / 226.2 ps (R08 record)
     - 319.3 / 247.6 / 209.5 ps
     - reported
   * - Clock skew (sign-off's figure, SS)
     - 80.7 ps
     - 37.0 ps
     - reported
   * - Hold at SS / TT / FF, both modes, 8 ps uncertainty in
     - +18.5 / +13.1 / +8.0 ps
     - +9.2 / +10.4 / +8.0 ps
     - at least +6 ps
   * - Setup at SS (``func``)
     - +8.5 ps
     - +10.7 ps
     - at least +8.5 ps
   * - Cells swapped by the routed hold stage
     - 70
     - 198
     - reported
   * - Hold buffers
     - 4,666
     - 3,140
     - reported
   * - Clock buffers (tree report, dummy loads included)
     - 1,867
     - 2,571
     - reported
   * - Clock wire (routed)
     - 45,566 um
     - 46,193 um
     - reported
   * - Standard cells as routed
     - 79,036
     - 78,206
     - at most 100,000
   * - Cell area
     - 11,530 um2
     - 11,478 um2
     - reported
   * - Routed utilization of the L
     - 55.92%
     - 55.79%
     - reported
   * - Wire length
     - 710,756 um
     - 709,850 um
     - reported
   * - SLVT share of instances
     - 23.7% (18,748)
     - 26.8% (20,972 of 78,206)
     - at most 35%
   * - Port registers from the mean arrival (``clk``, SS)
     - 29.3 ps
     - 21.6 ps
     - at most 45.45 ps
   * - Clock slew at TT
     - 52.7 ps
     - 53.9 ps
     - at most 60 ps
   * - Slew at SS
     - 303.4 ps
     - 309.6 ps
     - at most 320 ps
   * - Static IR drop, VDD and VSS (estimate)
     - 1.53%, 1.69%
     - 1.60%, 1.79%
     - at most 2%
   * - Power on ``workload`` at SS (estimate), of it clock
     - 72.57 mW, 6.19 mW
     - 74.39 mW, 8.19 mW
     - reported
   * - Leakage at SS
     - 3.43 mW
     - 4.08 mW
     - reported
   * - Die area, frozen outline
     - 49,684.9 um2
     - 49,684.9 um2
     - 49,650 to 49,700 um2
   * - Detailed routing at 12 threads
     - 2 h 28 min
     - 2 h 5 min (7,524 s)
     - reported

Every target of 1.2 is met. The figures explained:

- Spread and mean. The balancing pass narrows the tree at placement, routing moves whole gated subtrees by their own amounts (R08), and the routed trim corrects them at their root cells on the extracted parasitics. The trim aims under the mean, so the mean insertion delay falls at every corner; at FF only 0.6 ps lies between it and R07's.
- Hold. Hold stays above +6 ps at every corner in both modes. At SS and TT the margins are smaller than R07's (+9.2 against +18.5 ps at SS); the cause was not traced. In the views stage's boundary report the worst hold at FF is a scan link inside the egress FIFO (``u_egress.entries[1999]`` to ``u_egress.entries[2000]``, +8.0 ps), and at SS ``scan_in[5]`` into ``u_egress.u_normalize_1.lower_set[1790]`` (+9.2 ps). Sign-off reads +9.2 ps at SS where the flow's fresh hold report read +11.8 ps; the difference was not traced.
- Setup. The flag store's read registers get 10 ps of useful skew from the balancing pass (design review C5), and the routed setup repair swaps paths to a 10 ps margin; the worst path is still ``read_address[0]`` into ``u_flags.read_flags[3]``, at +10.7 ps.
- Hold buffers fall by 1,526 (33%), as design review C1 expects: with the spread halved, the scan links between leaf groups need less delay before routing. The routed hold stage swapped 198 cells against R07's 70 and R08's 83, with 169 endpoints under its aim of +8 ps at the start. The routed trim, which runs just before it, moves whole subtrees by a few ps after every earlier hold repair, which is the likely cause; it was not traced.
- Clock power rises by 2.0 mW (32%) and total power by 1.8 mW: the tree has the 704 delay buffers of the balancing pass and an SLVT trunk, which R07's tree had not. Leakage rises with the SLVT share (26.8% against 23.7%).
- Cells fall by 830 and wire length by 906 um with the hold buffers; the tree adds 627 um of clock wire.
- The port registers lie closer to the mean (21.6 ps against 29.3), since the whole tree is narrower.

Tree picture
------------

The routed tree of R10, drawn by ``make tree-picture`` from its final database (buffers by level, the trunk, the gates and the delay buffers over the floorplan), is identical byte for byte to R09's, which is committed as runs/r09_tree.png:

.. image:: r09_tree.png
   :width: 100%

Not run or not checked
----------------------

- The DRC deck ran on the 107 of the die's 532 windows that sign-off samples; the others were not checked. The kit has no antenna rules.
- SRAM timing, power and IR rest on the typical-only SRAM model and are estimates. The GDS holds the SRAMs as empty cells.
- No timing run of the NIC top with the views, and no flat timing of the block inside it, was made.
- The difference between sign-off's hold at SS (+9.2 ps) and the flow's fresh report (+11.8 ps) was not traced.
