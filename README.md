# Rosefish-CRE

Rosefish-CRE is the reproducible allreduce accumulator of one NIC reduction engine, on ASAP7 at 1.1 GHz. It adds FP64 values, and partial sums from peer engines, into exact 220-bit fixed-point sums held as four 64-bit lanes in eight 256x128 single-port SRAMs, and drains them as correctly rounded FP64 results or as partial sums for the next engine. Because the sums are exact integers, every result is bit-identical in any order of arrival.

![Placed layout: SRAMs blue, flip-flops red, clock cells yellow, logic green, the notch grey](runs/layout.png)

The specification is [doc/spec.rst](doc/spec.rst), the port-level behaviour [doc/interface.rst](doc/interface.rst), the integration notes [doc/integration.rst](doc/integration.rst) and the review findings [doc/design_review.rst](doc/design_review.rst). The runs and their records are in [runs/](runs/runs.rst).

## Status

The block is **not signed off**. The RTL is frozen at commit b6bf6b5; later RTL changes need a reason from a report, a review or a failing test. The table gives each target against the latest measured figure and the run behind it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core period at SS, with OCV | 909 ps | setup WNS +5.2 ps at global route (estimate, placement and route parasitics) | R03 |
| Hold at SS and FF | 0 ps | hold WNS +10.0 ps at global route (estimate) | R03 |
| Sequential-fragment throughput | 1.0 beat per cycle | 1.0000 | bench `workload` |
| Acceptance to store write-back | at most 7 cycles | 5 | bench `workload` |
| SLVT share of instances | at most 35% | 26.6% after synthesis | R03 |
| Static IR drop per rail | at most 2% | not measured yet | |
| Starting utilization of the L | 53% | 52.8% (W 273.02 um, H 181.98 um) | R03 floorplan |
| Instances | 50,000 (estimate) | 70,063 after synthesis, 80,093 after repair | R03 |

SRAM timing rests on the kit's typical-only model with a 10% derate, so every timing figure above is an estimate until sign-off.

What passes now: `signoff run --only lock,design,bench,coverage,mutants` on the frozen RTL (coverage 99.6% of lines and 99.4% of branches, 30 of 30 and 20 of 20 mutants caught), `structure` and `crossings` on the clock-tree database of R03, and `--early` on its stitched database. What is open: detailed routing of R03 had not converged when this pass ended (about 29,000 markers after the first iteration), so there is no final database, GDS, parasitics, hand-off views or whole sign-off run yet. The views stage cuts the hand-off abstract to the L, and its notch check has so far run only on an abstract of the clock-tree database. [signoff/pending](signoff/pending) lists each open item with its reason and, where one exists, its estimate.

## Tools

The project needs the machine's `signoff` command (version 1.6d), which is the sign-off: only its `SIGNOFF PASS` counts as signed off. It also needs OpenROAD, OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and the ASAP7 platform at `$FLOW_HOME/platforms/asap7`.

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants`, the reference model's self-test, the flow through global placement and scan stitching with its placement gate, its own checks and their fault cases, the four-state reset check with its fault cases, and `signoff run --early` on the stitched database.

`make` builds every stage from a clean checkout into `build/rosefish_cre/`: release set-up, synthesis, floorplan, scan, power grid, placement, clock tree, routing, fill and the final database. `make views` writes the hand-off views, and `make signoff` runs the whole sign-off and the project's own scripts (utilization, SLVT share, withdrawn macro, floorplan and scan targets, scan shift, four-state reset). Each stage is rerun when the content of its inputs changes.
