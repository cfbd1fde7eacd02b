.. ============================================================================
.. interface.rst                      Ports, registers and ordering
.. ============================================================================

==================================
Rothesay-DMEM Ports and Registers
==================================

Rothesay-DMEM is the 32 KB data memory of one VLIW DSP core, in sixteen
banks of 256 doublewords, with the load/store pipeline in front of them.
The core issues packets of up to two memory operations on the north side
and receives load data there in program order. A DMA port on the south side
uses idle bank cycles. A register port on the west side, on its own clock,
holds the drain watermark and the status counters.

This document gives what is seen at the ports and registers. Every rule
that a testbench needs is stated here once.


1. Ports
========

1.1 North side
--------------

The core request and return ports are listed below. Budgets are the time
taken outside the block, as a fraction of the ``core_clk`` period, counted
from the mean clock arrival at the port registers.

================  ====  =====  ========  ==========  ==================================================
Port              Dir   Width  Clock     Budget      Meaning
================  ====  =====  ========  ==========  ==================================================
``core_clk``      in    1                            core clock
``core_rst_n``    in    1      async                 core-domain reset, active low
``req0_valid``    in    1      core_clk  input 50%   slot 0 holds an operation
``req0_addr``     in    32     core_clk  input 50%   byte address, bits 14 to 3 decoded
``req0_op``       in    2      core_clk  input 50%   bit 0 store, bit 1 sign extension of a load
``req0_wdata``    in    64     core_clk  input 50%   store data, byte lane i on bits 8i+7 to 8i
``req0_be``       in    8      core_clk  input 50%   byte enables, bit i for byte lane i
``req0_tag``      in    6      core_clk  input 50%   destination tag, returned with the load
``req1_*``        in    113    core_clk  input 50%   slot 1, as slot 0, younger than slot 0
``issue_stall``   out   1      core_clk  output 55%  no packet is accepted, port flop
``ret0_valid``    out   1      core_clk  output 40%  ``ret0`` carries a load result, port flop
``ret0_tag``      out   6      core_clk  output 40%  tag of that load, from flops
``ret0_data``     out   64     core_clk  output 40%  result of that load, from flops
``ret1_*``        out   71     core_clk  output 40%  second return of the cycle, younger than ``ret0``
================  ====  =====  ========  ==========  ==================================================

1.2 South side
--------------

The DMA port is listed below. Its budgets are also fractions of the
``core_clk`` period.

==================  ====  =====  ========  ==========  ==============================================
Port                Dir   Width  Clock     Budget      Meaning
==================  ====  =====  ========  ==========  ==============================================
``dma_req_valid``   in    1      core_clk  input 40%   a request is offered
``dma_req_write``   in    1      core_clk  input 40%   1 write, 0 read
``dma_req_addr``    in    12     core_clk  input 40%   doubleword address, bank bits 3 to 0, row bits 11 to 4
``dma_req_wdata``   in    64     core_clk  input 40%   write data, byte lane i on bits 8i+7 to 8i
``dma_req_be``      in    8      core_clk  input 40%   byte enables of a write
``dma_req_ready``   out   1      core_clk  output 40%  a request can be taken, port flop
``dma_rsp_valid``   out   1      core_clk  output 40%  read data is offered, port flop
``dma_rsp_data``    out   64     core_clk  output 40%  read data, from flops
``dma_rsp_ready``   in    1      core_clk  input 40%   the fabric takes the read data
==================  ====  =====  ========  ==========  ==============================================

1.3 West side
-------------

The register port and the scan pins are listed below. Register port budgets
are absolute, against the 10 ns ``csr_clk`` period.

