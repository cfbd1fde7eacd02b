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
900 MHz (1.111 ns) for the ECO revision. It holds about 50,000 cells and
sixteen ``fakeram_256x64`` macros. A flat level keeps both single-cycle
loops and both crossbars in one timing graph.

Ports, registers and the outcome of every ordering case are given in
Rothesay-DMEM Ports and Registers, which is part of this specification.


2. Units
========

The RTL has one module per unit. The units and their flop counts at
``BANK_QUEUE_DEPTH`` = 4 are listed below. The flop counts are estimates
from the architecture and are replaced by the synthesis figures.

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
                                                     DMA one-of-sixteen path
Reorder             ``dmem_reorder``                 16-entry ROB, four write sources, in-order retirement of two,    1,500
                                                     byte-lane select, sign extension, output registers
DMA port            ``dmem_dma``                     skid buffer, in-order issue, response FIFO with reserved slots   500
Register port       ``dmem_csr``                     register protocol, watermark, handshakes, counters               600
Wrappers            ``dmem_sram``,                   SRAM macro, ICG, two-flop synchronizer, reset synchronizer
                    ``dmem_clock_gate``,
                    ``dmem_sync``,
                    ``dmem_reset_sync``
==================  ===============================  ===============================================================  =====

``BANK_QUEUE_DEPTH`` is the sizing parameter, 4 by plan and accepted from
3 to 6. It changes the bank flops most and changes no function.


3. Load pipeline
================

The stages of a load without conflicts are listed below. Cycle 0 is the
cycle in which the request is on the port with ``issue_stall`` low.

=====  ================  ==================  ============================================================
Cycle  Stage             Place               Work
=====  ================  ==================  ============================================================
0      port              north edge          request written into the intake queue, slot compare
1      check             centre              store buffer compare, forward or hold, credit check, grant,
                                             ROB allocation
2      request crossbar  centre to channel   broadcast register, bank input register
3      bank              channel             queue write or bypass, arbiter drives the SRAM pins
4      SRAM              channel             read, captured in a result slot, select of two banks
                                             registered in the centre
5      return crossbar   channel to centre   selected heads released and written into the ROB
6      reorder           centre              head read, byte-lane select, sign extension, output register
7      port              north edge          ``retN_valid`` high
=====  ================  ==================  ============================================================

A forwarded load writes its ROB entry at the end of cycle 1. Stores are
written into the store buffer at the end of the check stage and drain from
its head through the same grant logic as loads.


4. Banks
========

4.1 Credits and grants
----------------------

Each bank has ``BANK_QUEUE_DEPTH`` + 1 credits, one for its input register
and one for each queue entry, counted in the centre. A grant in the check
stage takes a credit. A grant that the compare cancels (hold or forward)
returns its credit in the next cycle. The bank returns a credit through a
flop in the cycle after an operation leaves for the SRAM, and a partial
store returns it in the cycle after its write. Each bank takes at most one
operation a cycle from the broadcast, selected by its grant lane, and
serves its queue in order.

4.2 Read-modify-write
---------------------

The macro has no write mask. A store with all byte enables set is one
write cycle. Any other store is read in one cycle and merged and written
in the next, and the arbiter treats the pair as one operation, so no queue
entry or DMA access comes between them. A stream that sends partial stores
to one bank every cycle therefore runs at half rate there.

4.3 Result slots
----------------

Each bank keeps its read results in order in three slots, a head and two
behind it. It tells the centre from flops whether the head is valid,
whether a second result waits behind it, and whether a read result arrives
at the end of the cycle. The centre uses these to choose, one cycle ahead,
two of the sixteen banks whose head will be valid, by a rotating priority
that advances every cycle, so no bank waits more than sixteen cycles. The
registered choice steers the return lanes and is the release, which pops
the head at the end of the cycle. The bank issues a core read only while
the held results plus the arriving one, less the one released in the
cycle, are fewer than three. Results of different banks reach the ROB out
of order, and the ROB is written by index.

