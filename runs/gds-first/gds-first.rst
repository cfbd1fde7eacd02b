.. ============================================================================
.. gds-first.rst                      First final database, GDS and sign-off
.. ============================================================================

=============================================
Run gds-first: to GDS, and the whole sign-off
=============================================

The global-route database of run route-first (frozen RTL of commit
f4a478c, flow of commit 55f924c, derating of run route-derate's second
setting: no overflow, setup +46.0 ps and hold +10.0 ps in the repair
tables) was taken through detailed routing, fill, finish and GDS with
``make gds FLOW_CORES=8 ROUTE_END_ITERATION=8``, and then through ``make
signoff`` (the whole ``signoff run signoff/dmem.toml`` with 11 cores, then
the own scan shift, four-state and target scripts) and ``make timing-1111``
(3 cores) side by side. The flow of this run is that of commit 05893ef;
no flow file changed between route-first's global routing and this run.

Detailed routing
----------------

The router ended with no violation after eight passes, in 3 hours 40
minutes on 8 threads (36.7 GB at its peak). The cap of eight passes was
not reached. The first two passes take three quarters of the time::

    pass   violations   minutes
       0       29,772      56.0
       1        4,596      68.1
       2        3,483      52.5
       3           66      25.6
       4           10       3.3
       5            3       0.4
       6            3       0.2
       7            0       1.9

    Total wire length = 852663 um   (M2 129,021, M3 268,015, M4 192,297,
                                     M5 169,958, M6 83,798, M7 9,571)

Fill cells, the final report (7 minutes) and the GDS merge (23 s) took 9
minutes. The final report's own drop analysis read a worst drop of 12.1
mV on VDD and 9.6 mV on VSS, and 117 mW in total; these are the flow's
estimates, and sign-off's figures below are those that count.

Only the router's report after pass 5 was written (the flow reports every
fifth pass), so the first pass's markers could not be set against local
density with ``scripts/drc_bins.py``; a later run that needs that
comparison passes ``-drc_report_iter_step 1``.

The whole sign-off
------------------

``signoff run signoff/dmem.toml -j 11`` took 34 minutes; the deck check,
on 97 of the die's 484 windows (the check's own sample), ended last. With
the pending list of commit cc2407a, which still named every check as
waiting for a final database, every check passed its items apart from four
misses of the final database; the other failures were only the list's
stale rows ("nothing fails under the pending row"). Lock, size, design,
bench (14 of 14), coverage and mutants passed outright. Placement,
macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics,
sdc, constrained, exceptions, structure, crossings, equiv, rtl, gatesim
(20 of 20 runs) and goals failed only on their stale row, every other
item passing. The four open checks, as printed (the shift mode's lines, which
repeat func's, shortened, and the pending rows' text left out)::

    OPEN  electrical   10 of 13 items passed
        fail slew/func/SS: 7 pins over; worst place15024/A 0.3742 ns (at most 0.32), place15026/A 0.3715 ns (at most 0.32)
        fail slew/shift/SS: the same 7 pins
        fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_in[1], scan_in[2], scan_in[4]
    OPEN  slack        40 of 42 items passed
        fail hold/func/FF: -0.003403 ns (at least 0), intake.check_packet[68]$_DFF_P_/QN to reorder.entry[2].control_reg[36]$_DFFE_PP_/D; 8 of 30082 endpoints miss, by 0.01464 ns in all
        fail hold/shift/FF: the same 8 endpoints
    OPEN  clocks       14 of 16 items passed
        fail slew/func/TT: 64.031 ps (at most 60), intake.queue1[34]$_DFFE_PP_/CLK; 2 of 14414 pins over
        fail slew/shift/TT: the same 2 pins
    OPEN  record       runs/signoff.csv has no row for dmem