===============  ====  =====  ========  ===========  ====================================================
Port             Dir   Width  Clock     Budget       Meaning
===============  ====  =====  ========  ===========  ====================================================
``csr_clk``      in    1                             register clock, 100 MHz, asynchronous to ``core_clk``
``csr_rst_n``    in    1      async                  register-domain reset, active low
``csr_req``      in    1      csr_clk   input 4 ns   a transfer is requested
``csr_write``    in    1      csr_clk   input 4 ns   1 write, 0 read
``csr_addr``     in    6      csr_clk   input 4 ns   register index (not a byte address)
``csr_wdata``    in    32     csr_clk   input 4 ns   write data
``csr_ack``      out   1      csr_clk   output 4 ns  the transfer completes in this cycle, port flop
``csr_rdata``    out   32     csr_clk   output 4 ns  read data, valid with ``csr_ack``, from flops
``scan_en``      in    1      static    see 1.4      scan shift enable, clock-gate test enable
``scan_mode``    in    1      static    see 1.4      scan mode, replaces both reset synchronizer outputs
``scan_in``      in    8      shift     see 1.4      chain inputs, bit n to chain n
``scan_out``     out   8      shift     see 1.4      chain outputs, bit n from chain n
===============  ====  =====  ========  ===========  ====================================================

1.4 Budgets and modes
---------------------

Every output comes straight from a flop. The entries marked "port flop"
are reset one edge ahead of the logic behind them, so that the port is
closed before the logic enters reset (section 6.1).

The fractional budgets come to the figures below at the two periods.

==========  ==========  ==========
Budget      1.156 ns    1.111 ns
==========  ==========  ==========
40%         462.4 ps    444.4 ps
50%         578.0 ps    555.5 ps
55%         635.8 ps    611.1 ps
==========  ==========  ==========

In functional mode (``func``) ``scan_en`` and ``scan_mode`` are held low.
In shift mode (``shift``) both are held high, both clocks run at 10 ns, and
every port has an input and output budget of 40% of that period.
``scan_out`` carries no meaning in ``func``. Port drivers are taken as
BUFx2 (LVT) and port loads as 4 fF.

The ports of the Verilog module ``dmem`` stand in the order below, with
the two slots or returns of each field side by side (``req0_valid``,
``req1_valid``, ``req0_addr``, ``req1_addr`` and so on):

1. ``core_clk``, ``core_rst_n``
2. ``reqN_valid``, ``reqN_addr``, ``reqN_op``, ``reqN_wdata``, ``reqN_be``,
   ``reqN_tag``
3. ``issue_stall``
4. ``retN_valid``, ``retN_tag``, ``retN_data``
5. ``dma_req_valid``, ``dma_req_write``, ``dma_req_addr``, ``dma_req_wdata``,
   ``dma_req_be``, ``dma_req_ready``, ``dma_rsp_valid``, ``dma_rsp_data``,
   ``dma_rsp_ready``
6. ``csr_clk``, ``csr_rst_n``, ``csr_req``, ``csr_write``, ``csr_addr``,
   ``csr_wdata``, ``csr_ack``, ``csr_rdata``
7. ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``

The module has one parameter, ``BANK_QUEUE_DEPTH`` (default 3, accepted
range 3 to 6), which changes nothing at the ports except timing under bank
conflicts.


2. Core requests
================

2.1 Acceptance and stall
------------------------

A packet is accepted at a rising edge of ``core_clk`` at which
``issue_stall`` is low, also at the edges around a core reset
(section 6.1). At that edge each slot whose ``reqN_valid`` is high is
taken. Request fields are ignored at every other edge, so a packet
presented while ``issue_stall`` is high must be presented again. Slot 0 is older than slot 1, and a packet is
older than every packet accepted after it.

The intake holds 4 packets, the one in the check stage and three queued
behind it. ``issue_stall`` is a flop, set from the occupancy at the start
of the cycle and the packet accepted in the
cycle, without regard to the packet that leaves the queue in the same
cycle:

    ``issue_stall`` (next) = port in reset, or occupancy + accepted >= 4

Here accepted is 1 when a packet with at least one valid slot is taken at
the edge. A stream that dispatches one packet a cycle keeps the occupancy
at 1 or less and never stalls. A packet waits in the queue while its
operations cannot dispatch (no bank credit, a held load, a full store
buffer or a full reorder buffer), and ``issue_stall`` rises once four
packets are waiting.

