.. ============================================================================
.. clean-signoff.rst                  make signoff from a clean clone
.. ============================================================================

==============================================================
Run clean-signoff: make signoff from a clean clone, both PASS
==============================================================

This run is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
commit d2c9830 with an empty build folder, started at 12:37 UTC on
2026-12-22 with nothing else running on the machine (15 cores, 47 GB).
It ran without a stop from synthesis to the views of both revisions. The
flow is that of run clock-leaf without the wide clock rule: the SRAM
clocks on leaf buffers of their own, and the step after global routing
that moves clock pins over 50 ps at SS onto new leaf buffers. A first
try of the same run in an earlier session was cut off when the machine
was replaced, and nothing of it was kept.

The whole run's log and the build folder are on the machine only; the
figures below are taken from the stage logs, the ``ECO:`` lines and each
sign-off's ``report.json``.

Stage times
-----------

The stages run on 8 threads, the detailed router on 12. Clock times are
the write times of each stage's result.

==============================  ============  ========  =====================================================
Stage                           Time          At        Note
==============================  ============  ========  =====================================================
Synthesis                       2 min 8 s     12:39     76,390 cells
Floorplan                       53 s
Placement                       5 min 52 s    12:46     global placement 3 min 47 s
Clock tree                      2 min 34 s    12:49
Global routing                  16 min 20 s   13:05     no overflow; clock step and repair
Detailed routing                56 min 22 s   14:01     0 violations after 9 passes, 37.5 GB peak
Fill and final report           4 min         14:06
Closing ECO, report and GDS     4 min         14:10     1 threshold-voltage swap
Whole sign-off ``dmem``         19 min 30 s   14:30     SIGNOFF PASS
Own scripts, rounds, GDS        9 min         14:39     scan shift, four-state, SLVT share; 34 cells swapped
Whole sign-off ``dmem_eco``     21 min        15:00     SIGNOFF PASS, then the own scripts again
Views of both revisions         22 min        15:23     49 of 49 read-backs each
==============================  ============  ========  =====================================================

The base's verdict came 1 h 53 min after the start and the 900 MHz
revision's 2 h 23 min after it. The target ended with exit status 0
after 2 h 45 min 50 s, within the 6 hours set for it.

Global and detailed routing
---------------------------

Global routing gave no overflow (27.35% of the derated tracks). Repair
ended at +45.65 ps of setup at SS (repair table) and +14.0 ps of hold at
FF with 1,446 hold buffers. The clock step then moved 70 clock pins onto
19 new leaf buffers and added 15 hold buffers::

    [INFO FLW-0971] round 1: 70 clock pins over 50 ps moved to 19 leaf buffers
    [INFO RSZ-0032] Inserted 15 hold buffers.
    [INFO FLW-0972] worst clock pin slew 49.8 ps at the slow corner

The detailed router's passes left 29,312, 4,487, 3,290, 78, 11, 9, 9, 2
and 0 violations. With the wide clock rule off there are no
rectangles-only markers on the clock wires (run clean-rebuild: 21,538
after the second pass), and the first pass is within 0.4% of run
base-rebuild's 29,421.

Closing ECO
-----------

One buffer was swapped to SLVT, for slew with margin::

    ECO: swap place12443 BUFx5_ASAP7_75t_L -> BUFx5_ASAP7_75t_SL (slew 288.9 ps at _093931_/A3); worst setup slack 31.49 ps
    ECO: 1 cells swapped

Setup stayed at +31.49 ps and hold at +6.12 ps.

Sign-off of the base
--------------------

``signoff run signoff/dmem.toml -j 8 --record``::

    SIGNOFF PASS dmem: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Lock is not applicable in the clone, which has no locked limits beside
it to compare; the release run in the project's own checkout judges it.
``runs/signoff.csv`` is the file that this run's two ``--record`` runs
wrote.

===============================  =================  =================================
Figure                           clean-signoff      base-rebuild (for comparison)
===============================  =================  =================================
Setup at SS, 1.156 ns            +31.5 ps           +35.6 ps
Hold at FF, both modes           +6.1 ps            +7.1 ps
Hold at TT                       +16.6 ps           +17.2 ps
Clock slew at TT                 43.5 ps, 0 of      74.6 ps, 19 of 14,414 pins
                                 14,414 pins over   over 60 (miss)
                                 60