Figures of the run (report.json)::

    setup_slack_func_SS_ns   0.035082     hold_slack_func_FF_ns  -0.003403
    setup_slack_func_TT_ns   0.193046     hold_slack_func_SS_ns   0.001537
    utilisation_pct         53.29         placed_cells           82,186
    core 209.088 x 211.680 um, die 213.408 x 216.000 um, aspect 1.012
    clock_latency_ns         0.3474       clock_skew_ns           0.09438
    power_mw               103.54         (SRAMs 79.82, clock 9.11, leakage 2.20)
    ir_drop_pct              0.86         ir_drop_mv              6.02
    drc_violations           0            drc_stock_markers      58,108 (15 rules that stock blocks break too)
    router_violations        0            wire_length_um        852,665
    mutants 93.3% (control 95.0%), lines 100%, branches 99.3%

Setup at SS read +35.1 ps against +46.0 ps in global routing's repair
table, 11 ps less. Hold at FF fell from +10.0 ps to -3.4 ps on eight
endpoints; the five that the hold report lists are all in the reorder
buffer's entry 2.

The misses, as read from the reports:

- Hold: eight endpoints miss by up to 3.4 ps at FF. The five listed are
  entry 2's control and data registers of the reorder buffer, reached from
  the intake's check register and entry 0's control register.
  Global routing repaired hold with 10 ps of margin on estimated wires.
- Slew at SS: seven pins from 320.1 to 374.2 ps against the 320 ps
  limit. The two worst are inputs of placement buffers (place15024,
  place15026); one is a scan input (dma.request0_addr[10]/SI).
- Clock slew at TT: two register clock pins over 60 ps, the worst
  intake.queue1[34]/CLK at 64.0 ps.
- Port buffers: scan_in[1], scan_in[2] and scan_in[4] drive a scan flop's
  scan input with no buffer between. The other five scan inputs reach
  their chains through hold buffers that global routing placed at the
  port; nothing in the flow buffers a scan input once the chains are
  stitched after placement.

All four are local and fit an ECO on the routed database: hold and slew
repair with the extracted parasitics, a buffer at each of the three scan
inputs, and a larger driver or a split for the clock leaf, followed by
incremental global and detailed routing. That stage is not written yet.

Own checks of make signoff
--------------------------

After the sign-off command, ``make signoff`` ran the own scripts on the
final database and the RTL; all three passed::

    shifted 12918 cycles at 10 ns, window 2153
    chain  length  database  parity  database  errors  result
        0    2025      2025       1         1       0  pass
        1 to 6 2023    2023       1         1       0  pass   (six rows)
        7     247       247       1         1       0  pass
    SCAN SHIFT PASS
    scan-shift: Verilator 5.046, netlist and build 203 s, run 3 s
    checked 248 core_clk and 27 csr_clk edges from edge 3 after each reset input fell
    FOUR STATE PASS
    SLVT share, 4991 of 82186 cells                 6.1 %          <= 35  pass

``make signoff`` itself ended with status 2, since the sign-off command
did not pass. The build folder held the stages from the earlier runs, so
this was not a rebuild from a clean checkout; the flow's content stamps
matched, and no stage before detailed routing ran again.

Timing at 1.111 ns
------------------

``make timing-1111`` (sign-off's slack check at the 900 MHz period, 3
cores, 10 minutes) on the same final database::

    fail setup/func/SS: -0.009918 ns (at least 0), reorder.head[0]$_SDFF_PN0_/QN to reorder.out0_data[12]$_DFFE_PP_/D; 12 of 30089 endpoints miss, by 0.05525 ns in all
    fail hold/func/FF: -0.003403 ns, the same 8 endpoints as at 1.156 ns
    figures: period_ns=1.111 setup_slack_ns=-0.009918 hold_slack_ns=-0.003403

Twelve endpoints miss setup by 55 ps in all; the five listed are the
reorder buffer's output registers (from its head pointer) and entry data
registers (from the intake's check register). The margin of 45 ps that the flow kept at global routing
was 35 ps after routing, which is why the faster period misses by 10 ps.

.. image:: dmem_gds.png
   :alt: GDS of run gds-first, M2 to M9
