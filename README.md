# Rosefish-CRE

![Floorplan of the final database (runs R06 and R07): the L with the notch at the upper right, the eight SRAMs along the bottom, the main units in colour and the pin edges](doc/floorplan.png)

Rosefish-CRE is the reproducible allreduce accumulator of one NIC reduction engine, on ASAP7 at 1.1 GHz. It adds FP64 values, and partial sums from peer engines, into exact 220-bit fixed-point sums held as four 64-bit lanes in eight 256x128 single-port SRAMs, and drains them as correctly rounded FP64 results or as partial sums for the next engine. Because the sums are exact integers, every result is bit-identical in any order of arrival.

The specification is [doc/spec.rst](doc/spec.rst), the port-level behaviour [doc/interface.rst](doc/interface.rst), the integration notes [doc/integration.rst](doc/integration.rst) and the review findings [doc/design_review.rst](doc/design_review.rst). The release notes are [doc/release.rst](doc/release.rst). The runs and their records are in [runs/](runs/runs.rst), with the routed layout of each closing run. `make picture` redraws the floorplan picture from the final database.

## Status

This is **release 1.2** of `rosefish_cre`, signed off by run R10: `make release` in a fresh clone with an empty build folder ended with `SIGNOFF PASS rosefish_cre: 30 passed; not applicable: frozen, antenna, rebuilt, levels`, and the project's own scripts passed. Release 1.2 is commit c1ba292; its figures come from run R10 ([runs/r10_release_1_2.rst](runs/r10_release_1_2.rst)). The stages were built at commit eb3aa76 and sign-off was run again at 2716ca0, after the scan shift check gained models for RVT clock gates, with every stage up to date. The RTL is frozen at commit b6bf6b5, and the outline, macro placement, pins, port budgets and function are those of release 1.0 (commit bf3c5d9, tag `v1.0`, run R06). Release 1.1 is commit 3abf77c (tag `v1.1`, run R07).

Release 1.2 replaces the `clk` tree with one planned from the floorplan (the Clock plan of [doc/spec.rst](doc/spec.rst)): a tree over the registers and one over the 113 clock gates with small leaf clusters, an SLVT trunk, an SRAM leaf at each macro, a balancing pass after the tree (flow/clock_balance.tcl) and a trim of whole subtrees on the routed, extracted database by flavour swaps that move no wire (flow/clock_trim.tcl). The first tree, R08 ([runs/r08_clock_tree.rst](runs/r08_clock_tree.rst)), missed four targets; the second, R09 ([runs/r09_clock_tree.rst](runs/r09_clock_tree.rst)), met them, and R10 is its release run. The release notes are [doc/release.rst](doc/release.rst). R10 ran `signoff run signoff/rosefish_cre.toml --release` whole (both modes at SS, TT and FF, the locked limits, the goals, the figures of runs/signoff.csv and every planted fault), the project's own scripts beside it, and `make check-tree` for the tree figures. The table gives each target against that run.

| Target | Limit | Measured (R10, release run) | Release 1.1 (R07) |
|---|---|---|---|
| `clk` spread, mid arrivals, SS / TT / FF | half of release 1.1's: 43.5 / 40.4 / 38.9 ps | 37.0 / 30.2 / 34.9 ps | 87.0 / 80.8 / 77.8 ps |
| `clk` spread, late and early arrivals | 46.1 / 43.2 / 41.8 and 40.8 / 37.5 / 36.0 ps | 42.3 / 31.9 / 38.1 and 34.2 / 28.4 / 31.7 ps | 92.3 / 86.5 / 83.6 and 81.6 / 75.0 / 72.0 ps |
| Mean `clk` insertion delay, SS / TT / FF | at most release 1.1's | 320.6 / 250.0 / 213.1 ps | 338.4 / 257.9 / 213.7 ps |
| Core period at SS, with 5% OCV | 909 ps, setup at least +8.5 ps | setup slack +10.7 ps (func, SS) | +8.5 ps |
| Hold at SS, TT and FF, both modes | at least +6 ps, for flat timing at the top | +9.2, +10.4 and +8.0 ps | +18.5, +13.1 and +8.0 ps |
| Scan stages timed by the written `shift` SDC | all 13,744 | 13,744 at SS, TT and FF | 13,744 |
| Port budgets | 360 ps in and out on AXI, 4.5 ns on the ring | met at every corner, worst +35.0 ps beyond the input budget (`s_axis_tuser[16]`, SS) | +46.0 ps |
| Port registers near the mean clock arrival | 45.45 ps | 21.6 ps (clk, SS) | 29.3 ps |
| Clock slew at TT | 60 ps | 53.9 ps | 52.7 ps |
| Slew at SS | 320 ps | 309.6 ps | 303.4 ps |
| Static IR drop per rail | at most 2% | VDD 1.60%, VSS 1.79% (estimate: SRAMs at the assumed 3 mW each) | 1.53%, 1.69% |
| Routing, DRC and LVS | clean | clean (the DRC deck ran on 107 of 532 windows, as sign-off samples them) | clean |
| Sequential-fragment throughput | 1.0 beat per cycle | 1.0000 (bench `workload`) | 1.0000 |
| Acceptance to store write-back | at most 7 cycles | 5 (bench `workload`) | 5 |
| Withdrawn 256x256 macro | in no netlist or database | none found by the own check, which scans every file of the platform copy and the build folder, netlists and databases included (208 files) | none |
| SLVT share of instances | at most 35% | 26.8% of the final database | 23.7% |
| Die area of the frozen outline | 49,650 to 49,700 um2 | 49,684.9 um2 (273.024 um by 181.98 um) | the same |
| Starting utilization of the L | 53% | 52.86% at the frozen outline, 55.79% as routed | 52.86%, 55.92% |
| Standard cells | about 70,000 planned | 70,078 after synthesis (70,086 instances with the eight SRAMs), 78,206 as routed | 70,078, 79,036 |
| Hold buffers | reported | 3,140 | 4,666 |
| Power on `workload` at SS, of it clock | reported | 74.39 mW, 8.19 mW (estimate) | 72.57 mW, 6.19 mW |

