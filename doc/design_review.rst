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
       load), check_hazard
   * - R2
     - A partial store delays one bank's read while two other banks
       complete. Three results meet two ROB lanes, the loser cannot be
       held, the next read overwrites it, and the block hangs on a ROB
       head that never fills.
     - high
     - Each bank keeps three result slots and reads only with a slot free,
       counting releases in flight. The centre takes two of the sixteen
       heads a cycle and releases through a register.
     - conflicts (more than two banks completing in one cycle),
       check_returns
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
     - csr_watermark (stream of {load x, store x + 0x88} at watermark 0
       and 16, throughput checked for each)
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
       counter readback), csr_watermark, messages_register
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
listed below with the same columns. Model runs are named as in
Rothesay-DMEM Specification, section 17. Where nothing covers a fault
yet, the table says so. R28 to R31 come from a second reading of the plan
against the requirements, in which each case was worked through the plan
by hand. Each was then run as a test on the design. R29 and R30 passed on
the design as it stood and needed no change.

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
     - Each bank keeps its results in a plain in-order FIFO of three and
       reports from flops whether its head is valid, whether a second
       result waits and whether a read arrives. The centre chooses one
       cycle ahead by a rotating priority, and the registered choice steers
       the data and is the release, taken in its own cycle.
     - workload (two-bank stream), conflicts, check_returns,
       check_stream. Placed timing of the select is not recorded yet.
   * - R15
     - A DMA read result arrives while the first response waits on a low
       ``dma_rsp_ready``. In the next cycle with no transfer and no new
       result the second response entry is cleared, that read is never
       answered, and every later response is paired with the wrong request.
       Found in a unit simulation of the centre.
     - high
     - The second entry stays valid until it moves to the first on a
       transfer.
     - dma (DMA reads beside a load stream with ``dma_rsp_ready`` high
       10% of the time), random
   * - R16
     - The first DMA request waits for its bank while the second fills the
       skid buffer and ``dma_req_ready`` is low. In the next cycle with no
       take and no new request the second entry is cleared, so that write
       is lost or that read is never answered. Found in the same unit
       simulation.
     - high
     - The second entry stays valid unless it moves to the first on a take.
     - dma, conflicts (DMA partial writes queued for a busy bank), random
   * - R17
     - The DMA read data of each bank crosses the inner SRAM column on its
       own 64-bit bus. With the valids that is 520 signals a channel and
       1,406 crossing signals in all, 62% of the free M6 tracks, against
       about 740 in the plan.
     - medium
     - The read data of the eight banks of each channel is merged by an OR
       and registered in the centre, which adds two cycles to a DMA read
       and leaves 951 crossing signals (42%).
     - not covered yet: no placed or routed run has been checked for the
       merge staying in the channels
   * - R18
     - A core reset of a few nanoseconds drops and raises the counter
       request within one ``csr_clk`` period. The register domain captures
       the held counters in the cycle in which the core rewrites them, and
       a counter read returns a mix of two counts. Found in a unit
       simulation of the register port and by the message model without a
       minimum reset width (counterexample 4).
     - medium
     - The first counter round after a core reset resends the held
       snapshot unchanged, and counter reads after a register reset wait
       for the second snapshot. No minimum width is asked of
       ``core_rst_n``.
     - core_reset (resets of 0.2 to 1 ``core_clk`` cycles, and 40 ns
       resets swept over a handshake round), messages_register
   * - R19
     - Watermark 0, packet {slot 0 load 0x0080, slot 1 store 0x0000}, both
       in bank 0, when any store of a packet may drain in its own check
       cycle. The store's drain wins the bank every cycle and is cancelled
       behind the load, which never dispatches (counterexample 1).
     - high
     - A store drains in its own cycle only when the buffer is empty at
       the start of the cycle, the loads come first then, and a slot-1
       store behind a slot-0 load is granted only together with it.
     - hazards (slot-1 store to the bank of the slot-0 load at
       watermark 0), check_hazard
   * - R20
     - A watermark above the buffer size. With the buffer full, a slot-1
       load behind a waiting slot-0 store wins the bank and is cancelled
       every cycle, and the buffer never drains (counterexample 2).
     - high
     - ``WATERMARK`` stores at most 16, so a full buffer always gives the
       drains priority.
     - csr_watermark (writes of 31 and 17, then sixteen partial stores to
       one bank at watermark 16), check_hazard
   * - R21
     - A stream {load bank 0, load bank 1} stalls at the 9th packet when a
       bank presents only its head, or when a result slot stays busy until
       its release arrives (counterexample 3).
     - high
     - The select of R14, and a bank reads while held + incoming -
       release <= 2.
     - workload (128 loads in 64 cycles), ``make sim-depth`` at depths 3
       to 6, check_stream
   * - R22
     - A requester's synchronized acknowledge resets to 0. After a reset of
       one domain it takes the acknowledge of the old round as its own,
       and the core keeps the old watermark (counterexample 5).
     - medium
     - Every synchronizer resets to 1 and every acknowledge flop to 1, so
       each side waits for a real low of the other side's flag.
     - csr_reset (reset after a ``WATERMARK`` write, a new write in the
       first cycle after it), core_reset (reset sweep), messages_register
   * - R23
     - A responder's synchronized request resets to 1. After power-on it
       captures held data that was never written (counterexample 6).
     - medium
     - The acknowledge flops reset to 1, and counter reads wait for the
       second snapshot, because the first round after power-on carries
       unwritten held data.
     - csr_reset (first ``LOAD_COUNT`` read after power-on returns 0),
       messages_register. Not covered yet for unknown values, which the
       two-state testbench cannot show.
   * - R24
     - A stream of loads to one bank, below the watermark, keeps a
       buffered store to that bank waiting for as long as the stream
       lasts, and DMA reads of the doubleword return the old value
       meanwhile, so a block handed to the DMA engine can be read stale
       however long software waits.
     - medium
     - The store at the buffer head takes drain priority after 8 lost
       cycles. A store is written into its SRAM within 830 cycles of its
       acceptance, stated in the interface specification.
     - check-stage model run check_age; drain_age
   * - R25
     - After power-on, a core reset that comes before the held counters
       are first loaded. The first counter round after each reset resends
       held counters that were never loaded, the register domain takes
       the second of these captures as valid, and a counter read returns
       never-written data (model counterexample 7).
     - medium
     - A loaded flag, cleared by the core reset and set when a round loads
       the counters, travels with the held data. The register domain
       takes a snapshot as valid only with the flag set.
     - message model, run messages_early_reset (2,011,953 states with the
       flag); no testbench run resets the core that soon after power-on
   * - R26
     - The reset gates on the handshake outputs (``issue_stall``, both
       ``ret`` valids, ``dma_req_ready``, ``dma_rsp_valid``, ``csr_ack``)
       give the asynchronous reset inputs combinational paths to output
       ports and, through ``dma_rsp_valid``, into the DMA response FIFO.
       Once the tree is built the reset input counts from the mean
       register arrival, and these paths miss their one-period bound by
       up to 491 ps.
     - high
     - The port flops reset from the third flop of the reset synchronizer
       and drive their ports with no gate after them (the fix of R28).
     - reset-cone; clock tree stage of run route-base
   * - R27
     - After the tree, paths from flops behind the 81 clock gates into
       ungated flops missed hold by up to 104 ps, and the gate enables
       missed setup. The gate clock pins arrive about 110 ps ahead of
       their flops, which is their own insertion delay, and the gated and
       ungated flops were balanced to within 15 ps at the median. The
       misses were on shift paths, where the chains, stitched before the
       tree, join flops of different leaves at almost every link.
     - medium
     - The tree uses BUFx12 on M5, and the chains are stitched again
       after the tree with the flops of each clock leaf kept together,
       which cut the hold endpoints from 10,276 to 3,859. The gate enables
       are repaired with the rest.
     - clock tree probes (run route-base record)
   * - R28
     - ``core_rst_n`` falls just before a ``core_clk`` edge. The
       synchronizer output clears at once and reaches the synchronous
       reset logic of thousands of flops inside their setup window, which
       static timing does not see. The intake can reset one edge before
       ``issue_stall`` rises, so a packet that the core sees accepted is
       lost, and a bank queue pointer can clear without its count, so a
       stale store is written.
     - high
     - Two plain flops follow the two release flops of each reset
       synchronizer. The port flops reset from the third and close one
       edge before the rest of the logic, which resets from the fourth.
     - reset-cone (fails on the previous RTL with 2,016 flops and six
       outputs reached); core_reset and csr_reset, whose check that each
       functional reset changes only at a clock edge runs in make sim
   * - R29
     - Bank 3 holds core results waiting for a ROB lane when the DMA port
       reads bank 3 and then bank 4. If the DMA result of bank 3 waited
       behind them, bank 4's would reach the response FIFO first, and the
       fabric, which has no tag, would pair it with the bank 3 read.
     - high
     - None needed. A DMA read leaves its bank one cycle after its SRAM
       read on a path of its own, and the DMA unit keeps one request in
       flight, so responses stay in request order.
     - dma (DMA reads of a bank with waiting core results)
   * - R30
     - Every packet loads bank 0 in slot 0 and bank 1 in slot 1. If the
       centre had to ignore a bank in the cycle after it took its head,
       each bank would return one result every two cycles and the stream
       would run at one access a cycle.
     - high
     - None needed. The return select is made one cycle ahead and counts
       a bank with a second result or a read in flight as available, so a
       bank returns a result every cycle.
     - bank_pairs (two-bank stream, accesses per cycle and latency)
   * - R31
     - A core is parked with ``core_rst_n`` low while software reads one
       of its counters. The read waits for a handshake round that the
       core domain, held in reset, never completes, so ``csr_ack`` stays
       low and a master that must also release the core deadlocks.
     - high
     - The core domain's reset state is synchronized into ``csr_clk``.
       While it is set, counter reads are answered at once with 0, and the
       held snapshot is marked stale, so no count from before the reset
       is returned after a 0.
     - message model run messages_parked_core; core_reset (reads during
       a held core reset)
