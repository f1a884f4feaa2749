Rosefish-CRE interface
======================

Rosefish-CRE accumulates FP64 contributions, and partial sums from peer engines, into exact fixed-point sums held in two SRAM banks. It drains them as correctly rounded FP64 results or as partial sums for the next peer. This note gives what is seen at the ports and registers, cycle by cycle where it matters, so that the block can be verified from it. The numbers it states are the ones the testbench checks.

All core-side events are counted in rising edges of ``clk``. A transfer on an AXI4-Stream port happens at an edge where both ``tvalid`` and ``tready`` are high. Every output is driven from a flip-flop, except that ``s_axis_tready`` and ``m_axis_tvalid`` are also forced low by the synchronized core reset.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock, 909 ps.
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous to ``clk``.
   * - ``s_axis_tvalid``
     - in
     - 1
     - Ingress beat valid.
   * - ``s_axis_tready``
     - out
     - 1
     - Ingress ready. Registered.
   * - ``s_axis_tdata``
     - in
     - 128
     - Two FP64 values, or two lanes of one element (see below).
   * - ``s_axis_tuser``
     - in
     - 22
     - Operation, window, element offset, half valid, peer flags.
   * - ``s_axis_tlast``
     - in
     - 1
     - Fragment end from the receive pipeline. Not used by the block.
   * - ``m_axis_tvalid``
     - out
     - 1
     - Egress beat valid.
   * - ``m_axis_tready``
     - in
     - 1
     - Egress ready from the transmit scheduler.
   * - ``m_axis_tdata``
     - out
     - 128
     - Two FP64 results, or two folded lanes of one element.
   * - ``m_axis_tuser``
     - out
     - 23
     - Kind, window, element offset, flags.
   * - ``m_axis_tlast``
     - out
     - 1
     - Last beat of a drain.
   * - ``ring_clk``
     - in
     - 1
     - Configuration ring clock, 10 ns, asynchronous to ``clk``.
   * - ``ring_rst_n``
     - in
     - 1
     - Ring reset, active low, asynchronous to ``ring_clk``.
   * - ``ring_in_valid``
     - in
     - 1
     - Frame valid from the previous ring node.
   * - ``ring_in_data``
     - in
     - 48
     - Frame from the previous ring node.
   * - ``ring_out_valid``
     - out
     - 1
     - Frame valid to the next ring node.
   * - ``ring_out_data``
     - out
     - 48
     - Frame to the next ring node.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Held low in functional operation.
   * - ``scan_in``
     - in
     - 9
     - Scan chain inputs: chains 0 to 7 on ``clk``, chain 8 on ``ring_clk``.
   * - ``scan_out``
     - out
     - 9
     - Scan chain outputs.

Element format
--------------

An element is four signed 64-bit lanes. Lane k is anchored at ``base + 52k``, where ``base`` is the base exponent of the element's window, so the value of an element is

    sum over k of lane[k] * 2^(base + 52k)

with lane[3] taken modulo 2^64. The exact range is 220 bits above ``base``. Bits 52 to 63 of lanes 0 to 2 overlap the next lane and collect its carries.

An FP64 input x with sign s, biased exponent e and fraction f has the integer significand m = 2^52 + f and exponent E = e - 1075 when e is 1 to 2046, and m = f and E = -1074 when e is 0. Its position above the base is p = E - base. The window integer is X = floor(m * 2^p), so significand bits of weight below ``base`` are dropped from the magnitude. Lane k of the contribution takes bits 52k + 51 to 52k of X for k = 0, 1, 2, and bits 195 to 156 of X for k = 3. Each field is zero-extended to 64 bits and negated when s is 1. X must be below 2^196: a nonzero significand bit at position 196 or above sets the range flag.

Each element also carries four sticky flags.

.. list-table::
   :header-rows: 1

   * - Bit
     - Flag
     - Set by
   * - 0
     - NaN
     - an FP64 NaN input, or a peer beat with this flag
   * - 1
     - +Inf
     - an FP64 +Inf input, or a peer beat with this flag
   * - 2
     - -Inf
     - an FP64 -Inf input, or a peer beat with this flag
   * - 3
     - range
     - an FP64 input above the 196-bit window, or a peer beat with this flag

A NaN, an infinity or an input that sets range contributes zero to the lanes. Zeros of either sign contribute nothing and set no flag. The lanes never raise a flag: the top lane wraps modulo 2^64, which gives the same result in every order.

Ingress
-------

``s_axis_tuser`` fields:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 21:19
     - op
     - operation, below
   * - 18:16
     - window
     - collective window 0 to 7
   * - 15:6
     - offset
     - element offset within the window
   * - 5:4
     - half valid
     - FP64 beats: bit 0 for the low value, bit 1 for the high value
   * - 3:0
     - peer flags
     - peer beats: flags of the sending element, ORed into this element

