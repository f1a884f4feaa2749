Rosefish-CRE design review
==========================

The plan was reviewed before design work by engineers who had no part in it and had only the requirements and the plan. They worked concrete cases through it by hand: area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's hazards. The plan was fixed for every finding below, and :doc:`spec` is the fixed plan.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 30 19

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - With a toggle handshake, a ring reset alone returns the request to 0. The core sees an edge, copies the default table and disables every window in mid-traffic. After a core reset alone, the table is reloaded only after an odd number of commits.
     - serious
     - Four-phase transfer. The core copies only at a rising synchronized request, a ring reset copies nothing, and after a core reset the core asks for a reload.
     - ``core_reset``, ``ring_reset``, each after an odd and an even number of commits. Planted fault ``r1_ring_reset_copies`` (a ring reset leaves a commit pending) fails ``ring_reset``.
   * - R2
     - Engine A takes a NaN for element 5 and drains it to engine B as a partial sum. B's ingress has no flag field, so B drains a finite value, and the result depends on where the NaN entered.
     - serious
     - ``s_axis_tuser`` carries the sender's four flags on peer beats (22 bits), ORed into the element.
     - ``peer``. Planted fault ``r2_peer_flags_dropped`` fails ``peer``, ``specials``, ``backpressure``, ``core_reset``, ``hazards`` and ``random``.
   * - R3
     - 4,096 contributions of +2^207 followed by 4,096 of -2^207 overflow the top lane and would set range. Alternating signs do not, and both sums are 0.
     - serious
     - The lanes raise no flag, and the top lane wraps modulo 2^64. The top lane's input field is cut to 40 bits, which leaves 24 bits of headroom for 2^23 full-scale contributions.
     - ``specials``: both orders at 2^195 (the case as stated lies above the 196-bit window at base 0, so both of its orders set range and drain as NaN), the peer top-lane case of +3·2^61, +3·2^61 and -3·2^61 against alternating signs, and an input one bit above the window. Planted faults ``r3a_top_lane_overflow_range`` (the top lane's overflow sets range) fails ``specials``, and ``r3b_top_field_52_bits`` fails ``specials`` and ``ring``.
   * - R4
     - A NaN accepted at edge 0 is written at edge 5. A drain accepted at edge 1 reads the pair at edge 3, takes the sum from the bypass with the old flags, and clears the NaN.
     - minor
     - Flags travel with the lanes through the bypass, and sweeps and drains use the bypass like updates.
     - ``hazards``, distances 1 to 3
   * - R5
     - With three lanes, six macros give H of about 149 um at 53%, and the 82 um bottom strip is lower than the 84 um macro.
     - serious if ``LANES`` = 3
     - The outline derivation requires 0.55 H to hold the macro height plus margin and halo. ``LANES`` stays 4 unless a three-lane floorplan is drawn and reviewed first.
     - trial synthesis record in runs/
   * - R6
     - The cell estimate of 6,000 um^2 was below the registers alone, about 8,700 scan flops at 0.36 um^2.
     - minor
     - Estimate 7,500 um^2 (W about 254 um, H about 170 um), then set from the first synthesis.
     - first synthesis record in runs/
   * - R7
     - If the bench excludes 16 edges per sweep and the real stall is 20, the throughput reads 0.996 and fails. If it excludes every edge with ``s_axis_tready`` low, any stall is hidden.
     - minor
     - The specification gives the trigger count and the stall edges. The bench predicts each sweep from the model and fails on any other low edge.
     - ``workload``, ``sweep``
   * - R8
     - For two edges after ``rst_n`` falls the block can still accept beats that the reset then discards. For two ring edges after ``ring_rst_n`` rises frames are still dropped. An access in the first cycle after a reset had no defined outcome.
     - minor
     - Each reset acts two edges of its clock after its pin changes, in both directions, and the transfers in those edges are specified.
     - ``core_reset``, ``ring_reset``, with an access in the first cycle after each reset
   * - R9
     - A loose ``set_max_delay`` on the configuration or status crossing would pass, because nothing bounds it.
     - minor
     - The limits bound every crossing and asynchronous input to 0.909 ns.
     - signoff ``sdc``, ``constrained``
   * - R10
     - The limits' 100,000 cells is twice the planned size, so a netlist of 150,000 would pass the size check.
     - minor
     - None. The 50,000 is an estimate that synthesis settings alone move by half, and the limit is a ceiling against a runaway netlist. ``LANES`` is chosen to come nearest 50,000, and the README reports the count against it.
     - first synthesis record in runs/
   * - R11
     - The 2% IR limit leaves nothing for the chip's M8 and M9 drop, which adds to the block's at the NIC top.
     - minor
     - None to the limit, which is the block's own. :doc:`integration` states that it is measured from the M8 feed points and that the chip's drop adds to it.
     - signoff ``ir`` with the feed points of :doc:`integration`

A second reading of the fixed plan found five more cases. Nothing was run for it.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 30 19

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A beat accepted right after a drain or sweep of its word reads the old word from memory and writes it back, which undoes the drain or sweep.
     - serious
     - Forwarding covers every write, so the beat takes the cleared or folded word.
     - ``hazards``. Planted fault ``s1_command_writes_not_forwarded`` fails ``workload``, ``peer``, ``backpressure``, ``hazards`` and ``random``.
   * - S2
     - Two engines that drain to each other deadlock, because a drain stalled on egress holds its own ingress.
     - serious
     - A drain is commanded only after the transmit scheduler has reserved space for all of its beats.
     - :doc:`integration` and ``backpressure``. No test of the block alone can show the deadlock.
   * - S3
     - A commit that arrives during a transfer is lost, and the core keeps the earlier table with no sign of it.
     - serious
     - The commit is held as pending and starts a new transfer, and ``STATUS`` shows ``synced``.
     - ``ring``, with second commits during the request and during its release. Planted faults ``s3_commit_during_transfer_lost`` fails ``core_reset`` and ``ring``, and ``s3_commit_during_release_lost`` fails ``ring``.
   * - S4
     - A read reply leaving a node with hop count 0 is taken by the next node as a request.
     - serious
     - Replies have their own command, which every node forwards unchanged.
     - ``ring``, a read through two nodes
   * - S5
     - The hand-off LEF is the bounding box, so it claims the notch and the transmit scheduler cannot be placed there.
     - serious
     - L-shaped abstract with OVERLAP rectangles and no obstruction in the notch.
     - the views stage cuts the abstract to the L (flow/lef_l_shape.py), and checks/lef_notch.py places a notch-sized dummy beside it and fails on the bounding-box abstract; passes on the final views of runs R04 and R05

Clock plan of release 1.2
-------------------------

The clock plan of :doc:`spec` was rewritten for release 1.2 and then read apart from its writing, with the requirements, the specification, the floorplan and the measured trees of release 1.1 and trial T8. Concrete cases were worked through the new tree by hand. The serious findings, with the figures computed for them, are below. Run R08 is the first whole run of the new tree, routed, trimmed and judged against the targets of release 1.2. Run R09 is the second, with the subtree trim, and R10 is its release run from an empty build, which reproduced R09's stage figures and tree report figure for figure; sign-off's hold in R10 is +9.2, +10.4 and +8.0 ps at SS, TT and FF.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 30 19

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - A scan link from a gated group to a neighbouring ungated leaf at FF (``u_ingress.u_convert_0.fraction[21]`` to ``u_ingress.entries[69]``) shares no tree cell, so the 30.7 ps between late and early arrival counts in full. With clock-to-output of 28 ps, scan-input hold of 6.5 ps and 8 ps of uncertainty, the bare link misses hold by 17 ps at equal arrivals and by 36 ps at T8's spread. R07 has 126 such links and 294 more between gates that share at most four tree cells.
     - serious
     - Balancing lowers the worst late capture less early launch from 113.6 to 48.8 ps (placement), which cuts the delay each link needs. The rest is hold delay, added by the flow's hold repair before routing and finished by the routed hold stage. Hanging each gate on the register tree beside its group, so that neighbours share the trunk, is a change of structure left open for a later tree.
     - R08: hold +8.0 ps at FF after the routed hold stage (83 swaps), with 3,586 hold buffers against R07's 4,666. R09: hold +11.8, +10.4 and +8.0 ps at SS, TT and FF in the flow's routed hold report, with 3,140 hold buffers.
   * - C2
     - The plan's first derivation of the spread gave 46 ps at SS against its own target of 43.5 ps, and took the routed change of release 1.1 from the wrong tables. With T8's measured spreads and the full per-sink change of routing, SS comes to about 53 ps.
     - serious
     - The derivation now starts from T8's measured spreads and release 1.1's measured change, names SS as the corner at risk, and a routed trim stage of flavour swaps stands ready.
     - R08 routed tree report: the routed spread came to 49.5, 42.3 and 43.2 ps before the trim, wider than derived, because routing moved whole gated subtrees, and 39.6, 34.8 and 38.6 ps (mid) after it. The late spread at FF (42.6 ps against 41.8) missed its target. R09 trims whole subtrees at their root cell, each corner judged alone: 54.7, 45.2 and 46.0 ps before the trim and 37.0, 30.2 and 34.9 ps (mid) after it, late 42.3, 31.9 and 38.1 ps, every target met.
   * - C3
     - The balancing metric averages slow late and scaled fast early arrivals, so a group on target in the metric can lie 11.4 ps off at FF, and two groups 22.9 ps apart.
     - serious
     - The spread is judged at each corner by the tree report, not by the balancing lines. The metric stays, because T8's spreads at each corner (32.2, 21.8 and 19.3 ps) lie within the targets at placement.
     - R08 tree report at each corner, after the tree (32.2, 21.8 and 19.3 ps) and routed (see C2).
   * - C4
     - T8 used all twelve rounds and still changed a cell in the last one, ending 1.3 ps outside the window. One ``BUFx2`` is about 16 ps of the metric, most of the window.
     - serious
     - None in the pass. Its last line gives the range, and the tree report judges the result at each corner after the tree, at global route and routed.
     - R08 cts log: the same twelve rounds as T8, ending at 351.5 to 372.7 ps in the metric.
   * - C5
     - The worst setup path of release 1.1 (``read_address`` into ``u_flags.read_flags``, +8.5 ps at SS) captured 11.5 ps later than the top-level registers. In T8 that skew is gone, so the path comes to about -6 ps before repair.
     - serious
     - Setup repair after the tree and at global route, as in every release. After R08 the balancing pass aims the flag store's read registers (``u_flags.read_clk``) 10 ps late, the useful skew that release 1.1's tree gave them by chance, and the routed setup repair swaps to a margin of 10 ps.
     - R08: setup at SS +10.1 ps after the tree, +5.1 ps at global route and +0.2 ps after the routed repair, on the flag store's read registers as predicted. R09: +10.4 ps after the tree, +5.0 ps at global route, -30.2 ps routed, +10.9 ps after the routed repair and +10.7 ps in the final report; the flag store is the latest unit at FF (217.3 ps against 209.5 to 212.7 ps).
   * - C6
     - The SRAM leaf shares no tree cell with its slice's read registers, and in trial T3 it trailed them by 3.6 to 25.6 ps. A late SRAM clock eats into the 50 ps input hold of the write path from the ``sum`` registers. The plan gave no direction for the SRAM's residual skew.
     - serious
     - The plan now states that each SRAM leaf is balanced to the target like any group and that the write inputs' hold is covered by the flow's hold repair. Setting the SRAM leaves ahead of their slices is left for a later tree.
     - R08 hold at FF, +8.0 ps over every endpoint, SRAM inputs included (an estimate, on the typical-only SRAM model).
   * - C7
     - The new tree moves the mean insertion delay (T8 less release 1.1's routed change: about 324, 252 and 214 ps against 338, 258 and 214 ps), so a NIC top balanced to release 1.1's figures would be 14 ps off at SS, and the boundary margins move.
     - serious
     - :doc:`integration` gives the routed insertion delays and boundary margins of the release that carries the new tree.
     - R08 tree report: routed means of 329.0, 255.6 and 216.8 ps. R09: 320.6, 250.0 and 213.1 ps, under release 1.1's at each corner; :doc:`integration` gives them with the release that carries the tree.

Minor findings of the same reading: the target move cancels most of the SLVT trunk's gain at FF (early mean from 191.9 back to 205.0 ps at placement); the clock buffers grow from 1,867 to about 2,571; clock slew after the pass was not reported in T8; the plan did not name the port skew check; shift mode needs a sentence; and larger ``BUF`` and ``ICG`` sizes are not the same outline. The plan now covers the port skew, shift mode and the outlines. R08's sign-off found the clock slew finding to be real: one register pin at 61.6 ps at TT against 60 ps, behind a ``BUFx2`` delay buffer of the pass (listed as open until R09, whose worst clock slew at TT is 53.9 ps in the release run R10); the SLVT share came to 25.6% and the clock power to 7.62 mW against 6.19 mW.

Planted faults
--------------

Each serious finding that the testbench covers has a planted fault in tests/cases/faults/, a patch that brings the failing case back. Sign-off's ``faults`` check applies each to a copy of the project and requires the bench to fail. The listed runs are those that failed on each patch when it was written. Two of the project's own scripts have planted faults of their own: an egress valid register without reset fails the four-state reset check, and one broken link in chain 3 of the final netlist fails the scan shift check (at a release run only, since it needs the final netlist).

One form of R1 cannot be caught, because it is equivalent to the design within the specification. If the core copied the table at any change of the synchronized request, the extra copy at the falling edge would come at most three core cycles after the request fell. The committed table can change no earlier than one ring cycle after that edge, so with ``ring_clk`` at least four times slower than ``clk`` the extra copy reloads the table the core already holds. The form was tried as a patch with trial bench runs at ring periods of 10, 3.64 (exactly four core periods) and 2.2 ns, and every run passed. Only at 1.9 ns, about twice the core period and outside the specification, did ``ring_reset`` fail. The trial runs were not kept, and the form is not among the planted faults.
