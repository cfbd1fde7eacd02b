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
handed over with GDS, LEF, Liberty, netlist, SPEF and SDC, described in
section 9.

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
against that arrival. Section 10 gives the insertion delay of each
revision.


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
blocked. A read waiting when ``core_rst_n`` falls completes within 6
``csr_clk`` cycles of the fall when ``core_rst_n`` stays low for two
``csr_clk`` periods or more, and otherwise within 24 ``csr_clk`` cycles of
the release.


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
final database. In the final database of run hold-count, chains 0 to 6
hold 2,023 to 2,025 flops and chain 7 holds 247, in both revisions.
Each ``scan_out`` port is driven through a buffer and the chains invert,
so the tester learns each chain's parity from a flush.


7. Power
========

The block uses one supply pair, ``VDD`` and ``VSS``, whose pins are straps
on M9. M8 and M9 carry no signals. The supply pins of the abstract are
listed below. The abstracts of the two revisions are identical byte for
byte (run clean-signoff).

=======  ======  =====  =======================  =============  ================================
Pin      Use     Layer  Straps                   Width          Place
=======  ======  =====  =======================  =============  ================================
``VDD``  power   M9     10, north to south       1.6 um         x = 8.56 um, then every 21.6 um
``VSS``  ground  M9     10, north to south       1.6 um         x = 5.36 um, then every 21.6 um
=======  ======  =====  =======================  =============  ================================

The straps run from y = 2.151 um to y = 213.849 um. Below them the grid has
M8 straps of the same width and pitch, M7 straps of 0.544 um every 10.8 um,
and the kit's M5 and M6 straps and M1 and M2 rails. The abstract obstructs
M1 to M9 over the whole outline, so the chip connects its grid to the M9
pins where they lie.

Sign-off holds the block's static drop within 3% of the supply on each
rail, measured from its M9 pins, with each of the sixteen SRAMs at 2.5 mW
(40 mW in all) and the cells at the power of the workload run. At the
chip the drop of the chip grid up to the block pins adds to the block's
own, and both must fit in the 3% per rail of the specification. The
figures below are those of the whole sign-off of each revision (run
hold-count), with every M9 pin shape held at the ideal
supply, and the remainder that they leave to the chip grid, taken from
the unrounded drop and rounded down.

==============================================  ================  ==========================
Figure                                          Base              ECO
==============================================  ================  ==========================
Power on the workload, TT, 1.156 ns             100.8 mW          103.0 mW at 1.111 ns
of which SRAMs                                  79.8 mW           81.3 mW
of which clock network                          6.2 mW            6.4 mW
of which leakage at TT                          2.2 mW            2.2 mW
Static drop on ``VDD``                          1.00% (7.02 mV)   1.04% (7.25 mV)
Static drop on ``VSS``                          0.99% (6.94 mV)   1.03% (7.21 mV)
Left to the chip grid within 3%, ``VDD``        1.99%             1.96%
Left to the chip grid within 3%, ``VSS``        2.00%             1.96%
==============================================  ================  ==========================

The SRAM power and so the drop rest on the kit's abstract SRAM model,
which has no real power figures, so both are estimates. The workload is
the testbench run that measures the stated throughput, and its activity
comes from a simulation without cell delays, so glitch power is left
out.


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

The abstract of each revision (run clean-signoff) has the signal pins
counted below by side and layer, one shape each. Together with ``VDD``
and ``VSS`` they are the 619 ports of the block.

=====  =====  ====
Side   Layer  Pins
=====  =====  ====
north  M5     371
south  M5     153
west   M6     93
east          0
=====  =====  ====


9. Hand-off views
=================

The views of a revision are made from its final database by ``make views
REVISION=base`` or ``make views REVISION=eco`` and written to
``build/views/REVISION``. The base revision is the final database of the
closing ECO (flow variant ``base_eco``) at 1.156 ns, and the ECO revision
that of the 900 MHz rounds (variant ``eco900``) at 1.111 ns. The target
reads the flow's results and runs no flow stage, and it stops when the
revision's database is missing. Each view comes from a tool run of its
own, as listed below.

================  ==============================  ===================================================
View              Files                           Made by
================  ==============================  ===================================================
GDS               ``dmem.gds``                    the flow's merged GDS of the revision, copied
Abstract          ``dmem.lef``                    OpenROAD ``write_abstract_lef -bloat_occupied_layers``
Netlist           ``dmem.v``                      OpenROAD ``write_verilog``, without taps, fillers
                                                  and decaps
Parasitics        ``dmem_slow.spef``,             OpenRCX with the kit's extraction rules
                  ``dmem_fast.spef``
