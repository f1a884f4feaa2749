R08 clock tree of release 1.2
=============================

Release 1.2 replaces the ``clk`` tree of release 1.1 with the tree of the Clock plan in :doc:`../doc/spec`: the builder's tree with an SLVT trunk, balanced branch by branch after the build. The RTL stays frozen at b6bf6b5, and the outline, macro placement, pins, port budgets and function are those of release 1.1. Run R08 is ``make`` in a fresh clone under /var/cache with an empty build folder. The clone was taken at 0cdfb79 for ``make place``; it was moved to 2df4fd4, which adds the balancing pass, for ``make route``.

Release 1.1's tree
------------------

flow/tree_report.sh measured release 1.1's final database (R07) with sign-off's extracted parasitics, one session a corner. Arrivals are in ps; the mid arrival is the mean of the late and early arrival, which carry the 5% derates, and its mean is the insertion delay that :doc:`../doc/integration` gives (338, 258 and 214 ps). Sign-off's ``clock_arrival_clk`` figures of R07 are the same means (0.3384, 0.2579 and 0.2137 ns).

.. code-block:: text

   clock     sinks            corner   count     min      p1    mean     p99     max
   clk       registers_mid    SS       13276   299.9   306.4   338.4   377.5   380.7
   clk       registers_mid    TT       13276   224.0   231.5   257.9   297.0   300.8
   clk       registers_mid    FF       13276   182.6   190.0   213.7   254.1   257.9
   clk       srams_mid        SS           8   329.4   329.4   350.9   386.9   386.9
   clk       srams_mid        FF           8   203.6   203.6   226.2   260.4   260.4
   clk       spread_mid       SS   87.0 TT   80.8 FF   77.8
   clk       spread_late      SS   92.3 TT   86.5 FF   83.6
   clk       spread_early     SS   81.6 TT   75.0 FF   72.0
   clock_buffers 1867, clock_gates 130, hold_buffers 4666, clock_wire_um 45566.5 (routed)

By unit, the mean mid arrival at FF ranged from 203.6 ps (``u_arbiter``) and 204.9 ps (``u_slice_2``) to 221.5 ps (``u_flags``) and 231.3 ps (``u_slice_3``). The spread is mostly between branches: inside one gated group the registers lie within 5 to 10 ps, but the group means at FF ran from 176 to 221 ps, because the builder balances the register tree and the trees behind the 113 clock gates only coarsely. The targets of release 1.2 follow from this table: a spread of at most 43.5, 40.4 and 38.9 ps (mid arrivals) and a mean of at most 338.4, 257.9 and 213.7 ps at SS, TT and FF (checks/clock_tree.py).

Trials after the tree
---------------------

Each trial ran the tree step of flow/cts.tcl on R07's placement (3_place.odb, identical byte for byte to R08's), with the balancing pass in a given form, and was measured with flow/tree_report.sh on parasitics estimated from the placement. Release 1.1's tree measured the same way is the first row.

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree
     - Spread SS / TT / FF
     - Mean SS / TT / FF
     - Clock buffers
   * - R07
     - release 1.1
     - 85.5 / 81.1 / 79.2
     - 355.7 / 268.4 / 220.4
     - 1,867
   * - T1
     - balancing by delay buffers and faster flavours, slow corner only, target the mean
     - 55.2 / 55.2 / 60.6
     - 358.2 / 270.5 / 222.3
     - 1,998
   * - T2
     - as T1 with leaf clusters of 10 sinks within 20 um
     - not measured: group means 336 to 435 ps after eight rounds
     -
     -
   * - T3
     - SLVT trunk, both corners in the metric, levels skipped in every round
     - 56.3 / 38.1 / 29.2
     - 316.1 / 244.9 / 208.0
     - 2,200
   * - T4
     - as T3 with the target 6 ps under the mean and a window of 8 ps
     - 124.9 / 89.3 / 72.1
     - 318.4 / 250.6 / 216.8
     - 2,302
   * - T7
     - as T3 with the slow corner weighted 0.7
     - 105.9 / 73.9 / 57.3
     - 315.6 / 244.3 / 207.4
     - 2,171
   * - T8
     - SLVT trunk, levels skipped in the first 3 rounds only, then the target moved to the latest branch and delays alone
     - 32.2 / 21.8 / 19.3
     - 341.1 / 262.2 / 220.4
     - 2,571
   * - T9
     - as T8 with the slow corner weighted 0.65
     - 39.3 / 28.0 / 24.2
     - 336.8 / 259.4 / 218.4
     - 2,524

