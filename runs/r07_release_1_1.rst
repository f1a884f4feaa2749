R07 release 1.1 run
===================

Run R07 is ``make release`` in a fresh clone with an empty build folder, placed so that sign-off finds the locked limits. Release 1.1 keeps the RTL frozen at b6bf6b5 and the outline, pins, port budgets and function of release 1.0. It changes the timing hand-off in three places: hold margin inside the block for flat timing at the NIC top, a ``shift`` SDC that times every scan stage, and SDC views written at each corner.

The clone was taken at commit 0f2dcd2 (the locked limits copied into the project, and constraints/shift.sdc taken out of the physical stages' inputs) and ran ``make place`` and then ``make route`` from it. It was moved forward to b885e09 after detailed routing, where ``make record`` built the remaining stages and re-recorded the figures, and then to 4602fed, which adds only the re-recorded runs/signoff.csv and this record, for ``make release``. The commits in between add the routed hold repair, change the final, GDS and views stages, the constraints of ``shift`` mode, the own checks and the documents, so every stage up to detailed routing ran on the inputs of 0f2dcd2, and every later stage on those of b885e09.

Every stage up to the threshold-swap repair came out as in R06, figure for figure, and detailed routing went through the same marker counts (22,048 after the first pass, 2,341 after the next, 1,170 after the third, 0 in the eighth) in 2 hours 28 minutes at 12 threads (25.9 CPU hours, peak 33.2 GB):

.. code-block:: text

   3_place        setup WNS     21.0 ps  TNS        0.0 ps  hold WNS     2.1 ps  cells 71179  cell area 10528 um2
   4_cts          setup WNS     11.2 ps  TNS        0.0 ps  hold WNS     9.8 ps  cells 77846  cell area 11398 um2
   5_1_grt        setup WNS      5.4 ps  TNS        0.0 ps  hold WNS    10.0 ps  cells 79036  cell area 11530 um2
   5_route        setup WNS    -32.6 ps  TNS     -103.6 ps  hold WNS     1.6 ps  cells 79036  cell area 11530 um2
   5_eco          setup WNS      8.5 ps  TNS        0.0 ps  hold WNS     1.6 ps  cells 79036  cell area 11530 um2
   5_hold         setup WNS      8.5 ps  TNS        0.0 ps  hold WNS     8.0 ps  cells 79036  cell area 11530 um2
   6_final        setup WNS      8.5 ps  TNS        0.0 ps  hold WNS     8.0 ps  cells 79036  cell area 11530 um2

The threshold-swap repair again swapped 49 cells to SLVT. The flow from synthesis to the final database took 4 hours 0 minutes (19:44 to 23:44), against 3 hours 37 minutes in R06: the routed hold repair added 9.5 minutes, and the clock tree (15 minutes) and global route (33 minutes) ran beside trial sessions on the same cores. The views took 698 s. The stage summaries time the flow's own two corners, SS and FF, with ``scan_en`` free; the routed hold repair and its report time SS, TT and FF. The floorplan picture redrawn from this database, and the routed picture drawn by flow/routed_picture.py, are identical byte for byte to doc/floorplan.png and runs/r05_layout.png, because the swaps move nothing, so neither was committed again.

Hold paths of R06
-----------------

Flat timing of a block inside its top has read hold 4 to 6 ps worse than the block alone (sign-off's closing notes, ``signoff help closing``, section "asap7, at 20,000 cells and more"). Release 1.1 therefore keeps at least +6 ps of hold at SS, TT and FF in both modes, with the 8 ps hold uncertainty still in. R06 had +18.5 ps at SS, +10.1 ps at TT and +1.6 ps at FF.

The R06 final database was timed at FF alone, with sign-off's FF parasitics (an OpenROAD session with only the FF libraries loaded, ``func`` constraints with ``scan_en`` free). Nineteen endpoints lay below +6 ps. Each is listed with the startpoint of its worst hold path, the setup slack at the endpoint in a session of SS alone, and the clock arrivals at the launching and the capturing register at FF (early launch, late capture):

.. list-table::
   :header-rows: 1
   :widths: 12 40 10 10 10 10

   * - Group
     - Endpoint (from)
     - Hold FF
     - Setup SS
     - Launch clock
     - Capture clock
   * - converter to slice
     - ``u_slice_2.contribution_reg[4]/D`` (``u_ingress.u_convert_0.gen_lane[2].field[4]``)
     - +1.6 ps
     - +453.6 ps
     - 179.4 ps
     - 259.7 ps
   * - ingress to slice
     - ``u_slice_2.contribution_reg[12]/D`` (``u_ingress.gen_lane[0].peer_lane[12]``)
     - +3.2 ps
     - +452.1 ps
     - 182.9 ps
     - 258.2 ps
   * - scan input
     - ``u_slice_3.read_data[21]/SI`` (``u_slice_2.read_data[22]``)
     - +3.9 ps
     - +723.7 ps
     - 184.9 ps
     - 238.3 ps
   * - scan input
     - ``u_egress.entries[585]/SI`` (``u_egress.entries[442]``)
     - +3.9 ps
     - +729.2 ps
     - 184.4 ps
     - 217.9 ps
   * - scan input
     - ``u_slice_2.history_1[3]/SI`` (``u_slice_2.history_2[13]``)
     - +4.3 ps
     - +753.1 ps
     - 193.9 ps
     - 233.4 ps
   * - scan input
     - ``u_egress.entries[506]/SI`` (``u_egress.entries[356]``)
     - +4.3 ps
     - +728.9 ps
     - 182.1 ps
     - 215.4 ps
   * - scan input
     - ``u_slice_3.read_data[0]/SI`` (``u_slice_2.read_data[41]``)
     - +5.0 ps
     - +724.9 ps
     - 184.8 ps
     - 235.3 ps
   * - scan input
     - ``u_flags.gen_group[9].gen_word[6].flags_a[0]/SI`` (``u_flags.gen_group[19].gen_word[3].flags_b[3]``)
     - +5.4 ps
     - +711.6 ps
     - 196.9 ps
     - 224.9 ps
   * - scan input
     - ``u_flags.gen_group[12].gen_word[3].flags_a[5]/SI`` (``u_flags.gen_group[14].gen_word[3].flags_a[2]``)
     - +5.6 ps
     - +707.7 ps
     - 210.0 ps
     - 252.2 ps
   * - scan input
     - ``u_egress.entries[601]/SI`` (``u_egress.entries[453]``)
     - +5.6 ps
     - +724.7 ps
     - 187.6 ps
     - 219.1 ps
   * - scan input
     - ``u_flags.gen_group[1].gen_word[2].flags_b[7]/SI`` (``u_flags.gen_group[18].gen_word[3].flags_b[7]``)
     - +5.7 ps
     - +695.3 ps
     - 197.5 ps
     - 246.9 ps
   * - scan input
     - ``u_flags.gen_group[3].gen_word[2].flags_b[7]/SI`` (``u_flags.gen_group[8].gen_word[6].flags_b[7]``)
     - +5.7 ps
     - +733.8 ps
     - 196.3 ps
     - 250.4 ps
   * - scan input
     - ``u_egress.entries[2328]/SI`` (``u_egress.entries[169]``)
     - +5.9 ps
     - +720.3 ps
     - 188.5 ps
     - 230.4 ps
   * - other
     - ``u_slice_3.sum[37]/D`` (``u_slice_3.contribution_reg[37]``)
     - +4.4 ps
     - +205.4 ps
     - 188.6 ps
     - 271.7 ps
   * - other
     - ``u_egress.u_normalize_1.shift_step[25]/D`` (``u_egress.u_normalize_1.lower_set[1786]``)
     - +4.7 ps
     - +426.3 ps
     - 171.5 ps
     - 221.3 ps
   * - other
     - ``u_egress.u_normalize_1.shift_step[0]/D`` (``u_egress.u_normalize_1.gen_level[1].gen_node[109].lower_found``)
     - +5.4 ps
     - +710.1 ps
     - 173.6 ps
     - 227.5 ps
   * - other
     - ``u_egress.u_normalize_1.shift_step[65]/D`` (``u_egress.u_normalize_1.lower_set[1826]``)
     - +5.5 ps
     - +431.1 ps
     - 170.0 ps
     - 223.8 ps
   * - other
     - ``u_egress.u_normalize_1.stage2_subnormal_shift[5]/D`` (``u_egress.u_normalize_1.stage1_subnormal_shift[5]``)
     - +5.9 ps
     - +707.8 ps
     - 182.3 ps
     - 230.4 ps
   * - other
     - ``u_egress.u_normalize_1.shift_step[34]/D`` (``u_egress.u_normalize_1.lower_set[1795]``)
     - +5.9 ps
     - +421.9 ps
     - 171.2 ps
     - 221.5 ps

No endpoint below +6 ps is at an SRAM output. Every one of the 19 is a path whose capturing register is clocked 28 to 83 ps after its launching register, on a path with at least 205 ps of setup slack at SS, so each miss comes from skew in the clock tree and none from a short path as such.

The worst path shows the cause. The capturing leaf buffer ``clkbuf_leaf_132_clk_regs`` adds 77.2 ps at FF against 16.2 ps at the launching leaf, because its level-4 driver ``clkbuf_4_8__f_clk_regs`` stands at x = 135 um while its eleven leaves lie between x = 48 and 96 um, so most of that stage is wire. Leaves fed from level-4 buffers across the slices' channels come late throughout: the registers of ``clk`` arrive between 169 and 241 ps at FF (R06, routed, early arrivals), the converters at 192 ps on average and ``u_slice_3`` at 214 ps.

Balancing the tree was looked at and not done in this run:

- A tree built with ``-distance_between_buffers 40`` (repeaters on long branches), from R06's placed database, gave nearly the same tree: 254.3 ps of skew at SS against 255.4 ps, and a worst setup slack of -39.0 ps against -41.2 ps before repair.
- Moving the converters' clock later by d ps would give the converter-to-slice paths d ps of hold, but it takes d ps from the hold of every path into the converters, whose worst are +12.9 ps (data) and +9.7 ps (scan) at FF. At d = 6 the converters' scan inputs would fall to +3.7 ps. No shift of one group of leaves clears all the groups.
- A tree rebuilt to narrow the spread is a new clock tree, judged at global route and then routed, which is about three and a half hours of flow before sign-off. It did not fit beside the release run in one session, and stays open.

Global route and extraction
---------------------------

R06 lost 8.4 ps of worst hold between global route (+10.0 ps, estimated parasitics) and the extracted route (+1.6 ps). Across the 16,258 endpoints timed at FF in both, the loss has a median of 0.6 ps, 7.5 ps at the 99th percentile and 15.8 ps at most. Most of it is the clock: the routed arrivals come 4 to 28 ps earlier than estimated, leaf by leaf, so the estimate misplaces the skew of a path by up to 24 ps. A hold margin raised at global route to cover the worst loss (about 16 ps over the 6 ps target) would have padded the 10,440 endpoints below +20 ps at FF in the estimate, nearly all of which lose nothing. The repair therefore runs where the loss is known: on the routed database, with the extracted parasitics, which equal sign-off's at FF (R06: +1.6 ps in both).

Routed hold repair
------------------

A new stage (flow/eco_hold.tcl, ``make hold``) runs after the threshold-swap repair. A new buffer on the routed database makes this flow's detailed router go over the whole block again (R05 record), so the stage adds none. It swaps cells on each failing hold path for a slower flavour of the same outline and pins, SLVT to LVT and LVT to RVT, so no wire moves and the routed database stays clean. It loads SS, TT and FF with the extracted parasitics, keeps ``scan_en`` free so that scan links are repaired with the functional paths, and works towards +8 ps (2 ps over the target) at every corner. A swap is kept only if the endpoint's hold improved and no path through the cell is left with less than 5 ps of setup slack; a cell with less than 15 ps through it is not tried, clock cells are never touched, and a swap whose net then breaks the slew limit is undone. The kit's slow RVT library gives XOR2, XNOR2 and HA other timing arcs than its fast one (STA-1111), so those cells never become RVT. flow/hold_report.tcl then times the saved database in a fresh session: in a trial on R06's database the repair's own incremental session closed with a worst setup slack of -881 ps, where a fresh session of the same database read +8.5 ps.

In R07 the stage found 53 endpoints under +8 ps at some corner, all at FF: 37 scan inputs, 9 egress, 5 slice and 2 ingress data inputs. One round of swaps cleared them, and none was undone:

.. code-block:: text

   HOLD round 0: 53 endpoints under 8.0 ps, 70 cells swapped
   HOLD 70 cells swapped, 0 trials undone
   SS setup 8.468 hold 18.513
   TT setup 189.370 hold 13.133
   FF setup 244.528 hold 8.009
   5_hold         setup WNS      8.5 ps  TNS        0.0 ps  hold WNS     8.0 ps  cells 79036  cell area 11530 um2

The 70 swaps (build/rosefish_cre/reports/5_hold_swaps.txt, written by the stage) are 32 of the flow's own hold buffers (``BUFx2``, LVT to RVT), 15 scan flops that launch the failing scan links (``SDFHx1``, LVT to RVT), two OAI21, one AOI21 and one NAND2 to RVT, and 19 SLVT cells back to LVT (5 XOR2, 5 INV, 3 XNOR2, 2 BUFx2, and one each of BUFx4f, NOR2, SDFHx1 and SDFHx4). No buffer was added, so the cost is nil in cells (79,036), in cell area (11,530 um^2) and in utilization (55.92% of the L as routed), and no wire moved. Worst setup at SS stayed at +8.5 ps, because no swap was allowed to leave a path through its cell under +5 ps and the endpoints' own setup slack was 205 ps or more. The SLVT share fell from 18,767 to 18,748 instances (23.7%). The stage took 566 s, two OpenROAD sessions with three corners each.

Shift-mode constraints
----------------------

Release 1.0's constraints/shift.sdc held ``scan_en`` at 1 on its port. The constant reaches the 130 clock gates' ``SE`` pins as well as the flops', and OpenSTA passes no rising edge through a clock gate whose ``SE`` is held at 1, so the registers behind the gates had no clock in the written ``shift`` SDC. Release 1.1 puts the case analysis on the ``SE`` pin of each of the 13,744 scan flops instead.

The first view of the new constraints, built from R06's database with the routed hold repair applied (a trial before this run), showed what the port's constant had hidden: with ``scan_en`` free, the ring node's 18 clock gates take it as a crossing from ``clk``, to which its port budget is counted, and OpenSTA read a worst ``shift`` setup slack of -3,902.6 ps at SS against the crossings' bound of 909 ps (``u_ring_node.gen_working[4].u_range_gate.u_icg/SE``). ``scan_en`` stays high through the whole shift and changes only with both clocks stopped, so that check has no transition to time in this mode, and holding those ``SE`` pins at 1 would stop the ring clock again. The constraints therefore disable the ring gates' ``CLK`` to ``SE`` check in ``shift`` mode (``set_disable_timing``), with the reason written above it. The 112 gates of ``clk`` keep their ``SE`` checks, which time ``scan_en`` against its 4 ns budget, setup and hold, so the port keeps its hold check. A bound of 4,909 ps (budget plus one core period) was not used because the locked limits allow no ``set_max_delay`` above 909 ps.

The view check now reads each ``shift`` SDC on the final netlist and SPEF at its corner, counts the scan inputs without a setup or hold check, and fails on any, and on negative slack in either mode. On R07's views every ``shift`` file passes:

.. code-block:: text

   PASS shift_SS_stages: 13744 of 13744 scan stages timed, 0 untimed
   PASS shift_SS_slack: worst setup 702.2 ps, worst hold 18.5 ps
   PASS shift_TT_stages: 13744 of 13744 scan stages timed, 0 untimed
   PASS shift_TT_slack: worst setup 766.6 ps, worst hold 13.1 ps
   PASS shift_FF_stages: 13744 of 13744 scan stages timed, 0 untimed
   PASS shift_FF_slack: worst setup 803.9 ps, worst hold 8.0 ps

and the fault cases show it failing on release 1.0's constraints (the case analysis moved back to the port) and on constraints without the ring gates' exception:

.. code-block:: text

   PASS views fault shift_port_case: FAIL shift_SS_stages: 2685 of 13744 scan stages timed, 11059 untimed, first bank_a_address[1]$_DFF_P_/SI
   PASS views fault shift_ring_gates: FAIL shift_SS_slack: worst setup -3902.6 ps, worst hold 18.5 ps

Release 1.0's constraints time 2,685 stages on these views, and 2,691 on R06's (a probe in the session that found the gap); the difference of six was not traced. The worst ``shift`` setup is the bound of 909 ps on the crossing into ``u_ring_node.u_ready_sync``; the worst ``shift`` hold is the scan link into ``u_slice_1.sum[43]`` at SS and TT and a data input of the egress normalizer at FF.

Sign-off's own ``shift`` reports, before and after (``timing/shift/CORNER/sta.tsv``; before: the ``make signoff`` run of R06's database in its second clone; after: this run):

.. list-table::
   :header-rows: 1

   * - ``shift`` mode, each of SS, TT and FF
     - R06 (port held)
     - R07 (flop pins held)
   * - Scan inputs with setup and hold slack
     - 13,744
     - 13,744
   * - Data inputs with hold slack
     - 13,543
     - 13,543
   * - Clock-gate enables (``ENA``) with hold slack
     - 130
     - 130
   * - Clock-gate test enables (``SE``) with hold slack
     - 0
     - 112 (the gates of ``clk``)
   * - Hold endpoints in all
     - 28,521
     - 28,633
   * - Worst hold SS, TT, FF
     - +18.5, +10.1, +1.6 ps
     - +18.5, +13.1, +8.0 ps
   * - Worst setup SS, TT, FF
     - +702.2, +766.6, +803.9 ps
     - +702.2, +766.6, +803.9 ps

(The after column is from the ``make record`` run on R07's build; the ``make release`` run reads the same database and constraints.)

The notes of release 1.0 said that sign-off, too, left the stages untimed. Its reports show otherwise: sign-off timed every scan input in ``shift`` mode in R06 as well, because it times registers behind such gates itself (its closing notes, section "asap7"). Only the written SDC, read by OpenSTA, left them untimed. The release notes, the integration notes and the README are corrected.

constraints/shift.sdc is now an input of the views stage only (and of sign-off, which reads it from the configuration), so a change to it no longer reruns the physical flow.

SDC views at each corner
------------------------

Release 1.0 wrote ``rosefish_cre_func.sdc`` and ``rosefish_cre_shift.sdc`` in SS sessions. The port budgets count from the register whose clock arrives nearest the mean (``at_mean_arrival`` of sign-off's sdc.tcl), and that register differs by corner, so at TT and FF the reference lay up to 7.1 ps off the mean. The views stage now writes each mode's SDC in each corner's session, ``rosefish_cre_MODE_CORNER.sdc``, with the mode and corner in the first line, and the manifest lists all six. The reference registers of R07's six files:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk``
     - ``ring_clk``
   * - SS
     - ``u_slice_3.read_data[97]$_DFF_P_/CLK``
     - ``u_ring_node.gen_working[1].range_value[8]$_DFF_P_/CLK``
   * - TT
     - ``u_egress.entries[2109]$_DFF_P_/CLK``
     - ``u_ring_node.gen_working[1].range_value[5]$_DFF_P_/CLK``
   * - FF
     - ``u_flags.gen_group[18].gen_word[0].flags_b[6]$_DFFE_PP_/CLK``
     - ``u_ring_node.gen_working[3].range_value[4]$_DFF_P_/CLK``

The ``func`` and ``shift`` file of a corner name the same registers. Each ``func`` file, read on the final netlist and SPEF at its corner by the view check, gives the worst setup slack of that corner's boundary report (8.5, 173.7 and 246.6 ps), and its worst hold is that of the corner (18.5, 13.1 and 8.0 ps). Release 1.0's single ``func`` file read the input hold at FF 6.8 ps off the boundary report, because its reference sat at the mean for SS.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R06 (release 1.0)
     - R07 (release 1.1)
   * - Hold slack at SS (sign-off, worst of both modes)
     - +18.5 ps
     - +18.5 ps
   * - Hold slack at TT
     - +10.1 ps
     - +13.1 ps
   * - Hold slack at FF
     - +1.6 ps
     - +8.0 ps
   * - Setup slack at SS (``func``)
     - +8.5 ps
     - +8.5 ps
   * - Hold buffers added after routing
     - none (no routed hold repair)
     - none; 70 cells swapped to a slower flavour (51 to RVT, 19 SLVT to LVT)
   * - Standard cells as routed
     - 79,036
     - 79,036
   * - Cell area
     - 11,530 um^2
     - 11,530 um^2
   * - SLVT share
     - 18,767 of 79,036 (23.7%)
     - 18,748 of 79,036 (23.7%)
   * - RVT cells
     - 0
     - 51
   * - Routed utilization of the L
     - 55.92%
     - 55.92%
   * - Routed wire
     - 710,756 um
     - 710,756 um
   * - Detailed routing
     - 2 h 35 min, 27.4 CPU hours, 33.5 GB
     - 2 h 28 min, 25.9 CPU hours, 33.2 GB
   * - Scan stages timed by the written ``shift`` SDC (OpenSTA, final netlist)
     - 2,691 of 13,744
     - 13,744 of 13,744 at SS, TT and FF
   * - Scan stages timed by sign-off's ``shift`` mode
     - 13,744 at each corner
     - 13,744 at each corner
   * - SDC views
     - 2, written at SS
     - 6, one per mode and corner
   * - Power on ``workload`` at SS (estimate)
     - 72.57 mW
     - 72.57 mW
   * - IR drop VDD and VSS (estimate; limit 2%)
     - 1.53%, 1.69%
     - 1.53%, 1.69%
   * - Port skew (``clk``, SS; limit 45.45 ps)
     - 29.3 ps
     - 29.3 ps
   * - Clock slew at TT (limit 60 ps)
     - 52.7 ps
     - 52.7 ps
   * - Worst slew at SS (limit 320 ps)
     - 303.4 ps
     - 303.4 ps

Sign-off
--------

Record run
~~~~~~~~~~

The hold repair moves sign-off's hold figure far beyond the 2% that ``record`` allows, so ``make record`` re-recorded runs/signoff.csv on this build (``signoff run signoff/rosefish_cre.toml -j 12 --record``, 26 minutes). It ended ``SIGNOFF PASS rosefish_cre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record``, and four of the 15 figures moved:

.. list-table::
   :header-rows: 1

   * - Figure
     - R06
     - R07
     - Why
   * - ``hold_slack_ns``
     - 0.001564
     - 0.008009
     - the routed hold repair
   * - ``exceptions``
     - 14
     - 15
     - the ring gates' ``set_disable_timing`` in ``shift`` mode
   * - ``timed_endpoints``
     - 57,868
     - 57,980
     - ``shift`` mode now times ``scan_en`` into the 112 clock gates of ``clk``
   * - ``power_mw``
     - 72.5698
     - 72.5659
     - the 51 RVT cells leak less (leakage 3.430 to 3.428 mW)

The other eleven, among them setup slack (0.008468 ns), wire length (710,756 um), cell area and the die, are unchanged.

Release run
~~~~~~~~~~~

``make release`` ran at 4602fed, the commit that holds the re-recorded runs/signoff.csv: ``signoff run signoff/rosefish_cre.toml -j 8 --release`` whole, with the own scripts beside it. It took 42 minutes in all, and make reported no error:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 852 s
   PASS  exceptions   3 of 3 items passed, 1688 s
         note: paths through the arcs disabled at constraints/shift.sdc:38 are not timed
   PASS  drc          3 of 3 items passed, 2171 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       9 of 9 items passed, 323 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rosefish_cre: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``record`` compared the figures against the file re-recorded above and found all within tolerance; ``faults`` caught all nine planted faults, the scan-link fault of the release bars among them. Every own script passed on the final database, netlist and views:

.. code-block:: text

   withdrawn macro: 437 files scanned, 0 contain it
   PASS l_utilization: 52.86% of the L in build/rosefish_cre/2_floorplan.odb
   PASS slvt_share: 18748 of 79036 instances (23.7%, at most 35%) in build/rosefish_cre/6_final.odb
   scan shift: 9 passed, 0 failed
   PASS lef_notch: a 109.296 x 82.080 um dummy fits the notch of build/rosefish_cre/views/rosefish_cre.lef
   views: PASS
   PASS views fault lef_pin: FAIL lef_pins: 429 pins, supplies included
   PASS views fault sdc_budget: FAIL func_SS_setup: worst setup slack -494.0 ps from the views, 8.5 ps in the views stage's report
   PASS views fault shift_port_case: FAIL shift_SS_stages: 2685 of 13744 scan stages timed, 11059 untimed, first bank_a_address[1]$_DFF_P_/SI
   PASS views fault shift_ring_gates: FAIL shift_SS_slack: worst setup -3902.6 ps, worst hold 18.5 ps
   RESET XCHECK PASS 1325 core and 118 ring samples judged, 48 egress beats in 3 drains

The notch check again failed, as it should, on the bounding-box abstract. The view manifest of the release:

.. code-block:: text

   141306472 b66d8727eafef617b7a9f212bd099a3283516f687065f036d1ce9a6628a9faa9 rosefish_cre.gds
   72456 3408df737aba77f7456fa2924f5b90e41adf1326e559a531f0181df8ba1f57da rosefish_cre.lef
   358436 48f7fb2c4f0c4f186932a5c497bef4cc160d06e138d1aefbfba6195e4809c13f rosefish_cre_SS.lib
   358006 8b7ef16b386cbe06df30a1f73388b66a53d5fb20b16e17e1400e376ed638e56c rosefish_cre_TT.lib
   357590 985bd4a094b4e8eb5fc50d08ac7d30fa1803f6e9da1e6dcd35fb73682a29b566 rosefish_cre_FF.lib
   10577281 25d2e6340275eb33cd09ef8721409adc103dbadcd8748dfe3fa1d2909ba80da0 rosefish_cre.v
   146105507 d73ceae443b6d7691e0c101dfdd98c554ba669535973b4fcc1f96afc47f3f2c8 rosefish_cre.spef
   187065 5ab91617e0508bb50c324bc1b898f17d39cc02203e26f788757b7cd0e8f7fdc1 rosefish_cre_func_SS.sdc
   186417 5114c693dbd1d4a296a1819ffe1ccddf239b4c79a20ce12cb20ab1ada265a66a rosefish_cre_func_TT.sdc
   201969 a2f7fd037e681be5c98cd2fe1e7f56a54ae5abd5207c5926ca4dcf656190e724 rosefish_cre_func_FF.sdc
   1252361 b25d6c60d51f2c307aea349e854174fafb11253382501e408726e246ade661d9 rosefish_cre_shift_SS.sdc
   1251713 afec47f15fa72305fee56442b4b88f86cb77357c30b97cccf2f39efb6e8b912f rosefish_cre_shift_TT.sdc
   1267265 e869b5b16affe091b7f4b011bc195252fe867fe748cd438ea6718a22e0dc78b7 rosefish_cre_shift_FF.sdc
   642691 a92a94ec5506b1149b1ccd667d84588f0839ec65397b4990f62cab6f17fb97f8 scan_chains.txt
   1668 19735aa824ef9b58cc1239ddec7824cf6660c31b788176f6e47676ef9dbcfbfe pins.txt
   1400 57d5552fc0c1d829b41a61b3bf0ed2cd8d218c3069d00be034f3d1efd5a6ae06 boundary_SS.txt
   1387 15cc6c25987fa0e6ed22a5cb469796ca7c62186016477635e20eaae04e917779 boundary_TT.txt
   1421 731e8dd5f665aebe6d49e995dbc34d9e21a6a097f226fe0097925845f6edc60d boundary_FF.txt

CI (``.ci/run``, the README's ``make ci``) passed in a fresh clone at b885e09: ``ci: 4 passed, 0 failed`` in 24 minutes, beside detailed routing on the same cores.

What failed or went unchecked
-----------------------------

- The first views of the new ``shift`` constraints, in the trial on R06's database, failed their own slack: ``scan_en`` reached the ring node's clock gates as a crossing at -3,902.6 ps. The ring gates' exception fixed it before this run, and the view check now fails on negative slack, which it did not before.
- The routed hold repair's own session reads a wrong worst setup slack after its swaps (-881 ps in the trial, +8.5 ps in a fresh session of the same database). The cause inside the timer was not traced; the stage's figures come from the fresh session.
- The clock tree was not rebuilt. One tree option was tried from R06's placed database (``-distance_between_buffers 40``) and changed nothing of note; a rebuilt tree needs its own run.
- The six-stage difference between release 1.0's ``shift`` constraints on R06's views (2,691 stages timed) and on R07's (2,685) was not traced.
- The DRC deck ran on the 107 windows of 532 that sign-off samples, so the other windows are unchecked.
- SRAM timing, power and IR rest on the typical-only model and the assumed 3 mW per SRAM, so those figures are estimates.
- The GDS holds the SRAMs as empty cells, and DRC and LVS took them as black boxes.
- No flat timing of the block inside the NIC top, and no timing run of the top with the views, was made; the 4 to 6 ps allowance is the figure of sign-off's closing notes.