Timing model      ``dmem_slow.lib``,              OpenROAD ``write_timing_model``, one run per corner,
                  ``dmem_fast.lib``               then ``flow/views/liberty_margins.py``, which holds
                                                  each port to the flat netlist's slack
Constraints       ``dmem_func.sdc``,              OpenROAD ``write_sdc`` after the mode's SDC is read
                  ``dmem_shift.sdc``              on the propagated tree; in shift, scan_en is held on
                                                  the loads of its tree instead of its port
================  ==============================  ===================================================

The kit's extraction rules hold one process corner, so both SPEF files
carry the same extraction, and the corners differ only in their
libraries. Via resistance comes from the platform and the M8 and M9
resistance from the flow's final step, so the extraction is the one that
the flow's final report and sign-off make. In run views-base it equalled
both line for line apart from the date.

Each timing model is written in a session that holds one corner only: the
kit's SS NLDM libraries of the three threshold voltages for the slow model
and the FF ones for the fast model, each with the SRAM's view. With both
corners loaded, the fast model would take the slow clock-to-output delay
and hide hold misses at the chip. The models are written from the
functional constraints with no driving cell on any input, because the
tool counts an input's driving cell into the arcs of that port, and the
chip's own driver would then be counted twice. Each data input is given
instead the transition that the BUFx2 of the constraints gives it at the
model's corner. Setup and hold at an input are therefore single values
from the block's pin, and the delay of the chip's driver into the pin
capacitance of the model comes on top. Clock-to-output delays are tables
over the output load.

The arcs count from the clock pin and contain the clock tree. The clock
tree path arcs on the clock pins let the timer take the tree off again
for an ideal clock, so the chip must time the block with its clocks
propagated. The tool writes every arc without derates, even when the
constraints hold them, and it leaves the model optimistic against flat
timing in three ways (section 10.3). The model as the tool writes it is
therefore timed port by port against the flat netlist with its SPEF and
5% OCV, and ``flow/views/liberty_margins.py`` adds each port's excess
slack and a guard of 0.5 ps to that port's arcs: to the setup and hold
constraints of each input edge, to the reset's recovery constraint, and to
the clock-to-output table of each output edge. Each output gets a second
clock-to-output arc of the same clock edge that carries its earliest
delay; a timer takes the larger of two parallel arcs for the late path
and the smaller for the early one. That second arc holds the SDF
condition ``1'b1``, which always holds, because OpenSTA gives two arcs of
the same pins, type and condition the tables of the first. The delivered
model names the script in its comment. The chip derates the model's delay
arcs with its own OCV, as it derates every other cell, and adds no margin
of its own (section 10.3). No model is made for ``shift``. The chip times
shift with the netlist, the SPEF and ``dmem_shift.sdc``.

The constraints are written by the timer after the project's mode SDC has
been read on the routed database with the parasitics of both corners. The
files hold plain commands and source no other file. A port budget keeps
its reference to the clock pin of the register nearest the mean clock
arrival, so that in a flat chip run the budget follows the clock that the
chip brings to that register.

In ``shift`` the block's constraints hold ``scan_en`` at 1 on its port.
The kit's clock gate describes its rising clock edge only in its
unconditional CLK to GCLK arc; its conditional arc for an open gate,
``ENA + SE``, is a falling arc alone. OpenSTA disables an unconditional arc
when case analysis makes the condition of another arc between the same
pins true, so with ``SE`` at 1 no rising edge passes a gate, and 7,130
endpoints behind the 81 gates went untimed with the file as first written
(run clean-signoff). The block's sign-off keeps that arc and times them.
The written ``dmem_shift.sdc`` therefore holds ``scan_en`` at 1 on the
loads of its buffer tree, on the highest pin of each branch that reaches
no clock gate and on each scan flop's ``SE`` where a branch does, and
leaves ``SE`` of the 81 gates undecided, with false paths to them, since
``scan_en`` does not change while shift holds it. A comment at the head of
the file says so. OpenSTA then times every endpoint in shift, and each
mode's worst setup and hold agree with the whole sign-off's (section
10.3).

The kit's SRAM has a LEF abstract and no layout, so the GDS holds an empty
``fakeram_256x64`` cell, placed sixteen times. The chip's GDS merge must
supply the memory's layout or keep the cell as a black box, as the
block's own DRC and LVS did.

Each view is read back by the tool that uses it, and every item below
must pass for the target to pass.

================  =====================================  =====================================================
View              Read by                                Items
================  =====================================  =====================================================
GDS               KLayout                                one top cell ``dmem``, no shape outside the
                                                         abstract's outline, no empty cell but the SRAM's
Abstract          OpenROAD, with the kit's technology    class BLOCK, one pin with a shape for each port bit
                  LEF                                    of the netlist and no other, directions as in the
                                                         netlist, every signal pin on the die edge,
                                                         ``VDD`` and ``VSS`` on M9
