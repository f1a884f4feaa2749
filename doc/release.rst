Rosefish-CRE release 1.0
========================

Release 1.0 hands ``rosefish_cre`` to the NIC top. The block is the reproducible allreduce accumulator of one reduction engine: it adds FP64 values and peer partial sums into exact fixed-point sums in eight 256x128 single-port SRAMs, and drains them as correctly rounded FP64 results or as partial sums for the next engine, bit-identical in any order of arrival. It is one flat hard block on ASAP7 at 1.1 GHz, an L of 273.024 um by 181.98 um whose notch is left to the transmit scheduler.

The release is commit @COMMIT@. Its sign-off is run R06 (:doc:`../runs/r06_release`), ``make release`` in a fresh clone with an empty build folder, which ended::

   @VERDICT@

The RTL is frozen at commit b6bf6b5. The hand-off views, their corners and the boundary margins are described in :doc:`integration`, and the view manifest of the release run is quoted in the run record.

Targets
-------

Every figure is from run R06. Figures that rest on the SRAM's typical-only model are marked as estimates.

@TARGETS@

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
