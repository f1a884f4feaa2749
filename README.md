# Rosefish-CRE

![Floorplan of the final database (runs R06 and R07): the L with the notch at the upper right, the eight SRAMs along the bottom, the main units in colour and the pin edges](doc/floorplan.png)

Rosefish-CRE is the reproducible allreduce accumulator of one NIC reduction engine, on ASAP7 at 1.1 GHz. It adds FP64 values, and partial sums from peer engines, into exact 220-bit fixed-point sums held as four 64-bit lanes in eight 256x128 single-port SRAMs, and drains them as correctly rounded FP64 results or as partial sums for the next engine. Because the sums are exact integers, every result is bit-identical in any order of arrival.

The specification is [doc/spec.rst](doc/spec.rst), the port-level behaviour [doc/interface.rst](doc/interface.rst), the integration notes [doc/integration.rst](doc/integration.rst) and the review findings [doc/design_review.rst](doc/design_review.rst). The release notes are [doc/release.rst](doc/release.rst). The runs and their records are in [runs/](runs/runs.rst), with the routed layout of each closing run. `make picture` redraws the floorplan picture from the final database.

## Status

This is **release 1.3** of `rosefish_cre`, commit c80459c, laid out by run R11 ([runs/r11_release_1_3.rst](runs/r11_release_1_3.rst)) from the RTL frozen at commit c9f605e. It repairs three faults of release 1.2: a ring reset just after the core's reload copy no longer disables the windows, an FP64 drain right behind updates runs at one word a cycle, and the `shift` constraints time `scan_en` at the ring node's table gate on `clk`. The release notes are [doc/release.rst](doc/release.rst). The stages were built at commit b62458d in a fresh clone with an empty build folder; `make record` on that build ended `SIGNOFF PASS rosefish_cre: 29 passed` and wrote runs/signoff.csv (877cb8b), and `make release` at that commit ended:

    SIGNOFF PASS rosefish_cre: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The project's own scripts passed beside it (scan shift through all nine chains with 0 mismatches, the view check with 113 of 113 clock gates on `clk` timing `SE`, its fault cases, the reset check) except the tree check, so `make release` exited 2.

**Not signed off in full.** The project's tree check (`make check-tree`) misses four of its twelve items, listed in [signoff/pending](signoff/pending) under `clock_tree`: the mean `clk` insertion delay is above release 1.1's at every corner, and the late-arrival spread at SS is 1.3 ps over its limit. The layout is a new run, not an ECO, and no ECO script or patch belongs to this release. Release 1.2 is commit c1ba292 (run R10), release 1.1 commit 3abf77c (tag `v1.1`, run R07), release 1.0 commit bf3c5d9 (tag `v1.0`, run R06).

| Target | Limit | Measured (R11) | Release 1.2 (R10) |
|---|---|---|---|
| FP64 drain of the whole store behind updates to pairs 2, 1, 3 | one word a cycle | 512 beats within 514 edges (bench `drain_rate`) | 1,023 edges |
| Window table through a one-edge ring reset after the reload copy | kept | kept in 15 of 15 placements (bench `ring_reset_copy`) | lost in 15 of 15 |
| `SE` checks of the clock gates on `clk` in `shift` mode | all 113 | 113 (view check) | 112 |
| `clk` spread, mid arrivals, SS / TT / FF | 43.5 / 40.4 / 38.9 ps | 41.2 / 26.2 / 33.3 ps | 37.0 / 30.2 / 34.9 ps |
| `clk` spread, late and early arrivals | 46.1 / 43.2 / 41.8 and 40.8 / 37.5 / 36.0 ps | 47.4 / 28.5 / 35.6 and 35.9 / 25.8 / 31.5 ps (late at SS missed) | 42.3 / 31.9 / 38.1 and 34.2 / 28.4 / 31.7 ps |
| Mean `clk` insertion delay, SS / TT / FF | at most release 1.1's, 338.4 / 257.9 / 213.7 ps | 338.6 / 264.8 / 226.5 ps (missed) | 320.6 / 250.0 / 213.1 ps |
| Core period at SS, with 5% OCV | 909 ps, setup at least +8.5 ps | +9.8 ps (func, SS) | +10.7 ps |
| Hold at SS, TT and FF, both modes | at least +6 ps | +8.9, +9.5 and +8.0 ps | +9.2, +10.4 and +8.0 ps |
| Scan stages timed by the written `shift` SDC | all | 13,748 (view check) | 13,744 |
| Port budgets | 360 ps in and out on AXI, 4.5 ns on the ring | met at every corner, worst +48.4 ps (`m_axis_tready`, SS) | +35.0 ps |
| Port registers near the mean clock arrival | 45.45 ps | 21.8 ps | 21.6 ps |
| Static IR drop, worse rail | at most 2% | 1.79% (estimate) | 1.79% |
| Routing, DRC and LVS | clean | clean (DRC on the windows that sign-off samples) | clean |
| Sequential-fragment throughput, write-back | 1.0 beat per cycle, at most 7 cycles | 1.0000, 5 (bench `workload`) | the same |
| SLVT share of instances | at most 35% | 25.7% (20,446 of 79,556) | 26.8% |
| Die area of the frozen outline | 49,650 to 49,700 um2 | 49,684.9 um2 | the same |
| Standard cells | about 70,000 planned | 70,088 after synthesis, 79,556 as routed | 70,078, 78,206 |
| Hold buffers | reported | 4,599 | 3,140 |
| Power on `workload` at SS, of it clock | reported | 74.70 mW, 8.20 mW (estimate) | 74.39 mW, 8.19 mW |

