.. ============================================================================
.. base-eco.rst                       Closing ECO of the base revision
.. ============================================================================

=======================================================
Run base-eco: closing ECO on the routed base database
=======================================================

The final database of run gds-first (flow of commit 05893ef, four misses
in the whole sign-off) was mended by ECO. A first, routed ECO stopped in
the router; a second, by threshold-voltage swaps with no routing, made the
final database that sign-off judged. Alongside, the design was rebuilt from
an empty build folder to global routing and compared with the database that
the ECO started from.

Rebuild from an empty folder
----------------------------

A fresh clone of commit c2a1e90 ran ``make grt`` (8 threads) in a build
folder of its own, from synthesis to global routing, in about 1 h 50 min,
the global-routing step 1,837 s. Its ``5_1_grt.odb`` was dumped
(every instance with its master, location and orientation; every net with
its type, its pins and the number of its route guides) next to the one in
the working build folder that run gds-first routed: the two dumps, 170,716
lines each, are identical. The database files themselves differ, since they
keep the source paths of the synthesized netlist, which is the same apart
from those paths. Detailed routing and the later stages were not rerun from
the empty folder (3 h 40 min and 36 GB, not within this run's time).

Routed ECO: stopped by the router
---------------------------------

``flow/route_eco.tcl`` (commit 1f9ab4f, then named ``eco.tcl``) read the
final database with the final report's extraction at both corners (hold
-3.70 ps, the same seven slew pins as sign-off) and, in its dry run and in
the full run alike:

- put a BUFx2 at scan_in[1], [2] and [4];
- made the driver of the clock leaf with the slowest register and SRAM
  clock pins (clkbuf_leaf_177_core_clk_regs, 95.1 ps at SS) a BUFx24;
- repaired slew with 10% of margin (9 nets, 1 resize, 16 buffers) and hold
  with 8 ps (27 endpoints, 34 buffers);
- legalised the 55 new and resized cells with every other cell locked (at
  most 9.7 um of movement), and took the wires off the 99 nets that touch
  them.

Incremental global routing and detailed routing followed, on 8 threads.
Pin access took 8 min 47 s. Each pass walked the whole die at about the
pace of a full routing pass, with 36 to 38 GB in use (38.4 GB at the
peak)::

    pass   violations   minutes
       0          990      58.9   (M1 spacing 259, M2 spacing 421, M2/M3 shorts 93)
       1          682      55.4   (M1 spacing 259, M2 spacing 413)
       2     stopped at 70% after 10.6 minutes:
             [ERROR DRT-1231] Pin bank[4].channel.input_data[18]$_SDFFCE_PN0P_/SE does not have access point
             [ERROR DRT-1231] Pin bank[2].channel.slot2_data[22]$_DFFE_PP_/SI does not have access point

Neither pin is on a net that the ECO touched. The run ended with an error
after 2 h 38 min, and wrote no database. The 259 M1 spacing markers did
not change between passes 0 and 1; in the full routing of run gds-first
they fell only in pass 3 (304, 188, 181, 6). The remedy for DRT-1231 is
to take the wires off the nets of such pins as well and route again; an
ECO that needs the router costs about an hour a pass at this size, so it
has to start with several hours in hand. Not tried again in this run.

Closing ECO by threshold-voltage swaps
--------------------------------------

``flow/base_eco.tcl`` (``make base-eco``; commit 53ea7ab) swaps cells for
their twins of another threshold voltage, which have the same footprint
and pins, so every wire stays as it was and only the final report and the
GDS were made again (the ECO 7 minutes, the final report 8, the GDS 2).
With the stage's settings (hold margin 4 ps, slew margin 10%, clock pins
75 ps at SS, setup kept at 20 ps) it swapped 22 cells::

    slew      7 registers LVT to SLVT (dma.request0_wdata[54], [47], [41], [19], [10],
              reorder.entry[10].control_reg[10], request_xbar.data2[43]);
              NOR2x1 _129979_ and AO21x2 _115115_ RVT to SLVT
    clock     clkbuf_leaf_177_core_clk_regs BUFx12 LVT to SLVT (worst clock pin 95.1 to 89.7 ps at SS)
    hold      12 launching registers LVT to RVT: intake.check_packet[65], [67], [68], [69],
              [157], [159], [160], [161], [162], reorder.entry[0].control_reg[25],
              reorder.entry[3].control_reg[26], reorder.entry[10].control_reg[36]
              (each with 465 to 838 ps of setup slack at its output)

The data cells of the reorder buffer's hold paths were RVT already, so the
launching registers were the cells that could be slowed. In the ECO's own
timing (the flow's SDC, both corners from the final report's extraction):
setup +35.08 ps before and +35.12 ps after; hold -3.70 ps before and
after, where the two endpoints left below zero are shift paths from the
unbuffered scan_in[2] and scan_in[0] straight into a scan flop; the
heaviest slow net (_006447_, from dma.request0_wdata[47], 80 um and five
loads) went from 374.2 to 326.7 ps, still over 320.

