.. ============================================================================
.. round2-trial.rst                   Round 2's routed path on a real edit
.. ============================================================================

============================================================================
Run round2-trial: round 2 on a real edit, routed clean, hold fails by 4.1 ps
============================================================================

Round 2 (``eco/round2_hold_slew_routed.tcl``) made no edit in the 900 MHz
revision, so its routed path had never run. This run makes it edit, on a
scratch variant of the rounds, ``eco900_trial``, from the base's final
database of run clean-signoff (commit d2c9830), with round 2's margins
raised::

    make eco ECO900_VARIANT=eco900_trial ECO900_ROUTED_HOLD_MARGIN=10 ECO900_SLEW_MARGIN=20 FLOW_CORES=12

The released revision's variant, ``eco900``, and its settings are not
touched: round 1 keeps its hold margin of 5 ps (``ECO900_HOLD_MARGIN``),
and round 2 takes its own (``ECO900_ROUTED_HOLD_MARGIN``, by default the
same 5 ps).

Result, at commit 0247243 (eighth try): round 2 edits 44 cells, and the
die routes to 0 router violations in 7 passes. Of sign-off's checks on
the routed database, equiv, frozen, electrical, drc and lvs pass, and
slack **fails**: hold at FF misses by 4.1 ps on one scan input, since
routing the whole die again moves every net's parasitics after the
round's hold repair. Round 2's routed path is therefore not fit for use
yet. At the seventh try, drc and lvs failed as well, because the round
wrote its database after extraction; that is fixed.

Choice of margins
-----------------

Dry runs of round 2 (``DMEM_ECO_DRY_RUN=1``) on round 1's database of run
clean-signoff, 2 threads each:

=============  ==========  ==========================================  ===========
Hold margin    Slew        Edits                                       Nets again
=============  ==========  ==========================================  ===========
10 ps          10%         31 hold buffers (30 endpoints)              62
10 ps          20%         12 slew buffers in 9 nets, 32 hold buffers  84
10 ps          30%         114 slew buffers in 81 nets, 3 resized,     272
                           32 hold buffers
15 ps          10%         2,767 cells (2,768 endpoints under 15 ps)   5,506
=============  ==========  ==========================================  ===========

Hold 10 ps with slew 20% edits both kinds with 44 new cells, and was taken.

Tries with incremental routing (2026-12-22 and 23)
--------------------------------------------------

Round 2 first routed incrementally: the wires of the 84 changed nets were
taken off and the router ran on the whole die around the kept wires, and
at a DRT-1231 (a pin without an access point) the wires of the named net
were taken off and routing started again, up to three attempts.

First try, 20:42 UTC, commit 608619c: round 1 gave the released result
again (40 swaps on 34 cells, +8.31 ps at 1.111 ns, hold +6.12 ps). Round 2
added its 44 cells, took 743 fill cells out beside them, left
legalisation no cell to move, and took the wires off 84 nets; hold went
to +10.02 ps at FF, setup stayed +8.31 ps. After 12 min 46 s of the
router's first pass (60%, 617 violations, 38 GB), the router stopped::

    [ERROR DRT-1231] Pin bank\[14\].channel.queue.slot\[1\].entry_data\[47\]$_DFF_P_/D does not have access point
    Error: round2_hold_slew_routed.tcl, 214 ECO: the router names bank[14].channel.queue.slot[1].entry_data[47]$_DFF_P_/D, which is no pin of the block

The database holds the instance with its brackets escaped; the remedy
looked it up without them. Fixed in commit 51cd29a.

Second try, 21:05 UTC, commit 51cd29a, 8 threads: the remedy took the
wires off ``bank\[14\].channel.input_data\[47\]``; the second attempt's
first pass took 21 min 17 s (1,512 violations, 40.6 GB). It was stopped
at 21:58 so that the release run's router (38.5 GB) would not run beside
it. A third try, 23:26 UTC, was killed by the kernel for memory when the
release run's sign-off started beside it.

Fourth try, 01:07 UTC, commit bef5b81, 14 threads, alone: after the same
first stop, the second attempt's passes left 1,512 and 1,278 violations
(11 min 34 s and 11 min 40 s, 43.0 GB), and in its third pass the router
stopped at another queue-slot flop::

    [ERROR DRT-1231] Pin bank\[8\].channel.queue.slot\[0\].entry_data\[23\]$_DFF_P_/D does not have access point

The third attempt was stopped at 01:57, before the session's end.

Fifth try, 02:19 UTC, commit 943bac6, 12 threads, alone: at the first
DRT-1231 (the same pin) the round took off every signal and clock wire
(82,566 nets) and routed the die again from its global routes, in the
same session, bounded by 20 passes. That router run started its first
pass at the 617 violations that the stopped one had counted, left 30,194,
5,210, 3,861, 745 and then 617 after every pass from the fifth to the
twenty-first, in 56 min 38 s (41.9 GB peak). The round's new check of
the router's last count stopped it::

    ECO: detailed routing: 21 passes, 617 violations left
    Error: round2_hold_slew_routed.tcl, 232 ECO: detailed routing left 617 violations

