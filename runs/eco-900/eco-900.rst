.. ============================================================================
.. eco-900.rst                        900 MHz ECO rounds on the rebuilt base
.. ============================================================================

====================================================
Run eco-900: 900 MHz rounds on the rebuilt base
====================================================

This run applied the rounds of ``eco/`` (``make eco``) to the final
database of run base-rebuild, the closing ECO's ``base_eco/6_final.odb``,
as the flow variant ``eco900``. The rounds share ``flow/eco_lib.tcl``
(commit d45508e). The start has 82,323 standard cells with a signal pin
(taps, fill cells and SRAMs left out), so the 5% limit allows 4,116
touched cells.

Rounds
------

Each round's figures come from its own log (``ECO:`` lines), and the last
round's from the whole sign-off of ``signoff/dmem_eco.toml``. Setup is at
SS and hold at FF, both at 1.111 ns and in both modes.

=================  ==========  ==========  =========  ============================  ==============
Round              WNS (ps)    TNS (ps)    Hold (ps)  Cells touched                 Equivalence
=================  ==========  ==========  =========  ============================  ==============
Start              -9.39       -31.60      +7.15      n/a                           n/a
round1_setup_vt    +10.36      0           +7.15      13 resized (15 swaps)         pass (1)
round2 (routed)    +10.36      0           +7.15      none: no edit                 pass (2)
Sign-off           +10.4       0           +7.1       13 resized, 0 added or moved  pass (3)
=================  ==========  ==========  =========  ============================  ==============

(1) ``make eco-check-round1_setup_vt``: equiv, frozen, slack,
placement, clocks, bench and goals against the round's database
(``SIGNOFF PARTIAL``, 6 checks pass and clocks is open on its pending
row; 0.0158% of 82,323 cells touched). Its first run left out clocks and
bench, and the goals then failed on figures that only those checks
measure, so the target now runs them too.
(2) The round found nothing to repair and copied its input, so its
database is byte for byte that of round 1.
(3) Whole sign-off of the variant's final database, ``SIGNOFF OPEN`` with
clocks open on its pending row.

Round 1
-------

At 1.111 ns the start missed setup on 7 endpoints, all but one from
``intake.check_packet[82]``, which feeds the grant and cancel logic of
the request crossbar::

    ECO:      -9.39 ps  request_xbar.grant_valid[9]$_SDFF_PN0_/D from intake.check_packet[82]$_DFF_P_/QN
    ECO:      -6.39 ps  request_xbar.cancel_return[0]$_SDFF_PN0_/D from intake.check_packet[82]$_DFF_P_/QN
    ECO:      -4.81 ps  reorder.entry[9].gate.gate/ENA from return_xbar.select1[14]$_SDFF_PN0_/QN

The slowest stage on each path is an RVT or LVT gate driving the select
and grant nets (NOR2, XOR2, OA21), 58 to 136 ps a stage. The round gave
each path's slowest stage a faster twin, RVT to LVT or LVT to SLVT, in
four passes until no endpoint was under its 10 ps aim. It swapped 15
times on 13 cells and took back none for hold::

    ECO: timing after the swaps: worst setup 10.36 ps, total 0.00 ps on 0 endpoints, worst hold 7.15 ps
    ECO: 15 swaps on 13 cells, 0 swaps taken back for hold

Round 2
-------

The routed round buffers any input port that meets logic, repairs slew
with a 10% margin and hold with 5 ps, and routes the changed nets
incrementally. On this database every port already has its buffer from
the flow and nothing was under its margins::

    ECO: 0 port buffers
    ECO: 0 new or resized cells
    ECO: no edit: .../eco900/round2_hold_slew_routed.new.odb is the input

Its routing path (incremental detailed routing with the DRT-1231 remedy)
therefore did not run in this run, and stays untested on a real edit.

Sign-off
--------

``signoff run signoff/dmem_eco.toml -j 6 --record`` on the variant's final
database (38 minutes, beside other jobs)::

    SIGNOFF FAIL dmem_eco (not signed off): 28 passed; failed: clocks; not applicable: antenna, rebuilt, levels, faults, record

Equiv (14,414 registers and 242 outputs against the synthesized
netlist), frozen (ports, pins, outline, clock tree, logic, V7 to M9), slack
in both modes at every corner, electrical, drc, lvs, gatesim, power
(102.8 mW on the workload at 1.111 ns) and ir (0.88% on VDD) pass, with
the goals: period 1.111 ns and 0.016% of cells touched. That figure was
taken of 82,186 cells, the count of the earlier base that the
configuration then held; the configuration now divides by 82,323, which
changes it in the fourth digit. Clocks fails on the base's tree, which the
rounds may not change: clock slew at TT 74.6 ps on 19 pins, as in run
base-rebuild. It stands in ``signoff/pending`` as ``dmem_eco:clocks``,
and a second whole run with that row and the new divisor (``-j 7``, 37
minutes beside other jobs) gave::

    SIGNOFF OPEN dmem_eco (not signed off): 28 passed; open: clocks; not applicable: antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` holds that run's figures.
The own scan shift (all eight chains), four-state and SLVT checks pass on
this database (SLVT 5.7% of the cells, 4,663 of 82,323).