T5 and T6 (no skipped levels, target at the 90th percentile of the branches) were stopped after seven rounds with the latest branches 33 to 44 ps outside the window, and T10 and T11 (levels skipped in four rounds, all leaves SLVT in T10) after eleven rounds with the range wider than after three. The cause was the same in each: a late node with no faster cell left can only be corrected by driving it from its parent's input, and once a few rounds have done that, further skips move loads between nets and push other branches out of the window (T10: 68 skips in round 4, group means 275 to 391 ps). T8 confines the skips to the first three rounds, then moves the target up to the latest branch left and corrects with delay buffers and faster cells only, which settled within the twelve rounds (group means 351.5 to 372.7 ps in the metric). T8's recipe is the one in flow/cts.tcl.

T8's log:

.. code-block:: text

   BALANCE 1234 trunk buffers in the fastest flavour
   BALANCE 13284 sinks, mean slow late arrival 335.4 ps, mean fast early arrival 191.9 ps
   BALANCE target 335.4 ps
   BALANCE round 1: group means 297.7 to 402.9 ps, 155 delay buffers, 40 faster cells, 5 levels skipped
   BALANCE round 3: group means 310.0 to 369.0 ps, 17 delay buffers, 54 faster cells, 11 levels skipped
   BALANCE target 361.4 ps after 3 rounds with skipped levels
   BALANCE round 12: group means 351.5 to 372.7 ps, 0 delay buffers, 1 faster cells, 0 levels skipped

The SLVT trunk alone lowered the mean slow late arrival from 383.1 to 335.4 ps and the fast early arrival from 204.3 to 191.9 ps, since SLVT gains more over LVT at SS than at FF. Moving the target up to the latest branch gave most of that back at FF, so T8's mean at FF equals release 1.1's at the same stage.

The run
-------

In R08 the tree step reproduced T8 round for round (the same BALANCE lines), and the stages before routing compare with R07 as follows:

.. code-block:: text

   R07  4_cts     setup WNS  11.2 ps  TNS 0.0 ps  hold WNS  9.8 ps  cells 77846  cell area 11398 um2
   R08  4_cts     setup WNS  10.1 ps  TNS 0.0 ps  hold WNS  9.0 ps  cells 77287  cell area 11365 um2
   R07  5_1_grt   setup WNS   5.4 ps  TNS 0.0 ps  hold WNS 10.0 ps  cells 79036  cell area 11530 um2
   R08  5_1_grt   setup WNS   5.1 ps  TNS 0.0 ps  hold WNS 10.0 ps  cells 78701  cell area 11518 um2

The tree step took 729 s (R07: 874 s, with trials beside it) and global route 1,525 s (R07: 1,978 s). The tree report on the same parasitics as R07's rows (estimated from the placement):

.. list-table::
   :header-rows: 1

   * - Stage
     - Spread SS / TT / FF
     - Mean SS / TT / FF
     - Hold buffers
   * - R07 after the tree
     - 85.5 / 81.1 / 79.2
     - 355.7 / 268.4 / 220.4
     - 3,883
   * - R08 after the tree
     - 32.2 / 21.8 / 19.3
     - 341.1 / 262.2 / 220.4
     - 2,621
   * - R07 at global route
     - 85.5 / 81.1 / 79.2
     - 355.7 / 268.4 / 220.5
     - 4,666
   * - R08 at global route
     - 32.3 / 21.7 / 19.4
     - 341.1 / 262.2 / 220.4
     - 3,586

At global route the spread lay 11, 19 and 19 ps inside its targets. The mean at FF equalled release 1.1's at the same stage, so that target had no margin of its own before routing, and rested on routing lowering the mean as it did in release 1.1 (by 6.7 ps at FF). Detailed routing was started on that basis, with the routed trim stage to correct what routing moved.

Routed tree
-----------