Of the 617 markers in its report, 457 name a gated clock net, and 380 of
those a clock net against a supply rail on M1 or M2; the five that were
looked up in the database lay at BUFx12 clock buffers. The flow's router
on the same trees (run release-1.1) reported 2 to 4 markers of a clock
root net against a supply net after its second and third passes, and
none at its end.

Round 2 routed as the flow routes
---------------------------------

Since commit 85f5040 round 2 makes no incremental attempt: after its
global routes it takes off every fill cell and every signal and clock
wire, and routes the die in one router run from the global routes,
bounded by the flow's 20 passes, as the flow routes a fresh database.
Fill goes back in after routing.

Sixth try, 03:43 UTC, commit 85f5040, 12 threads, alone: 0 violations
after 6 passes (29,586, 4,626, 3,214, 120, 6, 0), and the round wrote
its database at setup +3.32 ps and hold -5.38 ps in its own timing. But
the fill was taken out only after legalisation, and ``filler_placement``
placed 749 fill cells where 137,033 had stood: the placer's grid still
held the old fill. Sign-off's checks were started on it and stopped after
equiv (6 of 6) passed, since the database was to be made again.

Seventh try, the result, 05:04 UTC, commit 3ef3416 (fill taken out before
legalisation), 12 threads, alone on the machine (15 cores, 47 GB).
Round 1 ran again, since the fill window setting left the rounds' common
settings, and gave the same 40 swaps::

    ECO: 40 swaps on 34 cells, 0 swaps taken back for hold
    ECO: timing after repair, the changed nets without wires: worst setup 8.31 ps, total 0.00 ps on 0 endpoints, worst hold 10.02 ps
    ECO: 44 new or resized cells
    ECO: 137033 fill cells taken out
    ECO: 0 cells moved by legalisation, 84 nets to route again
    ECO: the wires of 82566 signal and clock nets taken off
    ECO: detailed routing: 7 passes, 0 violations left
    [INFO DPL-0001] Placed 137042 filler instances.
    ECO: timing after routing and extraction: worst setup 12.53 ps, total 0.00 ps on 0 endpoints, worst hold -4.15 ps

==============================  ===========  ==================================
Step                            Time         Note
==============================  ===========  ==================================
Round 1                         1 min 41 s   40 swaps on 34 cells
Round 2 outside the router      6 min 7 s    12 slew buffers in 9 nets,
                                             32 hold buffers; fill,
                                             extraction, timing
Detailed routing                58 min 12 s  29,329, 4,704, 3,235, 82, 3, 3
                                             and 0 violations; 40.6 GB peak
Round 2 in all                  64 min 19 s  database at 06:10:55
Final report and GDS            4 min 24 s
==============================  ===========  ==================================

Sign-off's checks on it, from 06:17 UTC::

    signoff run signoff/dmem_eco.toml --only equiv,frozen,slack,electrical,drc,lvs -D variant=eco900_trial -j 10 --out build/signoff/dmem_eco-trial

gave::

    PASS  equiv        6 of 6 items passed, 104 s
    PASS  frozen       10 of 10 items passed, 178 s
    FAIL  lvs          6 of 7 items passed, 241 s
            fail gds/wires: 13 wires, vias or pins of the database are missing from the GDS: on M2 at 118.554 31.203 um, on M2 at 118.554 42.237 um, on M2 at 46.734 93.537 um, on M2 at 132.816 100.017 um, on M2 at 22.794 103.185 um and 8 more
    PASS  electrical   13 of 13 items passed, 276 s
    FAIL  slack        40 of 42 items passed, 278 s
            fail hold/func/FF: -0.004149 ns (at least 0), request_xbar.row2[7]$_DFFE_PP_/QN to bank[4].channel.queue.slot[1].entry_data[3]$_DFF_P_/SI; 1 of 30082 endpoints miss, by 0.004149 ns in all
            fail hold/shift/FF: -0.004149 ns (at least 0), request_xbar.row2[7]$_DFFE_PP_/QN to bank[4].channel.queue.slot[1].entry_data[3]$_DFF_P_/SI; 1 of 30082 endpoints miss, by 0.004149 ns in all

    FAIL  drc          2 of 7 items passed, 521 s
            fail gds/wires: 13 wires, vias or pins of the database are missing from the GDS: (the same 13 places)
            fail rule/M2.S.6: 321 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (148.78, 160.44) in dmem, (147.91, 160.28) in dmem, (146.15, 159.94) in dmem and 318 more; stock blocks have none
            fail rule/M3.S.6: 1827 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (147.92, 163.29) in dmem, (147.84, 163.18) in dmem, (148.67, 165.21) in dmem and 1824 more; stock blocks have none
            fail rule/V1.M2.EN.2: 23212 of 'enclosure of V1 by M2 on one side : 5nm' at (150.31, 163.54) in dmem, (151.35, 162.62) in dmem, (150.45, 162.76) in dmem and 23209 more; stock blocks have none
            fail rule/V1.S.3: 19 of 'Min. corner-to-corner spacing between two V1 instances—both without a 5 nm M2 end-cap : 30nm' at (147.30, 165.95) in dmem, (121.60, 90.28) in dmem, (119.87, 92.98) in dmem and 16 more; stock blocks have none
            note: the deck ran on 97 of the die's 484 windows; --seed draws others
    SIGNOFF FAIL dmem_eco (not signed off): 3 passed; failed: drc, lvs, slack; not run: ...

