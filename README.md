# Rosefish-CRE

Rosefish-CRE is the reproducible allreduce accumulator of one NIC reduction engine, on ASAP7 at 1.1 GHz. It adds FP64 values, and partial sums from peer engines, into exact 220-bit fixed-point sums held as four 64-bit lanes in eight 256x128 single-port SRAMs, and drains them as correctly rounded FP64 results or as partial sums for the next engine. Because the sums are exact integers, every result is bit-identical in any order of arrival.

![Placed layout](runs/layout.png)

The specification is in [doc/spec.rst](doc/spec.rst), the port-level behaviour in [doc/interface.rst](doc/interface.rst), the integration notes in [doc/integration.rst](doc/integration.rst), and the review findings in [doc/design_review.rst](doc/design_review.rst).

## Status

The block is **not signed off**. The table gives each target against the latest measured figure and the run that produced it; runs/ has the records.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core period at SS, with OCV | 909 ps | pending | |
| Sequential-fragment throughput | 1.0 beat per cycle | 1.0000 | bench `workload` |
| Acceptance to store write-back | at most 7 cycles | 5 | bench `workload` |
| SLVT share of instances | at most 35% | pending | |
| Static IR drop per rail | at most 2% | pending | |
| Starting utilization of the L | 53% | 52.7% | R02 floorplan |
| Instances | 50,000 (estimate) | 61,564 after synthesis | R01 |

## Tools

The project needs the machine's `signoff` command (version 1.6d), which is the sign-off: only its `SIGNOFF PASS` counts as signed off. It also needs OpenROAD, OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and the ASAP7 platform at `$FLOW_HOME/platforms/asap7`.

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants`, the reference model's self-test, the flow through global placement and scan stitching with its own checks and their fault cases, and `signoff run --early` on the placed database.

`make` builds every stage from a clean checkout into `build/rosefish_cre/` (release set-up, synthesis, floorplan, scan, power grid, placement, clock tree, routing, fill and the final database), `make views` writes the hand-off views, and `make signoff` runs the whole sign-off. Each stage is rerun when the content of its inputs changes.