2.2 Address and operation
-------------------------

The operation is encoded as follows.

===============  ==========================
``op[1:0]``      Operation
===============  ==========================
``00``           load, zero-extended
``10``           load, sign-extended
``01``, ``11``   store (bit 1 is ignored)
===============  ==========================

Bits 14 to 3 of the address form the doubleword address. Bits 6 to 3
select the bank and bits 14 to 7 the row. Bits 2 to 0 and 31 to 15 are
ignored, so the memory appears every 32 KB, and every address compare in
this document is on bits 14 to 3. The byte enables take the place of the
low address bits.

2.3 Stores
----------

A store writes byte lane i of ``reqN_wdata`` to byte i of the doubleword
for every set bit i of ``reqN_be``. A store with ``be`` = ``8'hFF`` is a
full store and takes one bank cycle. Any other store, including
``be`` = 0, is a partial store, a read-modify-write of two bank cycles. A
store with ``be`` = 0 leaves memory unchanged but still passes through the
store buffer and its bank. Stores return nothing, and their tag is not
used.

The store buffer holds 16 stores. A store waits at dispatch while the
buffer is full.

2.4 Loads
---------

A load reads the doubleword (from its bank, or from the store buffer) and
forms its result in three steps:

1. Bytes whose ``be`` bit is clear are taken as zero.
2. The doubleword is shifted right by 8 x lo bits, where lo is the index of
   the lowest set ``be`` bit (lo = 0 when ``be`` = 0).
3. When ``op[1]`` is set the result is sign-extended from bit
   8 x (hi - lo) + 7, where hi is the index of the highest set ``be`` bit.
   Otherwise the bits above it are zero.

For a contiguous ``be`` this is the usual aligned byte, halfword, word or
doubleword load. A load with ``be`` = 0 returns 0. The examples below read
the doubleword ``64'hF0E1_D2C3_B4A5_9687``.

===========  ==========  ===========================
``be``       ``op[1]``   Result
===========  ==========  ===========================
``8'h01``    0           ``64'h0000_0000_0000_0087``
``8'h01``    1           ``64'hFFFF_FFFF_FFFF_FF87``
``8'h0C``    1           ``64'hFFFF_FFFF_FFFF_B4A5``
``8'h60``    1           ``64'hFFFF_FFFF_FFFF_E1D2``
``8'hF0``    0           ``64'h0000_0000_F0E1_D2C3``
``8'hF0``    1           ``64'hFFFF_FFFF_F0E1_D2C3``
``8'hFF``    either      ``64'hF0E1_D2C3_B4A5_9687``
``8'h05``    1           ``64'hFFFF_FFFF_FFA5_0087``
``8'h00``    either      ``64'h0000_0000_0000_0000``
===========  ==========  ===========================

2.5 Returns
-----------

Loads return on ``ret0`` and ``ret1`` in program order, with the tag they
were issued with. When two loads return in one cycle, ``ret0`` carries the
older, and ``ret1_valid`` is never high without ``ret0_valid``. There is no
back-pressure on the returns. Tags are not interpreted and need not be
unique.

At most 16 loads are in flight between dispatch and return. A load waits
at dispatch while the reorder buffer is full.

Cycles are counted from cycle 0, in which the request is on the port with
``issue_stall`` low, so that the load is accepted at the edge that ends
cycle 0. A load with no bank conflict, no hold, no older load returning
later and a free reorder entry has ``retN_valid`` high in cycle 7. The
specification's limit is 8. A load forwarded from the store buffer with
no older load outstanding returns in cycle 3 when its bank grants it in its
first check cycle. The check stage forms bank grants from the credit
counters in parallel with the store buffer compare, so a forwarded load
also needs a grant, which is then cancelled and its credit returned. Where
the bank has no credit free, or a drain takes the bank slot by the rules
of 3.3, the load stays in check one more cycle for each cycle without a
grant.

2.6 Throughput
--------------

