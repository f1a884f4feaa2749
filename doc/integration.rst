Rosefish-CRE integration notes
==============================

Rosefish-CRE goes to the NIC top as a hard block of one flat level, ``rosefish_cre``. Its outline is an L whose notch is left for the transmit scheduler. The NIC has eight engines, striped by element address and chained on one configuration ring. These notes give what the NIC top must provide and what it may assume at the boundary. The ports themselves are specified in :doc:`interface`, and the design in :doc:`spec`.

Ports and budgets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 22 14 16 16 32

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Edge
   * - ``s_axis_*``
     - ``clk``
     - 360 ps
     - 360 ps
     - left
   * - ``m_axis_*``
     - ``clk``
     - 360 ps
     - 360 ps
     - notch vertical edge
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 4.5 ns
     - 4.5 ns
     - bottom, left end
   * - ``scan_*``
     - both (``shift`` mode)
     - 4 ns
     - 4 ns
     - bottom
   * - ``clk``, ``rst_n``
     -
     -
     -
     - left, below ingress
   * - ``ring_clk``, ``ring_rst_n``
     -
     -
     -
     - bottom, left end

Both budgets of a port are counted from the block's mean clock arrival at its registers. The NIC top owns the 360 ps outside the block on each AXI port, and the block owns the rest of the 909 ps period less uncertainty. On the ring the split is 4.5 ns each way within the 10 ns period. In ``shift`` mode all ports get 40% of the 10 ns period.

We time each input as driven by a ``BUFx4_ASAP7_75t_L`` and each output as loaded with 10 fF. A weaker driver or a heavier load at the NIC top needs the block's timing checked again with the real figures. Every output is driven from a flip-flop.

Clocks and resets
-----------------

- ``clk`` is 909 ps (1.1 GHz). ``ring_clk`` is 10 ns (100 MHz), asynchronous to ``clk``, and must be at least four times slower than ``clk``.
- In ``shift`` mode both clocks run at 10 ns with ``scan_en`` high. ``scan_en`` is held low in functional operation.
- ``rst_n`` and ``ring_rst_n`` are active low and asynchronous. Each may be asserted and released at any time, and alone. Inside the block each passes a two-flop synchronizer and acts two edges of its own clock after the pin changes.
- After a core reset, ``s_axis_tready`` rises only when the store is cleared (256 cycles) and the ring node has answered the core's reload request. ``ring_clk`` must run and ``ring_rst_n`` must be high for that to happen.

The ring ports are synchronous to ``ring_clk`` and the AXI ports to ``clk``, so the NIC top adds no crossing at the boundary. Inside the block, the paths between the two clock domains and the paths from asynchronous inputs to their first flip-flops are bounded to one core period (0.909 ns). The NIC top needs no timing relation between its reset sources and the block's clocks.

Traffic rules
-------------

Drains
~~~~~~

A drain holds the block's ingress until its last read, and its beats leave through egress. A drain must therefore be commanded only when the transmit scheduler has reserved space for all of its beats, so that egress never waits on ingress. A window of n granules drains as 16n beats in FP64 and as 64n beats to a peer.

Without the reservation two engines that drain to each other can deadlock. Engine A's drain stalls on egress while A's ingress is held, and the scheduler frees space only by sending to engine B, whose drain is held in the same way. The block cannot detect this case, so the rule stands at the NIC top. The block's side, that back-pressure on ``m_axis_tready`` loses and reorders nothing, is covered by the testbench's backpressure run.

Configuration ring
~~~~~~~~~~~~~~~~~~

The eight engines sit in one ring, ``ring_out_*`` of each to ``ring_in_*`` of the next, with the NIC's ring controller closing it. To reach engine n (0 is the first after the controller), the controller sends a read or write with hop count n. Each engine passes a frame one ``ring_clk`` cycle later with the count less one, and engine n takes the frame whose count is 0. It answers with a reply (command 3), which every later engine passes unchanged back to the controller.

- A reply is never taken by a node, whatever its hop count.
- Every frame takes eight ``ring_clk`` cycles through the eight engines, whatever its target, so replies return in the order of their requests.
- A frame with a hop count of 8 or more comes back as a read or write, unanswered.
- There is no back-pressure on the ring. The controller may send one frame each ``ring_clk`` cycle.

A write to ``COMMIT`` reaches the core some cycles later. The controller reads ``STATUS`` until ``synced`` is 1 before the receive pipeline sends beats for a changed window.

Floorplan and abstract
----------------------

The outline is a bounding box W by H with W = 1.5 H. Its upper-right corner, 0.4 W wide and 0.45 H tall, is the notch. It is not part of the block, and the transmit scheduler is placed there. The block's cells and wires stay in the L, which is the bottom strip (full width, 0.55 H tall) and the left column (0.6 W wide, full height). The size is set by utilization from the first synthesis and frozen at RTL freeze, and runs/ records it. Before synthesis it was estimated at about 254 um by 170 um.

- Ingress pins on the left edge, with ``clk`` and ``rst_n`` below them.
- Egress pins on the notch's vertical edge, the edge that faces the transmit scheduler.
- Ring pins at the bottom, at the left end, and scan pins at the bottom to their right.
- Pins on the left and notch edges on M4, pins on the bottom edge on M5.
- Signals route on M1 to M7 inside the L. M8 and M9 are the chip's, over the block too.
- Supply pins are the block's M7 straps, VDD and VSS.

Nothing of the block is drawn in the notch on any layer, so the NIC top may use all of it.

Power and IR drop
-----------------

The chip's M8 straps run horizontally across the block at a 40 um pitch per rail, with VDD and VSS offset by 20 um. The feed points of the block are the crossings of the chip's M8 straps with the block's M7 straps of the same net, and the NIC top connects its M8 straps to the block's M7 straps at each such crossing. For the block's own analysis the M8 VDD straps lie at y = 20 + 40k um and the VSS straps at y = 40 + 40k um above the block's lower edge (k = 0, 1, ...). The NIC top places its M8 straps on that grid.

The block's static drop limit is 2% per rail (12.6 mV at 0.63 V), measured from those feed points with the feed points held at the supply. The drop in the chip's M8 and M9 grid, up to the feed points, adds to it at the NIC top. The IR budget is therefore split between the levels, and the NIC top must keep its share for the grid above the block. The analysis takes each SRAM at 3 mW at full rate, and the cells at the power of the workload run at SS.

Hand-off views
--------------

``make`` builds the views from the final database under ``build/``. None of them is kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Contents
   * - GDS
     - final layout
   * - LEF
     - abstract of the L, with pins and obstructions
   * - Liberty
     - timing model at each signed-off corner (SS, FF)
   * - Netlist
     - final Verilog netlist
   * - SPEF
     - parasitics extracted from the final layout, per corner
   * - SDC
     - constraints of the ``func`` and ``shift`` modes

The abstract LEF must give the L and must not claim the notch.

- ``SIZE`` is the bounding box, W by H.
- Two rectangles on the OVERLAP layer describe the L, the bottom strip from (0, 0) to (W, 0.55 H) and the left column from (0, 0.55 H) to (0.6 W, H).
- Obstructions on M1 to M7 cover those two rectangles only. There is none in the notch.
- Pins lie only on the edges of the L.

The kit's technology LEF has its OVERLAP layer commented out. The views stage defines the layer in its run-time copy of the technology LEF, and the NIC top's technology LEF must define it as well (``LAYER OVERLAP``, ``TYPE OVERLAP``).

The views stage must check the abstract by placing it in a small test database beside a dummy block that fills the notch. The placement must pass with no overlap and no obstruction in the notch, and the same dummy moved one site into the L must be reported as an overlap.
