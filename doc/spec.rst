.. ============================================================================
.. spec.rst                           Specification, floorplan and clocking
.. ============================================================================

============================
Rothesay-DMEM Specification
============================

1. Design
=========

Rothesay-DMEM is the 32 KB banked data memory and load/store pipeline of
one VLIW DSP core in a 5G baseband SoC. The chip holds eight cores, and the
block is placed once for each. The core issues packets of up to two memory
operations on the north side. Loads are checked against a 16-entry store
buffer and then sent through a request crossbar to sixteen bank queues,
each in front of one 256 x 64 SRAM. Read data comes back through a return
crossbar into a 16-entry reorder buffer (ROB), which returns up to two
loads a cycle in program order. A DMA port on the south side takes idle
bank cycles at the lowest priority. A register port on the west side, on
its own 100 MHz clock, holds the drain watermark and the status counters.

The block is built flat, as one level ``dmem``, on ASAP7 with
OpenROAD-flow-scripts, at 865 MHz (1.156 ns) for the base revision and
900 MHz (1.111 ns) for the ECO revision. It holds sixteen
``fakeram_256x64`` macros. The plan set about 50,000 cells, and the first
synthesis gave 76,139 at the chosen queue depth (section 16.1). A flat
level keeps both single-cycle loops and both crossbars in one timing graph.

Ports, registers and the outcome of every ordering case are given in
Rothesay-DMEM Ports and Registers, which is part of this specification.


2. Units
========

The RTL has one module per unit. The units and their flop counts at
``BANK_QUEUE_DEPTH`` = 4 are listed below. The flop counts are estimates
from the architecture. The first synthesis gave 15,727 flops at depth 4
and 14,399 at depth 3 in all (run synth-depth).

==================  ===============================  ===============================================================  =====
Unit                Modules                          Contents                                                         Flops
==================  ===============================  ===============================================================  =====
Intake and stall    ``dmem_intake``                  intake queue of 4 packets, same-doubleword compare, dispatch,    900
                                                     ``issue_stall`` flop
Store buffer        ``dmem_store_buffer``            16 entries, compare of both loads against every entry,           1,500
                                                     youngest-older select per lane, forward or hold, drain
Request crossbar    ``dmem_request_xbar``            bank credits, grants, broadcast register                         300
Banks               ``dmem_bank`` (x16),             input register, queue, arbiter, read-modify-write, SRAM,         10,200
                    ``dmem_bank_queue``              three result slots
Return crossbar     ``dmem_return_xbar``             two of sixteen result heads into the ROB, release register,      300
                                                     DMA read data merge
Reorder             ``dmem_reorder``                 16-entry ROB, four write sources, in-order retirement of two,    1,500
                                                     byte-lane select, sign extension, output registers
DMA port            ``dmem_dma``                     skid buffer, in-order issue, response FIFO with reserved slots   500
Register port       ``dmem_csr``                     register protocol, watermark, handshakes, counters               600
Wrappers            ``dmem_sram``,                   SRAM macro, ICG, two-flop synchronizer, reset synchronizer
                    ``dmem_clock_gate``,
                    ``dmem_sync``,
                    ``dmem_reset_sync``
==================  ===============================  ===============================================================  =====

``BANK_QUEUE_DEPTH`` is the sizing parameter, accepted from 3 to 6. It
changes the bank flops most and changes no function. The plan set 4, and
the RTL default is 3, the depth nearest the planned cell count
(section 16.1).


3. Load pipeline
================

The stages of a load without conflicts are listed below as built. Cycle 0
is the cycle in which the request is on the port with ``issue_stall`` low,
and the packet is accepted at the edge that ends it.

=====  ==========  ==================  ==================================================================
Cycle  Stage       Place               Work
=====  ==========  ==================  ==================================================================
0      port        north edge          packet taken into the check register or the intake queue,
                                       same-doubleword flag of the two slots
1      check       centre              store buffer compare, bank grant from the credit flops, cancel of
                                       the grants of loads that hit the buffer, then broadcast register,
                                       ROB allocation and forwarded data written at the end of the cycle
2      broadcast   centre to channel   bank input register takes the granted operation
3      bank        channel             SRAM pins driven from the input register (queue bypass),
                                       credit-return flop set
4      SRAM        channel             read data out, ``result_incoming`` high, centre chooses two banks
                                       and registers the choice
5      return      channel to centre   registered choice steers the two heads into the ROB and releases
                                       them
6      reorder     centre              ROB head read, byte-lane select, sign extension, output register
7      port        north edge          ``retN_valid`` high
=====  ==========  ==================  ==================================================================

A forwarded load writes its ROB entry at the end of cycle 1 and, with no
older load outstanding, returns in cycle 3. Stores are written into the
store buffer at the end of the check cycle and drain from its head through
the same grant logic as loads.


4. Banks
========

4.1 Credits and grants
----------------------

Each bank has ``BANK_QUEUE_DEPTH`` + 1 credits, one for its input register
and one for each queue entry. They are counted in the centre, each counter
a thermometer code. A grant in the check cycle takes a credit. The bank
sets its credit-return flop at the end of the cycle in which an operation
leaves its input register or queue for the SRAM, which is cycle 3 for a
conflict-free load and the merge cycle for a partial store. The centre
adds the credit at the end of the next cycle, so a grant can use it two
cycles after the operation left. A grant that the compare cancels returns
its credit through a flop in the centre on the same schedule, two cycles
after the check cycle.

Each bank takes at most one operation a cycle from the broadcast, selected
by its grant lane, and serves its queue in order. An operation that finds
the queue empty goes from the input register straight to the SRAM.

4.2 Read-modify-write
---------------------

The macro has no write mask. A store with all byte enables set is one
write cycle. Any other store is read in one cycle and merged and written
in the next, and the arbiter treats the pair as one operation, so no queue
entry or DMA access comes between them. From an empty queue a partial
store reads in cycle 3, writes in cycle 4 and returns its credit in
cycle 5, and the next operation of the bank reaches the SRAM in cycle 5. Each
queued operation waits one SRAM cycle for every operation ahead of it,
two for a partial store, so a stream of partial stores to one bank runs at
half rate.

4.3 Result slots and return select
----------------------------------

Each bank keeps the results of its core reads in a plain in-order FIFO of
three slots, the head and two behind it. The signals between a bank and
the return crossbar are listed below. Each comes straight from a flop.

=====================  =====  =========  ============================================================
Signal                 Width  To         Meaning
=====================  =====  =========  ============================================================
``result_valid``       1      centre     the head slot holds a result
``result_more``        1      centre     a second result waits behind the head
``result_incoming``    1      centre     a core read result enters the slots at the end of the cycle
``result_rob``         4      centre     ROB index of the head
``result_data``        64     centre     data of the head
``result_release``     1      bank       the centre takes the head in this cycle, and it is popped
                                         at the end of the cycle
``credit_return``      1      centre     one credit returned
=====================  =====  =========  ============================================================

The centre chooses one cycle ahead. A bank is a candidate when its head
will be valid in the next cycle, that is when ``result_more`` or
``result_incoming`` is high, or ``result_valid`` is high and the head is
not released in this cycle. Two candidates are chosen by a rotating
priority whose pointer advances every cycle, so no bank waits more than
sixteen cycles. The choice is registered, and in the next cycle it steers
the two return lanes into the ROB and is the release of the banks it
names. A bank can therefore return one result every cycle. Results of one
bank return in order. Results of different banks reach the ROB out of
order, and the ROB is written by index. DMA reads do not set
``result_incoming``.

A bank issues a core read only when held + incoming - release <= 2, where
held is the number of full slots, incoming is ``result_incoming`` and
release is ``result_release`` of the same cycle (section 16.4).

4.4 DMA service
---------------

The DMA unit issues its requests in order of arrival. It holds one
operation on the DMA broadcast (valid, bank, write, row, data and byte
enables) until the addressed bank reports it taken. A bank takes the
operation in a cycle in which its input register and queue are empty and
no read-modify-write is in progress. A DMA partial write also needs that
no grant for the bank is on the broadcast in that cycle (R4). A core read
held back by full result slots keeps its bank busy, so a DMA operation
waits for as long as its bank has a core operation to issue.

The bank reports the take from a flop in the next cycle, in which it also
writes a partial DMA write or drives the read data. The DMA unit puts the
next operation on the broadcast one cycle later, so DMA runs at one
operation every two cycles. Each bank drives zero on its DMA read bus
when it has no read data. The buses of the eight banks of each channel
(banks 0 to 7 and banks 8 to 15) are merged by an OR, and the OR of the
two channel buses is registered in the centre, so read data reaches the
two-entry response FIFO two cycles after the SRAM output. A read is issued
only with a FIFO entry reserved. A request accepted at the edge that ends
cycle a gives ``dma_rsp_valid`` in cycle a + 4 at the earliest.