Port skew, core_clk at SS        16.8 ps            not in that record
core_clk latency / skew at SS    345 ps / 59 ps     346 ps / 65 ps
Power on the workload            100.6 mW           100.5 mW
                                 (SRAMs 79.8)       (SRAMs 79.8)
Static IR drop, VDD              0.86% (6.0 mV)     0.86% (6.0 mV)
Standard cells (signal pin)      81,749             82,323
Cell area                        12,094 um2         12,130 um2
Utilization                      53.1%              53.2%
Wire length                      852.3 mm           852.4 mm
Router / deck violations         0 / 0              0 / 0
Closing ECO                      1 swap             4 swaps
===============================  =================  =================================

The worst clock pin at TT is ``reorder.entry[1].control_reg[11]/CLK``,
16.5 ps under the limit, where the target asks for 5 ps to spare. Setup is
4.1 ps lower than base-rebuild's, with the 19 new leaf buffers and their
hold buffers; it is 31.5 ps of the 45 ps that the design review (R11)
asks to keep at global routing, where repair left 45.65 ps.

The own scripts on the closing ECO's database::

    SCAN SHIFT PASS          (8 chains: 2,025, 6 x 2,023 and 247 flops, no error)
    FOUR STATE PASS          (248 core_clk and 27 csr_clk edges)
    SLVT share, 4663 of 81749 cells                 5.7 %          <= 35  pass

900 MHz rounds
--------------

``make eco`` applied the rounds of ``eco/`` to the closing ECO's final
database as the flow variant ``eco900``. The start has 81,749 standard
cells with a signal pin (taps, fill cells and SRAMs left out), so the 5%
limit allows 4,087 touched cells. Setup is at SS and hold at FF, both at
1.111 ns and in both modes.

=================  ==========  ==========  =========  ============================  ==============
Round              WNS (ps)    TNS (ps)    Hold (ps)  Cells touched                 Equivalence
=================  ==========  ==========  =========  ============================  ==============
Start              -13.51      -125.09     +6.12      n/a                           n/a
round1_setup_vt    +8.31       0           +6.12      34 resized (40 swaps)         pass (1)
round2 (routed)    +8.31       0           +6.12      none: no edit                 pass (2)
Sign-off           +8.3        0           +6.1       34 resized, 0 added or moved  pass (3)
=================  ==========  ==========  =========  ============================  ==============

(1) ``make eco-check-round1_setup_vt`` on the round's database, run in
the project's checkout on this run's build folder with the ECO goal's new
divisor (below): equiv, frozen, slack, placement, clocks, bench and goals
pass, ``SIGNOFF PARTIAL dmem_eco: 7 passed``, with 0.0416% of the cells
touched.
(2) The round found nothing under its margins and copied its input, so
its database is byte for byte that of round 1. ``make
eco-check-round2_hold_slew_routed`` on it gives the same 7 passing
checks as round 1 (``SIGNOFF PARTIAL``).
(3) Whole sign-off of the variant's final database.

At 1.111 ns the start missed setup on 20 endpoints. Most run from
``intake.check_packet[179]`` to bit 59 of the reorder entries' data,
through a weak inverter and a five-input AND (127 and 119 ps a stage),
and the rest from ``intake.check_packet[89]`` to the request crossbar's
cancel and grant flops::

    ECO:     -13.51 ps  reorder.entry[6].data_reg[59]$_DFF_P_/D from intake.check_packet[179]$_DFF_P_/QN
    ECO:      -8.98 ps  intake.check_gate.gate/ENA from intake.check_packet[176]$_DFF_P_/QN
    ECO:      -4.39 ps  request_xbar.cancel_return[0]$_SDFF_PN0_/D from intake.check_packet[89]$_DFF_P_/QN