Two accesses a cycle are sustained on streams without bank conflicts, that
is, streams of loads and full stores in which no bank receives more than one
operation a cycle. This holds at every ``BANK_QUEUE_DEPTH`` from 3 to 6 and
at every watermark. A partial store takes its bank for two cycles, so a
stream of partial stores to one bank runs at half rate.


3. Ordering and meeting points
==============================

3.1 Program order
-----------------

Every load returns the value that memory holds after all older stores of
the core, in program order, and before any younger store. Operations
dispatch in program order, and slot 1 never dispatches before slot 0.

3.2 Outcomes
------------

The outcome of every case in which core operations meet on one doubleword
or resource is given below. An address match is on bits 14 to 3.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Slot 0 load, slot 1 store, same doubleword
     - The load returns the value before the store. Slot 1 dispatches in a
       later cycle than slot 0.
   * - Slot 0 store, slot 1 load, same doubleword
     - The load sees the store on the lanes it writes. Slot 1 dispatches in
       a later cycle than slot 0, then follows the forwarding rules below.
   * - Two stores in one packet, same doubleword
     - Both are written. Slot 1 wins on the lanes both write. They may
       dispatch in one cycle.
   * - Two loads in one packet, same doubleword
     - Both return the same doubleword. They share a bank, so slot 1 reaches
       the bank one cycle later.
   * - Two operations in one packet, same bank, other doubleword
     - Both complete in program order. The bank takes one a cycle.
   * - Load, older buffered stores cover every enabled lane
     - The load is forwarded. For each lane the youngest older store that
       writes it supplies the byte. ``FORWARD_COUNT`` increments.
   * - Load, older buffered stores cover some enabled lanes
     - The load is held in the check stage. Its packet and every packet
       behind it wait while the store buffer drains. Once no older buffered
       store writes a lane of the load, it is sent to its bank, which has
       already applied those stores. ``HOLD_CYCLES`` counts the cycles.
   * - Load, no older buffered store covers an enabled lane
     - The load goes to its bank.
   * - Load with ``be`` = 0
     - The load goes to its bank and returns 0.
   * - Buffered store with ``be`` = 0
     - It covers no lane of any load.
   * - Load against a younger store, same doubleword
     - The load never sees the store, whatever the bank queues hold.
   * - Store buffer full
     - The store waits at dispatch, with its packet and every packet behind
       it.
   * - Reorder buffer full
     - The load waits at dispatch, with its packet and every packet behind
       it.
   * - No bank credit
     - The operation waits at dispatch. Other banks are not blocked by it
       once it has dispatched, since each bank serves its own queue in
       order and banks may run ahead of one another.

3.3 Drain against load
----------------------

Stores drain from the head of the store buffer, up to two a cycle, through
the same bank grant as loads. Drains run whenever their bank slot is free.
When a load and a drain want the same bank in one cycle, the drain
watermark (register ``WATERMARK``) decides:

=============================================================  ======
Condition at the start of the cycle                            Winner
=============================================================  ======
store buffer empty                                             load
store buffer occupancy below the watermark                     load
store buffer occupancy at or above the watermark               drain
a load was held in the check stage in the cycle before         drain
the store at the buffer head was not drained in each of the    drain
8 cycles before
=============================================================  ======

The occupancy is the number of buffered stores at the start of the cycle.
When the drains win, they win on every bank in that cycle, and the winner
is load only when no row for drain applies. A watermark of 0 gives every
drain priority, and a watermark of 16 gives the drain priority only when
the buffer is full. A write above 16 stores 16.

The age limit of 8 cycles counts the cycles in which the store at the
head of the buffer is not drained, from the first cycle in which it is at
the head. Once it applies, the drains keep priority until that store
drains, and the count starts again for the next store at the head.

When the buffer is empty at the start of a cycle, a store of the packet in
the check stage can drain in that cycle, without entering the buffer, when
its bank slot is free. A store in slot 1 behind a load in slot 0 drains
this way only in a cycle in which that load also goes to its bank, so it
does not take the bank from an older load of its own packet.