Netlist, SPEF     OpenSTA, each corner                   links with the corner's libraries, every driver
                                                         annotated
Constraints       OpenSTA with netlist and SPEF, each    read with no error, ``check_setup`` finds no
                  corner and mode                        unclocked register or loop and no unconstrained
                                                         endpoint, setup and hold timed, and the worst
                                                         setup and hold within 2 ps of the whole sign-off's
                                                         for that mode and corner
Timing model      OpenSTA, one instance in a top of      a pin for each port bit, an arc for each port that
                  the block's ports, each corner         the flat netlist times, and no port with more
                                                         setup or hold slack than the flat netlist, by port
                                                         and by edge (section 10.3)
================  =====================================  =====================================================


On the layout of run hold-count the read-back of both revisions fails
``sdc/shift/signoff``. With the written shift constraints OpenSTA's worst
slack at SS is setup 4,941.33 ps and hold 32.62 ps, against the whole
sign-off's 4,954.40 ps and 28.68 ps. The views of that layout are
therefore not handed off, and the models were not read back.

10. Timing at the pins
======================

10.1 Insertion delay
--------------------

The insertion delay of each clock is the mean arrival of its rising edge
at the register clock pins, midway between the early and the late arrival
with 5% OCV, with clock gates and SRAM clock pins left out. It is given
below for the base revision from the whole sign-off and from the flat
read-back of the views (both of run clean-signoff), with the
earliest and latest register of the latter.

==========  ======  ================  ===========================  =================
Clock       Corner  Sign-off (ps)     Views: mean, range (ps)      ECO
==========  ======  ================  ===========================  =================
core_clk    SS      345.4             345.4, 317.5 to 376.8        345.4, 317.5 to 376.8
core_clk    TT      253.3             not made                     not made
core_clk    FF      202.3             202.3, 183.6 to 226.3        202.3, 183.6 to 226.3
csr_clk     SS      126.8             126.8, 123.9 to 129.9        126.8, 123.9 to 129.9
csr_clk     TT      91.3              not made                     not made
csr_clk     FF      70.9              70.9, 68.6 to 73.2           70.9, 68.6 to 73.2
==========  ======  ================  ===========================  =================

The ECO revision's column is the flat read-back of its views, made on
the final database of the 900 MHz rounds (run clean-signoff). The whole
sign-off of that database gives the same mean arrivals as the base's at
every corner.

On the layout of run hold-count, the whole sign-off of both revisions
gives mean arrivals of 358.5, 264.3 and 212.0 ps for core_clk and 128.2,
92.6 and 71.9 ps for csr_clk at SS, TT and FF. The views of that layout
did not pass their read-back (section 9), so the flat figures of this
section and of sections 10.2 and 10.3 are still those of the layouts of
runs clean-signoff and release-1.1.

10.2 Port windows
-----------------

The windows below hold for every port of each group at the base revision.
They are measured on the flat netlist with its SPEF and 5% OCV (run
clean-signoff), against the clock edge at the block's clock pin, with no
clock uncertainty, the BUFx2 driver on each input and 4 fF on each output.
An input must be stable from its setup time before that edge until its
hold time after it. An output changes between its shortest and longest
clock-to-output delay after the edge. A negative setup time allows the
input to arrive after the edge.

====================  ==========================  ============  ============
Ports                 Window                      SS (ps)       FF (ps)
====================  ==========================  ============  ============
``req*`` inputs       setup, hold                 163.6, 200.6  90.5, 145.6
``dma_*`` inputs      setup, hold                 189.2, 200.9  89.4, 142.7
``csr_*`` inputs      setup, hold                 528.7, 25.4   267.6, 26.5
``scan_in[6:0]``      setup, hold                 -66.7, 221.9  -44.5, 141.7
``scan_in[7]``        setup, hold                 20.1, 31.7    1.5, 28.7
``issue_stall``       clock to output, min, max   417.5, 487.9  247.9, 287.1
``ret*`` outputs      clock to output, min, max   361.3, 520.0  216.6, 310.5
``dma_*`` outputs     clock to output, min, max   357.4, 459.4  214.8, 270.1
``csr_*`` outputs     clock to output, min, max   188.9, 254.9  105.3, 136.8
``scan_out[6:0]``     clock to output, min, max   496.4, 644.3  292.3, 382.2
``scan_out[7]``       clock to output, min, max   262.3, 303.5  145.7, 168.0
====================  ==========================  ============  ============

``core_rst_n`` and ``csr_rst_n`` are bounded to one period of their clock
from the pin to the reset synchronizer, with no hold check, as section 3
describes. ``scan_en`` and ``scan_mode`` are static in ``func``. The
ECO revision's windows are the same (run clean-signoff).

