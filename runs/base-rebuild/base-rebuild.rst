.. ============================================================================
.. base-rebuild.rst                   Base rebuilt from an empty folder
.. ============================================================================

==================================================
Run base-rebuild: the base from an empty folder
==================================================

This run rebuilt the base revision from an empty build folder on a new
machine of the same kind (15 cores, 47 GB), with the flow of run
base-fix: a buffer at every scan port, slew and capacitance repair 20%
under the limits, tree leaves of at most 20 registers within 40 um, and a
hold margin of 14 ps at global routing (commit af5cf4c for the flow, the
records up to commit 4273dab). It was started with ``make route`` and
went on with ``make base-eco``, the whole sign-off with ``--record``, the
own checks and ``make timing-1111``. The landing checks ran beside it for
the first 17 minutes, so it is not the clean ``make signoff`` run.

Stage times
-----------

The flow ran on 8 threads and the router on 12. Every stage up to global
routing gave the same figures as run base-fix (225 placement repair
buffers, 359 register leaves, 1,934 hold buffers at global routing).

=====================================  ===========  ===========
Stage                                  Time         Peak memory
=====================================  ===========  ===========
Synthesis                              2 min 37 s   0.9 GB
Floorplan                              1 min 03 s   1.2 GB
Placement                              8 min 33 s   2.0 GB
Clock tree with repair                 3 min 52 s   2.1 GB
Global routing with repair             22 min 59 s  3.4 GB
Detailed routing                       1 h 25 min   38.5 GB
Fill, final report, closing ECO, GDS   14 min       n/a
Whole sign-off (-j 15)                 18 min       n/a
Own checks and timing at 1.111 ns      4 min        n/a
=====================================  ===========  ===========

From ``make route`` to the sign-off verdict took 2 h 37 min. The router's
passes, from its log::

    [INFO DRT-0199]   Number of violations = 29421.   (pass 0, 22 min)
    [INFO DRT-0199]   Number of violations = 4674.    (pass 1, 27 min)
    [INFO DRT-0199]   Number of violations = 3402.    (pass 2, 17 min)
    [INFO DRT-0199]   Number of violations = 122.     (pass 3, 10 min)
    [INFO DRT-0199]   Number of violations = 1.       (pass 4, 3 min)
    [INFO DRT-0199]   Number of violations = 0.       (pass 5)

The first pass left the same 29,421 violations as in run base-fix, so
the router's result does not depend on the machine. On this machine the
router took 1 h 25 min, against 3 h 40 min for run gds-first on the
earlier one, and the first pass's violations no longer keep ``make
signoff`` from its time. Their cause (pin density beside the inner SRAM
columns, run base-fix) was not treated.

Closing ECO
-----------

``flow/base_eco.tcl`` swapped 4 cells: the driver of one net at 294 ps of
slew at SS (over its 288 ps aim) and three clock leaf drivers whose pins
read over 75 ps at SS (``clkbuf_leaf_0``, ``clkbuf_leaf_80`` and the
level-3 buffer of reorder entry 14's clock), each to SLVT. Setup at SS
stayed +35.6 ps and hold at FF +6.3 ps in its own timing.

Sign-off
--------

``signoff run signoff/dmem.toml -j 15 --record`` on the closing ECO's
final database::

    SIGNOFF FAIL dmem (not signed off): 25 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Slack and electrical failed only on their pending rows from run
base-eco ("nothing fails under the pending row"). With those rows removed
and the clock slew row added, a second whole run (``-j 6``, 43 minutes
beside other jobs) gave::

    SIGNOFF OPEN dmem (not signed off): 27 passed; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal the first run's. Every item under slack and electrical
passes:

==========================  ==================  ==================  ======
Figure                      Run base-eco        This run            Limit
==========================  ==================  ==================  ======
Setup at SS, 1.156 ns       +35.1 ps            +35.6 ps            0
Hold at FF                  -0.5 ps (scan_in)   +7.1 ps             0
Hold at TT from scan_in[0]  n/a                 +17.2 ps            0
Slew at SS                  326.7 ps            281.2 ps            320
Capacitance at SS           n/a                 14.6 fF             23.0
Port buffers                3 scan inputs bare  every port          every
Clock slew at TT            59.4 ps             74.6 ps (19 pins)   60
Power, workload at TT       n/a                 100.5 mW
Static drop, VDD / VSS      n/a                 0.86% / 0.80%       3%
Router violations           0                   0                   0
==========================  ==================  ==================  ======

Drc, lvs, routing, equiv, gatesim, mutants and the goals pass. The own
scan shift, four-state and SLVT target checks pass on the final
database. At 1.111 ns (``make timing-1111``) the routed base misses
setup by 9.4 ps on 7 endpoints (31.6 ps in all), the worst from
``intake.check_packet[82]`` to ``request_xbar.grant_valid[9]``; hold
passes.

Clock slew at TT
----------------

Clock slew at TT is the one open class, and it got worse: 19 of 14,414
clock pins read over 60 ps, the worst 74.6 ps. The leaf drivers' own
output slew is 17 to 33 ps at TT, so the rest comes from the wire. The
leaf nets are routed as signals, on M2 to M4: the global router applies
``MIN_CLK_ROUTING_LAYER`` (M5) to non-leaf clock nets only. Wire lengths
by layer, from the routed database:

=====================================  =====  =====  =====  =====  ==========
Net                                    M2     M3     M4     M5     Worst pin
=====================================  =====  =====  =====  =====  ==========
clknet_leaf_0 (20 flops and SRAM 3)    15 um  21 um  15 um  0      74.6 ps
reorder.entry[14] leaf (19 flops)      7 um   36 um  33 um  16 um  71.2 ps
reorder.entry[13] leaf (14 flops)      6 um   7 um   21 um  41 um  46.1 ps
clknet_leaf_85 (20 flops)              6 um   16 um  1 um   0      about 40
=====================================  =====  =====  =====  =====  ==========

Two causes stand out. Each SRAM clock pin (25 fF, against 0.4 fF for a
flop) hangs at the end of a register leaf, and the leaves that carry one
are the slowest of the register tree (46 to 75 ps, against about 40 for
the others). And gated leaves whose wire landed on M3 and M4 read 20 to
25 ps more than those of the same size on M5. The smaller leaves of run
base-fix did not help; SLVT leaf drivers in the closing ECO took 2 ps
off at most. The row ``dmem:clocks`` in ``signoff/pending`` holds the
figures.

A fix for both causes was tried at global routing: each SRAM clock pin
gets a leaf buffer of its own, driven by the parent of the nearest
register leaf, and clock nets get twice the width. Its record is in
``runs/clock-wide/clock-wide.rst``; the flow holds it behind two settings
that are off by default.

Picture
-------

``dmem_floorplan.png`` (1600 pixels, ``scripts/floorplan_png.py``) shows
the final database: SRAM columns, channels, cell utilization and the M7
to M9 straps. ``doc/dmem.png`` is the same picture at 800 pixels.
