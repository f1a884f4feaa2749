# Rosefish-CRE

Rosefish-CRE is the reproducible allreduce accumulator of one NIC reduction engine, on ASAP7 at 1.1 GHz. It adds FP64 values, and partial sums from peer engines, into exact 220-bit fixed-point sums held as four 64-bit lanes in eight 256x128 single-port SRAMs, and drains them as correctly rounded FP64 results or as partial sums for the next engine. Because the sums are exact integers, every result is bit-identical in any order of arrival.

![Routed layout, M4 to M7 (run R05): the L-shaped block with the notch at the upper right and the eight SRAMs along the bottom](runs/r05_layout.png)

The specification is [doc/spec.rst](doc/spec.rst), the port-level behaviour [doc/interface.rst](doc/interface.rst), the integration notes [doc/integration.rst](doc/integration.rst) and the review findings [doc/design_review.rst](doc/design_review.rst). The runs and their records are in [runs/](runs/runs.rst).

## Status

The block is **signed off**: `make signoff` from a clean checkout (run R05) ended with `SIGNOFF PASS rosefish_cre`, and the project's own scripts passed. The RTL is frozen at commit b6bf6b5; later RTL changes need a reason from a report, a review or a failing test. Run R05 is `make signoff` in a fresh clone with an empty build folder: it took the frozen RTL to a routed, filled database, GDS and hand-off views, ran `signoff run signoff/rosefish_cre.toml` whole (both modes at SS, TT and FF) and then the project's own scripts. The table gives each target against that run.

| Target | Limit | Measured (R05, whole sign-off run) |
|---|---|---|
| Core period at SS, with 5% OCV | 909 ps | setup slack +8.5 ps (func, SS) |
| Hold at SS and FF | 0 ps | hold slack +1.6 ps (func, FF) |
| Port registers near the mean clock arrival | 45 ps | 29.3 ps (clk, SS) |
| Clock slew at TT | 60 ps | 52.7 ps |
| Slew at SS | 320 ps | 303.4 ps |
| Static IR drop per rail | at most 2% | VDD 1.53%, VSS 1.69% (estimate: SRAMs at the assumed 3 mW each) |
| Routing, DRC and LVS | clean | clean (the DRC deck ran on 107 of 532 windows, as sign-off samples them) |
| Sequential-fragment throughput | 1.0 beat per cycle | 1.0000 (bench `workload`) |
| Acceptance to store write-back | at most 7 cycles | 5 (bench `workload`) |
| SLVT share of instances | at most 35% | 23.7% of the final database |
| Starting utilization of the L | 53% | 52.9% at the floorplan (W 273.02 um, H 181.98 um), 55.9% as routed |
| Instances | 50,000 (estimate) | 70,086 after synthesis, 79,036 as routed |

SRAM timing rests on the kit's typical-only model with a 10% derate, so the timing figures are estimates in that respect. Power on the `workload` run is 72.6 mW at SS, also an estimate for the same reason.

The whole run passes the locked limits, function (bench, 99.6% line and 99.4% branch coverage, mutants, gate-level simulation of the synthesized and final netlists), logic (size, equivalence, RTL match, structure, crossings), layout (placement, macros, grid, routing, power, IR), the DRC and LVS decks, and timing (corners, parasitics, slack, clocks, sdc, constrained, exceptions, electrical, goals). The kit has no antenna rules, so `antenna` has nothing to judge, and the DRC deck ran on the 107 windows that sign-off samples, so the die's other 425 windows were not checked. The project's own scripts pass on the final database and netlist: L utilization, SLVT share, withdrawn macro, floorplan and scan targets, scan shift through all nine chains, the four-state reset check, and the notch check of the L-shaped LEF (which fails, as it should, on the bounding-box abstract).

Nothing is open in [signoff/pending](signoff/pending). The first `make signoff` of R05 ended SIGNOFF FAIL only because the pending row for slew had nothing under it any more; the row was removed and `make signoff` was run again in the same clone, where every stage was up to date.

## Tools

The project needs the machine's `signoff` command (version 1.6d), which is the sign-off: only its `SIGNOFF PASS` counts as signed off. It also needs OpenROAD, OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and the ASAP7 platform at `$FLOW_HOME/platforms/asap7`.

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants`, the reference model's self-test, the flow through global placement and scan stitching with its placement gate, its own checks and their fault cases, the four-state reset check with its fault cases, and `signoff run --early` on the stitched database.

`make` builds every stage from a clean checkout into `build/rosefish_cre/`: release set-up, synthesis, floorplan, scan, power grid, placement, clock tree, global and detailed routing, the routed-timing repair, fill, the final database and the GDS. In R05 the stages to the hand-off views took 3 hours 52 minutes on 15 cores, 2 hours 51 minutes of them in detailed routing, and the sign-off run about 40 minutes more. `make views` writes the hand-off views, and `make signoff` runs the whole sign-off, which writes its figures to runs/signoff.csv, and the project's own scripts (utilization, SLVT share, withdrawn macro, floorplan and scan targets, scan shift, four-state reset). Each stage is rerun when the content of its inputs changes.