.. list-table::
   :header-rows: 1

   * - op
     - Name
     - Beat
   * - 0
     - accumulate FP64
     - ``tdata[63:0]`` adds to element offset (bit 0 of the offset is ignored), ``tdata[127:64]`` to the next element; each only if its half valid bit is set
   * - 1
     - accumulate peer low
     - ``tdata[63:0]`` adds to lane 0 and ``tdata[127:64]`` to lane 1 of element offset
   * - 2
     - accumulate peer high
     - ``tdata[63:0]`` adds to lane 2 and ``tdata[127:64]`` to lane 3 of element offset
   * - 3
     - drain FP64
     - drains the window as FP64 results and clears it
   * - 4
     - drain peer
     - drains the window as folded lanes and clears it
   * - 5
     - clear
     - clears the window with no egress
   * - 6, 7
     - reserved
     - accepted and discarded; sets the sticky ``bad_op`` status bit

Peer lanes are added as 64-bit two's-complement integers, with no conversion. A beat's fields that its op does not use are ignored.

The element address is ``32 * base_granule + offset``. A beat is discarded, and sets the sticky ``window_miss`` status bit, when its window is disabled, its granule count is zero or above 32, ``offset / 32`` is not below the granule count, or ``base_granule + offset / 32`` is above 31. A discarded beat takes one pipeline slot, writes nothing and adds nothing to a granule counter.

Ingress holds a two-entry register slice. ``s_axis_tready`` is low exactly while its second entry is full, or while the core is in reset, clearing the store or waiting for its configuration (see Resets). A drain or clear leaves the slice when its first slot is granted, so two more beats can be accepted behind it.

Store and pipeline
------------------

Element pair p (elements 2p and 2p+1) lives in bank p mod 2, word p / 2. Each bank has four 128-bit macros. Macro m holds lane m of element 2p in bits 63:0 and lane m of element 2p+1 in bits 127:64. Every operation reads and writes whole words.

The arbiter grants at most one operation a cycle. An update accepted at edge 0, with no contention, is granted at edge 1, reads its word at edge 2 (the macro samples the address), adds at edge 4 and writes back at edge 5, when the macro samples the write. The write therefore comes 5 cycles after acceptance. The distance from read to write is 3 cycles, so on a stream of consecutive pairs each bank reads on one parity of cycle and writes on the other.

Every operation that writes a word (update, sweep, drain, clear, reset clearing) is forwarded to later operations on the same word. An operation granted 1, 2 or 3 cycles after an earlier operation on the same bank and word takes that operation's result and flags instead of the memory read, from the latest such operation. At a distance of 4 or more it reads the memory, which by then holds the earlier write. The outcome is the same as if operations ran one at a time in grant order, whatever their distance.