The six checks took 8 min 45 s on 10 threads.

What the failures show
----------------------

- Hold: round 2 repairs hold before routing (+10.02 ps at FF on the
  estimated wires of the changed nets), but routing the whole die again
  changes every net's parasitics, and one scan input then misses by
  4.1 ps at FF. The round has no repair after routing; one would need a
  second, incremental routing, the path that failed above. The round's
  own timing after routing (-4.15 ps) agrees with sign-off's.
- DRC: the flow's router stores its small M2 pieces (end caps beside
  V1 and the like) as patches: the released revision's DEF holds 160,313
  of them (``RECT ( -23 -9 0 9 )`` and such), and so does the base's
  ``5_2_route.odb`` straight after its router stage. Round 2's routed
  database held none, and the deck's 23,212 short V1 enclosures and the
  corner spacings on M2 and M3 are the kind of marker that such pieces
  prevent. Cause: round 2 wrote its database after ``extract_parasitics``,
  and extraction takes the patches out of the wires in memory. The probe
  ``patches_probe.tcl`` (in this folder) shows it on the flow's gcd
  example for the kit: its DEF holds 507 patches after routing, after
  fill and after the supply connections, and none after extraction.
  Commit 0247243 writes round 2's database before extraction.
- GDS: the 13 places are wire ends that the router wrote as a short M2
  step with no extension, for example ``( 118560 * ) ( 118557 * 0 )`` in
  the DEF at the net ``_001021_``. KLayout's DEF reader joins such paths
  ("Joining path (or parts of it) because of short-edged begin or end
  segments", 13 warnings in the GDS merge log), and the joined shapes
  differ from the database's.

Eighth try
----------

Eighth try, 06:40 UTC, commit 0247243 (database written before
extraction), 12 threads; round 1's result was kept, since its stamp did
not change. Round 2 repeated the seventh try's route exactly (29,329,
4,704, 3,235, 82, 3, 3 and 0 violations; setup +12.53 ps and hold
-4.15 ps in its own timing), and its DEF now holds 159,829 patches; the
GDS merge log has no "Joining path" warning. Round 2 ended at 07:52:47.
Sign-off's checks, 14 threads, 6 min 58 s::

    PASS  equiv        6 of 6 items passed, 90 s
    PASS  electrical   13 of 13 items passed, 161 s
    FAIL  slack        40 of 42 items passed, 162 s
            fail hold/func/FF: -0.004149 ns (at least 0), request_xbar.row2[7]$_DFFE_PP_/QN to bank[4].channel.queue.slot[1].entry_data[3]$_DFF_P_/SI; 1 of 30082 endpoints miss, by 0.004149 ns in all
            fail hold/shift/FF: -0.004149 ns (at least 0), request_xbar.row2[7]$_DFFE_PP_/QN to bank[4].channel.queue.slot[1].entry_data[3]$_DFF_P_/SI; 1 of 30082 endpoints miss, by 0.004149 ns in all
    PASS  frozen       10 of 10 items passed, 168 s
    PASS  lvs          7 of 7 items passed, 241 s
    PASS  drc          3 of 3 items passed, 414 s
            note: the deck ran on 97 of the die's 484 windows; --seed draws others
    figures: period_ns=1.111 setup_slack_ns=0.012533 hold_slack_ns=-0.004149
    SIGNOFF FAIL dmem_eco (not signed off): 5 passed; failed: slack; not run: ...

So the 13 lost wire ends and the deck's markers came from the missing
patches, and the hold miss is what is left.

Released revision
-----------------

With these commits the rounds' stamps change, so ``make eco`` runs
rounds 1 and 2 of the ``eco900`` variant again. Run on release 1.1's
build folder at commit 3ef3416 (06:13 to 06:22 UTC, 4 threads): round 2
made no edit, and ``6_final.odb`` is byte for byte the database of
release 1.1 (SHA-1 23212111, before and after). The new GDS is of the
same length as run clean-signoff's and differs from it only inside its
196 date records (1,568 bytes, compared record by record).

Not done
--------

- Round 2's routed path fails sign-off's slack check on a real edit
  (hold at FF by 4.1 ps on one scan input). It must not be used until a
  routed edit passes these checks.
- The next things to try for hold: a hold margin that covers the change
  from routing the die again, or a hold repair after routing followed by
  incremental routing of the repaired nets. Neither was run.
- The router needs about 41 GB and an hour for this die, so each try must
  run with nothing else heavy on the machine.
