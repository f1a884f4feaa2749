R11 release 1.3
===============

Run R11 lays out release 1.3: the RTL with the three repairs below, through release 1.2's flow with one change to the clock balancing, in a fresh clone under /var/cache with an empty build folder. It is a new run from synthesis, not an ECO on release 1.2's database, and no ECO script or patch belongs to it.

Repairs
-------

- Ring node (c9f605e). A ring reset of one ring edge, placed within about a ring cycle after the core's reload copy, let the ring node decide on synchronizer samples taken before the reset: ``start_reload`` still saw the reload requested, ``release_done`` saw the acknowledge not yet raised, and the committed copy was cleared at the same edge, so the core copied an all-zero table and lost every window. After a ring reset the ring node now stays in release for two more ring edges, and a commit in that time is kept pending. The bench run ``test=ring_reset_copy,drain_rate`` places the ring reset at 15 offsets from 0.2 to 199.7 core cycles after the copy at ring periods of 10, 33.6 and 182 ns. On the RTL of release 1.2 it failed::

     BENCH FAIL ring_reset_copy: 15 of 15 ring resets behind the reload copy lost the table; first at ring 10.0 ns, ring reset 0.8 clk periods after the reload copy: STATUS 26, expected 02, 16 of 16 drain beats missing at cycle 52677

  and on the repaired RTL all 15 keep window 0 with ``STATUS`` 02.
- Arbiter (c9f605e). A drain slot held once by a bank write was granted one cycle late, which put every later slot on the edge where its bank wrote the slot before it, so the drain ran at one word every other cycle to its end. A sweep or drain slot that a bank holds now waits one more cycle, after which the slots alternate banks again. On release 1.2's RTL the same bench run failed::

     BENCH FAIL drain_rate: 3 of 13 FP64 drains took more than 520 edges for 512 beats; first drain0, 512 beats in 1023 edges at cycle 9619

  and on the repaired RTL every FP64 drain of the whole store sends its 512 beats within 514 edges. Sweeps fell into the same pattern: five checked sweeps on streams of one element's peer halves (four in ``workload``, one in ``sweep``) held ingress for 32 edges and now hold it for 19. The 34 sweeps on sequential FP64 streams keep exactly 16 edges, and no other checked sweep changed. The bench's grant prediction follows the amended stall rule of the interface and still predicts every edge of ``s_axis_tready`` on a stream beat.
- Shift constraints (de4f2e5). The ``shift`` SDC disabled the ``SE`` check of every clock gate under the ring node, and so also of ``u_ring_node.u_table_gate``, which runs on ``clk``. The 17 gates of ``ring_clk`` are now named one by one. The view check gains shift-mode items for the gates' clocks and for the ``SE`` checks of every gate on ``clk``, and its fault cases gain release 1.2's constraints, which must fail them.

The function check on the repaired RTL (``signoff run --only lock,design,bench,coverage,mutants``) passed: 12 bench runs, lines 493 of 493 and branches 177 of 177, mutants 30 of 30 and control 20 of 20 caught. Mutant 109 (``head_turn`` stuck at 1 in the drain retry) had survived the first such run and is now caught by ``drain_rate``.

First tree
----------

The first R11 run built R10's flow on the new placement. Its balancing pass ended 38 ps later than on release 1.2's placement, so that run was stopped in global routing:

.. code-block:: text

   BALANCE 13286 sinks, mean slow late arrival 347.2 ps, mean fast early arrival 198.8 ps
   BALANCE round 3: group means 314.8 to 385.4 ps, 43 delay buffers, 41 faster cells, 4 levels skipped
   BALANCE target 399.9 ps after 3 rounds with skipped levels
   BALANCE round 12: group means 389.9 to 421.5 ps, 0 delay buffers, 22 faster cells, 0 levels skipped