4.4 DMA service
---------------

A bank serves a DMA operation only when its input register and queue are
empty and no read-modify-write is in progress, and it starts a DMA partial
write only when, in addition, no grant for it is on the broadcast. DMA read
data leaves through its own one-of-sixteen path into the DMA response FIFO,
never through the ROB lanes, and a DMA read is issued only with a response
slot reserved. The DMA unit issues one operation at a time and holds it on
its broadcast until the addressed bank has taken it, so a new DMA operation
can start every second cycle.


5. Ordering
===========

Operations leave the intake queue in program order, and slot 0 is older
than slot 1. The forwarding and hazard rules follow the load pipeline of
XiangShan, LoadUnit, stages 1 and 2, reduced to one store buffer.

- Every store buffer entry carries its position as a pointer with a wrap
  flag. A load is checked at dispatch, so every valid entry is older than
  the load in check.
- For each enabled byte lane of the load, the youngest older store that
  writes the lane supplies it. A load that is covered on every enabled lane
  is forwarded, a load covered on some lanes is held, and a load covered on
  none goes to its bank.
- The youngest older store is found without an age compare in the check
  cycle. When a store enters the buffer, each older entry of the same
  doubleword has the lanes that the new store writes marked as shadowed, so
  at most one unshadowed entry matches each lane, and the data select is a
  plain AND-OR. The marks of the stores that entered in the previous cycle
  are applied in the compare as well as into the shadow flops.
- A store whose buffer is empty drains in its own check cycle when its bank
  grant is free. Of two such stores in one packet, the second waits unless
  both drain, so the buffered stores stay in order.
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

The outcome of each case is listed in Rothesay-DMEM Ports and Registers,
section 3.


6. Drain watermark
==================

Drains run whenever their bank slot is free. The watermark only decides
between a load and a drain that want the same bank in one cycle. Below
the watermark the load wins, and at or above it the drain wins. A held load
gives the drains priority from the cycle after the hold is found (a
registered hold flag), because the hold can only end by a drain. The
priority compares the store buffer count at the start of the cycle with
the watermark, and when the drains win, both drain lanes come before both
load lanes on every bank in that cycle.

A store that finds the buffer empty can drain in its own check cycle, so
a watermark of 0 does not halve a conflict-free stream that mixes loads
and stores. The watermark is held in the register domain
(reset value 8, range 0 to 16) and used through its core-domain copy.


7. Registers and crossing
=========================

The register map is given in Rothesay-DMEM Ports and Registers, section 5.
The watermark lives in the register domain and the six counters in the
core domain. They cross by two four-phase handshakes with held data, which
repeat continuously. One carries the watermark to the core domain, and the
other carries a snapshot of the counters to the register domain. The held data
registers have no reset. Every synchronizer is a ``dmem_sync`` of two
flops, and its reset value makes each side wait for a real low of the other
side's flag after its own reset, so a short reset never pairs a stale
acknowledge with a new round.

The round time and the bound follow from the synchronizer depth. The steps
of one round are listed below. Each waits for two synchronizer flops and
the next edge of the clock named.

============================================  ==============  ======
Step                                          Clock           Cycles
============================================  ==============  ======
receiver sees the request and acknowledges    receiver        3
sender sees the acknowledge, drops request    sender          3
receiver sees the low, drops acknowledge      receiver        3
sender sees the low, raises the next request  sender          3
============================================  ==============  ======

One round takes at most 6 ``csr_clk`` and 6 ``core_clk`` cycles, 66.9 ns
or 6.7 ``csr_clk`` cycles at 1.156 ns. After a reset of either domain alone
the copies agree again after at most three rounds (the wait for the other
side's flag to fall, one round that may carry stale data, and one fresh
round) and the three-cycle reset release, 23.1 ``csr_clk`` cycles. The
specification states the bound as 24 ``csr_clk`` cycles. The figure is an
estimate from the handshake steps above until the message model and the
core_reset and csr_reset runs of the testbench have checked it.