5. Ordering
===========

Operations leave the intake queue in program order, and slot 0 is older
than slot 1. The forwarding and hazard rules follow the load pipeline of
XiangShan, LoadUnit, stages 1 and 2, reduced to one store buffer.

- The store buffer has 16 entries in flops, a head and a tail pointer of
  4 bits and an occupancy count of 5 bits. A load is checked at dispatch,
  so every buffered store is older than the load in check, and the age
  compare on wrap-flagged pointers of the reference is not needed.
- For each enabled byte lane of the load, the youngest older store that
  writes the lane supplies it. A load that is covered on every enabled lane
  is forwarded, a load covered on some lanes is held, and a load covered on
  none goes to its bank.
- The youngest store is found by overwritten marks. One cycle after a
  store enters the buffer, each older entry of the same doubleword has the
  lanes that the new store writes marked as overwritten, and a slot-1
  store also marks the slot-0 entry written beside it. The compare applies
  the marks of the stores that entered in the previous cycle directly, so
  only one unmarked entry hits each covered lane, and the data select is
  a plain AND-OR.
- The intake compares the doubleword addresses of the two slots in cycle 0.
  A packet with a load and a store on one doubleword dispatches slot 0 and
  slot 1 in different cycles. Two loads or two stores on one doubleword may
  dispatch together.
- A held load blocks the intake queue. Drains continue, so the hold ends
  once the covering stores have left the buffer, and they reach the bank
  queue ahead of the load.
- Every load older than a store has entered its bank queue or been
  forwarded before the store can drain, and the drain and load paths to a
  bank have equal latency, so a younger store never overtakes an older
  load to the same address.
- DMA accesses are not ordered against core accesses and do not look into
  the store buffer.

A store can drain in its own check cycle, without entering the buffer,
only when the buffer is empty at the start of the cycle (R6). The store of
slot 0 uses drain lane 0, and a store of slot 1 uses drain lane 0 or,
behind a slot-0 store, drain lane 1. A slot-1 store behind a slot-0 load
is granted only in a cycle in which that load is granted another bank, so
it cannot take the bank slot of a load of its own packet. Of two such stores, the second dispatches
only when both drain, so the stores that enter the buffer stay contiguous.
A store whose drain is not granted enters the buffer.

The outcome of each case is listed in Rothesay-DMEM Ports and Registers,
section 3.


6. Arbitration and drain watermark
==================================