10.3 Timing model against flat timing
-------------------------------------

Each timing model is set against the flat netlist with its SPEF at its
corner, port by port and edge by edge, under three sets of port
conditions (``flow/views/ports.sdc``): nominal, the windows' conditions
of section 10.2 (a BUFx2 on each input, 4 fF on each output); strong, a
BUFx12f on each input and 32 fF on each output; and weak, a BUFx2 with
20 fF of wire on each input and 1 fF on each output. Both views are timed
with 5% OCV on every cell and net, as a chip applies it, and with the
clocks propagated; the model's own arcs get that OCV as the cells around
it do.

The model as ``write_timing_model`` writes it promises more slack than
the flat netlist, for three reasons that no setting of the tool reaches.
Its setup and hold arcs at the inputs hold the clock tree and the path
inside the block at nominal delay, and no derate of the chip reaches a
check arc. Its clock-to-output arc is one table, filled from the late
path, which also serves as the earliest delay. An output pin driven over
a long net inside the block gets the net as a lumped capacitance, without
its RC delay. Its check arcs are also single values, whatever the input
transition. The largest excess slack of the written model over the flat
netlist, over the ports of each kind (run release-1.1, base revision; the
ECO revision's are the same):

====================================  ====================  ====================
Written model, excess slack (ps)      SS: nom, str, weak    FF: nom, str, weak
====================================  ====================  ====================
Input setup                           27.6, 26.7, 55.8      17.1, 16.6, 27.1
Input hold                            29.2, 37.1, 11.6      18.6, 20.5, 8.9
Output setup (max clock to output)    3.0, 14.6, 0.9        2.8, 19.5, 0.7
Output hold (min clock to output)     21.1, 19.1, 20.9      11.0, 9.7, 11.1
Reset recovery (pin to synchronizer)  289.2, 283.5, 320.5   187.9, 186.0, 197.6
====================================  ====================  ====================

The delivered model carries, on each port and edge, the largest of its
three excesses plus a guard of 0.5 ps (section 9, run by
``flow/views/liberty_margins.py`` from the comparison tables of the same
run, ``model/ports_written_*.tsv``, with the margins in
``model/margins_*.tsv``). The read-back then times the delivered model the
same way and fails when any port of either model reads more setup or hold
slack than the flat netlist, by port and by edge, under any of the three
conditions (items ``liberty/bound``); ``make views-selftest`` shows it
failing on a model with one hold constraint lowered and on one without
the second clock-to-output arc. The chip adds no margin of its own.

What the delivered model gives away, flat slack minus model slack, the
largest over the ports of each kind (run release-1.1; both revisions):

====================================  ====================  ====================
Delivered model, pessimism (ps)       SS: nom, str, weak    FF: nom, str, weak
====================================  ====================  ====================
Input setup                           33.0, 38.9, 0.5       13.1, 15.5, 0.5
Input hold                            10.0, 0.5, 30.4       4.2, 1.8, 14.1
Output setup (max clock to output)    12.9, 1.3, 15.0       19.3, 1.5, 21.6
Output hold (min clock to output)     2.1, 12.4, 0.5        2.4, 18.6, 0.5
Reset recovery                        31.8, 37.5, 0.5       10.2, 12.1, 0.5
====================================  ====================  ====================

Input setup and the reset's recovery arc are above the 30 ps aimed at, at
SS with nominal and strong drivers (up to 38.9 ps and 37.5 ps). Their
checks are single values in the model, one for every input transition,
so the margin that the slow edges of the weak conditions need (up to
55.8 ps of excess for input setup) stays in the check for the fast edges
of the others, where the flat netlist has more slack. The same holds the
other way round for input hold (30.4 ps under weak drivers, from the
margin that fast edges need) and for the clock-to-output tables, whose
one margin covers the outputs from 1 fF to 32 fF. A check table indexed
by the input transition, and clock-to-output margins that vary over the
load index, would remove most of it; the models do not have them yet.

The reset inputs carry no window of their own. Each model gives
``core_rst_n`` and ``csr_rst_n`` a setup arc on their clock, which the
tool writes from the recovery check of the synchronizer's first flops,
without the path from the pin to the NAND gate that no clock captures.
The margin folded into it makes the arc at least the flat netlist's delay
from the pin to the synchronizer (``core_rst_n`` 131.6 ps at SS and
81.1 ps at FF, ``csr_rst_n`` 31.4 ps and 16.9 ps, nominal conditions), so
a chip that times its reset into the pin against the clock at the block's
clock pin, as any synchronous input, holds the bound of section 10.2 with
no extra constraint. Timing the block flat, with ``dmem.v``, the SPEF and
the propagated clock, needs none of this.