8. Resets
=========

``core_rst_n`` and ``csr_rst_n`` each pass through one ``dmem_reset_sync``
(asserted asynchronously, released after two flops of its clock). In
``scan_mode`` the synchronizer output is replaced by the port. All other
flops reset synchronously from the synchronized reset, because no ASAP7
scan flop has an asynchronous reset. Port acceptance is gated with the
synchronized reset, which asserts at once, so no port accepts a transfer
while the logic behind it is in reset.

A reset of one domain leaves the other running. A core-domain reset
empties the intake, the store buffer, the queues, the ROB and the DMA unit
without writing memory, clears the counters and sets the core copy of the
watermark to 8. A register-domain reset sets the watermark to 8 and holds
counter reads until a fresh snapshot arrives. The port-level behaviour of
each reset alone is given in Rothesay-DMEM Ports and Registers, section 6.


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

Every flop except the reset synchronizer stages is on a scan chain. There
are eight chains, from ``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 6
hold ``core_clk`` flops and chain 7 holds ``csr_clk`` flops. Flops are
swapped to SDFH scan flops and stitched by location with scripts on the
database, because ``scan_replace`` fails on ASAP7. The first stage of every
synchronizer is stitched straight into its second stage and never ends a
chain. In ``shift`` the reset bypass of the reset synchronizers has its own
crossing entry, and the reset's functional entry is limited to ``func``.

Chains 0 to 6 take the ``core_clk`` flops in seven strips from west to
east, and each snakes through its strip in bands, so every shift path is
short. With about 15,800 flops at depth 4 (estimate from the unit table),
each ``core_clk`` chain holds about 2,200 flops. The ``csr_clk`` chain is
much shorter.


11. Clock gating
================

One ``dmem_clock_gate`` is placed for every bank queue entry, store buffer
entry and ROB entry, 96 gates at depth 4, and one more loads the check
register of the intake. Each wraps one
``ICGx1_ASAP7_75t_L`` whose test enable is ``scan_en``, so every gated flop
shifts in ``shift``. The enable is high when the entry is written in the
cycle. Store data is written into the free tail entries of the store buffer
in every cycle, and a ROB entry is written whenever a load in check is
ready for it, so neither enable waits for the compare. The enable of the
check register gate does wait for dispatch and is the latest endpoint of
the check stage (section 16.6).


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

Port drivers are BUFx2 (LVT) and port loads 4 fF. Every output comes from
a flop, and every input path ends at a flop in its first cycle.
``dma_req_ready``, ``dma_rsp_valid`` and ``csr_ack`` pass one AND gate
with the synchronized reset after their flop, so that they close as soon
as the reset asserts.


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
the net before the tree is built and joined to the register tree after it,
and clock wires are estimated on M5. Flops on port paths are held near the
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

16.1 Outline
------------

The outline is fixed at RTL freeze so that standard cells, taps and macros
fill 56% of the core. It is computed from the synthesized netlist of the
design, with the terms listed below (N is the number of flops).

==============  =====================  =======================================================
Term            Area (um2)             Rule
==============  =====================  =======================================================
A_synth         [from synthesis]       cells of the synthesized netlist
A_scan          0.0729 x N             SDFHx1 in place of each DFFHQNx1
A_hold,SRAM     431.6                  five BUFx2 at each of the 74 signal inputs of 16 SRAMs
A_hold,shift    0.0219 x N             0.3 BUFx2 for each flop, on shift paths
A_repair        0.10 x (sum above)     repair growth, on the four terms above
A_tap           [from the outline]     one TAPCELL per 25 um of row and six end caps a row,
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