A skip in round 3 left the latest group (``clkbuf_leaf_97_clk_regs``) at 409.9 ps, the target moved up to it less the window, and the delay buffers of the later rounds raised the rest. A skip moves its node onto the parent's input net, whose longer wire and larger load can leave the node later than before. The pass now undoes such a skip in the next round and never skips that node again (8a2e6c4), and it skips levels in the first five rounds instead of three. Scratch balancing of the same unbalanced tree, on the placement estimate:

.. list-table::
   :header-rows: 1

   * - Balancing
     - Levels undone
     - Target after the skip rounds
     - Mean slow late / fast early arrival, all sinks
     - Slow late range
   * - skips in rounds 1 to 3 (release 1.2)
     - none
     - 399.9 ps
     - 406.8 / 224.4 ps
     - 388.2 to 424.8 ps
   * - skips in rounds 1 to 3, undone when late
     - none
     - 399.9 ps
     - 406.8 / 224.4 ps
     - 388.2 to 424.8 ps
   * - skips in rounds 1 to 5, undone when late
     - 28
     - 371.2 ps
     - 374.2 / 210.5 ps
     - 359.4 to 389.0 ps
   * - skips in rounds 1 to 7, undone when late
     - 76
     - 380.0 ps
     - 384.4 / 215.9 ps
     - 360.4 to 405.2 ps

The third row is the flow of R11.

A fourth trial, with skips in rounds 1 to 9, was stopped before its result.

The run
-------

The second R11 run built the flow of 8a2e6c4 from the placement of the first (the stages up to placement were up to date) in the clone under /var/cache. At global route the tree report on the placement estimate read a mean of 349.8, 269.5 and 226.9 ps at SS, TT and FF, 8.7, 7.3 and 6.5 ps above R08's at the same stage, so the mean insertion target of release 1.2 was already out of reach at FF. There was no time for another tree before the release, so routing went on.

.. code-block:: text

   3_place        setup WNS     -4.2 ps  TNS       -4.2 ps  hold WNS     1.7 ps  cells 71216  cell area 10541 um2
   4_cts          setup WNS      9.9 ps  TNS        0.0 ps  hold WNS     9.8 ps  cells 77273  cell area 11376 um2
   5_1_grt        setup WNS      5.0 ps  TNS        0.0 ps  hold WNS    10.0 ps  cells 79556  cell area 11593 um2
   5_route        setup WNS    -33.4 ps  TNS     -169.9 ps  hold WNS     0.4 ps  cells 79556  cell area 11593 um2
   5_eco          setup WNS     -6.9 ps  TNS       -6.9 ps  hold WNS     0.4 ps  cells 79556  cell area 11593 um2
   5_hold         setup WNS      9.8 ps  TNS        0.0 ps  hold WNS     8.0 ps  cells 79556  cell area 11593 um2
   6_final        setup WNS      9.8 ps  TNS        0.0 ps  hold WNS     8.0 ps  cells 79556  cell area 11593 um2

The tree step took 814 s and global route 2,459 s, most of it in a hold repair of 1,232 endpoints (worst -41.8 ps at FF, from a gated subtree whose long wire the placement estimate had missed), which added 1,816 hold buffers. Detailed routing took 6,097 s at 12 threads and ended with 0 violations after 22,927 and 2,152 in its first passes.

The routed setup repair stopped at -6.9 ps at SS with one endpoint left. Its path, ``read_address[0]`` into ``u_flags.read_flags[5]``, had every data cell in SLVT; its launching register sat in a late leaf group (``clkbuf_leaf_81_clk_regs``, 363.2 ps at SS) and the read registers arrived at 318.7 ps. The routed trim now aims the read registers 25 ps late instead of 10 (b62458d), the useful skew that the balancing pass gives them, and the stages from the trim on were built again. Scratch trims of 5_eco.odb with 20 and 25 ps gave +7.9 ps and a worst setup of +9.8 ps elsewhere, with hold into the read registers at +11.4 and +10.2 ps at FF before the hold stage. The trim made 811 swaps; the hold stage swapped 81 cells and reported::

   HOLD SS setup 9.836 hold 8.910
   HOLD TT setup 174.143 hold 9.502
   HOLD FF setup 246.016 hold 8.049

