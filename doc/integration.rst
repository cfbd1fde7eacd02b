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
byte (run hold-count).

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

The abstract of each revision (run hold-count) has the signal pins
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
chip brings to that register. In shift that register is chosen once the
clock gates are open to the timer (below), so that the registers behind
the gates count in the mean as they do in the block's sign-off, and both
files name the same two registers.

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
the file says so. The port budgets of the file count from the register
chosen with the gates open, the same as in ``dmem_func.sdc``. OpenSTA then
times every endpoint in shift, and each mode's worst setup and hold agree
with the whole sign-off's within 2 ps (table below).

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


On the layout of run hold-count every item passes in both revisions, 87
of 87 each. The worst slack that OpenSTA finds with the written
constraints, then the whole sign-off's, in ps:

=========  ======  ==================  ============  ==================  ============
Mode       Corner  Base setup          Base hold     ECO setup           ECO hold
=========  ======  ==================  ============  ==================  ============
``func``   SS      22.75, 22.76        29.86, 28.68  4.92, 4.92          29.86, 28.68
``func``   FF      242.36, 243.17      4.12, 4.12    219.86, 220.67      4.12, 4.12
``shift``  SS      4,955.23, 4,954.40  29.86, 28.68  4,955.23, 4,954.40  29.86, 28.68
``shift``  FF      5,321.57, 5,322.38  4.12, 4.12    5,321.57, 5,322.38  4.12, 4.12
=========  ======  ==================  ============  ==================  ============

10. Timing at the pins
======================

10.1 Insertion delay
--------------------

The insertion delay of each clock is the mean arrival of its rising edge
at the register clock pins, midway between the early and the late arrival
with 5% OCV, with clock gates and SRAM clock pins left out. It is given
below for the base revision from the whole sign-off and from the flat
read-back of the views (both of run hold-count), with the
earliest and latest register of the latter.

==========  ======  ================  ===========================  =================
Clock       Corner  Sign-off (ps)     Views: mean, range (ps)      ECO
==========  ======  ================  ===========================  =================
core_clk    SS      358.5             358.5, 278.4 to 395.9        358.5, 278.4 to 395.9
core_clk    TT      264.3             not made                     not made
core_clk    FF      212.0             212.0, 168.0 to 237.2        212.0, 168.0 to 237.2
csr_clk     SS      128.2             128.2, 125.8 to 130.2        128.2, 125.8 to 130.2
csr_clk     TT      92.6              not made                     not made
csr_clk     FF      71.9              71.9, 69.6 to 73.9           71.9, 69.6 to 73.9
==========  ======  ================  ===========================  =================

The ECO revision's column is the flat read-back of its views, made on
the final database of the 900 MHz rounds (run hold-count). The whole
sign-off of that database gives the same mean arrivals as the base's at
every corner.

10.2 Port windows
-----------------

The windows below hold for every port of each group at the base revision.
They are measured on the flat netlist with its SPEF and 5% OCV (run
hold-count), against the clock edge at the block's clock pin, with no
clock uncertainty, the BUFx2 driver on each input and 4 fF on each output.
An input must be stable from its setup time before that edge until its
hold time after it. An output changes between its shortest and longest
clock-to-output delay after the edge. A negative setup time allows the
input to arrive after the edge.

====================  ==========================  ============  ============
Ports                 Window                      SS (ps)       FF (ps)
====================  ==========================  ============  ============
``req*`` inputs       setup, hold                 151.8, 224.5  91.2, 157.9
``dma_*`` inputs      setup, hold                 199.4, 219.7  83.7, 156.5
``csr_*`` inputs      setup, hold                 630.8, 41.4   302.9, 32.9
``scan_in[6:0]``      setup, hold                 -71.8, 236.0  -53.0, 159.4
``scan_in[7]``        setup, hold                 36.2, 22.8    6.3, 24.7
``issue_stall``       clock to output, min, max   444.1, 514.8  262.4, 300.3
``ret*`` outputs      clock to output, min, max   378.1, 557.2  227.1, 337.0
``dma_*`` outputs     clock to output, min, max   379.6, 494.4  227.8, 288.5
``csr_*`` outputs     clock to output, min, max   189.1, 260.9  106.2, 140.8
``scan_out[6:0]``     clock to output, min, max   477.9, 660.8  286.8, 389.7
``scan_out[7]``       clock to output, min, max   253.2, 297.1  140.0, 159.8
====================  ==========================  ============  ============

``core_rst_n`` and ``csr_rst_n`` are bounded to one period of their clock
from the pin to the reset synchronizer, with no hold check, as section 3
describes. ``scan_en`` and ``scan_mode`` are static in ``func``. The
ECO revision's windows are the same (run hold-count).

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
netlist, over the ports of each kind (run hold-count, base revision; the
ECO revision's are the same):

====================================  ====================  ====================
Written model, excess slack (ps)      SS: nom, str, weak    FF: nom, str, weak
====================================  ====================  ====================
Input setup                           31.0, 29.8, 57.9      18.6, 18.0, 28.4
Input hold                            34.0, 35.7, 10.2      18.7, 19.8, 7.4
Output setup (max clock to output)    2.7, 16.8, 0.8        3.3, 24.4, 0.9
Output hold (min clock to output)     20.4, 16.8, 21.1      9.9, 8.7, 10.2
Reset recovery (pin to synchronizer)  321.8, 319.6, 353.6   206.0, 204.3, 215.9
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
largest over the ports of each kind (run hold-count; both revisions):

====================================  ====================  ====================
Delivered model, pessimism (ps)       SS: nom, str, weak    FF: nom, str, weak
====================================  ====================  ====================
Input setup                           33.0, 38.1, 0.5       13.0, 14.0, 0.5
Input hold                            8.1, 0.5, 31.2        3.7, 0.5, 13.9
Output setup (max clock to output)    15.5, 1.4, 17.4       23.9, 1.7, 26.7
Output hold (min clock to output)     2.1, 15.1, 0.5        2.9, 23.5, 0.5
Reset recovery                        32.3, 34.5, 0.5       10.4, 12.1, 0.5
====================================  ====================  ====================

Input setup and the reset's recovery arc are above the 30 ps aimed at, at
SS with nominal and strong drivers (up to 38.1 ps and 34.5 ps), and so is
input hold at SS under weak drivers (31.2 ps). The checks are single
values in the model, one for every input transition, so the margin that
the slow edges of the weak conditions need (up to 57.9 ps of excess for
input setup) stays in the check for the fast edges of the others, where
the flat netlist has more slack. The same holds the other way round for
input hold, whose margin the fast edges need, and for the clock-to-output
tables, whose
one margin covers the outputs from 1 fF to 32 fF. A check table indexed
by the input transition, and clock-to-output margins that vary over the
load index, would remove most of it; the models do not have them yet.

The reset inputs carry no window of their own. Each model gives
``core_rst_n`` and ``csr_rst_n`` a setup arc on their clock, which the
tool writes from the recovery check of the synchronizer's first flops,
without the path from the pin to the NAND gate that no clock captures.
The margin folded into it makes the arc at least the flat netlist's delay
from the pin to the synchronizer (``core_rst_n`` 109.1 ps at SS and
71.0 ps at FF, ``csr_rst_n`` 31.8 ps and 17.0 ps, nominal conditions), so
a chip that times its reset into the pin against the clock at the block's
clock pin, as any synchronous input, holds the bound of section 10.2 with
no extra constraint. Timing the block flat, with ``dmem.v``, the SPEF and
the propagated clock, needs none of this.