Detailed routing took 8,945 s at 12 threads (R07: 8,880 s) and ended with no violation, through 23,393, 2,100, 1,189 and 33 markers after the first four passes (R07: 22,048, 2,341 and 1,170 after the first three). The routed timing repair then left setup short of release 1.1:

.. code-block:: text

   R07  5_route   setup WNS -32.6 ps  TNS -103.6 ps  hold WNS 1.6 ps  cells 79036  cell area 11530 um2
   R08  5_route   setup WNS -22.6 ps  TNS -108.4 ps  hold WNS 4.5 ps  cells 78701  cell area 11518 um2
   R07  5_eco     setup WNS   8.5 ps  TNS    0.0 ps  hold WNS 1.6 ps  cells 79036  cell area 11530 um2
   R08  5_eco     setup WNS   0.2 ps  TNS    0.0 ps  hold WNS 4.5 ps  cells 78701  cell area 11518 um2

The tree report on 5_eco.odb with its extracted parasitics (the extraction that sign-off repeats), against release 1.1's final database:

.. list-table::
   :header-rows: 1

   * - Figure
     - R07 (release 1.1)
     - R08 routed
     - Target
   * - ``clk`` spread, mid arrivals, SS / TT / FF
     - 87.0 / 80.8 / 77.8 ps
     - 49.5 / 42.3 / 43.2 ps
     - 43.5 / 40.4 / 38.9 ps
   * - ``clk`` spread, late arrivals, SS / TT / FF
     - 92.3 / 86.5 / 83.6 ps
     - 53.5 / 47.0 / 47.4 ps
     - 46.1 / 43.2 / 41.8 ps
   * - ``clk`` spread, early arrivals, SS / TT / FF
     - 81.6 / 75.0 / 72.0 ps
     - 45.9 / 37.8 / 39.0 ps
     - 40.8 / 37.5 / 36.0 ps
   * - Mean insertion delay, SS / TT / FF
     - 338.4 / 257.9 / 213.7 ps
     - 327.6 / 254.7 / 216.2 ps
     - at most release 1.1's
   * - Setup at SS after the routed repair
     - +8.5 ps
     - +0.2 ps
     - at least +8.5 ps
   * - Clock buffers (tree cells, dummy loads included)
     - 1,867
     - 2,571
     -
   * - Hold buffers
     - 4,666
     - 3,586
     - reported
   * - Clock wire
     - 45,566 um
     - 46,228 um
     - reported

Routing widened the spread from 19.4 to 43.2 ps at FF and lowered the mean by only 4.2 ps there (release 1.1: 6.7 ps). The spread moved by whole gated subtrees, not leaf by leaf: at FF (late arrivals) the leaf groups ranged from 212.7 ps, all under the gate of ``u_egress.gen_entry[1]``, to 253 to 256 ps under ``u_slice_0.drain_clk`` and ``u_slice_0.history_1_clk`` and 254 to 259 ps under ``u_flags.gen_group[9].bank_b_clk``, while inside a group the registers lie within 3 ps (95% of groups). Those subtrees lay inside the balancing window with parasitics estimated from the placement, so the estimate misjudges a subtree's own wiring by up to about 20 ps at FF. Balancing on placement estimates therefore cannot meet the targets, and flavour swaps after routing move a subtree by a few ps per stage at FF, which is too little for 20 ps.

The setup loss is finding C5 of the design review, as predicted: the five worst endpoints are the flag store's read registers (``u_flags.read_flags[0..7]``, +0.2 to +9.8 ps), reached from ``read_address`` through the flag store's multiplexers. Their clock no longer arrives late (350 ps at SS against 352.9 ps at the launching register), and their outputs have 669 ps or more of setup slack, so a later capture clock on that group of eight registers would give the margin back. The normalizers' ``lower_set`` registers follow at +4.1 to +10.8 ps.

The tree as routed, drawn by ``make tree-picture`` (flow/tree_picture.py) from R08's final database, with release 1.1's for comparison. Each tree cell is a square coloured by its level and joined to its driver, clock gates are magenta, and the 704 delay buffers of the balancing pass are black diamonds. The trunk runs from the root by the ``clk`` pin on the left edge to the middle of the block and out to the slices' channels and the left column. R08 has the same builder's tree as release 1.1 (1,868 buffers, 778 dummy loads, 113 gates in 14 levels), with the delay buffers added on the early branches, which deepens the tree to 15 levels.