A load that is covered on every enabled lane is forwarded only in a cycle
in which its bank slot could also be granted to it (2.5). The watermark
and the age limit change timing only, never a value returned.

A store accepted at edge E is written into its SRAM by edge E + 830, for
any traffic, any watermark and any ``BANK_QUEUE_DEPTH`` from 3 to 6. A DMA
read accepted at or after that edge therefore returns the stored bytes,
unless a later core store or DMA write to the doubleword has replaced
them. The read itself can still wait for an idle bank cycle (3.5). A core
that hands a block to the DMA engine needs no flush, only this delay after
its last store.

3.4 Read-modify-write
---------------------

The read and the write of a partial store, core or DMA, form one operation
of the bank arbiter. No other operation of that bank, core or DMA, comes
between them, so a concurrent write to the same doubleword takes effect
wholly before or wholly after the partial store.

3.5 DMA against the core
------------------------

DMA accesses are not ordered against core accesses, and the outcomes below
hold on every doubleword that both touch.

=========================================  ==========================================================
Case                                       Outcome
=========================================  ==========================================================
DMA read, core store to the doubleword     the value before or after the store
DMA write, core store to the doubleword    the doubleword as after both, in either order
DMA read, store still in the store buffer  the value in the bank, never the buffered store (3.3 bounds the
                                           time a store stays there)
Core load, DMA write to the doubleword     the value before or after the write
=========================================  ==========================================================

A testbench must check a DMA read against the set of values the doubleword
held between request and response, or keep DMA and core traffic on
disjoint doublewords where exact values are needed. DMA accesses are
ordered among themselves (see 4.2).

A DMA access is served only in a bank cycle with no core operation to
issue, and a core read that waits for a free result slot counts as such
an operation. A DMA partial write starts only when the bank input register
is empty and no grant for that bank is on the broadcast, so it never
delays a core access. A DMA request can therefore wait for as long as core traffic
keeps its bank busy.


4. DMA port
===========

4.1 Requests
------------

A request transfers at a rising edge of ``core_clk`` at which
``dma_req_valid`` and ``dma_req_ready`` are both high. The request fields
are sampled at that edge only.
``dma_req_ready`` comes from a flop and is high while the second entry of
a two-entry skid buffer is free. The DMA unit starts at most one bank
operation every second cycle, so a sustained stream of requests sees
``dma_req_ready`` fall.

``dma_req_addr`` is the doubleword address, equal to bits 14 to 3 of a
core address. A write with ``dma_req_be`` = ``8'hFF`` takes one bank
cycle, and any other write is a read-modify-write. A write with
``dma_req_be`` = 0 leaves memory unchanged. ``dma_req_be`` and
``dma_req_wdata`` are ignored for a read, which returns the whole
doubleword.

4.2 Responses and order
-----------------------

DMA requests are issued to the banks in order of arrival, one at a time,
so a DMA read after a DMA write to the same doubleword returns the written
bytes unless a core store intervenes. Every read produces one response, in
order of arrival, and writes produce none. A read accepted at the edge
that ends cycle a gives ``dma_rsp_valid`` in cycle a + 4 at the earliest.
A response transfers at an edge at which ``dma_rsp_valid`` and
``dma_rsp_ready`` are both high. Once ``dma_rsp_valid`` is high it stays
high, with ``dma_rsp_data`` unchanged, until the response transfers or a
core reset closes the port (section 6.1). The response FIFO has two entries, and a read is
issued to its bank only with an entry reserved, so a low ``dma_rsp_ready``
holds DMA reads back but never a core access.

4.3 Reset
---------

``core_rst_n`` resets the DMA port. From the second edge after it falls
until the fourth edge after it rises, ``dma_req_ready`` and
``dma_rsp_valid`` are low (section 6.1). Requests in the skid buffer,
including one that transferred at the last edge before the port closed,
and outstanding reads are dropped without a response, and a write not yet
performed may or may not have been written. The fabric must reset
its side of the port together with the core domain, or it will pair the
next response with a read that was dropped.


5. Register port
================

5.1 Protocol
------------

