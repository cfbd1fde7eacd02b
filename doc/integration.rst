.. ============================================================================
.. integration.rst                    Notes for chip integration
.. ============================================================================

==========================================
Rothesay-DMEM Integration Notes
==========================================

1. Block
========

Rothesay-DMEM is the 32 KB data memory and load/store pipeline of one DSP
core, a flat hard block named ``dmem`` that is placed once for each of the
eight cores. It is delivered in two revisions from one floorplan, the base
at 865 MHz (1.156 ns) and the ECO revision at 900 MHz (1.111 ns). Both have
the same outline, pins, macros, power grid and clock tree. Each revision is
handed over with GDS, LEF, Liberty, netlist, SPEF and SDC.

The ports and their behaviour are given in Rothesay-DMEM Ports and
Registers. These notes cover what the chip must provide around the block.


2. Clocks
=========

The block has two clocks, listed below. They are asynchronous to each
other, and the block needs no phase relation between them.

============  =====  ======================================  ============
Clock         Side   Period in ``func``                      In ``shift``
============  =====  ======================================  ============
``core_clk``  north  1.156 ns (base), 1.111 ns (ECO)          10 ns
``csr_clk``   west   10 ns                                    10 ns
============  =====  ======================================  ============

``core_clk`` enters at the north centre and ``csr_clk`` on the west side.
The block assumes an uncertainty of 35 ps for setup and 10 ps for hold.
Port budgets count from the mean clock arrival at the port registers, so
the chip must balance its clock to the core and to the register master
against that arrival. The insertion delay of each revision is given in
its run record.


3. Resets
=========

``core_rst_n`` and ``csr_rst_n`` are active low. Inside the block each
passes through four flops of its own clock: two that the input clears
asynchronously and that release it, then two plain flops, so that every
other flop sees the reset assert and release at a clock edge. They may be
asserted and released in any order, and either alone. The clock of a
domain must run while its reset is asserted and released, because every
flop other than the first two resets synchronously. Any pulse that meets
the minimum pulse width of the first two flops resets the whole domain,
because they hold the reset for at least two edges after it ends.

A reset of one domain leaves the other running. The ports of a domain
close at the second edge of its clock after the reset input falls (the
third when the fall is close to an edge), and the logic behind them enters
reset one edge later, so a transfer that the port shows is always taken.
A store accepted in those two cycles may or may not be written.
``issue_stall`` falls and ``dma_req_ready`` rises at the fourth
``core_clk`` edge after ``core_rst_n`` rises, and the first packet may be
presented as soon as ``issue_stall`` is low. ``csr_ack`` can be high from
the cycle after the fifth ``csr_clk`` edge after ``csr_rst_n`` rises. The
register port then answers writes and reads of ``ID`` and ``WATERMARK`` at
once, and counter reads complete once the second counter snapshot after
the reset has arrived, within 24 ``csr_clk`` cycles.

While the core domain is held in reset, the register port keeps answering.
Counter reads return 0, their reset value, without waiting for a snapshot,
so a master that reads status before it releases the core is never
blocked. A read waiting when ``core_rst_n`` falls completes within six
``csr_clk`` cycles.


4. DMA port and reset
=====================

``core_rst_n`` resets the DMA port. Requests not yet issued and reads not
yet answered are dropped without a response. The fabric must therefore
reset its side of the DMA port whenever ``core_rst_n`` is asserted, and
must not wait for responses to requests made before it. Otherwise it will
pair the next response with a read that was dropped. ``dma_req_ready`` and
``dma_rsp_valid`` are low from the second ``core_clk`` edge of the reset
until it ends.

DMA accesses take idle bank cycles at the lowest priority and are not
ordered against the core. Software must order DMA and core accesses to the
same doubleword itself, and a DMA read never sees a store still in the
store buffer. A store is written into its SRAM at most 830 ``core_clk``
cycles after it is accepted, whatever the traffic, so software that hands
a block to the DMA engine waits that long after its last store before the
DMA engine reads the block (Rothesay-DMEM Ports and Registers, section
3.3).


5. Port timing
==============

The budgets are the time that the chip may take outside the block, and they
scale with the ``core_clk`` period. They are listed below.

=================================  ==========  ===========  ===========
Ports                              Budget      1.156 ns     1.111 ns
=================================  ==========  ===========  ===========
``req0_*``, ``req1_*`` (inputs)    50%         578.0 ps     555.5 ps
``issue_stall`` (output)           55%         635.8 ps     611.1 ps
``ret0_*``, ``ret1_*`` (outputs)   40%         462.4 ps     444.4 ps
``dma_*`` (inputs and outputs)     40%         462.4 ps     444.4 ps
``csr_*`` (inputs and outputs)     absolute    4 ns         4 ns
=================================  ==========  ===========  ===========

The block is timed with BUFx2 (LVT) driving each input and 4 fF on each
output. Every output comes from a flop, and every input ends at a flop in
its first cycle, so no path passes through the block in one cycle. Setup is
signed off at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV.


6. Scan
=======

The block is full scan, with eight chains from ``scan_in[n]`` to
``scan_out[n]``. Chains 0 to 6 are clocked by ``core_clk`` and chain 7 by
``csr_clk``, so both clocks must pulse in shift at 10 ns, and every scan
port has a budget of 40% of that period. ``scan_en`` and ``scan_mode`` are
held low in functional mode and high in shift. ``scan_en`` is also the
test enable of every clock gate. In ``scan_mode`` each reset synchronizer
passes its port straight through, so the chip controls the resets
directly, and both resets must be held high while shifting. The chains
are stitched again after the clock tree, so their length is that of the
final database. After the tree of run route-fix, chains 0 to 6 held 2,023
to 2,025 flops and chain 7 held 247. Each ``scan_out`` port is driven
through a buffer and the chains invert, so the tester learns each chain's
parity from a flush.


7. Power
========

The block uses one supply pair, ``VDD`` and ``VSS``, on M9 straps. M8 and
M9 carry no signals. The block holds its static drop within 3% of the
supply on each rail, measured from its M9 pins, with each of the sixteen
SRAMs at 2.5 mW (40 mW in all) and the cells at the power of the workload
run. This 3% is the block's share of the chip budget. The drop of the chip
grid up to the block pins adds to it and must fit in the remainder of the
chip budget.


8. Outline and pins
===================

The outline is near-square, within 1.2 to 1, and is fixed at RTL freeze
from 56% utilization, with 2.16 um of margin on every side. At the RTL
freeze (commit f4a478c) the die is 213.408 x 216.000 um (46,096 um2) and
the core 209.088 x 211.680 um. The pins are placed as listed below, and
the east edge has none.

==============================================  =====  ======  ===========================
Ports                                           Pins   Layer   Place
==============================================  =====  ======  ===========================
``core_clk``                                    1      M5      middle of the north edge
request and return control                      114    M5      north, over the centre
``req0_wdata``, ``ret0_data``                   128    M5      north, west half
``req1_wdata``, ``ret1_data``                   128    M5      north, east half
``dma_*``                                       153    M5      south, under the centre
``csr_*``, ``scan_*``                           93     M6      west, lower half
==============================================  =====  ======  ===========================

The control group holds ``core_rst_n``, ``issue_stall``, and every request
and return signal except the store and load data. The block routes signals
on M1 to M7 over its whole outline and holds its
power straps on M8 and M9, so chip signals are not routed over it.