.. image:: r08_tree.png
   :width: 100%

.. image:: r07_tree.png
   :width: 100%

Routed trim and hold
--------------------

The routed trim stage (flow/clock_trim.tcl) then swapped 586 leaf drivers for another flavour (475, 109 and 2 in its three rounds), which narrowed the group means in the balancing metric from 329.6 to 385.5 ps to 334.0 to 380.2 ps. The groups left at both ends had no flavour left in their direction. The tree report on 5_trim.odb:

.. list-table::
   :header-rows: 1

   * - Figure
     - R08 before the trim
     - R08 after the trim
     - Target
   * - Spread, mid arrivals, SS / TT / FF
     - 49.5 / 42.3 / 43.2 ps
     - 39.6 / 34.8 / 38.6 ps
     - 43.5 / 40.4 / 38.9 ps
   * - Spread, late arrivals, SS / TT / FF
     - 53.5 / 47.0 / 47.4 ps
     - 42.2 / 39.3 / 42.6 ps
     - 46.1 / 43.2 / 41.8 ps
   * - Spread, early arrivals, SS / TT / FF
     - 45.9 / 37.8 / 39.0 ps
     - 37.2 / 30.9 / 34.7 ps
     - 40.8 / 37.5 / 36.0 ps
   * - Mean insertion delay, SS / TT / FF
     - 327.6 / 254.7 / 216.2 ps
     - 329.0 / 255.6 / 216.8 ps
     - 338.4 / 257.9 / 213.7 ps

A trial of the trim with its target 6 ps under the mean (run in a scratch folder on the same 5_eco.odb) swapped 293 drivers and gave the same spreads at FF (38.6 and 42.6 ps) and a mean of 216.2 ps at FF, so the remaining misses do not move with the trim's target: the latest and earliest groups are whole subtrees whose drivers have no flavour left to give.

The routed hold repair, in its fresh session, then read:

.. code-block:: text

   SS setup 0.245 hold 20.863
   TT setup 153.458 hold 13.252
   FF setup 230.547 hold 8.008

Hold meets the +6 ps of release 1.1 at every corner, with 83 hold swaps (R07: 70) and no buffer. Two targets of release 1.2 are missed by this tree and stand in signoff/pending: the late spread at FF (42.6 against 41.8 ps) with the mean insertion at FF (216.8 against 213.7 ps), and setup at SS (+0.2 against +8.5 ps). All other tree targets are met after the trim.

Sign-off of R08
~~~~~~~~~~~~~~~

``signoff run signoff/rosefish_cre.toml -j 12`` on R08's final database and views (not the release bars, and without the project's own scripts beside it) ended::

   SIGNOFF FAIL rosefish_cre (not signed off): 29 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels
   fail slew/func/TT: 61.58 ps (at most 60), u_egress.u_normalize_1.lower_set[1969]$_DFF_P_/CLK; 1 of 13744 pins over

