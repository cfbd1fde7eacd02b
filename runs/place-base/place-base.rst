.. ============================================================================
.. place-base.rst                     Placed base database
.. ============================================================================

===============================
Run place-base: placed database
===============================

The RTL of commit aa25aae (``BANK_QUEUE_DEPTH`` = 3) was taken through
synthesis, floorplan and placement by ``.ci/run`` from a clean clone, with
ORFS on 8 threads, and timed at SS with both corners loaded, ideal clocks,
5% derates, 35 ps setup uncertainty and the scan flops and clock gates in
place. The reports are ``build/flow/place_report.txt`` from
``flow/place_report.tcl`` and ``place_report_1111.txt`` from
``make place-timing-1111``. The picture is ``dmem_place.png``
(``scripts/layout_png.py``: flops blue, logic green, buffers red, clock
gates yellow, SRAMs grey).

Outline
-------

The core is sized by ``flow/core_size.tcl`` from the synthesized netlist:

=======================================  ============
Item                                     Area (um2)
=======================================  ============
Cells as synthesized                     10,308
Scan flop swap (DFFHQN to SDFH)          1,050
Hold buffers at SRAM inputs              432
Hold buffers on shift paths              315
Repair allowance, 10%                    1,211
Taps and end caps                        252
SRAMs                                    11,236
Core at 56%                              44,260
=======================================  ============

This gives a core of 209.088 x 211.680 um (aspect ratio 1.012) in a die of
213.408 x 216.000 um. Utilization is 51.4% at floorplan, 55.9% with the
allowances, and 51.3% after placement. The global placer's routability
mode did not reach its target and reverted to its least congested
iteration::

    [INFO GPL-0056] Minimum observed routing congestion: 1.0869
    [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
    [INFO GPL-1005] Routability final weighted congestion: 1.0492

A weighted congestion above 1.0 means that some tiles ask for more tracks
than they have. Global routing must be judged before detailed routing
starts.

Timing
------

Setup slack at SS and hold slack at FF (``report_checks``, ideal clocks):

==============================  ===========  ===========
Figure                          1.156 ns     1.111 ns
==============================  ===========  ===========
WNS / TNS (ps)                  0 / 0        -2.4 / -2.4
Worst core_clk path (ps)        +82.0        +37.0
Worst bounded path (ps)         +17.8        -2.4
Hold at FF, core_clk (ps)       +5.5         +5.5
Hold at FF, csr_clk (ps)        +4.5         +4.5
==============================  ===========  ===========

The only miss at 1.111 ns, 2.4 ps and well within 5% of the period, is the
bounded path from the ``core_rst_n`` input through the reset synchronizer's
scan bypass into the reset gate of ``issue_stall``. The flow leaves
``scan_mode`` free, so it times the bypass, which sign-off's ``func`` mode
holds off.

The worst ``core_clk`` path is the check stage (design review R10), from
the intake check register through the store buffer compare, the cover and
forward decision, into the forward counter. At 1.111 ns::

    intake.check_packet[181]/QN (SDFHx1)          136.7  136.7
    _087024_/Y (INVx1, fanout 7)                  116.9  253.6
    _087039_/Y (NAND2x1)                           79.6  442.4
    _104499_/Y (AND4x1)                            82.6  722.0
    _104917_/Y (AND3x1)                            28.9  841.9
    _104920_/Y (AND2x2)                            32.9 1009.9
    store_buffer.forward_count[0]/D                       1010.0
    required                                             1047.0
    slack (MET)                                            37.0

The worst path into each unit at 1.111 ns is below.

============  ==========  ==========
Unit          1.156 ns    1.111 ns
============  ==========  ==========
store_buffer  +82.0       +37.0
reorder       +91.0       +46.0
intake        +96.7       +74.2
request_xbar  +123.9      +78.9
bank          +204.0      +159.0
return_xbar   +224.3      +179.3
dma           +206.8      +179.8
csr           +282.8      +237.8
============  ==========  ==========

Cells
-----

Synthesis gave 76,290 cells. After placement the block holds 74,249 cells
without taps: 14,400 scan flops, 10,170 buffers, and 5.5% SLVT (limit 35%).

What is open
------------

- Bank logic is pulled toward the middle rows: in the top and bottom rows
  the flops of a bank sit up to 64 um from their SRAM, and about 62% of each
  bank's flops lie in its channel. The lower corners of both channels are
  nearly empty in the picture. Fences per channel were not tried.
- An earlier placement of nearly the same RTL, run by hand, had its worst
  path from the ``req1_valid`` input into ``intake.stall_count`` at +23.5 ps
  (1.156 ns) and +1.0 ps (1.111 ns). The placer's result moves by tens of
  picoseconds between runs, so that path stays on the watch list for the
  clock tree stage.
- Timing here has no clock tree, no hold buffers and estimated wires.
