R02 placement of the first delay-mapped netlist
===============================================

Synthesis with flow/abc_speed.script (R01) gave 61,564 instances. Placement with repair_design but no timing repair, at SS with ideal clocks, gave:

.. code-block:: text

   3_place        setup WNS   -202.6 ps  TNS   -59253.8 ps  hold WNS     1.7 ps  cells 62690  cell area 9764 um2

   Startpoint: head_window[0]$_DFFE_PP_
   Endpoint: head_window[1]$_DFFE_PP_
    ...      26 cells ...                     1059.2   data arrival time
                                               856.5   data required time
                                              -202.6   slack (VIOLATED)

Diagnosis. All 586 failing endpoints lay in one loop of control logic: the ingress slice's head beat, through the 8:1 window lookup, the bounds check, the op decode, the hazard, bank-stall, sweep-trigger and credit terms, to the arbiter's grant, and back into the 150-bit multiplexers of the slice's head and spare entries. The datapath was within about 30 ps of the period (converters -21 ps, normalizers -28 ps) and the lane adders met it.

Fix. The beat is decoded on its way into the two-entry slice, from the ingress ports (window lookup, bounds check, pair, granule and base exponent are stored with it); the slice keeps its entries in place and moves a registered pointer, so the grant drives two flops instead of a buffered 150-bit select; and the arbiter precomputes the bank-busy, hazard and trigger terms from registered state. The specification now says that a beat uses the window table that the core holds when the beat is accepted.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS
     - TNS
     - Failing endpoints
   * - R02, before
     - -202.6 ps
     - -59.3 ns
     - 586
   * - R03, after, with repair_timing at placement
     - +4.4 ps
     - 0
     - 0

The flag store's 512 per-word clock gates were also grouped into 64 gates of eight words each, so that the clock tree balances 130 gates instead of 576.
