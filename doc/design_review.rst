.. ============================================================================
.. design_review.rst                  Design review of the plan
.. ============================================================================

============================
Rothesay-DMEM Design Review
============================

1. Review of the plan
=====================

The plan was reviewed against the requirements before design work began.
Concrete cases were worked through it cycle by cycle, and its area, pin,
timing, clock and power budgets were recomputed. Only faults shown by a
failing case are kept. Each is listed below with its severity, the fix now
in the specification, and the test or run that covers it. Test names are
those of the testbench runs, and the two Murphi models are the message
model and the check-stage model.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Packet {slot 0 store X, slot 1 load X}: the load is checked in cycle
       1, before the store is in the buffer, and reads old data. Packet
       {slot 0 load held by an older store, slot 1 store X}: the younger
       store drains first and the load returns its bytes.
     - high
     - The intake compares the doubleword addresses of the two slots in
       cycle 0, and such a packet dispatches one slot a cycle.
     - hazards (both slot orders, full and partial cover, held slot-0
       load) and the check-stage model
   * - R2
     - A partial store delays one bank's read while two other banks
       complete. Three results meet two ROB lanes, the loser cannot be
       held, the next read overwrites it, and the block hangs on a ROB
       head that never fills.
     - high
     - Each bank keeps three result slots and reads only with a slot free,
       counting releases in flight. The centre takes two of the sixteen
       heads a cycle and releases through a register.
     - conflicts (more than two banks completing in one cycle) and the
       check-stage model (deadlock)
   * - R3
     - A conflict-free two-load stream over one channel with DMA reads in
       idle banks. DMA data takes core return lanes or blocks a read
       register, so throughput falls below 2 and latency exceeds 8.
     - high
     - DMA results leave through their own one-of-sixteen path into the
       DMA response FIFO, and a DMA read issues only with a response slot
       reserved.
     - workload with background DMA, goals
       ``bench_stream_accesses_per_cycle`` and
       ``bench_load_latency_cycles``
   * - R4
     - A DMA partial write starts a read-modify-write in an idle bank
       cycle, and its second cycle is wanted by a core load already on the
       broadcast, which is delayed past its latency.
     - medium
     - A two-cycle DMA write starts only when the bank input register is
       empty and no grant for that bank is on the broadcast.
     - dma (partial writes to a bank that receives a core load one cycle
       later, latency checked)
   * - R5
     - The spare pipeline cycle spent on the request side makes the credit
       round trip five cycles, and at depth 3 (four credits) a
       {bank 0, bank 1} stream runs at 1.6 accesses a cycle.
     - medium
     - The spare cycle may be spent only on the return side.
     - bench at every BANK_QUEUE_DEPTH (make sim-depth)
   * - R6
     - Packets {load x, store x + 0x88}: at a watermark of 0 or 1 each
       drain meets the next packet's load and wins, which halves a
       conflict-free stream.
     - low
     - A store whose bank slot is free, with no older store buffered,
       drains in its own check cycle.
     - workload at watermark 0 and 16, throughput printed for each, and
       csr_watermark
   * - R7
     - ``core_rst_n`` falls within a cycle, and ``issue_stall`` and
       ``dma_req_ready`` still accept at the next edge. A DMA read accepted
       before the reset loses its response, and the fabric pairs the next
       response with it.
     - high
     - Acceptance is gated with the synchronized reset, which asserts at
       once, and ports open only after reset. ``core_rst_n`` resets the DMA
       port, and the fabric must reset its side with it.
     - core_reset, csr_reset (no acceptance in reset, an access in the
       first cycle after release)
   * - R8
     - The register domain writes watermark 12, then the core domain alone
       is reset. The core copy returns to its default while the register
       reads 12, and no new round corrects it. A short reset can also pair
       a stale acknowledge with a new round.
     - medium
     - The handshakes repeat continuously in each direction, the held data
       has no reset, synchronizer reset values make each side wait for a
       real low, a read after either reset waits for a fresh round, and the
       specification states the bound of 24 ``csr_clk`` cycles.
     - core_reset and csr_reset (mid-handshake, watermark in use and
       counter readback), csr_watermark, and the message model with both
       resets
   * - R9
     - Stitching by location ends chain 7 on a first synchronizer stage of
       the register port, which the crossing check rejects. The reset
       bypass in ``shift`` has no crossing entry.
     - low
     - Each first stage is stitched straight into its second stage and
       never ends a chain. The reset's crossing entry is limited to
       ``func``, with its own ``shift`` entry.
     - own floorplan check in CI (chains) and signoff crossings in both modes
   * - R10
     - The check stage chains compare, hold, drain priority, credit grant,
       dispatch and clock-gate enable in series, about 1.2 ns in LVT at SS
       against 0.99 ns at 900 MHz.
     - high
     - Grants come from the credit flops and registered hold state in
       parallel with the compare, which only cancels dispatch. Store data
       is written into free tail entries every cycle. ``issue_stall`` is
       set from intake occupancy and the accepted packet.
     - placed timing at 1.156 and 1.111 ns, check-stage paths quoted in
       the run record
   * - R11
     - The stock repair stops at zero slack at 1.156 ns, so every path
       within 45 ps fails at 900 MHz and the ECO grows past 5% of cells.
     - medium
     - The base is repaired with a 45 ps setup margin on ``core_clk``, and
       its tree is built to the port-register window at 1.111 ns.
     - placed timing at 1.156 and 1.111 ns, and the routed base timed at
       1.111 ns before the first ECO round
   * - R12
     - A 188 x 188 um core at 56% leaves no room for hold buffers, taps
       and repair. 9,300 to 10,700 um2 of cells gives 58.6 to 62.6%.
     - medium
     - The outline is sized from the synthesized scan netlist with hold
       buffers, taps and 10% for repair. The first estimate is 194 x 194 um.
     - own floorplan check in CI (utilization at placement)
   * - R13
     - Two loads returned by banks and two forwarded loads finish in one
       cycle, but the ROB has two write ports.
     - medium
     - The ROB is written from two return lanes and two forwarded loads in
       one cycle.
     - hazards (forwarded and returned loads finishing together)


2. Faults found since
=====================

Faults found after the review, and later changes to the architecture, are
listed below with the same columns.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R14
     - The centre selects two of sixteen bank results in the cycle in which
       the data arrives: bank flop, column crossing, select, 16-to-1 data
       and index select, ROB decode and entry write mux. That is about 18
       gate levels and the wire against 12 to 14 that fit the cycle.
     - medium
     - Each bank keeps its results in order and reports from flops whether
       its head is valid, whether a second result waits and whether a read
       arrives. The centre chooses one cycle ahead by a rotating priority,
       and the registered choice steers the data and is the release.
     - placed timing at 1.156 and 1.111 ns, conflicts, and the check-stage
       model
   * - R15
     - A DMA read result arrives while the first response waits on a low
       ``dma_rsp_ready``. In the next cycle with no transfer and no new
       result the second response entry is cleared, that read is never
       answered, and every later response is paired with the wrong request.
     - high
     - The second entry stays valid until it moves to the first on a
       transfer. Not yet in the RTL.
     - dma (background DMA reads with a random ``dma_rsp_ready``)
   * - R16
     - The first DMA request waits for its bank while the second fills the
       skid buffer and ``dma_req_ready`` is low. In the next cycle with no
       take and no new request the second entry is cleared, so that write
       is lost or that read is never answered.
     - high
     - The second entry stays valid unless it moves to the first on a take.
       Not yet in the RTL.
     - dma (DMA streams to busy banks)