The one pin over the clock slew limit is driven by an SLVT leaf buffer (``BUFx12f``, 15 loads) whose input comes from a ``BUFx2`` delay buffer of the balancing pass (finding C10 of the review had asked for the slew after the pass). Every other check passed, the figures of runs/signoff.csv among them (``record``, 17 of 17, within their tolerances). Sign-off's figures against release 1.1:

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - R07
     - R08
   * - Setup at SS
     - +8.5 ps
     - +0.2 ps
   * - Hold at SS / TT / FF, both modes
     - +18.5 / +13.1 / +8.0 ps
     - +11.2 / +12.5 / +7.0 ps
   * - Mean ``clk`` arrival at SS / TT / FF
     - 338.4 / 257.9 / 213.7 ps
     - 329.0 / 255.6 / 216.8 ps
   * - Clock skew (sign-off's figure)
     - 80.7 ps
     - 39.6 ps
   * - Port registers from the mean arrival (limit 45 ps)
     - 29.3 ps
     - 15.6 ps
   * - Clock slew at TT (limit 60 ps)
     - 52.7 ps
     - 61.6 ps
   * - Cells as routed
     - 79,036
     - 78,701
   * - Cell area, routed utilization of the L
     - 11,530 um2, 55.92%
     - 11,518 um2, 55.89%
   * - Wire length
     - 710,756 um
     - 712,083 um
   * - SLVT share of instances (limit 35%)
     - 23.7%
     - 25.6% (20,123 of 78,701)
   * - Power on ``workload`` at SS (estimate), of it clock
     - 72.57 mW, 6.19 mW
     - 73.98 mW, 7.62 mW
   * - Leakage at SS
     - 3.43 mW
     - 3.89 mW
   * - Static IR drop, worst rail (estimate)
     - 1.69%
     - 1.72%

The hold figures of sign-off lie under those of the flow's own fresh report at SS (+11.2 against +20.9 ps) and FF (+7.0 against +8.0 ps); sign-off extracts with its own via resistances, and that difference was not traced here. Hold stays above +6 ps at every corner. The clock power rose by 1.43 mW with the 704 delay buffers and the SLVT trunk, and the total by 1.42 mW.

Setup by the capture clock
~~~~~~~~~~~~~~~~~~~~~~~~~~

A scratch session on R08's 5_hold.odb with its extracted parasitics tried the fix that finding C5 names. The flag store's read registers are clocked through their own gate (``u_flags.u_read_gate``) and three buffers of their own, which were swapped for RVT (``clkbuf_0_u_flags.read_clk`` from SLVT, the two leaves from LVT). No wire moves.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After the three swaps
   * - Worst setup at SS, whole block
     - +0.2 ps (``u_flags.read_flags[1]``)
     - +7.6 ps (elsewhere)
   * - Setup of the eight read registers at SS
     - +0.2 to +9.9 ps
     - +11.7 to +21.3 ps
   * - Worst hold at FF, whole block
     - +8.0 ps
     - +6.4 ps (``u_flags.read_flags[2]`` scan input)

A later capture clock on that one group gives the setup back at a cost of 4.5 ps of hold on its scan links, but the block's worst setup then lies on other paths at +7.6 ps, still under +8.5. The swaps were not taken into the flow.

Estimates against the routed tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of R08's 1,330 leaf groups of ``clk`` was timed at FF (late arrivals, mean over the group) three ways: with parasitics estimated from the placement, with parasitics estimated from a global route of 5_1_grt.odb (``global_route`` with the flow's layer settings, then ``estimate_parasitics -global_routing``), and with the extracted parasitics of the routed database.

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Earliest group
     - Latest group
     - Span
     - Routed less this, 1st to 99th percentile
   * - Placement estimate
     - 225.6 ps
     - 245.2 ps
     - 19.6 ps
     - -14.7 to +17.6 ps (32.3 ps)
   * - Global-route estimate
     - 232.7 ps
     - 274.8 ps
     - 42.0 ps
     - -25.8 to -6.9 ps (19.0 ps)
   * - Extracted, routed
     - 212.7 ps
     - 258.9 ps
     - 46.2 ps
     -

The global-route estimate sees the late subtrees that the placement estimate missed (``u_slice_0.drain_clk``: 239.3, 274.8 and 256.1 ps; ``u_flags.gen_group[9].bank_b_clk``: 239.8, 269.6 and 258.9 ps). Its error is mostly a common offset of about 18 ps, and what is left varies over 19 ps from group to group, against 32 ps for the placement estimate.

Next tree
---------

R08 shows what the next tree must change. Balancing on placement estimates put every branch within the window and routing then moved whole gated subtrees by up to about 20 ps at FF, more than a routed flavour swap can take back. The next tree is balanced on the parasitics of a global route, which the table above shows to follow the routed tree: the balancing pass times the tree on those routes, so that a subtree's own wiring is in the figure it is balanced on, and the routed trim takes the rest. The phase of the pass that moves the target up to the latest branch is what lifted the mean at FF to release 1.1's, so the next tree corrects late subtrees at their root (the gate's own buffers and the trunk node above it) before padding the rest. Setup at SS needs the capture clock of the flag store's read registers later than the mean, as in release 1.1, and a look at the normalizers' paths, which follow at +4 to +11 ps.