Four lanes ask for bank slots in the check cycle: load lanes 0 and 1 (the
loads of slots 0 and 1) and drain lanes 0 and 1 (the two stores at the
buffer head, or the packet's own stores when the buffer is empty). Grants
are formed from the credit flops, the lane requests and the drain
priority, in parallel with the store buffer compare. A lane is granted
when its bank has a credit and no lane ahead of it in the order has taken
that bank, so each bank takes at most one operation a cycle. The two
orders are listed below.

================================================================  ================================
Condition at the start of the cycle                               Order
================================================================  ================================
buffer not empty, and a load was held in the previous cycle, or   drain 0, drain 1, load 0, load 1
the occupancy is at or above the core copy of ``WATERMARK``, or
the store at the head has reached the age limit (section 6.1)
otherwise                                                         load 0, load 1, drain 0, drain 1
================================================================  ================================

The order applies to every bank in the cycle. The pairing rules below
hold in both orders.

- Slot 1 asks for a grant only when slot 0 has dispatched or can dispatch
  in the cycle. A slot-1 load is granted only together with a slot-0 load
  still in check, and its grant is cancelled when that load is held, so
  slot 1 does not pass slot 0.
- Drain lane 1 is granted only together with drain lane 0, so the buffer
  drains in order.
- An own-cycle drain follows the rules of section 5.

The compare then cancels the grant of every load that hits a buffered
store, whether it is forwarded or held, and the grant of a slot-1 load
behind a held slot-0 load. A load is therefore forwarded only in a cycle
in which it also won a grant for its bank, and the cancelled grant returns
its credit (section 4.1). A forwarded load returns in cycle 3 when its bank
grants it in its first check cycle. Otherwise it stays in check one cycle
at a time, like a load waiting for its bank.

``WATERMARK`` (reset value 8, range 0 to 16) is held in the register
domain and used through its core copy. Below the watermark a load wins a
bank slot that a drain also wants, and at or above it the drain wins. A
held load gives the drains priority from the next cycle through a
registered hold flag, because only a drain can end the hold. A full buffer
always gives the drains priority, because the watermark cannot exceed 16.
A store that finds the buffer empty can drain in its own check cycle, so a
watermark of 0 does not halve a conflict-free stream that mixes loads and
stores.

6.1 Head age limit
------------------

The store at the head of the buffer counts the cycles in which it is not
drained. Once it has waited ``AGE_LIMIT`` cycles in a row, the drains take
priority from the next cycle on, whatever the watermark, until that store
drains, and the count starts again at 0 for the next store. The count is
compared with the limit and the result registered in the store buffer,
so the drain priority is still formed from flops only (section 16.6).
Without the limit, a stream of loads to one bank below the watermark won
every slot of that bank, even with loads that the compare later forwarded,
and kept the store at the head waiting for as long as the stream lasted
(R24).

``AGE_LIMIT`` is 8, twice the four-cycle credit round trip. A store that
waits only for the credits of a busy bank is granted as soon as one
returns, within four cycles unless reads wait for result slots, so the
limit takes effect mainly when loads keep taking the store's bank. Such a
stream then gives up at most one slot of that bank in nine cycles. Each
cycle of the limit adds 24 cycles to the bound N below, which is why the
limit is not set higher.

6.2 Drain bound
---------------

A store accepted at edge E is written into its SRAM by edge E + N, with
N = 830 cycles, for any traffic, any watermark and any
``BANK_QUEUE_DEPTH`` from 3 to 6. A DMA read that reaches the bank after
that edge returns the stored bytes, unless a later write to the doubleword
has replaced them. DMA reads do not look into the store buffer, and a DMA
access is served only in a bank cycle without a core operation, so N bounds
the time until the data is in the SRAM, not the time until the DMA read
returns.

The derivation rests on the four facts below. D is ``BANK_QUEUE_DEPTH``, A
is ``AGE_LIMIT``, and cycle 1 is the cycle after edge E.

- DMA never delays a core operation. It takes only a bank cycle with no
  core operation to issue, and a partial DMA write starts only with the
  input register empty and no grant on the broadcast (R4).
- A bank spends one cycle on each operation and two on a partial store,
  except that a read waits while its three result slots are full. A read
  waits in a cycle only if the return select passed its bank over for two
  other banks in the cycle before. The rotating pointer reaches every bank
  within 16 cycles, so one read waits at most 16 cycles.
- Each cycle in which the select passes a bank over returns two loads of
  other banks. No load younger than a load in flight can retire before it,
  so while one load is in flight at most 30 other loads return (at most 15
  in the ROB with it and at most 15 allocated before it retires), and the
  select passes banks over in at most 15 cycles.
- A credit can be granted again two cycles after its operation leaves for
  the SRAM.

The store can have 23 older stores ahead of it that are not yet drained:
16 in the buffer, 6 in the three packets ahead of it in the intake, and 1
in slot 0 of its own packet. Every store stays at the head for at most
A + 19 cycles, including the cycle of its grant. After A cycles the drains
have priority, so no other lane can take the store's bank. The oldest
operation of that bank leaves within 16 cycles, and its credit is granted
to the store 2 cycles later. Every cycle in which the buffer is not empty therefore belongs to
the head time of one of at most 24 stores.

While the buffer is empty, only a load can stop the check stage, for lack
of a ROB entry or of a credit, and at most seven operations are ahead of
the store. The oldest load in flight has only stores ahead of it in its
bank and finds its result slots empty, so a ROB entry frees within
2D + 4 cycles. A missing credit is granted within 3 cycles, because the
oldest operation of the bank leaves within 2 and the loads have priority
over an empty buffer. At most 23 loads return before the store dispatches,
so the select passes banks over in at most 11 of these cycles. After the
grant, the store reaches the bank input register 2 cycles later, waits for
at most D operations of two cycles each and for at most 15 cycles of
passed-over selects, and writes one cycle after its read when it is a
partial store. The terms are listed below.

==================================================================  ================  =====
Term                                                                Cycles            D = 6
==================================================================  ================  =====
head time of 23 older stores and of the store itself                24 (A + 19)       648
empty-buffer cycles for 7 operations ahead: dispatch, ROB entry,    7 (2D + 8)        140
credit
passed-over selects before dispatch, and the store's own dispatch   12                12
bank after the grant                                                2D + 18           30
total                                                               16D + 24A + 542   830
==================================================================  ================  =====

The total is largest at D = 6 (782 at D = 3). It adds every wait in full
and is not a typical figure.


7. Registers and crossing
=========================

7.1 Handshakes
--------------

The register map is given in Rothesay-DMEM Ports and Registers, section 5.
``WATERMARK`` lives in the register domain and the six counters in the
core domain. They cross by two four-phase handshakes with held data, which
repeat continuously. One carries ``WATERMARK`` to the core copy, and the
other carries a snapshot of the six counters to the register domain. The
held data registers have no reset. The receiver captures them in the cycle
in which it sees the request through its synchronizer. In the worst case,
after a core reset, the counter snapshot changes r - 3 ``core_clk``
periods before its capture, where r is the number of ``core_clk`` edges in
a ``csr_clk`` period. At 1.156 ns r is 8.65, which leaves about 6.5 ns.
Every crossing path is therefore constrained with a maximum delay of one
``core_clk`` period.

Every synchronizer is a ``dmem_sync`` of two flops. Its first stage has no
reset, and its second stage holds 1 during reset. The request flop of each
sender resets to 0, and the acknowledge flop of each receiver resets to 1.
A sender therefore starts a round only after it has seen a real low of the
acknowledge, and a receiver captures only after it has seen a real low of
the request, so no round pairs with a stale acknowledge after a reset of
either domain.

Three rules cover short resets. The first counter round after a core
reset resends the held snapshot unchanged, because a core reset of a few
nanoseconds can drop and raise the request within one ``csr_clk`` period,
and the register domain could then capture the held data in the cycle in
which it changes. The register domain acknowledges counter reads only from
the second snapshot after its own reset, because the first can be such a
resent round, which after power-on carries held data that was never
written. A core reset soon after power-on can make two rounds in a row
resend held counters that were never loaded, so a loaded flag travels
with the held data. It is cleared by the core reset and set when a round
loads the counters, and the register domain takes a snapshot as valid
only when the flag is set (R25).

The register domain also sees the reset state of the core domain. The
last stage of the core reset synchronizer, taken ahead of its scan
bypass, crosses through a ``dmem_sync`` whose second stage holds 1 (core
running) during a register reset. While this flag shows the core domain
in reset, every read is acknowledged without waiting for a round. The
counters read 0, their reset value, and ``ID`` and ``WATERMARK`` read as
always. Writes are handled as always. The flag also clears the valid mark
of the snapshot, so after the core reset ends a counter read waits for a
round that the core loaded after the reset, and no count from before the
reset is returned once a 0 has been. A counter read can return a snapshot
taken before a core reset only until the flag is set, or, after a core
reset too short for the flag to see, for up to two rounds after it.

7.2 Round time and bound
------------------------

The steps of one round are listed below. Each waits for the two
synchronizer flops and acts at the next edge of the receiving clock, three
edges in all, or four when the first flop samples a changing input and
resolves late.

============================================  ==============  ======
Step                                          Clock           Edges
============================================  ==============  ======
receiver sees the request and acknowledges    receiver        3
sender sees the acknowledge, drops request    sender          3
receiver sees the low, drops acknowledge      receiver        3
sender sees the low, raises the next request  sender          3
============================================  ==============  ======

One round takes 6 ``csr_clk`` and 6 ``core_clk`` cycles, which is
66.9 ns or 6.7 ``csr_clk`` cycles at 1.156 ns. The longest case is a
counter read after a register reset alone. The register logic leaves
reset at the 5th ``csr_clk`` edge after the rise at the latest
(section 8). The sender may then have to drop a request that was open,
and the receiver must see it low before it takes the two snapshots. That
is 4 receiver steps, 4 sender steps and one edge to acknowledge the read,
18 ``csr_clk`` and 12 ``core_clk`` cycles or 19.4 ``csr_clk`` cycles in
all, and 23.8 with a late sample at every step. After a core reset alone
the read waits for the register domain to drop the acknowledge of the
interrupted round, which overlaps the release of the core logic, and
then for the resent round and the loaded round. That is 13 ``csr_clk``
and 16 ``core_clk`` cycles or 14.9 ``csr_clk`` cycles, and 19.3 with a
late sample at every step. The specification states the bound as 24
``csr_clk`` cycles after the later reset release, with ``core_clk`` at
1.156 ns or faster and ``csr_clk`` at 10 ns. The margin is 0.15 cycle in
the worst case. The handshakes need ``core_clk`` to give at least four
edges for each ``csr_clk`` edge, against 8.65 here (9 at 1.111 ns). At
three a counter snapshot can change within one ``core_clk`` period of its
capture, and at two a stale acknowledge closes a watermark round
(section 17.4).

A counter read returns the snapshot that the core domain loaded when it
raised the request of a round. The register domain captures it one step
later and replaces it one round after that, and the read is acknowledged
one edge later. That is 10 ``csr_clk`` and 6 ``core_clk`` cycles or 10.7
``csr_clk`` cycles, and 13 and 8 or 13.9 with a late sample at every step.
The specification states that the counters held the value read at most 14
``csr_clk`` cycles before ``csr_ack``, with ``core_clk`` at 1.156 ns or
faster and ``csr_clk`` at 10 ns. The margin is 0.08 cycle.

A read waiting for a counter snapshot when ``core_rst_n`` falls is
acknowledged within K = 6 ``csr_clk`` cycles of the fall. The last stage
of the core reset synchronizer falls within three ``core_clk`` periods
(3.5 ns), the flag of section 7.1 then takes two ``csr_clk`` edges, three
with a late sample, and the acknowledge flop one more edge. ``csr_ack``
is therefore high at the latest in the cycle after the 5th ``csr_clk``
edge after the fall, or the 4th without a late sample. While the core
reset is held, every read is acknowledged in the cycle after the request,
as usual.

The worst cases measured in unit simulations of the register port, over
2,000 trials with reset times and widths drawn at random, are listed
below. Core resets were long (several ``csr_clk`` cycles) or short (0.3
to 40 ``core_clk`` periods). A count in edges starts at the change of the
reset input.

=================================================================  ====================
Case                                                               ``csr_clk`` cycles
=================================================================  ====================
register reset, core ``WATERMARK`` copy back to 8                  7
register reset, ``ID`` read held across it acknowledged (edges)    5
register reset, first counter read acknowledged (edges)            17
core reset, waiting counter read acknowledged (edges after fall)   4
core reset held, any read acknowledged (edges after request)       1
core reset, core copy equal to the register ``WATERMARK``          7
core reset, counters read at their post-reset values               15
``WATERMARK`` write, core copy updated                             6
=================================================================  ====================

The unit simulations of the register port are not part of the
repository. The simulator has no setup window, so no sample in them is
late. The core_reset and csr_reset runs of the testbench check the bound
at the ports (section 18).

7.3 Counters
------------

The counters are defined in Rothesay-DMEM Ports and Registers, section
5.2. Their events come from flops in the centre and the DMA unit and are
added in the core domain, so a count includes its event one ``core_clk``
cycle after it. ``STALL_CYCLES`` counts the cycles in which
``issue_stall`` is high because the intake is full, and not the stall
held by a reset. ``HOLD_CYCLES`` counts the
cycles in which the oldest load still in check is covered on some but not
all of its enabled lanes.


8. Resets
=========

``core_rst_n`` and ``csr_rst_n`` each pass through one ``dmem_reset_sync``
of four flops of its clock. The first two are cleared asynchronously by
the reset input and release it synchronously. The third and fourth are
plain flops, which make the assertion synchronous as well. The third
drives ``port_reset_n`` and the fourth ``reset_n``, and in ``scan_mode``
both are replaced by the port. No asynchronous signal reaches the input
of any flop other than the third, so static timing covers every reset
path beyond it. Every flop other than the first two resets
synchronously, because no ASAP7 scan flop has an asynchronous reset.
``make reset-cone`` checks on the RTL, with Yosys and ``scan_mode`` low,
that the reset inputs and the first two flops reach no flop, macro or
output port beyond the third flop, and ``make reset-cone-selftest`` shows
the check failing on two bad cases.

The port flops reset from ``port_reset_n`` and drive their ports with no
gate after them. They are ``issue_stall``, ``ret0_valid``,
``ret1_valid``, ``dma_req_ready`` and ``dma_rsp_valid`` in the core
domain and ``csr_ack`` in the register domain. Every other flop resets
from ``reset_n``. A port therefore closes one edge before the logic
behind it enters reset and opens one edge before the logic leaves it, so
a transfer always happens at an edge at which the logic takes it. A
transfer taken at the last edge before the logic enters reset is then
dropped with the rest of the work in flight. Acceptance is not gated with
any reset.

The edges are listed below, counted from the change of the reset input.
The figure in parentheses applies when the change falls in the setup
window of the first edge, so that the first or third flop samples it one
edge late. A reset input that falls and rises between two edges still
resets its domain for two edges.

=================  ==============================  ====================================
Port               Closed after fall               Open after rise
=================  ==============================  ====================================
``issue_stall``    high from edge 2 (3)            low from edge 4 (5)
``ret0_valid``,    low from edge 2 (3)             as loads return
``ret1_valid``
``dma_req_ready``  low from edge 2 (3)             high from edge 4 (5)
``dma_rsp_valid``  low from edge 2 (3)             as reads return
``csr_ack``        low from edge 2 (3)             can be high from edge 5 (6)
=================  ==============================  ====================================

The last transfer before a reset is at edge 2 (3), and the logic is in
reset from edge 3 (4) after the fall to edge 4 (5) after the rise. The
first packet and the first DMA request are accepted at edge 5 (6), which
ends the first cycle with ``issue_stall`` low or ``dma_req_ready`` high.
The register logic acts on a request from edge 5 (6) on, so ``csr_ack``
is first high in the cycle that follows it. The acknowledge flop is
updated only while ``reset_n`` is high, which the fourth flop drives
synchronously, so it never rises at an edge at which the register logic
is still in reset.

The third flop is the only one that samples the cleared second flop, so
it alone can go metastable when a reset asserts. The port flops and the
fourth flop sample it one cycle later, and the rest of the logic sees it
only through the fourth flop.

A reset of one domain leaves the other running. A core-domain reset
empties the intake, the store buffer, the queues, the ROB and the DMA unit
without writing memory, clears the counters and sets the core copy of the
watermark to 8. While the register domain sees the core domain in reset,
it acknowledges every read at once (section 7.1). A register-domain reset
sets the watermark to 8 and holds counter reads until the second snapshot
after it. The port-level behaviour of each reset alone is given in
Rothesay-DMEM Ports and Registers, section 6.


9. Clocks and modes
===================

The two clocks are listed below. The names are those of the specification's
limits.

============  ============  ==================================  ======  =========================
Clock         Port          Functional                          Shift   Uncertainty
============  ============  ==================================  ======  =========================
``core_clk``  ``core_clk``  1.156 ns, 1.111 ns after the ECO    10 ns   35 ps setup, 10 ps hold
``csr_clk``   ``csr_clk``   10 ns, asynchronous                 10 ns   35 ps setup, 10 ps hold
============  ============  ==================================  ======  =========================

There are two modes. In ``func`` ``scan_en`` and ``scan_mode`` are low,
and in ``shift`` both are high. Setup is checked at SS (0.63 V, 100 C) and
hold at SS and FF, with 5% OCV on cells and nets. The two clocks are
asynchronous, and every crossing goes through a ``dmem_sync`` or the held
data of a handshake, constrained with a maximum delay rather than a false
path.


10. Scan
========

Every flop is on a scan chain except the first two flops of each reset
synchronizer, which have an asynchronous reset. There are eight chains, from ``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 6
hold ``core_clk`` flops and chain 7 holds ``csr_clk`` flops. Flops are
swapped to SDFH scan flops and stitched by location with scripts on the
database, because ``scan_replace`` fails on ASAP7. The first stage of every
synchronizer is stitched straight into its second stage and never ends a
chain. In ``shift`` the reset bypass of the reset synchronizers has its own
crossing entry, and the reset's functional entry is limited to ``func``.

Chains 0 to 6 take the ``core_clk`` flops in seven strips from west to
east, and each snakes through its strip in bands, so every shift path is
short. After the clock tree the chains are stitched again in the same
strips, with the flops of each clock leaf kept together in the order in
which the snake meets the leaves. Most shift paths then join two flops of
one leaf, which cut the hold endpoints after the tree from 10,276 to 3,859
(run cts-probes). The ``core_clk`` chains hold 2,022 to 2,024 flops each
and the ``csr_clk`` chain 243 (``make scan-shift`` on the placed
database).


11. Clock gating
================

One ``dmem_clock_gate`` is placed for every bank queue entry, store buffer
entry and ROB entry, 80 gates at depth 3. One more loads the check
register of the intake, because its load enable is the dispatch decision,
which comes too late in the cycle for a select on each of its 220 flops.
Each gate wraps one ``ICGx1_ASAP7_75t_L`` whose test enable is
``scan_en``, so every gated flop shifts in ``shift``. The enable is high
when the entry is written in the cycle. Store data is written into the
free tail entries of the store buffer in every cycle, and a ROB entry is
written whenever a load in check is ready for it, so neither enable waits
for the compare. The enable of the check register gate does wait for
dispatch and is the latest endpoint of the check stage (section 16.6).


12. Port budgets
================

Budgets scale with the ``core_clk`` period and count from the mean clock
arrival at the port registers. They are listed below.

==========================  =====  =============  ========  ========
Ports                       Side   Budget         1.156 ns  1.111 ns
==========================  =====  =============  ========  ========
``req0_*``, ``req1_*``      north  input 50%      578.0 ps  555.5 ps
``issue_stall``             north  output 55%     635.8 ps  611.1 ps
``ret0_*``, ``ret1_*``      north  output 40%     462.4 ps  444.4 ps
``dma_*``                   south  40% each way   462.4 ps  444.4 ps
``csr_*``                   west   4 ns each way  4 ns      4 ns
every port in ``shift``     all    40% of 10 ns   4 ns      4 ns
==========================  =====  =============  ========  ========

Port drivers are BUFx2 (LVT) and port loads 4 fF. Every output comes
straight from a flop, and every input path ends at a flop in its first
cycle.


13. Floorplan
=============

13.1 Columns
------------

The SRAMs stand in four columns of four, with pins facing the bank
channels. From west to east the core holds the columns and channels listed
below, with the first widths of the plan.

============  ======  ==========  ===========================================================
Region        Width   Banks       Contents
============  ======  ==========  ===========================================================
column A1     16.72   0 to 3      SRAMs mirrored (MY), pins facing east
channel 1     34      0 to 7      bank logic of columns A1 and B1
column B1     16.72   4 to 7      SRAMs (R0), pins facing west
centre        58                  intake, ROB and output registers (north), store buffer,
                                  grants and return select (middle), DMA and register port
                                  (south)
column A2     16.72   8 to 11     SRAMs mirrored (MY), pins facing east
channel 2     34      8 to 15     bank logic of columns A2 and B2
column B2     16.72   12 to 15    SRAMs (R0), pins facing west
============  ======  ==========  ===========================================================

Widths are in um. The two channels take 34/126 each of the width left
beside the four columns, and the centre takes the rest, so the shares hold
when the outline is set from the synthesized netlist. In each column the
top and bottom SRAMs are flush with the core edges, the other two are
spread evenly between them, and the lowest bank number is at the north.
Every SRAM stands on a row edge that is also an M4 track, so its pins lie
on tracks. A halo of 1.08 um around each SRAM is kept free of cells.

The queue, arbiter and result slots of each bank sit beside its own SRAM
pins. The store buffer compare and the credit counters, which together
decide dispatch, are all in the centre. Credits and releases go back
through registers, so no path crosses the macro field and back in one
cycle.

13.2 Pins
---------

The pins are placed by side as listed below. Spacings are in tracks of the
pin layer at the plan widths.

==================  =====  ======  ===============================  =======
Group               Pins   Layer   Span                             Spacing
==================  =====  ======  ===============================  =======
clock               1      M5      middle of the north edge
north control       114    M5      over the centre, 58 um           10
slot 0 data         128    M5      over channel 1, 34 um            5
slot 1 data         128    M5      over channel 2, 34 um            5
DMA                 153    M5      south edge under the centre      7
register and scan   93     M6      lower half of the west edge      14
==================  =====  ======  ===============================  =======

The north control group holds ``core_rst_n``, ``issue_stall``, and the
valid, address, op, byte enable and tag of both request slots and the
valid and tag of both returns. The slot 0 data group holds ``req0_wdata``
and ``ret0_data``, and the slot 1 group their slot 1 counterparts, so the
wide buses spread over the channels and keep the north pins sparse. The
DMA group holds every ``dma_*`` port, and the register and scan group
every ``csr_*`` and ``scan_*`` port.

No pins are placed on the east edge. The west pins run on M6 over column
A1.

13.3 Layers
-----------

Signals are routed on M1 to M7, and M8 and M9 carry power only. The macros
block M1 to M4, so every signal that crosses a column runs on M6, the
horizontal layer above them, since M7 is vertical.


14. Power grid
==============

The power grid is listed below from the bottom up. The block's supply pins
are its M9 straps.

=====  ======================  ========  =========  ========
Layer  Kind                    Width     Spacing    Pitch
=====  ======================  ========  =========  ========
M1     rails under the rows    0.018     \-         0.54
M2     rails under the rows    0.018     \-         0.54
M5     straps                  0.12      0.072      5.4
M6     straps                  0.288     0.096      5.4
M7     straps                  0.544     0.544      10.8
M8     straps                  1.6       1.6        21.6
M9     straps, supply pins     1.6       1.6        21.6
=====  ======================  ========  =========  ========

Dimensions are in um. The M5 straps cross the M4 supply pins of every SRAM
and join them through a macro grid. The via arrays from M6 to M7 and from
M8 to M9 use a wider cut pitch, because the default arrays break the cut
spacing of the kit.

The static drop is held within 3% of the supply on each rail, which is
21 mV at the typical 0.7 V, with 2.5 mW for each SRAM and all banks active.
The sixteen SRAMs draw 40 mW, 57 mA at 0.7 V. The cell power is taken from
the workload run of the testbench and is not yet known. The drop is
planned in three equal shares, listed below.

=================================  ============
Part of the grid                   Share
=================================  ============
M9, M8 and M7 straps               1.0%
M6 and M5 straps, macro grid       1.0%
M2 and M1 rails                    1.0%
=================================  ============


15. Clock tree and ECO margin
=============================

``core_clk`` enters at the north centre. The SRAM clock pins are taken off
the net before the tree is built and joined to the register tree after it.
The tree is built of BUFx12, and its wires are estimated on M5 and routed
on M5 to M7, with the builder's non-default rule on the root nets. The
gated flops hang below their gates on trees of their own, which the
builder balances against the ungated flops (run cts-probes). After the
tree the SDC is read again, so the port budgets count from the mean
register arrival, and setup and hold are repaired at both corners. Flops on port paths are held near the
mean arrival, within the specification's window for port registers, which
is met at 1.111 ns. Flops and clock buffers use LVT. Critical paths may use
SLVT up to 35% of cells, and RVT is allowed. ``csr_clk`` enters on the west
side with the register port and drives only the register-domain flops.

The base revision is repaired with a setup margin of 45 ps on ``core_clk``,
the difference between 1.156 ns and 1.111 ns, so that the ECO rounds stay
within 5% of the cells. The loss that each class of path sees when the
period falls by 45 ps is listed below.

==================================  ===================  =========
Path                                Share of the period  Loss
==================================  ===================  =========
register to register, ``core_clk``  100%                 45.0 ps
request inputs                      50%                  22.5 ps
``issue_stall``                     45%                  20.3 ps
returns and DMA outputs             60%                  27.0 ps
DMA inputs                          60%                  27.0 ps
register port                       absolute             0
==================================  ===================  =========

A margin of 45 ps therefore covers every path class.


16. Sizes and margins
=====================

16.1 Size and outline
---------------------

The first synthesis (run synth-depth, ORFS ``synth_stat`` before scan)
gave the figures below. The area column includes the sixteen SRAMs at
702.2 um2 each, and the cell area leaves them out.

=====  ========  ==========  ===============  ==========
Depth  Cells     Area (um2)  Cells (um2)      Flops
=====  ========  ==========  ===============  ==========
4      80,874    21,959      10,723           15,727
3      76,139    21,291      10,055           14,399
=====  ========  ==========  ===============  ==========

Both counts lie above the planned 50,000 cells and below the
specification's limit. Depth 3 is nearest the plan and is the RTL
default. Most of the excess is the combinational logic of the store
buffer compare and select and of the ROB with its four writers and two
readers.

The outline is fixed at RTL freeze so that standard cells, taps and macros
fill 56% of the core. It is computed from the synthesized netlist of the
design, with the terms listed below (N is the number of flops).

==============  =====================  =======================================================
Term            Area (um2)             Rule
==============  =====================  =======================================================
A_synth         from synthesis         cells of the synthesized netlist
A_scan          0.0729 x N             SDFHx1 in place of each DFFHQNx1
A_hold,SRAM     431.6                  five BUFx2 at each of the 74 signal inputs of 16 SRAMs
A_hold,shift    0.0219 x N             0.3 BUFx2 for each flop, on shift paths
A_repair        0.10 x (sum above)     repair growth, on the four terms above
A_tap           from the outline       one TAPCELL per 25 um of row and six end caps a row,
                                       0.0292 um2 each
A_SRAM          11,235.8               16 x 16.72 um x 42.0 um
A_core          (sum) / 0.56           every term above
==============  =====================  =======================================================

The height is the larger of the square root of A_core and the height of
one column, four SRAMs with three gaps of two halos and 20 rows,
4 x 42.0 + 3 x (2 x 1.08 + 20 x 0.27) = 190.68 um. It is rounded up to a
multiple of 2.16 um, the common multiple of the 0.27 um row and the 48 nm
M4 pitch. The width is A_core divided by the height, rounded to a multiple
of 0.432 um, the common multiple of the 54 nm site and the 48 nm M5 pitch.
The aspect ratio must stay within 1.2, and the die adds 2.16 um on every
side.

The plan took 9,800 um2 for all cell terms together, which gave a core of
193.10 x 194.40 um. With the depth-3 figures of run synth-depth
(A_synth 10,055 um2, N 14,399) and about 250 um2 of taps, the terms come
to 13,290 um2 of cells, A_core to about 43,790 um2, and the core to about
209.1 x 209.5 um. These outline figures are estimates. The outline of
record is set by the flow from its own synthesized scan netlist and is
given in its run record.

16.2 Crossbar tracks
--------------------

Every signal between the centre and a bank channel crosses one inner SRAM
column (B1 or A2) on M6. The signals of one channel are counted below as
the RTL is built.

============================================  ======  ========================
Signal group                                  Count   Direction
============================================  ======  ========================
load lanes, 2 x (row 8 + ROB index 4)         24      centre to channel
drain lanes, 2 x (row 8 + data 64 + be 8)     160     centre to channel
grants, 8 banks x 3                           24      centre to channel
releases, 8 banks                             8       centre to channel
DMA broadcast (1 + 4 + 1 + 8 + 64 + 8)        86      centre to channel
results, 8 x (flags 3 + ROB index 4 + 64)     568     channel to centre
credit returns                                8       channel to centre
DMA taken, 8 banks                            8       channel to centre
DMA read valid and data, merged per channel   65      channel to centre
total                                         951
============================================  ======  ========================

An SRAM column is 168 um high, which gives 2,625 M6 tracks at a pitch of
64 nm. The M6 power straps (0.288 um wide, two in every 5.4 um) take about
14%, which leaves about 2,250 tracks, and the crossing uses 42% of them.
Before the DMA read data was merged per channel, the eight 64-bit buses
and their valids crossed separately, 1,406 signals or 62% (R17). The
merge counts as 65 signals only where placement keeps the OR of each
channel's eight buses inside that channel. The placed design has not yet
been checked for it.

16.3 Credit round trip
----------------------

A credit is taken by the grant in cycle 1, travels with the operation
through the broadcast register in cycle 2, leaves the bank for the SRAM in
cycle 3, and is returned by the bank flop in cycle 4, so that a grant can
use it again in cycle 5. The round trip is four cycles, and one access a
cycle to one bank needs four credits. The credits available at each depth
are listed below.

=====  =======  ================================  ==============================
Depth  Credits  Accesses a cycle to one bank      With a fifth cycle in the loop
=====  =======  ================================  ==============================
3      4        1.0                               0.8
4      5        1.0                               1.0
5      6        1.0                               1.0
6      7        1.0                               1.0
=====  =======  ================================  ==============================

Depth 3 sustains one access a cycle with no credit to spare, and a deeper
queue only absorbs bank conflicts longer. A stage added on the request side
would make the loop five cycles and cut a two-bank stream at depth 3 to 1.6
accesses a cycle, so the spare pipeline cycle may only be spent on the
return side.

16.4 Result slots
-----------------

A read issued in cycle 3 counts as arriving in cycle 4 and as held in
cycle 5, when its release is subtracted in the same cycle. A bank chosen in
every cycle therefore counts one slot, and one read a cycle is sustained.
The three slots let a bank keep reading through one cycle in which it
loses the choice to two other banks, and it stops reading after a second
such cycle until a release arrives.

16.5 Load latency
-----------------

A load without conflicts returns in cycle 7 (section 3), against the
specification's limit of 8. The spare cycle may be spent only on the return
side (16.3).

16.6 Single-cycle loops
-----------------------

Two loops close in one cycle, the compare with the youngest-older select
and the credit update that decides dispatch. Each is budgeted below at SS
(0.63 V, 100 C) in LVT. The delays are estimates read from the SS Liberty
tables at 40 ps input slew and 2.9 fF load, with wire included in the
buffer steps, and the sum is raised by the 5% OCV derate. The budget is
the period less the 35 ps setup uncertainty, 1,121 ps at 1.156 ns and
1,076 ps at 1.111 ns. Placed timing at 1.156 and 1.111 ns replaces these
figures.

The hold decision is listed below, from the packet in the check register
to the clock gate that loads the next packet into it. The gate's setup and
its earlier place in the clock tree make it the latest endpoint of the
check stage.

================================================================  ======  ========
Step                                                              Levels  ps
================================================================  ======  ========
clock to output, check register address                           1       76
fan-out to the 16 entries of both compares                        1       45
bit compare, address bits 14 to 3                                 1       50
12-bit equality                                                   2       100
lane hit, with entry valid and byte enables                       1       40
lane covered, OR of 16 entries                                    2       95
all enabled lanes covered                                         3       130
hold                                                              1       40
dispatch, with the lane grant                                     1       40
advance, both slots dispatched                                    2       80
check register load enable, fan-out                               1       40
clock gate setup                                                          56
clock gate ahead of the flops in the tree (estimate)                      40
total with 5% derate                                              16      874
slack at 1.156 ns, 1.111 ns                                               247, 202
================================================================  ======  ========

The youngest-older select and the forwarded data are listed below, from
the check register to the ROB data flops. The overwritten marks come from
flops, so the select adds one gate after the lane hit.

================================================================  ======  ========
Step                                                              Levels  ps
================================================================  ======  ========
clock to output through the lane hit (as above)                   6       311
unmarked hit                                                      1       40
select fan-out to 8 data bits                                     1       45
16-to-1 AND-OR per data bit                                       3       140
ROB entry data, four sources                                      1       55
setup                                                                     20
total with 5% derate                                              12      642
slack at 1.156 ns, 1.111 ns                                               479, 434
================================================================  ======  ========

The credit update is listed below, from the credit flops to the credit
flops. Each credit counter is a thermometer code, so the flag of a free
credit is one flop and the update is one select. The drain priority comes
from the store buffer count, the watermark, the hold flag and the head age
flag, all flops, in parallel with the grants.

================================================================  ======  ========
Step                                                              Levels  ps
================================================================  ======  ========
clock to output, credit flop                                      1       76
lane request, empty buffer select                                 1       45
credit of the lane's bank, AND and OR of 16                       3       130
lane grants in priority order, loads or drains first              6       250
select by drain priority                                          1       45
take per bank                                                     1       40
bank taken, OR of four lanes                                      1       50
credit update, select of shifted copies                           1       45
setup                                                                     20
total with 5% derate                                              15      736
slack at 1.156 ns, 1.111 ns                                               385, 340
================================================================  ======  ========

``issue_stall`` is not on either loop. It is set from the intake
occupancy and the accepted packet, so its path starts at the request
ports. The request valids arrive after 578.0 ps (555.5 ps at 1.111 ns),
and the accept, the occupancy sum, the compare with 4 and the reset take
about 280 ps with the derate, which leaves 263 ps (241 ps) of slack at the
stall flop.


17. Ordering models
===================

17.1 Models and runs
--------------------

The ordering rules are model-checked in Murphi by two models, each at the
smallest size at which requests collide. The message model follows the
messages between the intake, the store buffer, the bank queues, the DMA
unit and the two register-port handshakes, and treats a message that a
state does not expect as an error. It runs in two parts. The memory part
takes ``core_rst_n`` at any step. The register part runs both handshakes
with both resets, edge by edge, with ``core_clk`` at four or more edges
for each ``csr_clk`` edge. The check-stage model follows the check stage,
the credits, the banks, the return select and the ROB cycle by cycle, one
rule for each clock edge and a second rule that chooses the next packet.
Its check stage, grants and result FIFO are written from the RTL as built.

``make model`` runs both outside CI with rumur, compiling the verifiers
with ``-O2 -mcx16``. A run fails when rumur is missing, when it takes more
than 300 s, or when its log does not end with "No error found". A cover
that is never hit is reported as an error, and a cover that the sizes of
a run rule out is written to hold trivially. The runs are listed below,
with the states and seconds that each reported in the last
``make -j4 model``, which ran four verifiers at a time and took 6 min 44 s
with the compilation.

=====================  ============  ====================================================  =========  =====
Run                    Model         Sizes                                                 States     s
=====================  ============  ====================================================  =========  =====
messages_memory        message       1 bank of 2 rows, store buffer 2, queue depth 1,      1,059,133  43
                                     ROB 2, 1 result slot, 1 DMA request, full stores
messages_register      message       both handshakes and both resets, one-bit counts,      5,662,240  150
                                     two watermark values
messages_early_reset   message       as messages_register, with a core reset before the    7,042,604  189
                                     held counters are first loaded
messages_parked_core   message       as messages_register, no core reset released and no   3,787,492  105
                                     register reset asserted while a transfer waits
check_hazard           check stage   1 bank of 2 rows, store buffer 2, queue depth 1,      1,275,124  172
                                     ROB 2, 3 result slots, byte masks, marked store
check_returns          check stage   3 banks of 1 row, ROB 3, loads and partial stores     403,047    162
check_rob              check stage   2 banks of 1 row, ROB 4, 1 result slot, marked        259,091    31
                                     store
check_forward          check stage   2 banks of 1 row, ROB 4, store buffer 3, full         710,936    86
                                     stores to two doublewords
check_stream           check stage   {load bank 0, load bank 1} every cycle, queue         192        0
                                     depth 3, ROB 16, 3 result slots
check_age              check stage   1 bank of 2 rows, store buffer 2, queue depth 3,      172,702    20
                                     ROB 4, 3 result slots, loads and partial stores,
                                     head age limit 8
=====================  ============  ====================================================  =========  =====

Every doubleword has two byte lanes of one bit. Stores write 0, except
one marked store, which writes 1, so a load that returns the data of the
wrong store differs on some path. The check-stage runs start at a
watermark of 0 or of the buffer size. The run check_forward exists
because four ROB writes in one edge need a buffer of three and stores to
two banks. The store buffer drains in every cycle, with or without a
packet in the check register, as in the RTL. The head age limit
(section 6.1) is 8 in check_age, as in the RTL, and 2 in the other
check-stage runs, where it only changes which priority holds in a cycle
and a limit of 8 takes check_hazard past five minutes.

The run check_age follows the case of R24 in one bank, a store with loads
to its bank in every packet, and observes the time that each store spends
at the buffer head. It asserts that a store stays at the head for at most
``AGE_LIMIT`` + 1 cycles, including the cycle of its grant. With four
credits the bank always has one free once the drains have priority, so
the store is granted in the first cycle after the limit. The other terms
of the bound of section 6.2 (a read that waits 16 cycles for a result
slot, the intake, the ROB and 23 stores ahead) need more banks and a
larger buffer than a run can hold.

The run messages_early_reset models the loaded flag of section 7.1. The
flag crosses without a synchronizer, so a capture within one ``core_clk``
period of its fall at a core reset may take either value, and the model
lets it. With the flag removed from a copy of the model, the run stops on
"counter read returns never-written data" after 92,052 states.

The register part also models the core reset flag of section 7.1, with
its two-flop synchronizer. The run messages_parked_core lets the master
neither release the core reset nor reset the register domain while its
own transfer waits, as a master that must release the core reset itself
would, and checks that every register transfer still completes.

17.2 Properties
---------------

The properties checked are listed below.

==============  ==========================================================================
Class           Check
==============  ==========================================================================
ownership       credits conserved, each waiting ROB entry held by one operation, a ROB
                entry written only while it waits and allocated only while free, no result
                slot overwritten, no operation into a full input register, one grant per
                bank, no load dispatched without a grant
messages        credit returned to a full counter, result for an entry not waiting,
                release with no result, DMA merge without its bank
data            a load returns the program-order value where it reads its bank or is
                forwarded, a DMA read returns a value that the doubleword held between
                request and response, a counter read never returns held data that
                was not written, and no counter read returns a count from before a
                core reset once a read of 0 was returned for that reset
order           the ROB position of each load matches program order
deadlock        the pipeline can always drain, and in the register part the copies agree
                again, a counter read sees the count and every register transfer
                completes
register port   held data not changed within one ``core_clk`` period of its capture, no
                round closed by the acknowledge of an earlier round
throughput      check_stream asserts that the check stage never stalls (R5)
drain age       check_age asserts that a store stays at the buffer head for at most
                ``AGE_LIMIT`` + 1 cycles (R24)
==============  ==========================================================================

Each model was seen to fail on seeded errors, made in copies that are not
kept. They are listed below.

===========================================================  ===================================  ======
Seeded error                                                 Caught by                            States
===========================================================  ===================================  ======
slot-1 load dispatched with a slot-0 store to the same       check-stage model, first version     7,370
doubleword
the same                                                     message model, first version         726
read issued with every result slot full and none released    check_rob, "result slots bounded"    3,390
pick without the one-cycle lookahead                         check_stream, stall at 9th packet    411
resend after a core reset removed                            register part, counter tear          10,426
core ``watermark_ack`` reset to 0                            register part, never-written         6
                                                             data taken after power-on
head age left out of the drain priority                      check_age, "head store waits         172,021
                                                             within its bound"
core reset flag removed, counter reads wait for a snapshot   messages_parked_core, "register      1,766,895
                                                             transfer completes"
snapshot not marked stale while the flag is set              messages_register, count from        125,381
                                                             before the reset after a 0
===========================================================  ===================================  ======

17.3 What the models leave out
------------------------------

The models leave out the items below. The testbench runs of section 18
check them instead, except where stated.

- Time in the memory part of the message model, so the pick of a read
  still on its way from the SRAM, the arbitration order and the credit
  timing are left to the check-stage model. Its arbitration is reduced to
  one load per bank a step, with the drain at the head winning at the
  watermark, and it has one result slot.
- Core partial stores in the message model, which take it past five
  minutes. The check-stage model has them.
- The bound of 24 ``csr_clk`` cycles and the bound K of section 7.2
  (core_reset and csr_reset). The register part has the clock ratio but
  no absolute time, and a transfer completes at a register edge without
  the ``csr_ack`` pulse. The reads of ``ID`` and ``WATERMARK`` are left
  out, and every read is a counter read.
- A count from before a core reset after a read of 0 is checked only
  until the next core reset, which starts the check again.
- DMA, reset, the intake queue, ``issue_stall``, byte-lane select and sign
  extension in the check-stage model (dma, conflicts, core_reset,
  workload, hazards). The next packet reaches the check register at the
  edge at which the last one leaves.
- The overwritten marks and the staged drain banks. The model keeps the
  buffer in age order and takes the youngest older store and the bank of
  each entry directly.
- The exact rotation pointer of the return select. With three banks the
  pick may start at any bank in every cycle, which includes every order of
  the pointer, and with one or two banks every waiting head is picked.
- A read that waits for a free slot out of three slots. It is reached only
  in check_rob, with one slot (conflicts).
- The latency of 7 cycles (workload).
- The drain bound of section 6.2 as a whole. check_age covers the time at
  the buffer head only, and the other check-stage runs use a head age
  limit of 2.

17.4 Decisions of the model writer
----------------------------------

The plan left the points below open. The first version of the models
chose differently from the RTL on points 1, 4, 5, 7 and 8, and the models
now follow the RTL on each of them. The choices in force are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 48 48

   * - No.
     - Model
     - RTL
   * - 1
     - A plain in-order result FIFO, with the pick made one cycle ahead
       from head, second result and incoming read. The first version had
       each bank present its oldest result not presented in the previous
       cycle.
     - As the model (section 4.3).
   * - 2
     - A read may issue into the slot whose release arrives in the same
       cycle.
     - As the model: held + incoming - release <= 2.
   * - 3
     - The watermark never exceeds the buffer size, so a full buffer gives
       the drains priority.
     - As the model: writes above 16 store 16.
   * - 4
     - Own-cycle drain from an empty buffer only, with a slot-1 store
       behind a slot-0 load granted only together with that load. The
       first version allowed it only for a store with no older operation
       left in its packet.
     - As the model (section 5).
   * - 5
     - The grant orders and pairing rules of section 6, and a forwarded
       load needs a grant. The first version forwarded without a grant.
     - As the model (section 6).
   * - 6
     - Two results a cycle, picked from a start bank that may change in
       any way from cycle to cycle.
     - A rotating pointer that advances every cycle, one of the orders
       the model allows.
   * - 7
     - Every synchronizer holds 1 during reset and every acknowledge flop
       resets to 1. The first version reset the responder's copy of the
       request to 0.
     - As the model (section 7.1).
   * - 8
     - No minimum width of ``core_rst_n``. The first counter round after
       a core reset resends the held snapshot. The first version assumed
       a width of four ``csr_clk`` periods.
     - As the model (section 7.1).
   * - 9
     - A counter read after ``csr_rst_n`` is acknowledged only from the
       second capture after the reset. Writes are acknowledged at once.
       The held data has no reset.
     - As the model, and a capture is valid only with the loaded flag of
       section 7.1 set, which the model does not have yet.
   * - 10
     - ``core_clk`` gives at least four edges for each ``csr_clk`` edge.
       At three, a counter snapshot can change within one ``core_clk``
       period of its capture. Held data counts as settled one ``core_clk``
       period after it changes.
     - 8.65 edges at 1.156 ns and 9 at 1.111 ns, and the held-data paths
       have a maximum delay of one ``core_clk`` period.

17.5 Counterexamples
--------------------

Each counterexample found while the models were written, the rule that
removes it and the testbench run that repeats it are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 40 28 28

   * - No.
     - Failing case and where it was found
     - Rule
     - Test
   * - 1
     - Watermark 0, one packet {slot 0 load 0x0080, slot 1 store 0x0000},
       both in bank 0, empty pipeline. The store's own-cycle drain wins
       bank 0 every cycle and is cancelled, and the load never dispatches.
       Check-stage model, variant in which any store of the packet may
       drain, liveness fails after 182,861 states.
     - Own-cycle drain rule of section 5 (R19).
     - hazards, slot-1 store to the bank of the slot-0 load at
       watermark 0, latency limit checked
   * - 2
     - Watermark above the buffer size. With the buffer full, a slot-1
       load behind a waiting slot-0 store wins the bank and is cancelled
       every cycle, and the buffer never drains. First check-stage model,
       197,170 states.
     - ``WATERMARK`` stores at most 16 (R20).
     - csr_watermark, writes of 31 and 17 read back as 16, then sixteen
       partial stores to bank 0 at watermark 16
   * - 3
     - A stream {load bank 0, load bank 1} stalls at the 9th packet when a
       bank presents only its head (one result every two cycles), or when
       a slot stays busy until its release arrives (three reads in four
       cycles). check_stream, 315 and 243 states.
     - Select one cycle ahead and the slot rule of section 4.3 (R21).
     - workload, two-bank load stream of 128 loads in 64 cycles, and
       ``make sim-depth`` at depths 3 to 6
   * - 4
     - A core reset of one or two ``core_clk`` cycles inside a counter
       round. The core writes new held counters while the register domain
       captures from a sample taken before the reset. Register part,
       variant without the minimum width, 1,283 states.
     - Resend of the held snapshot and second-snapshot rule (R18).
     - core_reset, resets of 0.2 to 1 ``core_clk`` cycles and a sweep of
       40 ns resets over a handshake round with ``LOAD_COUNT`` read back
       to back
   * - 5
     - The requester's acknowledge copy resets to 0. After a reset of one
       domain the requester takes the acknowledge of the old round as its
       own, and the core keeps the old watermark. Register part, 7,471
       and 7,898 states.
     - Synchronizer reset values of section 7.1 (R22).
     - csr_reset, register reset in the cycle after a ``WATERMARK``
       write and a new write in the first cycle after it, and the reset
       sweep of core_reset
   * - 6
     - The responder's request copy resets to 1 with its acknowledge at 0.
       After power-on it captures held data that was never written.
       Register part, 10 states.
     - Acknowledge flops reset to 1, and counter reads wait for the
       second snapshot (R23).
     - csr_reset checks that the first ``LOAD_COUNT`` read after
       power-on returns 0. The two-state simulator cannot show an unknown
       value, and no four-state simulation checks it yet.
   * - 7
     - After power-on, a core reset that comes before the held counters
       are first loaded, at the start of the second counter round. The
       round before the reset and the first round after it both resend
       held counters that were never loaded, the register domain takes the
       second capture as valid, and a counter read returns never-written
       data. Message model, run messages_early_reset, 92,052 states.
     - A loaded flag travels with the held counters, and a snapshot is
       valid only with the flag set (R25).
     - message model, run messages_early_reset


18. Verification
================

A reference model of program-order memory checks every load return. The
testbench is written from this specification by a different author from
the RTL, and has the runs listed below, under 40 seconds together.

================  ================================================================
Run               Purpose
================  ================================================================
workload          lone loads in cycle 7, a two-bank load stream, and a sustained
                  conflict-free stream with background DMA, which prints
                  ``FIGURE stream_accesses_per_cycle`` and
                  ``FIGURE load_latency_cycles``
hazards           same-packet cases, full, partial and no cover, held slot-0
                  loads, forwarded and returned loads finishing together,
                  slot-1 store behind a slot-0 load at watermark 0
conflicts         bank conflicts, DMA partial writes in the bank of a core load,
                  more than two banks completing in one cycle, a bank queue and
                  input register filled behind a load held by waiting results
dma               DMA contention, responses held back, DMA order, DMA reads of
                  buffered stores, core and DMA on shared doublewords, DMA
                  reads of a bank whose core results wait for a ROB lane (R29)
csr_watermark     register protocol, watermark limits and use, counter readback,
                  full store buffer at watermark 16, exact ``HOLD_CYCLES``
                  for a slot-1 load held beside a slot-0 load and behind a
                  slot-0 store waiting for a full buffer, R6 stream at 0
                  and 16
core_reset        core-domain reset alone in mid-traffic at eight phases of
                  the clock, port closing and opening edges, access in the
                  first cycle after it, short resets swept over a counter
                  round, register reads during a held core reset (R31)
csr_reset         register-domain reset alone in mid-handshake at six phases,
                  access in the first cycle after it, both resets
random            every kind of traffic at once, in ten phases
bank_pairs        600 packets each loading bank 0 and bank 1, which prints
                  ``FIGURE bank_pair_accesses_per_cycle`` and
                  ``FIGURE bank_pair_load_latency_cycles`` (R30)
drain_age         a store held against a load stream to its bank, at
                  watermark 8 and 16, written within the bound of section 6.2
                  (R24)
================  ================================================================

Every run checks that the handshake outputs change only at a rising clock
edge, that each register acknowledge meets its deadline, and that every
transfer shown at a port is one that the logic took. The checks that look
inside the design (that each functional reset changes only at a clock
edge, that the unit behind a port takes each transfer, that no SRAM is
written while its logic is in reset, the SRAM write of drain_age and the
result count of R29, the head age limit of section 6.1, and the count of
cycles in which the oldest load in check is partly covered, which the
``HOLD_CYCLES`` cases must equal) are in a probe module that ``make sim``
binds into the testbench. The sign-off bench keeps to the ports and runs
without them.

The head age check fails a run when, once the head store has waited 8
cycles without a drain grant, a load lane takes its bank, or drain lane 0
leaves its bank's free credit unused, or when a store spends more than 27
cycles at the head. The drain_age run fails unless the limit was reached
with a load asking for the bank. ``make sim-age-selftest`` applies three
planted faults to a copy of the RTL (the limit raised to 200, bank
credits that never return, and ``HOLD_CYCLES`` counting the drain
priority's hold flag) and passes only when the bench fails on each.
Before this check existed, the bench passed with the limit at 200 and
measured a store write of 205 cycles, within the bound of section 6.2.

The workload also runs at every ``BANK_QUEUE_DEPTH`` from 3 to 6
(``make sim-depth``), outside the signoff bench, which cannot override
parameters.

The results on the frozen RTL are given below, from the landing checks
(``signoff run --only lock,design,bench,coverage,mutants``) and from
``make sim-depth``. The mutant figures are from ``signoff run --only
mutants`` after the queue-full case was added to the conflicts run.

================================  ===========  ==========================
Figure                            Result       Limit
================================  ===========  ==========================
Accesses per cycle, workload      2.000        at least 2.0
Accesses per cycle, bank_pairs    2.000        at least 2.0
Load latency, workload (cycles)   7            at most 8
Accesses per cycle, depth 3 to 6  2.000 each   at least 2.0
Store write after acceptance      13 cycles    830 cycles (section 6.2)
Cycles at the buffer head         9            27 (section 6.2)
Run time of all ten runs          3 to 5 s     under 40 s
Mutants caught, all               29 of 30     at least 26 of 30
Mutants caught, control           19 of 20     at least 14 of 20
Lines and branches covered        100, 99.3%   at least 90%
================================  ===========  ==========================

The landing checks left three mutants of the sign-off command's draw
alive. Their verdicts are listed below.

======  ==============================================  =============================================
Mutant  Change                                          Verdict
======  ==============================================  =============================================
13      ``!full`` stuck at 1 in ``push_taken`` of the   caught by the queue-full case of conflicts
        bank 2 queue
14      ``store0 & store1`` stuck at 1 in               proved equivalent at the ports, base case and
        ``write_second``                                induction step (``make proof-mutants``)
107     ``store0`` stuck at 1 in ``ready_store0``       proved equivalent at the ports, one step from
                                                        any equal state (``make proof-mutants``)
======  ==============================================  =============================================

Mutant 13 opens the bank queue's full guard. It changes an output only
when a bank's queue is full, an operation waits in its input register and
the head is a load held by three waiting results. At depth 3 these are
all four credits of the bank, which the credit count allows. Bank
occupancy was measured by binding a probe of every bank's queue count and
input register into the ten runs (the probe is not kept). Without the
queue-full case no run held more than three operations in the queue and
input register of any bank. With it the conflicts run holds four in bank 2
for 6 cycles of its rotation sweep, and there the mutant overwrites the
held load, whose return never comes, so the run fails.

Mutant 14 writes the free entry after the tail in a cycle in which no
second store enters it, and that entry is always rewritten by a real store
before anything reads it. Its proof is a miter of two copies of the store
buffer and request crossbar, wired as in ``dmem``, on shared free inputs
with ``reset_n`` among them. One assertion requires equal outputs in every
cycle together with the occupancy and shared-state invariants that make it
inductive. sby checks the first two cycles (abc bmc3), and yosys-abc proves
the induction step on the same model (``ind -F 2``), in about 12 minutes
on one thread.

Mutant 107 forces the slot-0 store term of ``ready_store0``, which is used
only where that term is already true. Its proof cuts every flop of both
copies of the store buffer into an input and an output, so that equal
outputs and next states for all inputs make the copies equivalent from any
equal state (sby, smtbmc).

Both proofs treat each entry clock gate as an enable on the core clock,
which is the gate's behaviour with ``scan_en`` low, and hold ``scan_en``
low. The miter of mutant 14 starts both copies from zeros, as the sign-off
command's own proofs do. ``make proof-mutants-selftest`` passes only when
every check fails on a bad input: ``ready_store0`` tied low, and slot 1's
store data written in place of slot 0's in the miter, which fails the
base case and leaves the induction step undecided. The sign-off command still lists mutants
14 and 107 as survivors, because its own proof of each gives up after
about a minute.

The forwarded-load case of drain_age relies on forwarded loads leaving
their bank idle (a cancelled grant, section 6), which lets a DMA read show
the age limit at the ports while the loads still run.

The project's own checks cover what the sign-off command does not, and
run from ``make signoff`` on the final database. Each was seen to fail on
a bad input of its own in ``tests/cases``.

==================  ==============================================================
Check               Rule
==================  ==============================================================
``scan-shift``      The netlist of the database is simulated with ``scan_en``
                    and ``scan_mode`` high, both clocks at 10 ns and both
                    resets released. Zeros, a walking one, ones, a
                    checkerboard and a random run are shifted through every
                    chain, whose length and inversion must equal those of the
                    walk of its scan inputs in the database.
``four-state``      The RTL runs in Icarus from unknown state. No control
                    output (``issue_stall``, both ``ret`` valids,
                    ``dma_req_ready``, ``dma_rsp_valid``, ``csr_ack``) may be
                    unknown at any edge from the third after its reset input
                    falls.
``targets``         SLVT cells, those whose master ends in ``_SL``, are at most
                    35% of the standard cells with a signal pin.
``reset-cone``      The reset inputs reach no flop or output past the third
                    stage of their synchronizer (section 8).
==================  ==============================================================

The aspect ratio of the core and the die (at most 1.2), the utilization,
the insertion delay and the skew are figures of the sign-off command, and
its goals hold them.
