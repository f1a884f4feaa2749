# Rosefish-CRE

![Floorplan of the final database (runs R06 and R07): the L with the notch at the upper right, the eight SRAMs along the bottom, the main units in colour and the pin edges](doc/floorplan.png)

Rosefish-CRE is the reproducible allreduce accumulator of one NIC reduction engine, on ASAP7 at 1.1 GHz. It adds FP64 values, and partial sums from peer engines, into exact 220-bit fixed-point sums held as four 64-bit lanes in eight 256x128 single-port SRAMs, and drains them as correctly rounded FP64 results or as partial sums for the next engine. Because the sums are exact integers, every result is bit-identical in any order of arrival.

The specification is [doc/spec.rst](doc/spec.rst), the port-level behaviour [doc/interface.rst](doc/interface.rst), the integration notes [doc/integration.rst](doc/integration.rst) and the review findings [doc/design_review.rst](doc/design_review.rst). The release notes are [doc/release.rst](doc/release.rst). The runs and their records are in [runs/](runs/runs.rst), with the routed layout of each closing run. `make picture` redraws the floorplan picture from the final database.

## Status

This is **release 1.1** of `rosefish_cre`, signed off by run R07: `make release` in a fresh clone with an empty build folder, at commit 4602fed, ended with `SIGNOFF PASS rosefish_cre: 30 passed; not applicable: frozen, antenna, rebuilt, levels`, and the project's own scripts passed. Release 1.1 is commit 3abf77c (tag `v1.1`); its figures come from run R07 ([runs/r07_release_1_1.rst](runs/r07_release_1_1.rst)). The RTL is frozen at commit b6bf6b5, and the outline, pins, port budgets and function are those of release 1.0 (commit bf3c5d9, tag `v1.0`, run R06). Release 1.1 changes the timing hand-off: at least +6 ps of hold inside the block at every corner, for flat timing at the NIC top; a `shift` SDC that times all 13,744 scan stages; and SDC views written at each corner. The release notes are [doc/release.rst](doc/release.rst). Run R07 took the frozen RTL to a routed, filled database, GDS and hand-off views, ran `signoff run signoff/rosefish_cre.toml --release` whole (both modes at SS, TT and FF, the locked limits, the goals, the figures of runs/signoff.csv, re-recorded in this run with `make record`, and every planted fault) and the project's own scripts beside it. The table gives each target against that run.

| Target | Limit | Measured (R07, release run) |
|---|---|---|
| Core period at SS, with 5% OCV | 909 ps | setup slack +8.5 ps (func, SS) |
| Hold at SS, TT and FF, both modes | at least +6 ps, for flat timing at the top | +18.5, +13.1 and +8.0 ps (worst at FF: `u_egress.u_normalize_1.shift_step[22]`) |
| Scan stages timed by the written `shift` SDC | all 13,744 | 13,744 at SS, TT and FF (2,685 with the constraints of release 1.0) |
| SDC views | one per mode and corner | six, each written in its corner's session |
| Port budgets | 360 ps in and out on AXI, 4.5 ns on the ring | met at every corner, worst +46.0 ps beyond the input budget (`s_axis_tuser[17]`, SS) |
| Port registers near the mean clock arrival | 45 ps | 29.3 ps (clk, SS) |
| Clock slew at TT | 60 ps | 52.7 ps |
| Slew at SS | 320 ps | 303.4 ps |
| Static IR drop per rail | at most 2% | VDD 1.53%, VSS 1.69% (estimate: SRAMs at the assumed 3 mW each) |
| Routing, DRC and LVS | clean | clean (the DRC deck ran on 107 of 532 windows, as sign-off samples them) |
| Sequential-fragment throughput | 1.0 beat per cycle | 1.0000 (bench `workload`) |
| Acceptance to store write-back | at most 7 cycles | 5 (bench `workload`) |
| Withdrawn 256x256 macro | in no netlist or database | none found by the own check, which scans every file of the platform copy and the build folder, netlists and databases included |
| SLVT share of instances | at most 35% | 23.7% of the final database |
| Die area of the frozen outline | 49,650 to 49,700 um2 | 49,684.9 um2 (273.024 um by 181.98 um) |
| Starting utilization of the L | 53% | 52.86% at the frozen outline, 55.9% as routed |
| Standard cells | about 70,000 planned | 70,078 after synthesis (70,086 instances with the eight SRAMs), 79,036 as routed |

SRAM timing rests on the kit's typical-only model with a 10% derate, so the timing figures are estimates in that respect. Power on the `workload` run is 72.6 mW at SS, also an estimate for the same reason. The first plan estimated 50,000 instances; the registers of the egress FIFO, the normalizer pipelines and the slices took the count to 70,078, and [doc/spec.rst](doc/spec.rst) now plans about 70,000.