A trial that read the timer's worst setup slack only after all the swaps
printed -1,636 ps (and -968,752 ps in total); reading it after each swap,
as the stage now does, gave +35.12 ps for the same swaps, and sign-off
below judged the database from its own extraction.

The whole sign-off
------------------

``signoff run signoff/dmem.toml -j 8 --record`` on the base_eco variant's
final database took 50 minutes (the landing checks ran beside it), then
the own scripts ran. With the pending list of the previous landing it
ended::

    SIGNOFF FAIL dmem (not signed off): 25 passed; failed: clocks; open: slack, electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

Clocks failed only on its stale pending row ("nothing fails under the
pending row dmem:clocks"): every clock pin is now within the limit. Every
other check passed as in run gds-first: lock, size, design, bench (14 of
14), coverage, mutants (28 of 30, 19 of 20), structure, crossings, equiv,
rtl, gatesim (20 of 20), placement, macros, grid, routing, power, ir, drc
(0 judged markers), lvs, corners, parasitics, sdc, constrained, exceptions
and goals. The open items, as printed (pending text left out)::

    OPEN  electrical   10 of 13 items passed
        fail slew/func/SS: 2 pins over; worst place15024/A 0.3267 ns (at most 0.32), place15026/A 0.3235 ns (at most 0.32)
        fail slew/shift/SS: the same 2 pins
        fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_in[1], scan_in[2], scan_in[4]
    OPEN  slack        40 of 42 items passed
        fail hold/func/FF: -0.000499 ns (at least 0), scan_in[0] to bank[7].channel.queue.slot[2].entry_data[29]$_DFF_P_/SI; 1 of 30082 endpoints miss, by 0.000499 ns in all
        fail hold/shift/FF: the same endpoint
    PASS  clocks       slew/func/TT and slew/shift/TT: 59.366 ps (at most 60), intake.queue1[34]$_DFFE_PP_/CLK; 0 of 14414 pins over

Against run gds-first: hold at FF from -3.4 ps on 8 endpoints (the
reorder buffer's entry 2) to -0.5 ps on 1 (a scan-input shift path, which
the swaps cannot slow: its only cell is an RVT hold buffer); slew at SS
from 374.2 ps on 7 pins to 326.7 ps on 2; clock slew at TT from 64.0 to
59.4 ps, within the limit; the three unbuffered scan inputs unchanged.
``runs/signoff.csv`` was written by this run (generated by the command).

Figures of the run (report.json)::

    setup_slack_func_SS_ns   0.035115     hold_slack_func_FF_ns  -0.000499
    setup_slack_func_TT_ns   0.192973     hold_slack_func_SS_ns   0.001101
    clock_slew_ps           59.366        port_skew_ns            0.02894
    clock_latency_ns         0.3474       clock_skew_ns           0.09438
    utilisation_pct         53.29         placed_cells           82,186
    power_mw               103.54         (leakage 2.20)
    ir_drop_pct              0.86         drc_violations          0 (58,108 stock markers not judged)
    wire_length_um         852,665        router_violations       0

With the pending list brought up to date (clocks' row removed, the slack
and electrical rows given this run's figures), ``signoff run --only
slack,clocks,electrical -j 6`` ran again in a folder of its own (32
minutes)::

    OPEN  electrical   10 of 13 items passed
    OPEN  slack        40 of 42 items passed
    PASS  clocks       16 of 16 items passed
    SIGNOFF PARTIAL dmem (not signed off): 1 passed; open: slack, electrical; not run: (the other checks)

The open items are those listed above, each under its pending row.

Own checks of make signoff, on the base_eco variant's final database:

all three passed::

    shifted 12918 cycles at 10 ns, window 2153
    chain  length  database  parity  database  errors  result
        0    2025      2025       1         1       0  pass
        1 to 6 2023    2023       1         1       0  pass   (six rows)
        7     247       247       1         1       0  pass
    SCAN SHIFT PASS
    checked 248 core_clk and 27 csr_clk edges from edge 3 after each reset input fell
    FOUR STATE PASS
    SLVT share, 5001 of 82186 cells                 6.1 %          <= 35  pass

The landing checks
------------------

``make ci`` ran from a clean clone of commit 53ea7ab in an empty build
folder, its two lanes side by side, while this sign-off ran: ``ci: 10
passed, 0 failed in 2241 s`` (37 min 21 s; the RTL lane 673 s, the flow
lane 2,241 s, of which the flow through placement 1,931 s).

.. image:: dmem_gds.png
   :width: 600

The picture (``scripts/gds_png.py`` on the GDS of the base_eco variant, M2
to M9) is the layout of run gds-first, since no wire changed.
