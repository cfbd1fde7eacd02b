.. ============================================================================
.. place-base.rst                     Placed base database
.. ============================================================================

===============================
Run place-base: placed database
===============================

The RTL with ``BANK_QUEUE_DEPTH`` = 3 was taken through synthesis, floorplan
and placement with ``make place`` (ORFS, 8 threads) and timed at SS with both
corners loaded, ideal clocks, 5% derates, 35 ps setup uncertainty and the
scan flops and clock gates in place. The report is ``build/flow/place_report.txt``
(``flow/place_report.tcl``); ``make place-timing-1111`` gives the same at
1.111 ns. The picture is ``dmem_place.png`` (``scripts/layout_png.py``: flops
blue, logic green, buffers red, clock gates yellow, SRAMs grey).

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
allowances, and 51.3% after placement. The global placer's congestion
estimate overflows 0.84% of its tiles.

Timing
------

Setup slack at SS, worst over the groups (``report_checks``, ideal clocks):

==========================  ===========  ===========
Figure                      1.156 ns     1.111 ns
==========================  ===========  ===========
WNS / TNS (ps)              0 / 0        0 / 0
Worst path (ps)             +23.5        +1.0
Check stage to forward      +136.2       +91.2
Check stage to grant        +126.3       +81.3
Check stage to ROB free     +123.3       +78.3
Hold at FF (ps)             +10.8
==========================  ===========  ===========

The worst path runs from the ``req1_valid`` input (at its 50% budget) through
eight gates into ``intake.stall_count``, the intake occupancy that sets
``issue_stall``. The check stage (design review R10) is quoted below at
1.111 ns, from the intake check register through the store buffer compare,
the cover and forward decision, into the forward counter::

    intake.check_packet[89]/QN (SDFHx1)           146.3  146.3
    _086874_/Y (XNOR2x2)                           52.2  268.3
    _086891_/Y (NAND2x2, fanout 16)                72.3  385.5
    _104412_/Y (AND5x2)                            37.0  577.1
    _104557_/Y (OA211x2)                           71.0  692.3
    _104939_/Y (AND2x2)                            52.2  955.9
    store_buffer.forward_count[0]/D                       956.0
    required                                             1047.2
    slack (MET)                                            91.2

Cells
-----

After placement the block holds 74,088 cells without taps: 14,399 scan
flops, 10,073 buffers, and 5.7% SLVT (limit 35%).

What is open
------------

- Bank logic is pulled toward the middle rows: in the top and bottom rows
  the flops of a bank sit up to 64 um from their SRAM, and about 62% of each
  bank's flops lie in its channel. The lower corners of both channels are
  nearly empty in the picture. Fences per channel were not tried.
- The ``stall_count`` path is the first to break once the clock tree adds
  skew; registering its counter event in the RTL would clear it.
- Timing here has no clock tree, no hold buffers and estimated wires.