The requester raises ``csr_req`` with ``csr_write``, ``csr_addr`` and
``csr_wdata`` and holds them until a cycle in which ``csr_ack`` is high.
That cycle completes the transfer, and for a read ``csr_rdata`` is valid in
it. ``csr_ack`` comes from a flop and is high for exactly one cycle per
transfer, at the earliest in the cycle after ``csr_req`` rises. Every
transfer is acknowledged in the cycle after its request starts, except as
section 6 gives around a reset. A new request may start in the following
cycle. ``csr_ack`` is low while the register domain is in reset, with the
edges of section 6.1. ``csr_rdata`` has no meaning in a cycle without
``csr_ack``.

A write to a read-only or unmapped register is acknowledged and ignored.
A read of an unmapped index returns 0.

5.2 Register map
----------------

The registers are listed below by index (``csr_addr``). Every counter is
32 bits wide and wraps.

=====  =================  ======  ===============  ===================================================
Index  Name               Access  Reset            Meaning
=====  =================  ======  ===============  ===================================================
0x00   ``ID``             RO      ``0x444D_0001``  block identifier
0x01   ``WATERMARK``      RW      8                drain watermark, bits 4 to 0, 0 to 16
0x02   ``LOAD_COUNT``     RO      0                loads accepted
0x03   ``STORE_COUNT``    RO      0                stores accepted
0x04   ``FORWARD_COUNT``  RO      0                loads forwarded from the store buffer
0x05   ``HOLD_CYCLES``    RO      0                cycles in which the oldest load in the check stage
                                                   is covered on some but not all of its lanes
0x06   ``STALL_CYCLES``   RO      0                cycles with ``issue_stall`` high because the intake
                                                   is full
0x07   ``DMA_COUNT``      RO      0                DMA requests accepted, reads and writes
other  reserved           RO      0                reads 0, writes ignored
=====  =================  ======  ===============  ===================================================

``WATERMARK`` is reset by the register-domain reset. A write whose
``csr_wdata``, as a 32-bit number, is above 16 stores 16, and bits 31 to 5
read as 0. The counters count ``core_clk`` events in the core domain and
are cleared by the core-domain reset. A load or store counts at the edge at
which it is accepted, one per valid slot. ``STALL_CYCLES`` does not count
the cycles in which ``issue_stall`` is high because of a reset. Every count
includes its event one ``core_clk`` cycle after it.

5.3 Crossing
------------

The register domain and the core domain exchange values by two four-phase
handshakes with held data, which repeat continuously. One carries
``WATERMARK`` to the core domain, where the drain priority uses the core
copy. The other carries a snapshot of the six counters to the register
domain. A counter read returns the latest snapshot received, which the
counters held at most 14 ``csr_clk`` cycles before ``csr_ack``. A testbench
must accept any counter value between the true count at the last snapshot
and the true count at the read. Around a core reset the window is wider,
and while the core domain is in reset counter reads return 0 (6.2). In a
quiet period the read equals the true count 24 ``csr_clk`` cycles after the
last event. A write of ``WATERMARK`` reaches the core copy within the same
24 cycles.

The bound of 24 ``csr_clk`` cycles holds with ``core_clk`` at 1.156 ns or
faster and ``csr_clk`` at 10 ns.


6. Resets
=========

6.1 Reset behaviour
-------------------

``core_rst_n`` and ``csr_rst_n`` are active low and may change at any
time. Inside the block each passes through a synchronizer of four flops of
its own clock, so its domain enters and leaves reset at clock edges. A port
closes one edge before the logic behind it enters reset and opens one edge
before the logic leaves it, so every transfer at a port is taken by the
logic, also at the last edge before a reset. A reset of one domain leaves
the ports of the other domain unchanged.

The edges at which the ports close and open are listed below, counted from
the change of the reset input. The figure in parentheses applies when the
change falls inside the setup window of the first edge. A pulse on a reset
input that falls and rises between two edges still resets its domain.