Release 1.2, a `clk` tree planned from the floorplan, is in progress and not released. Its plan is the Clock plan of [doc/spec.rst](doc/spec.rst). The first tree, R08 ([runs/r08_clock_tree.rst](runs/r08_clock_tree.rst)), missed the late spread and the mean insertion delay at FF, setup at SS and clock slew at TT. The second, R09 ([runs/r09_clock_tree.rst](runs/r09_clock_tree.rst)), keeps R08's tree and corrects whole subtrees after routing (flow/clock_trim.tcl). By the project's own tree report on its routed, extracted database it meets every `clk` spread target (mid 37.0, 30.2 and 34.9 ps at SS, TT and FF against R07's 87.0, 80.8 and 77.8) and the mean insertion delay (320.6, 250.0 and 213.1 ps against 338.4, 257.9 and 213.7), with setup +10.7 ps at SS, hold +11.8, +10.4 and +8.0 ps in the flow's report and 3,140 hold buffers against 4,666. Its `make release` has not been run, so its sign-off is open and the items in [signoff/pending](signoff/pending) stay listed until it is. Until a release run of the new tree ends `SIGNOFF PASS`, release 1.1 is the release, and its figures below stand.

The boundary leaves the NIC top these margins (run R07, `func` mode). [doc/integration.rst](doc/integration.rst) gives every port group at SS, TT and FF.

| Path | From | To | Slack | Corner |
|---|---|---|---|---|
| Worst setup | `read_address[0]` | `u_flags.read_flags[5]` | +8.5 ps | SS |
| Worst hold | `u_egress.u_normalize_1.lower_set[1783]` | `u_egress.u_normalize_1.shift_step[22]` | +8.0 ps | FF |
| Input port, setup | `s_axis_tuser[17]` | `u_ingress.entries[5]` | +46.0 ps | SS |
| Input port, hold | `ring_in_data[40]` | `ring_out_data[41]` | +11.0 ps | FF |
| Output port, setup | `u_core_reset.sync_n` | `m_axis_tvalid` | +103.8 ps | SS |
| Output port, hold | `m_axis_tdata[39]` register | `m_axis_tdata[39]` | +36.6 ps | FF |

The whole run passes the locked limits, function (bench, coverage, mutants, gate-level simulation of the synthesized and final netlists), logic (size, equivalence, RTL match, structure, crossings), layout (placement, macros, grid, routing, power, IR), the DRC and LVS decks, timing (corners, parasitics, slack, clocks, sdc, constrained, exceptions, electrical), the goals, the record of runs/signoff.csv and the planted faults. The kit has no antenna rules, so `antenna` has nothing to judge. The DRC deck ran on the 107 of the die's 532 windows that sign-off samples, so the other 425 were not checked. No view is committed, so `rebuilt` has nothing to judge. The project's own scripts pass on the final database and netlist: L utilization, SLVT share, withdrawn macro, floorplan and scan targets, scan shift through all nine chains, the four-state reset check, the notch check of the L-shaped LEF (which fails, as it should, on the bounding-box abstract), and the view check, which reads the abstract, the three timing models, the netlist, the SPEF and the six SDC files back, times the netlist at each file's corner and counts the scan stages that the `shift` files leave untimed (it fails, as it should, on an abstract with a pin removed, on a changed input budget, on release 1.0's `shift` SDC, which times 2,685 of the 13,744 stages, and on `shift` constraints without the ring gates' exception).

Release 1.1 left nothing open; the rows now in [signoff/pending](signoff/pending) are those of release 1.2 above. Known gaps of release 1.1, each listed in the release notes: the hold margin comes from a routed repair that slows cells on the failing paths, because the clock tree itself still spreads the registers of `clk` over about 70 ps at FF (the tree of release 1.2 is the work on it); the ingress and ring pins are packed at two tracks rather than spread over their edges as first planned; a change after routing that adds cells costs a full detailed route, because this flow cannot yet keep the untouched wires; no timing run of the NIC top with the views, and no flat timing of the block inside it, was made here.

## Tools

The project needs the machine's `signoff` command (version 1.6d, installed under /opt/signoff and on the path), which is the sign-off: only its `SIGNOFF PASS` counts as signed off. It also needs OpenROAD, OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and the ASAP7 platform. `FLOW_HOME` must name the flow's installation, whose `platforms/asap7` holds the kit, because `make platform` copies it from there. A build from a clean checkout uses 15 cores and up to about 33 GB of memory in detailed routing.

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants,faults`, the reference model's self-test, the flow through global placement and scan stitching with its placement gate, its own checks and their fault cases, the four-state reset check with its fault cases, and `signoff run --early` on the stitched database. The faults that need the final netlist are left to the release run.

`make` builds every stage from a clean checkout into `build/rosefish_cre/`: the platform set-up (`make platform`, a run-time copy of the kit's platform under `build/`), synthesis, floorplan, scan, power grid, placement, clock tree, global and detailed routing, the routed-timing repair, the routed hold repair, fill, the final database and the GDS. Each stage is rerun when the content of its inputs changes. In R07 the stages to the hand-off views took about 4 hours 10 minutes on 15 cores, most of it in detailed routing.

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