A read of a bank at an edge where that bank writes a different word is not possible. The arbiter then holds the operation one cycle and tries again. A sweep or drain slot that is held waits one more cycle before it tries again, so that its later slots alternate banks and follow one a cycle. A held update waits one more cycle when the operation granted at the edge before its hold writes the other bank, and otherwise tries again at the next edge. Either way the updates behind it on alternating banks then follow one a cycle, so the rule never settles into one grant every other cycle: after an idle cycle, pairs 2, 1, 3, 4, 5 are accepted at five consecutive edges, and the pairs behind them lose two edges once and then follow one a cycle. The write always wins. The order of operations is never changed by a stall. Only the throughput of sequential fragments is specified. A fragment that follows FP64 beats with no gap loses two edges at the junction when it begins on the pair where they ended (its first beat carries that pair's other half), and at most one edge when it begins on any other pair. Behind one element's peer halves, which write one bank at four edges in a row, it can lose three. After that it streams one beat per cycle. A contiguous vector of 1,024 elements sent twice as back-to-back fragments of 63 elements therefore takes 1,072 edges for its 1,040 beats (0.970 beats per cycle).

Sweeps
------

The store is cut into 32 granules of 32 elements (8 words in each bank). Each granule has a beat counter. A granted accumulate beat adds 1 (FP64) or 2 (peer) to the counter of its granule. When a granted beat brings its counter to 1,022 or more, the counter returns to 0 and a sweep of that granule follows at once. The sweep takes the next 16 grant slots: words 0 to 7 of the granule, at each word first the bank that the triggering beat did not use, then the other bank. Each slot reads its word, folds every lane pair, and writes the result back with the flags unchanged. The fold replaces lane k with bits 51:0 of lane k, zero-extended, plus bits 63:52 of lane k-1, sign-extended. Lane 0 gets no carry, and lane 3 keeps its own upper bits. The value of the element does not change.

No element can take more than 1,023 contributions between two folds, so no lower lane can overflow.

On a continuous stream of consecutive pairs, the sweep shows as exactly 16 consecutive edges with ``s_axis_tready`` low. If the triggering beat is accepted at edge t, no beat is accepted at edges t+3 to t+18, and beats are accepted again from edge t+19. Counted from the grant of the triggering beat at edge g, which is t+1 in that case, the edges are g+2 to g+17. This form also holds when the first beat granted after a sweep triggers the next sweep. The sweep's slots keep the stream's alternation of banks, so none of them is held by a write. No other edge of such a stream has ``s_axis_tready`` low.

A stream of one element's peer halves has ``s_axis_tready`` low only around sweeps. There the element's writes still in flight hold the first sweep slot, so such a sweep holds ingress for 17 to 19 edges. Every grant, sweep slots included, follows the stall rule, except that a grant served by forwarding, or a clear slot, reads nothing and cannot be held.

Drains and clears
-----------------

A drain or clear command is ordered behind every earlier beat. It is granted in the slot of its first word, and its window's granule counters return to 0 then. It takes one grant slot per word, in ascending element order, and writes zeros with cleared flags to each word. Ingress is held until its last slot is granted. The next operation may follow in the next slot, and reads the cleared word through forwarding.

A drain or clear covers the window's granules up to granule 31. It is discarded, setting ``window_miss``, only when the window is disabled or its granule count is zero or above 32.

An FP64 drain sends one egress beat per element pair, in ascending order. A peer drain sends four beats per pair: element 2p low lanes, element 2p high lanes, element 2p+1 low lanes, element 2p+1 high lanes. A read is issued only when the egress FIFO has room for all of its beats, counting those still in the pipeline, so back-pressure on ``m_axis_tready`` never loses or reorders data. Beats leave in the order of the window's elements.

A drain must not be commanded unless the transmit scheduler can take all of its beats without waiting for this block's ingress, because ingress is held until the drain has issued its last read.

Egress
------

``m_axis_tuser`` fields:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 22:21
     - kind
     - 0 FP64 pair, 1 peer low lanes, 2 peer high lanes
   * - 20:18
     - window
     - the drained window
   * - 17:8
     - offset
     - FP64: offset of the even element; peer: offset of the element
   * - 7:4
     - flags high
     - FP64: flags of the odd element; peer: zero
   * - 3:0
     - flags low
     - FP64: flags of the even element; peer: flags of the element

FP64 beats carry the even element's result in ``tdata[63:0]`` and the odd element's in ``tdata[127:64]``. Peer beats carry lanes 0 and 1 (low) or lanes 2 and 3 (high) of the folded element, lower lane in ``tdata[63:0]``. ``m_axis_tlast`` is high on the last beat of each drain. ``m_axis_tvalid`` stays high until the beat is taken.

FP64 result of an element, from its flags and its exact value v (the folded lanes added as a 220-bit two's-complement integer, times 2^base):

.. list-table::
   :header-rows: 1

   * - Condition, first that applies
     - Result
   * - NaN, or range, or both +Inf and -Inf
     - quiet NaN ``0x7FF8000000000000``
   * - +Inf
     - ``0x7FF0000000000000``
   * - -Inf
     - ``0xFFF0000000000000``
   * - v = 0
     - +0.0
   * - otherwise
     - v rounded to FP64, to nearest, ties to even

Rounding follows IEEE 754 for a single rounding of v: subnormal results are rounded at 2^-1074, a magnitude that rounds to 2^1024 or more gives an infinity of the sign of v, and a nonzero v that rounds to zero gives a zero with the sign of v.

Configuration ring
------------------

A frame is 48 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 47:44
     - command: 1 read, 2 write, 3 reply
   * - 43:40
     - hop count
   * - 39:32
     - register address
   * - 31:0
     - data

The node registers every frame and sends it on one ``ring_clk`` cycle later. A read or write with hop count 0 is taken by this node and leaves as a reply with hop count 0, the same address, and the register's value after the access. A read or write with another hop count leaves with the hop count less one. A reply, or a frame with any other command, leaves unchanged. A reply is never taken by a node, whatever its hop count.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Access
     - Reset
     - Contents
   * - 0x00
     - ``ID``
     - read
     - ``0x52464352``
     - block identifier
   * - 0x01
     - ``STATUS``
     - read
     - see below
     - status bits, below
   * - 0x02
     - ``COMMIT``
     - read, write
     - 0
     - a write commits the window registers; a read gives the number of commits, bits 15:0, modulo 2^16
   * - 0x10 + 2w
     - ``WINDOW_RANGE`` w
     - read, write
     - 0
     - bit 31 enable, bits 10:5 granule count (0 to 32; 33 to 63 are stored as written and fail the window check), bits 4:0 base granule
   * - 0x11 + 2w
     - ``WINDOW_EXP`` w
     - read, write
     - 0
     - bits 11:0 base exponent, two's complement

Unlisted addresses and bits read as zero and ignore writes. Writes to ``ID`` and ``STATUS`` are ignored but still answered. ``ring_out_data`` has no meaning while ``ring_out_valid`` is low.

.. list-table::
   :header-rows: 1

   * - STATUS bit
     - Name
     - Meaning
   * - 0
     - ``core_in_reset``
     - the core is in reset
   * - 1
     - ``core_ready``
     - the core has cleared its store, holds a configuration and accepts beats
   * - 2
     - ``synced``
     - the core holds the latest commit, and no transfer is under way or waiting
   * - 3
     - ``commit_pending``
     - a commit arrived during a transfer and waits for it to end
   * - 4
     - ``bad_op``
     - a reserved op was received since the core reset (sticky)
   * - 5
     - ``window_miss``
     - a beat was discarded by the window check since the core reset (sticky)

While ``core_in_reset`` is 1, bits 1, 2, 4 and 5 read 0. ``synced`` also reads 0 after a ring reset, and after a core reset, until the next transfer has ended. The core sets ``bad_op`` and ``window_miss`` when it grants the beat. Bits 0, 1, 4 and 5 come from the core through two-flop synchronizers, so they follow the core by up to three ``ring_clk`` cycles.

Configuration transfer
----------------------

Writes to the window registers change only the ring side's working copy. A write to ``COMMIT`` copies the working copy into the committed copy and starts a transfer to the core. A transfer is a four-phase handshake: the ring node raises a request, the core copies the committed copy on the rising edge of its synchronized request and raises its acknowledge, the ring node lowers the request when it sees the acknowledge, and the core lowers the acknowledge when it sees the request low. The committed copy does not change while a transfer is under way.

A commit that arrives during a transfer sets ``commit_pending``. When the transfer ends, the working copy at that moment is committed and a new transfer starts. Any number of commits during one transfer give one further transfer. The core therefore always ends up with the last committed table, and ``synced`` shows when it has it.

The core keeps using its table until the copy at a rising request replaces it. A beat uses the table that the core holds when the beat is accepted. ``ring_clk`` must be at least four times slower than ``clk``.

Resets
------

Each reset pin passes two flip-flops of its own clock. The domain's synchronous reset acts from the second edge after the pin falls to the second edge after it rises.

Core reset. If ``rst_n`` falls before edge t, the core behaves normally at edges t and t+1, and is reset from edge t+2. Beats accepted up to edge t+1 are discarded with the rest of the core state, and so are egress beats not yet taken. ``s_axis_tready`` and ``m_axis_tvalid`` are low from edge t+2 on, so no transfer happens at edge t+2. When the reset ends, the core clears every word of both banks (256 cycles, both banks writing each cycle), clears all flags and granule counters, and asks the ring node for the committed table. ``s_axis_tready`` rises once both are done. A beat offered in the first cycle after the reset ends waits, and is accepted at the first edge with ``s_axis_tready`` high. The ring node is not affected, except that ``STATUS`` shows ``core_in_reset``.

Ring reset. If ``ring_rst_n`` falls before ring edge t, frames taken at edges t and t+1 are handled normally, and from edge t+2 the ring registers return to their reset values, ``ring_out_valid`` is low and arriving frames are dropped. When ``ring_rst_n`` rises before ring edge u, frames at edges u and u+1 are dropped and the frame at edge u+2 is the first one taken. A ring reset during a transfer drops the request. The core keeps the table it holds, the new one if it has already made its copy, and goes on accumulating with it. A ring reset also returns the committed copy to its reset value, every window disabled, so a core reset that follows it before any commit loads that table. After a ring reset the ring node waits two ring edges, and then until the core has lowered the acknowledge of a transfer it cut short, before it starts another transfer. It starts none before edge u+4, and a commit in that time sets ``commit_pending``.

After a core reset alone the core receives the ring node's committed copy. The reload request is raised when the core reset takes effect, the ring node starts the transfer as soon as no other transfer or release is under way, and the core makes its copy at the first ``clk`` edge after its reset ends at which it sees the synchronized request. A commit during a core reset sets ``commit_pending`` once the ring node sees the reset, up to three ``ring_clk`` cycles after it acts. An earlier commit starts its own transfer, which the core takes when its reset ends. After a ring reset alone the core keeps its table until the next commit, so the ring's registers read as their reset values while the core still holds the earlier table.

Scan
----

With ``scan_en`` high both clocks run at 10 ns and every flip-flop shifts along its chain. Chains 0 to 7 hold the core's flip-flops, and chain 8 the ring node's. Each chain output is inverted from its input at every stage where the scan flop has an inverting output, so the flow records the polarity of every chain.