With the plan estimate of 9,800 um2 for every cell term together, A_core
is 37,564 um2, and the core is 193.10 um wide and 194.40 um high (56.0%).
The outline of record is computed again from the synthesized netlist of
the design, and its figures replace this estimate: [A_synth], [N],
[A_tap], [core width x height], [utilization].

16.2 Crossbar tracks
--------------------

Every signal between the centre and a bank channel crosses one inner SRAM
column (B1 or A2) on M6. The signals of one channel are counted below.

==========================================  ======  ========================
Signal group                                Count   Direction
==========================================  ======  ========================
load lanes, 2 x (row 8 + ROB index 4)       24      centre to channel
drain lanes, 2 x (row 8 + data 64 + be 8)   160     centre to channel
grants, 8 banks x 3                         24      centre to channel
releases, 8 banks                           8       centre to channel
DMA broadcast (1 + 4 + 1 + 8 + 64 + 8)      86      centre to channel
results, 8 x (flags 3 + ROB 4 + data 64)    568     channel to centre
credit returns                              8       channel to centre
DMA taken and read valid, 8 x 2             16      channel to centre
DMA read data, 8 x 64                       512     channel to centre
total                                       1,406
==========================================  ======  ========================

An SRAM column is 168 um high, which gives 2,625 M6 tracks at a pitch of
64 nm. The M6 power straps (0.288 um wide, two in every 5.4 um) take about
14%, which leaves about 2,250 tracks. The crossing uses 62% of them. The
RTL merges the DMA read data of all sixteen banks by an OR in the centre.
If placement puts the OR of each channel's eight buses in that channel,
only 64 bits cross, and the count falls to 958 (43%).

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

The youngest-older select and the forwarded data are listed below, from the
check register to the ROB data flops. The shadow marks come from flops, so
the select adds one gate after the lane hit.

================================================================  ======  ========
Step                                                              Levels  ps
================================================================  ======  ========
clock to output through the lane hit (as above)                   6       311
unshadowed hit                                                    1       40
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
from the store buffer count, the watermark and the hold flag, all flops,
in parallel with the grants.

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

The ordering rules are model-checked in Murphi at the smallest size at
which requests collide. The check-stage model follows the check stage, the
credits, the banks and the reorder buffer cycle by cycle, with all their
tables and only the stalls and bypasses of this specification, and checks
data against a reference, program order, credit conservation and
deadlock. Its size is listed below.

==============================  =====
Parameter                       Size
==============================  =====
banks                           3
rows per bank                   1
bank queue depth                1
store buffer entries            2
ROB entries                     4
result slots per bank           3
byte lanes per doubleword       2
data values per lane            2
==============================  =====

The message model covers the messages between the intake, the store
buffer, the bank queues, the DMA unit and the two register-port
handshakes, with each domain's reset, and treats a message that a state
does not expect as an error. ``make model`` runs both outside CI. Neither
has been run yet, and no result is recorded here.


18. Verification
================

A reference model of program-order memory checks every load return. The
testbench is written from this specification by a different author from
the RTL, and has the runs listed below, under 40 seconds together.

================  ================================================================
Run               Purpose
================  ================================================================
workload          sustained conflict-free stream with background DMA, prints
                  ``FIGURE stream_accesses_per_cycle`` and
                  ``FIGURE load_latency_cycles``, at watermark 0 and 16
hazards           same-packet cases, full, partial and no cover, held slot-0
                  loads, forwarded and returned loads finishing together
conflicts         bank conflicts, more than two banks completing in one cycle
dma               DMA contention, DMA partial writes ahead of core loads
csr_watermark     register protocol, watermark limits, counter readback
core_reset        core-domain reset alone in mid-traffic, access in the first
                  cycle after it
csr_reset         register-domain reset alone in mid-handshake, access in the
                  first cycle after it
================  ================================================================

The workload also runs at every ``BANK_QUEUE_DEPTH`` from 3 to 6
(``make sim-depth``), outside the signoff bench, which cannot override
parameters.