======================================  ======  ======================  ==========================
Port                                    Reset   Closed after the fall   Open after the rise
======================================  ======  ======================  ==========================
``issue_stall``                         core    high from edge 2 (3)    low from edge 4 (5)
``ret0_valid``, ``ret1_valid``          core    low from edge 2 (3)     as loads return
``dma_req_ready``                       core    low from edge 2 (3)     high from edge 4 (5)
``dma_rsp_valid``                       core    low from edge 2 (3)     as reads return
``csr_ack``                             csr     low from edge 2 (3)     can be high from edge 5 (6)
======================================  ======  ======================  ==========================

Until a port closes, its transfers follow the usual rules. A packet or a
DMA request accepted at one of those edges is dropped by the reset like
the rest of the work in flight, and a register transfer completed then
has taken effect. Data and tag outputs have no meaning while their valid
or acknowledge is low.

6.2 Core-domain reset alone
---------------------------

The reset empties the intake queue, the store buffer, the bank queues, the
reorder buffer and the DMA unit without writing memory. The SRAM contents
are kept. A store accepted but not yet written when the reset asserts may
or may not have been written. A doubleword is never left partly written by
a read-modify-write. Loads and DMA reads in flight are dropped without a
return. The counters are cleared, and the core copy of ``WATERMARK`` is 8
until the next round brings the register-domain value.

The core logic leaves reset at the 5th ``core_clk`` edge after
``core_rst_n`` rises (the 6th when the rise is close to an edge).
``issue_stall`` falls and ``dma_req_ready`` rises one edge earlier. A
packet presented in the first cycle in which ``issue_stall`` is low is
accepted, and so is a DMA request presented in the first cycle in which
``dma_req_ready`` is high.

The register domain keeps running, and its ``WATERMARK`` value is kept. It
sees the core reset, and a counter read that waits for a snapshot when
``core_rst_n`` falls is acknowledged within 6 ``csr_clk`` cycles of the
fall when ``core_rst_n`` stays low for two ``csr_clk`` periods or more, and
otherwise within 24 ``csr_clk`` cycles of the release. From then on until
the register domain sees the release, at most 4 ``csr_clk`` cycles after
``core_rst_n`` rises, every read is acknowledged in the cycle after the
request. The counters read 0, and ``ID`` and ``WATERMARK`` read as always.
Writes are acknowledged as usual. Before the register domain sees the
reset, a counter read may return a snapshot taken at any time up to the
assertion of the reset. Once a counter read has returned 0, no read returns
a count made before the reset, and after the release counter reads wait for
a snapshot of the counts made after it. Within 24 ``csr_clk`` cycles after
the reset is released the counter values read reach the counts made after
the reset, and the core copy of ``WATERMARK`` equals the register value.

The register domain may miss a reset while ``core_rst_n`` is low for less
than two ``csr_clk`` periods. Such a reset does not make counters read 0.
The first counter round after it resends the held counters unchanged and
marked as not loaded. Until the register domain has captured that round, a
counter read may return a snapshot taken at any time up to the assertion
of the reset. Once it has, counter reads wait for the next round, which
carries the counts made after the reset.

6.3 Register-domain reset alone
-------------------------------

The reset returns ``WATERMARK`` to 8 in the register domain and drops the
received counter snapshot. A request that has not completed when
``csr_ack`` closes is held across the reset and completes after it. The
register logic leaves reset at the 5th ``csr_clk`` edge after
``csr_rst_n`` rises (the 6th when the rise is close to an edge), and
``csr_ack`` can be high from the cycle after that edge. From then on,
writes and reads of ``ID``, ``WATERMARK`` and unmapped indices are
acknowledged at once, and a counter read is not acknowledged until the
second counter snapshot after the reset has arrived, unless the core
domain is in reset (6.2). The core domain keeps running with its copy of
``WATERMARK`` until the next round brings 8 (or a value written since),
within 24 ``csr_clk`` cycles after the reset is released. Counting
continues.

6.4 Both resets
---------------

When both domains are reset, the bound of 24 ``csr_clk`` cycles counts from
the later release.
