.. ============================================================================
.. hold-count.rst                     HOLD_CYCLES mend, both revisions again
.. ============================================================================

==============================================================================
Run hold-count: the HOLD_CYCLES mend laid out and signed off in both revisions
==============================================================================

``HOLD_CYCLES`` counted the store buffer's drain-priority hold flag. That
flag is set for a partly covered slot-1 load while an older slot-0 load
dispatches, and is clear while a partly covered slot-1 load waits for its
slot-0 store, so the counter read one cycle too many in the first case and
missed cycles in the second. Commit eb2975b gives the counter its own
registered event, the oldest load in the check stage covered on some but
not all of its lanes. The drain priority is unchanged. Commit d6fa9f3 adds
exact checks to the ``csr_watermark`` run of the testbench:

=====================================================  =========  ==========  ======
Case                                                   Expected   Before fix  After
=====================================================  =========  ==========  ======
Slot-1 load held beside a dispatching load, WM 8       1          2           1
The same at ``WATERMARK`` 0                            0          1           0
The same at ``WATERMARK`` 1                            0          1           0
Load held behind a store waiting for a full buffer     27         26          27
=====================================================  =========  ==========  ======

With the probes bound the count must also equal the probes' own count of
cycles in which the oldest load in check is partly covered, formed from
the buffer entries without the design's compare. ``make sim-age-selftest``
applies the old counter as a planted fault and sees the run fail::

    tests/cases/hold_cycles_drain_priority.patch: BENCH FAIL csr_watermark: HOLD_CYCLES rose by 26 over load held behind a store waiting for a full buffer, expected 27

Sign-off's mutant run on the mended RTL leaves mutants 14 and 107 alive as
before, and ``make proof-mutants`` proves both again, with the new flop
in the miter's state comparison (ready_store0 in 7 s, second_write step
in 652 s).

