Rosefish-CRE release 1.0
========================

Release 1.0 hands ``rosefish_cre`` to the NIC top. The block is the reproducible allreduce accumulator of one reduction engine: it adds FP64 values and peer partial sums into exact fixed-point sums in eight 256x128 single-port SRAMs, and drains them as correctly rounded FP64 results or as partial sums for the next engine, bit-identical in any order of arrival. It is one flat hard block on ASAP7 at 1.1 GHz, an L of 273.024 um by 181.98 um whose notch is left to the transmit scheduler.

Release 1.0 is the commit tagged ``v1.0``. Its RTL, constraints and flow are those of commit d8f01ad, at which run R06 (runs/r06_release.rst) ran ``make release`` in a fresh clone with an empty build folder. The later commits change only documents and run records. Sign-off ended::

   SIGNOFF PASS rosefish_cre: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The RTL is frozen at commit b6bf6b5. The hand-off views, their corners and the boundary margins are described in :doc:`integration`, and the view manifest of the release run is quoted in the run record.

Targets
-------

Every figure is from run R06. Figures that rest on the SRAM's typical-only model are marked as estimates.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - R06
   * - Core period at SS with 5% OCV
     - 909 ps
     - setup slack +8.5 ps (``func``, SS)
   * - Hold at SS, TT and FF
     - 0 ps
     - +18.5, +10.1 and +1.6 ps
   * - Port budgets
     - 360 ps on AXI, 4.5 ns on the ring
     - met at every corner, worst input setup +46.0 ps (``s_axis_tuser[17]``, SS)
   * - Port registers near the mean clock arrival
     - 45.45 ps
     - 29.3 ps (``clk``, SS)
   * - Clock slew at TT
     - 60 ps
     - 52.7 ps
   * - Slew at SS
     - 320 ps
     - 303.4 ps
   * - Static IR drop per rail
     - 2%
     - VDD 1.53%, VSS 1.69% (estimates)
   * - Routing, DRC and LVS
     - clean
     - clean, DRC on 107 of 532 windows
   * - Sequential-fragment throughput
     - 1 beat per cycle
     - 1.0 (``workload``)
   * - Acceptance to store write-back
     - at most 7 cycles
     - 5 cycles (``workload``)
   * - Withdrawn 256x256 macro
     - in no netlist or database
     - none in 429 files scanned
   * - SLVT share of instances
     - at most 35%
     - 23.7% (18,767 of 79,036)
   * - Die area of the frozen outline
     - 49,650 to 49,700 um^2
     - 49,684.9 um^2
   * - Starting utilization of the L
     - 53%
     - 52.86% at the floorplan, 55.92% as routed
   * - Standard cells
     - about 70,000 planned, at most 100,000
     - 70,078 after synthesis, 79,036 as routed
   * - Power on ``workload`` at SS
     - no limit
     - 72.57 mW (estimate)

Closed
------

- Every check of ``signoff run --release`` passed or had nothing to judge, with nothing on the pending list.
- The project's own scripts passed on the final database and netlist: L utilization, SLVT share, withdrawn macro, floorplan and scan targets, scan shift through all nine chains, the four-state reset check, the notch check of the L-shaped LEF, and the view check, which reads every view back and times the final netlist from the views at SS.
- Every serious finding of :doc:`design_review` has a bench run, and those the bench can show have a planted fault that fails it. One form of R1 is equivalent to the design at every clock ratio that the specification allows, so no run can show it.
- The outline is frozen at the figures of :doc:`spec` and no longer follows the netlist.
- The figures of the whole run lie within 2% of runs/signoff.csv, which sign-off compared.

Open
----

Nothing stands on the pending list. These gaps are known and stay open:

- The ingress and ring pins are packed at two M4 or M5 tracks (14.6 um and 9.5 um spans), not spread over their edges as first planned. They are frozen as placed, and the NIC top routes to them.
- ``shift`` mode times only 2,691 of the 13,744 scan stages. Its SDC holds ``scan_en`` high at the port, and OpenSTA then takes every clock gate's output as stopped. The ``func`` mode times every scan input at 909 ps on the same tree (worst scan hold +3.9 ps at FF, read by a probe with the ``func`` SDC), so no stage is left untimed, but the ``shift`` constraint is to move to the scan flops' ``SE`` pins. That changes constraints/shift.sdc and reruns the flow, so it waits for the next release.
- An ECO on the routed database reroutes the whole block with this flow. Holding the untouched nets as special wires was not built, so a late change costs a full detailed route of about three hours.

Not checked
-----------

- SRAM timing, power and IR rest on the kit's typical-only SRAM model (with a 10% timing derate) and an assumed 3 mW per SRAM. Those figures are estimates.
- Sign-off's DRC deck ran on the 107 of 532 windows that it samples. The other windows were not checked.
- The kit has no antenna rules, so no antenna check had anything to judge.
- The GDS holds the SRAMs as empty cells, because the kit has no SRAM layout. DRC and LVS took them as black boxes.
- The SRAMs are not on the scan chains and have no self-test, so nothing here tests them.
- No timing run of the NIC top with the views, and no flat timing of the block inside the top, was made. Hold margins of a few ps at FF need that check at the top.
- The deadlock of two engines that drain to each other can only be shown at the NIC top (finding S2).