Round 1 gave each path's slowest stage a faster twin (RVT to LVT, or LVT
to SLVT) until no endpoint was under its 10 ps aim or the passes ran
out::

    ECO: pass 1 swap _087635_ INVx1_ASAP7_75t_R -> INVx1_ASAP7_75t_L (stage 127.1 ps, setup -13.5 ps at reorder.entry[6].data_reg[59]$_DFF_P_/D, hold 134.2 ps)
    ECO: pass 1 swap _087634_ AND5x1_ASAP7_75t_R -> AND5x1_ASAP7_75t_L (stage 119.3 ps, setup -10.6 ps at reorder.entry[2].data_reg[59]$_DFF_P_/D, hold 123.1 ps)
    ECO: timing after the swaps: worst setup 8.31 ps, total 0.00 ps on 0 endpoints, worst hold 6.12 ps
    ECO: 40 swaps on 34 cells, 0 swaps taken back for hold

The last endpoint, ``intake.check_gate.gate/ENA``, stayed at +8.3 ps,
1.7 ps under the aim, after twelve passes. Round 2 buffers input ports
that meet logic and repairs slew with a 10% margin and hold with 5 ps;
every port already had its buffer and nothing was under its margins::

    ECO: 0 port buffers
    ECO: 0 new or resized cells
    ECO: no edit: .../eco900/round2_hold_slew_routed.new.odb is the input

Its routing path (incremental detailed routing with the DRT-1231 remedy)
therefore did not run, and stays untested on a real edit.

Sign-off of the 900 MHz revision
--------------------------------

``signoff run signoff/dmem_eco.toml -j 8 --record``::

    SIGNOFF PASS dmem_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Equiv, frozen (ports, pins, pin order, outline, clock tree, logic, V7 to
M9), slack in both modes at every corner (setup +8.3 ps at SS, hold
+6.1 ps at FF), clocks (43.5 ps at TT, the base's tree), electrical,
drc, lvs, power (102.9 mW on the workload at 1.111 ns) and ir (0.88% on
both rails, 6.14 mV on VDD and 6.18 mV on VSS) pass, with the goals: period 1.111 ns and 34 cells touched. The
configuration of commit d2c9830 still divided by run base-rebuild's
82,323 cells and gave 0.0413%; it now divides by this base's 81,749
(0.0416%). The own scan shift, four-state and SLVT checks pass on this
database (SLVT 4,678 of 81,749 cells, 5.7%).

Views
-----

``make views REVISION=base`` and ``REVISION=eco`` built each revision's
GDS, LEF abstract, Liberty at each corner, netlist, SPEF at each corner
and SDC for each mode, and read each back::

    views base: 49 read-back items pass, 0 fail
    views eco: 49 read-back items pass, 0 fail

The two abstracts are identical byte for byte, and the two revisions'
port windows and insertion delays agree; only the setup slack at the
ports differs, by the 45 ps of the shorter period. The Liberty models
read up to 29.2 ps more input hold slack than flat timing at SS
(``req1_wdata[44]``) and 18.6 ps at FF, the tool's limit that the
integration notes give as margin; ``doc/integration.rst`` carries this
run's figures.

Layout
------

``dmem_floorplan.png`` is drawn from the closing ECO's final database by
``scripts/floorplan_png.py`` at 1600 pixels (``doc/dmem.png`` is the same
at 800): the sixteen SRAMs in four columns, the two bank channels, the
cells' utilization and the M7 to M9 straps.

Release runs
------------

After the run, ``runs/signoff.csv`` and the ECO goal's divisor were
committed as 544bf46, and both configurations were run with
``--release`` in the project's checkout, whose build folder pointed at
this run's, at ``-j 7`` each side by side (about 26 minutes)::

    SIGNOFF PASS dmem: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dmem_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Lock (the project's copies against the locked limits) and record (the
main figures within 2% of ``runs/signoff.csv``) pass in both.

``make timing-1111`` on the base's final database gives the routed
timing at 1.111 ns that the 900 MHz rounds start from::

    fail setup/func/SS: -0.013506 ns (at least 0), intake.check_packet[179]$_DFF_P_/QN to reorder.entry[6].data_reg[59]$_DFF_P_/D; 20 of 30089 endpoints miss, by 0.1251 ns in all

Hold at FF stays +6.1 ps, and every other slack item passes.

Make
----

Round 2's no-edit path copies its input database with Tcl ``file copy``,
which keeps the input's date (14:33:52.000 against its stamp's
14:33:52.899). A later ``make eco-check-round2_hold_slew_routed`` in the
project's checkout therefore ran round 2 again, with the same result;
the round's result is now touched after it is written, so that only a
change of content reruns it.