Verdict
-------

``make record`` on the build ended ``SIGNOFF PASS rosefish_cre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record`` in 1,734 s, and wrote runs/signoff.csv (877cb8b). ``make release`` at that commit, with the views and every stage up to date, ended:

.. code-block:: text

   SIGNOFF PASS rosefish_cre: 30 passed; not applicable: frozen, antenna, rebuilt, levels

in 2,403 s, with ``faults`` 9 of 9 and ``record`` 17 of 17. The own scripts beside it passed, among them scan shift through all nine chains (0 mismatches), the view check (13,748 of 13,748 scan stages and 113 of 113 clock gates on ``clk`` timing ``SE`` at each corner) and its five fault cases, and the SLVT share (25.7%), except the tree check, so ``make release`` exited 2. ``make check-tree`` (flow/tree_report.sh on 6_final.odb with 6_final.spef, then checks/clock_tree.py) fails four of its twelve items, which stand in signoff/pending under ``clock_tree``:

.. code-block:: text

   FAIL clock_tree: late spread at SS 47.4 ps (at most 46.1)
   FAIL clock_tree: mean insertion at SS 338.6 ps (at most 338.4)
   FAIL clock_tree: mean insertion at TT 264.8 ps (at most 257.9)
   FAIL clock_tree: mean insertion at FF 226.5 ps (at most 213.7)

Release 1.3 against release 1.2
-------------------------------

The tree figures are the tree report's, the others sign-off's from the record run. Power and IR rest on the typical-only SRAM model and an assumed 3 mW per SRAM, and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - R10 (release 1.2)
     - R11 (release 1.3)
   * - ``clk`` spread, mid, SS / TT / FF
     - 37.0 / 30.2 / 34.9 ps
     - 41.2 / 26.2 / 33.3 ps
   * - ``clk`` spread, late, SS / TT / FF
     - 42.3 / 31.9 / 38.1 ps
     - 47.4 / 28.5 / 35.6 ps
   * - Mean ``clk`` insertion delay, SS / TT / FF
     - 320.6 / 250.0 / 213.1 ps
     - 338.6 / 264.8 / 226.5 ps
   * - Setup at SS (``func``)
     - +10.7 ps
     - +9.8 ps
   * - Hold at SS / TT / FF, both modes
     - +9.2 / +10.4 / +8.0 ps
     - +8.9 / +9.5 / +8.0 ps
   * - Clock skew (sign-off, SS), port skew
     - 37.0 ps, 21.6 ps
     - 41.2 ps, 21.8 ps
   * - Flip-flops, synthesized cells, cells as routed
     - 13,744, 70,078, 78,206
     - 13,748, 70,088, 79,556
   * - Hold buffers (tree report)
     - 3,140
     - 4,599
   * - Cell area, wire length
     - 11,478 um2, 709,850 um
     - 11,593 um2, 721,033 um
   * - Power on ``workload`` at SS, of it clock (estimate)
     - 74.39 mW, 8.19 mW
     - 74.70 mW, 8.20 mW
   * - Static IR drop, worse rail (estimate)
     - 1.79%
     - 1.79%

The mean insertion delay rose because the new placement's tree started later and its balancing target rose with it; the hold buffers rose with the gated subtrees that global routing found late. Neither was traced further.

Tree picture
------------

.. image:: r11_tree.png
   :width: 100%

Not run or not checked
----------------------

- A tree that meets release 1.1's mean insertion delay on this placement was not built; it needs another run from the tree step.
- The DRC deck ran on the windows that sign-off samples; the others were not checked. The kit has no antenna rules.
- SRAM timing, power and IR rest on the typical-only SRAM model and are estimates. The GDS holds the SRAMs as empty cells.
- No timing run of the NIC top with the views, and no flat timing of the block inside it, was made.
- A bench test list stops at its first failure, so a failing ``ring_reset_copy`` would leave ``drain_rate`` in the same run unjudged.