SRAM timing rests on the kit's typical-only model with a 10% derate, so the timing figures are estimates in that respect, and so are power and IR drop. The first plan estimated 50,000 instances; the registers of the egress FIFO, the normalizer pipelines and the slices took the count to 70,078, and [doc/spec.rst](doc/spec.rst) now plans about 70,000.

The boundary leaves the NIC top these margins (run R10, `func` mode). [doc/integration.rst](doc/integration.rst) gives every port group at SS, TT and FF, and the new insertion delays at each corner, against which the NIC top balances its tree.

| Path | From | To | Slack | Corner |
|---|---|---|---|---|
| Worst setup | `read_address[0]` | `u_flags.read_flags[3]` | +10.7 ps | SS |
| Worst hold | `u_egress.entries[1999]` | `u_egress.entries[2000]` (scan input) | +8.0 ps | FF |
| Input port, setup | `s_axis_tuser[16]` | `u_ingress.entries[5]` | +35.0 ps | SS |
| Input port, hold | `s_axis_tdata[114]` | `u_ingress.entries[342]` | +9.2 ps | FF |
| Output port, setup | `u_core_reset.sync_n` | `m_axis_tvalid` | +109.0 ps | SS |
| Output port, hold | `m_axis_tdata[39]` register | `m_axis_tdata[39]` | +46.6 ps | FF |

The whole run passes the locked limits, function (bench, coverage, mutants, gate-level simulation of the synthesized and final netlists), logic (size, equivalence, RTL match, structure, crossings), layout (placement, macros, grid, routing, power, IR), the DRC and LVS decks, timing (corners, parasitics, slack, clocks, sdc, constrained, exceptions, electrical), the goals, the record of runs/signoff.csv and the planted faults. The kit has no antenna rules, so `antenna` has nothing to judge. The DRC deck ran on the 107 of the die's 532 windows that sign-off samples, so the other 425 were not checked. No view is committed, so `rebuilt` has nothing to judge. The project's own scripts pass on the final database and netlist: L utilization, SLVT share, withdrawn macro, floorplan and scan targets, scan shift through all nine chains, the four-state reset check, the notch check of the L-shaped LEF (which fails, as it should, on the bounding-box abstract), the view check (which fails, as it should, on an abstract with a pin removed, a changed input budget, release 1.0's `shift` SDC and `shift` constraints without the ring gates' exception) and the tree report with its targets (which fail, as they should, on a missing figure, an unread line, a missing corner, a corner without Liberty and missing parasitics).

Nothing stands in [signoff/pending](signoff/pending). Known gaps of release 1.2, each listed in the release notes: the mean insertion delay at FF lies only 0.6 ps under release 1.1's; clock power rose by 2.0 mW with the delay buffers of the balancing pass and the SLVT trunk; hold at SS and TT is smaller than in release 1.1 though above +6 ps; the tree is balanced on the placement estimate and corrected after routing, because settling it on global-route parasitics did not converge; the ingress and ring pins are packed at two tracks rather than spread over their edges as first planned; a change after routing that adds cells costs a full detailed route, because this flow cannot yet keep the untouched wires; no timing run of the NIC top with the views, and no flat timing of the block inside it, was made here.

## Tools

The project needs the machine's `signoff` command (version 1.6d, installed under /opt/signoff and on the path), which is the sign-off: only its `SIGNOFF PASS` counts as signed off. It also needs OpenROAD, OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and the ASAP7 platform. `FLOW_HOME` must name the flow's installation, whose `platforms/asap7` holds the kit, because `make platform` copies it from there. A build from a clean checkout uses 15 cores and up to about 33 GB of memory in detailed routing.

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants,faults`, the reference model's self-test, the flow through global placement and scan stitching with its placement gate, its own checks and their fault cases, the four-state reset check with its fault cases, and `signoff run --early` on the stitched database. The faults that need the final netlist are left to the release run.

`make` builds every stage from a clean checkout into `build/rosefish_cre/`: the platform set-up (`make platform`, a run-time copy of the kit's platform under `build/`), synthesis, floorplan, scan, power grid, placement, clock tree, global and detailed routing, the routed-timing repair, the routed clock trim, the routed hold repair, fill, the final database and the GDS. Each stage is rerun when the content of its inputs changes. In R10 the stages to the hand-off views took 3 hours 13 minutes on 15 cores, 2 hours 5 minutes of it in detailed routing; R09's detailed routing, the same route, took 3,028 s in another session.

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