SRAM timing rests on the kit's typical-only model with a 10% derate, so the timing figures are estimates in that respect, and so are power and IR drop. The boundary margins and insertion delays at each corner, against which the NIC top balances its tree, are in [doc/integration.rst](doc/integration.rst); the NIC top must move its tree by the change from release 1.2's figures.

The bench runs twelve tests, among them `ring_reset_copy,drain_rate` for the two RTL repairs; the view check has shift-mode items for the clock gates' `SE` checks, and its fault cases include release 1.2's `shift` constraints. Known gaps: the tree targets above; hold buffers rose by 1,459; the ingress and ring pins are packed at two tracks; a change after routing that adds cells costs a full detailed route; no timing run of the NIC top with the views, and no flat timing of the block inside it, was made here.

## Tools

The project needs the machine's `signoff` command (version 1.6d, installed under /opt/signoff and on the path), which is the sign-off: only its `SIGNOFF PASS` counts as signed off. It also needs OpenROAD, OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and the ASAP7 platform. `FLOW_HOME` must name the flow's installation, whose `platforms/asap7` holds the kit, because `make platform` copies it from there. A build from a clean checkout uses 15 cores and up to about 33 GB of memory in detailed routing.

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants,faults`, the reference model's self-test, the flow through global placement and scan stitching with its placement gate, its own checks and their fault cases, the four-state reset check with its fault cases, and `signoff run --early` on the stitched database. The faults that need the final netlist are left to the release run.

`make` builds every stage from a clean checkout into `build/rosefish_cre/`: the platform set-up (`make platform`, a run-time copy of the kit's platform under `build/`), synthesis, floorplan, scan, power grid, placement, clock tree, global and detailed routing, the routed-timing repair, the routed clock trim, the routed hold repair, fill, the final database and the GDS. Each stage is rerun when the content of its inputs changes. In R11 detailed routing took 6,097 s at 12 threads and global routing 2,459 s; the other stages to the hand-off views took under an hour.

| Target | What it does |
|---|---|
| `make views` | the hand-off views and their manifest in `build/rosefish_cre/views/` (see [doc/integration.rst](doc/integration.rst)) |
| `make signoff` | the whole sign-off run, which compares its figures with runs/signoff.csv, and the project's own scripts |
| `make release` | the same with `--release`: the release faults too, and nothing may be open |
| `make record` | re-records runs/signoff.csv; run it only after a change that moves the figures, and commit the file with the run record that explains the move |
| `make picture` | redraws doc/floorplan.png from the final database |
| `make tree` | measures the clock trees of the final database at SS, TT and FF (flow/tree_report.sh): arrivals at every register and SRAM clock pin, spread, mean by unit, tree cells and clock wire |
| `make check-tree` | holds the `clk` spread to half of release 1.1's and the mean insertion delay to release 1.1's (`make check-tree-fault` shows the measurement failing on bad inputs) |
| `make check-views` | reads the views back as the NIC top would and times the final netlist from them (`make check-views-fault` shows it failing) |

Each of `signoff`, `release` and `record` builds the views first, so on a new checkout it takes the whole flow.