Both revisions were laid out again from synthesis, in a clone of the
project's checkout with an empty build folder, on 8 threads and the
detailed router on 12. The stages ran by hand (``make base-eco``, then
``make eco``, then each revision's whole sign-off and views) so that the
sign-offs could start while the next stage ran.

First layout (commit eb2975b)
-----------------------------

Synthesis gave 76,146 cells. Global routing had no overflow (27.09% of
the derated tracks), with setup +46.2 ps at SS and hold +14.0 ps at FF
after 2,052 hold buffers; the clock step moved 117 pins onto 25 leaf
buffers. The detailed router's passes left 30,483, 4,556, 3,285, 73, 8,
5, 5 and 0 violations in 1 h 13 min (38.5 GB peak). The closing ECO
swapped one buffer, and 12 pins stayed between its 288 ps aim and the
320 ps limit (worst 290.7 ps).

The base's whole sign-off failed on clocks alone::

    FAIL  clocks       15 of 16 items passed, 922 s
            fail port_skew/func/SS/core_clk: 0.07913 ns (at most 0.0578), intake.check_packet[82]$_DFF_P_/CLK at 0.277, mean 0.3561; 1 of 1249 port registers over
    SIGNOFF FAIL dmem (not signed off): 27 passed; failed: clocks; ...

Setup was +26.4 ps at SS, hold +7.2 ps at FF, power 100.8 mW and drop
1.02%. The tree builder had left ``intake.check_packet[82]`` on the net
``clknet_1_0__leaf_intake.check_clk``, which also drives five leaf
buffers of the intake check clock, so the register skipped one buffer
stage::

    clkbuf_1_0__f_intake.check_clk/Y output arrival 287.2
    intake.check_packet[82]$_DFF_P_/CLK input arrival 295.4
    clkbuf_leaf_4_intake.check_clk/A input arrival 302.2

It was the only register clock pin on such a branch in the tree. Commit
9b78ca3 moves every register clock pin on a net that also drives tree
buffers onto a leaf buffer of its own, right after the tree is built and
before the chains are stitched, and the layout ran again from the clock
tree.

At 1.111 ns the first layout started at -18.6 ps on 6 endpoints. Round 1
swapped 29 times on 20 cells and reached +10.7 ps. Round 2 then found one
pin over its slew aim (10% under the 320 ps limit), added one buffer and
began to take every wire off to route the whole die again. It was
stopped: that routing moved one endpoint's hold by 14 ps in run
round2-trial, and the pin was within the limit, as the same pins are in
the base. Commit 9940610 sets round 2's slew margin to 0, so that round 2
adds buffers only for pins over the limit.

Second layout (commit 9b78ca3)
------------------------------

The layout ran again from the clock tree. The new step moved the one
branch pin::

    [INFO FLW-0952] 1 register clock pins on tree branches moved to 1 leaf buffers

The placement is the first layout's, with +34.7 ps of core_clk slack at
SS and ideal clocks (``place_report.txt`` of the landing checks at the
same commit). Global routing had no overflow (27.12% of the derated
tracks) and took 24 min 38 s. Repair ended at +45.4 ps of setup at SS
and +14.0 ps of hold at FF, with 2,277 hold buffers and 30 more after
the clock step::

    [INFO FLW-0971] round 1: 98 clock pins over 50 ps moved to 23 leaf buffers
    [INFO RSZ-0032] Inserted 30 hold buffers.
    [INFO FLW-0972] worst clock pin slew 50.0 ps at the slow corner

The detailed router's passes left 30,629, 4,600, 3,169, 81, 7, 7 and 0
violations in 1 h 12 min on 12 threads (38.2 GB peak), with the landing
checks running beside it. The closing ECO swapped one buffer to SLVT for
slew, and 23 pins stayed between its 288 ps aim and the 320 ps limit::

    ECO: swap place14361 BUFx10_ASAP7_75t_L -> BUFx10_ASAP7_75t_SL (slew 300.6 ps at _087638_/A1); worst setup slack 22.75 ps
    ECO: 1 cells swapped

900 MHz rounds
--------------

At 1.111 ns the start missed setup on 10 endpoints, most of them the
enables of the reorder entries' clock gates from the return crossbar's
select flops::

    ECO:     -22.25 ps  reorder.entry[12].gate.gate/ENA from return_xbar.select1[3]$_SDFF_PN0_/QN
    ECO:     -13.90 ps  reorder.entry[13].gate.gate/ENA from return_xbar.select0[5]$_SDFF_PN0_/QN
    ECO:     -12.87 ps  bank[11].channel.queue.slot[1].gate.gate/ENA from bank[11].channel.queue.head_index[1]$_SDFFE_PN0P_/QN

Round 1 swapped 26 cells to faster threshold voltages in 12 passes::

    ECO: timing after the swaps: worst setup 4.92 ps, total 0.00 ps on 0 endpoints, worst hold 4.12 ps
    ECO: 26 swaps on 26 cells, 0 swaps taken back for hold

``intake.check_gate.gate/ENA`` stayed at +4.9 ps, under the round's
10 ps aim. Round 2 then found the worst hold, +4.1 ps at FF and the
base's own, under its margin of 5 ps, added three hold cells and began to
route the whole die again. It was stopped, for the reason given above for
the slew buffer, and commit 2b6cb83 sets round 2's routed hold margin to
0 as well, so that round 2 repairs only misses of the sign-off limits.
Run again with both margins at 0, round 1 gave the same 26 swaps and
round 2 made no edit::

    ECO: 0 new or resized cells
    ECO: no edit: .../eco900/round2_hold_slew_routed.new.odb is the input

Sign-off of both revisions
--------------------------

``signoff run signoff/dmem.toml -j 8 --record`` and ``make eco-signoff
SIGNOFF_FLAGS=--record``, in the project's checkout on this run's build
folder, ran partly side by side::

    SIGNOFF PASS dmem: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dmem_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` is the file that these two runs wrote. The ECO goal
now divides by this base's 82,288 cells (0.0316% touched).

===============================  =================  =================  ====================
Figure                           Base, 1.156 ns     ECO, 1.111 ns      clean-signoff base
===============================  =================  =================  ====================
Setup at SS                      +22.8 ps           +4.9 ps            +31.5 ps
Hold at FF, both modes           +4.1 ps            +4.1 ps            +6.1 ps
Hold at TT                       +16.2 ps           +16.2 ps           +16.6 ps
Clock slew at TT                 43.0 ps            43.0 ps            43.5 ps
Port skew, core_clk at SS        48.9 ps            48.9 ps            16.8 ps
core_clk latency / skew at SS    358 ps / 118 ps    358 ps / 118 ps    345 ps / 59 ps
Signal slew at SS                280.8 ps           281.1 ps           286.1 ps
Power on the workload            100.8 mW           103.0 mW           100.6 mW
Static IR drop, VDD / VSS        1.00% / 0.99%      1.04% / 1.03%      0.86% / 0.85%
Standard cells (signal pin)      82,288             82,288             81,749
Cell area / utilization          12,149 um2, 53.2%  the same           12,094 um2, 53.1%
Wire length                      845.1 mm           the same           852.3 mm
Router / deck violations         0 / 0              0 / 0              0 / 0
===============================  =================  =================  ====================

The moved register now arrives at 309.6 ps against the mean of 358.5 ps,
and it is still the worst port register. Setup and hold are lower than
run clean-signoff's, with 2,307 hold buffers at global routing against
1,461. The own checks pass on both revisions::

    SCAN SHIFT PASS          (8 chains: 2,025, 5 x 2,023, 2,024 and 247 flops, no error)
    FOUR STATE PASS
    SLVT share, 4716 of 82288 cells                 5.7 %          <= 35  pass
    SLVT share, 4725 of 82288 cells                 5.7 %          <= 35  pass

Views
-----

``make views REVISION=base`` fails one read-back item::

    FAIL sdc/shift/signoff: worst setup 4941.33 ps against sign-off's 4954.40 ps, worst hold 32.62 ps against 28.68 ps at SS, within 2 ps each

The written shift constraints refer the port budgets to one register's
clock pin, the one that the project's constraints find nearest the mean
register arrival. In OpenSTA that mean is taken with ``scan_en`` held at
1, when no rising edge passes the kit's clock gate, so the registers
behind the gates are left out of it, while sign-off's timer keeps them.
On release 1.1's layout the two means happened to agree within 2 ps.
This is read from the scripts and was not confirmed by a run. The target
stopped at the failure, so the delivered models' read-back did not run.
``make views REVISION=eco``, run after the ECO sign-off, fails the same
item with the same figures. The two abstracts are identical byte for
byte. The flat read-back that did run gives core_clk at SS a mean of
358.5 ps with registers from 278.4 to 395.9 ps, and the written models'
reset recovery excess rose to 321.8 ps at SS.

Views again (commit 0f43793)
----------------------------

Both read-backs confirm the cause. The written shift file named
``bank[4].channel.input_data[61]`` as core_clk's reference, where
sign-off's shift mode and both written func files use a register of the
mean over every register. ``flow/views/mode_sdc.tcl`` now chooses the
reference again once ``SE`` of the 81 gates is undecided, and writes it
into the shift file in place of the first::

    shift: reference of core_clk bank[4].channel.input_data[61]$_SDFFCE_PN0P_/CLK with the gates held, store_buffer.entry[6].data_reg[23]$_DFF_P_/CLK with every register
    shift: reference of csr_clk csr.rdata_reg[6]$_SDFFE_PN0P_/CLK with the gates held, csr.rdata_reg[6]$_SDFFE_PN0P_/CLK with every register
    shift: 1078 port delays of core_clk now count from store_buffer.entry[6].data_reg[23]$_DFF_P_/CLK
    shift: 152 port delays of csr_clk now count from csr.rdata_reg[6]$_SDFFE_PN0P_/CLK

``make views REVISION=base`` and ``REVISION=eco``, side by side, each
13 minutes (23:20 to 23:33)::

    views base: 87 read-back items pass, 0 fail
    views eco: 87 read-back items pass, 0 fail
    PASS sdc/shift/signoff: worst setup 4955.23 ps against sign-off's 4954.40 ps, worst hold 29.86 ps against 28.68 ps at SS, within 2 ps each

``make views-selftest REVISION=base`` fails each planted case::

    tests/cases/views_model_early_arc_removed.py: FAIL liberty/bound: 3 port slacks of the model above the flat netlist's ...
    tests/cases/views_model_hold_lowered.py: FAIL liberty/bound: 1 port slacks of the model above the flat netlist's {req0_valid hold_rise +48.29 ps}
    tests/cases/views_shift_scan_en_port.tcl: FAIL sdc/shift/endpoints: 7137 unconstrained endpoints ...

Largest pessimism of the delivered models (flat slack minus model slack,
ps), the same in both revisions:

====================================  ==================  ==================
Kind                                  SS: nom, str, weak  FF: nom, str, weak
====================================  ==================  ==================
Input setup                           33.0, 38.1, 0.5     13.0, 14.0, 0.5
Input hold                            8.1, 0.5, 31.2      3.7, 0.5, 13.9
Output setup (max clock to output)    15.5, 1.4, 17.4     23.9, 1.7, 26.7
Output hold (min clock to output)     2.1, 15.1, 0.5      2.9, 23.5, 0.5
Reset recovery                        32.3, 34.5, 0.5     10.4, 12.1, 0.5
====================================  ==================  ==================

Against release 1.1's layout, input hold under weak drivers rose from
30.4 to 31.2 ps, above the 30 ps aim; input setup (38.1 ps) and reset
recovery (34.5 ps) stay above it. The integration notes (sections 9 and
10) give the windows, insertion delays and the written models' excess of
this run.

Excerpts: ``readback_base.txt`` and ``readback_eco.txt`` (each revision's
read-back report without the per-port window and comparison lines),
``dmem_shift_head.sdc`` (the head of the written shift constraints) and
``dmem_slow_head.lib`` (the head of the delivered slow model).

Release runs
------------

In the project's checkout at commit 0f43793, with ``build`` on this run's
build folder, side by side from 23:37 to 00:10:

- ``signoff run signoff/dmem.toml --release -j 6 --out build/signoff/rel-dmem``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS dmem: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

- ``signoff run signoff/dmem_eco.toml --release -j 6 --out build/signoff/rel-dmem_eco``::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS dmem_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Base at 1.111 ns
----------------

``make timing-1111`` (sign-off's slack check on the base's final
database at 1.111 ns, 6 threads, 199 s) at commit 6b05667, the start of
round 1 as sign-off times it::

    FAIL  slack        41 of 42 items passed, 199 s
            fail setup/func/SS: -0.022245 ns (at least 0), return_xbar.select1[3]$_SDFF_PN0_/QN to reorder.entry[12].gate.gate/ENA; 10 of 30091 endpoints miss, by 0.09128 ns in all
    figures: period_ns=1.111 setup_slack_ns=-0.022245 hold_slack_ns=0.004121

Not done
--------

- Round 1 leaves ``intake.check_gate.gate/ENA`` at +4.9 ps, under its
  10 ps aim. Hold is +4.1 ps at FF in both revisions.

Layout
------

``dmem_floorplan.png`` is drawn from the closing ECO's final database by
``scripts/floorplan_png.py`` at 1600 pixels (``doc/dmem.png`` is the same
at 800).
