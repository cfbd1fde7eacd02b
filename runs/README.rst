.. ============================================================================
.. README.rst                         Table of runs
.. ============================================================================

====
Runs
====

Each run that decided something has a record here, failed ones too. The
table below gives the stage that each run reached and its main figures.
Setup figures are at SS and 1.156 ns unless stated, hold at FF.

=============  ============  ==========  =======  ======  =========  ===========  ====================  =======
Run            Stage         WNS (ps)    TNS      Hold    Overflow   DRC          Area                  Commit
=============  ============  ==========  =======  ======  =========  ===========  ====================  =======
synth-depth    synthesis     n/a         n/a      n/a     n/a        n/a          10,055 um2 of cells   1852d31
place-base     placement     0           0        +4.5    1.05 est.  n/a          51.3% utilization     aa25aae
cts-trial      clock tree    -401        -48,012  -71.7   n/a        n/a          no repair (second)    aa25aae
cts-probes     clock tree    n/a         n/a      -60.5   n/a        n/a          3,751 hold buffers    33f67d1
route-base     global route  +21.3       0        +10.0   none       n/a          82,888 cells          f4a478c
route-base     detail route  n/a         n/a      n/a     n/a        36,504 (1)   stopped               f4a478c
route-fix      global route  +43.3       0        +10.0   none       n/a          82,806 cells          b1c616e
route-derate   global route  +19.2       0        -148.3  none       n/a          200 hold buffers      fc7ad93
route-derate   global route  +46.0 (2)   0        +10.0   none       n/a          251 hold buffers (3)  fc7ad93
route-first    global route  +46.0 (2)   0        +10.0   none       n/a          251 hold buffers      55f924c
route-first    detail route  n/a         n/a      n/a     n/a        29,772 (1)   stopped in pass 2     55f924c
place-spread   global route  +46.0 (2)   0        +10.0   none       n/a          494 hold buffers      05893ef
gds-first      sign-off      +35.1       0        -3.4    none       0 (4)        53.3% utilization     05893ef
base-eco       routed ECO    n/a         n/a      n/a     n/a        682 (5)      stopped (DRT-1231)    1f9ab4f
base-eco       sign-off      +35.1       0        -0.5    none       0 (4)        22 cells swapped      53ea7ab
base-fix       global route  +45.6 (2)   0        +14.0   none       n/a          82,323 cells          af5cf4c
base-fix       detail route  n/a         n/a      n/a     n/a        29,421 (1)   stopped, pass 1 (6)   af5cf4c
eco-trial      ECO round 1   +10.1 (7)   0        -0.5    n/a        n/a          27 cells swapped      3f5bde6
eco-trial      sign-off      +10.1 (7)   0        -0.5    none       0 (4)        25 checks pass        3f5bde6
views-base     views         n/a         n/a      n/a     n/a        n/a          49 read-backs pass    2a10c43
base-rebuild   global route  +45.6 (2)   0        +14.0   none       n/a          82,323 cells          af5cf4c
base-rebuild   sign-off      +35.6       0        +7.1    none       0 (4)        4 cells swapped       af5cf4c
eco-900        ECO round 1   +10.4 (7)   0        +7.1    n/a        n/a          13 cells swapped      d45508e
eco-900        sign-off      +10.4 (7)   0        +7.1    none       0 (4)        28 checks pass        d45508e
views-rebuild  views         n/a         n/a      n/a     n/a        n/a          49 read-backs each    d45508e
clock-wide     global route  +47.0 (2)   0        +14.0   none       n/a          2 clock pins (8)      2e973f8
clock-wide     global route  +50.3 (2)   0        n/a     none       n/a          stopped in hold (9)   2e973f8
clock-leaf     global route  +46.8 (2)   0        +14.0   none       n/a          2 clock pins (10)     71f0709
clean-rebuild  global route  +45.4 (2)   0        +14.0   none       n/a          0 clock pins (11)     a90bd77
clean-rebuild  detail route  n/a         n/a      n/a     n/a        21,538 (12)  stopped in pass 2     a90bd77
clock-leaf     global route  +45.7 (2)   0        +14.0   none       n/a          0 clock pins (13)     a90bd77
clean-signoff  global route  +45.7 (2)   0        +14.0   none       n/a          0 clock pins (14)     d2c9830
clean-signoff  sign-off      +31.5       0        +6.1    none       0 (4)        1 cell swapped        d2c9830
clean-signoff  ECO round 1   +8.3 (7)    0        +6.1    n/a        n/a          34 cells swapped      d2c9830
clean-signoff  ECO sign-off  +8.3 (7)    0        +6.1    none       0 (4)        28 checks pass        d2c9830
clean-signoff  views         n/a         n/a      n/a     n/a        n/a          49 read-backs each    d2c9830
views-margins  views         n/a         n/a      n/a     n/a        n/a          87 read-backs each    bef5b81
round2-trial   ECO round 2   +8.31 (7)   0        +10.02  n/a        1,278 (15)   stopped (DRT-1231)    bef5b81
round2-trial   ECO round 2   +12.5 (16)  0        -4.1    n/a        0 (17)       3 checks fail (18)    3ef3416
round2-trial   ECO round 2   +12.5 (16)  0        -4.1    n/a        0 (4)        slack fails (19)      0247243
release-1.1    sign-off      +31.5       0        +6.1    none       0 (4)        1 cell swapped        bef5b81
release-1.1    ECO sign-off  +8.3 (7)    0        +6.1    none       0 (4)        28 checks pass        bef5b81
release-1.1    views         n/a         n/a      n/a     n/a        n/a          87 read-backs each    bef5b81
hold-count     global route  +46.2 (2)   0        +14.0   none       n/a          first layout (20)     eb2975b
hold-count     sign-off      +26.4       0        +7.2    none       0 (4)        clocks fail (21)      eb2975b
hold-count     global route  +45.4 (2)   0        +14.0   none       n/a          1 branch pin moved    9b78ca3
hold-count     sign-off      +22.8       0        +4.1    none       0 (4)        28 checks pass        9b78ca3
hold-count     ECO round 1   +4.9 (7)    0        +4.1    n/a        n/a          26 cells swapped      2b6cb83
hold-count     ECO sign-off  +4.9 (7)    0        +4.1    none       0 (4)        29 checks pass        2b6cb83
hold-count     views         n/a         n/a      n/a     n/a        n/a          1 read-back fails     2b6cb83
hold-count     views         n/a         n/a      n/a     n/a        n/a          87 read-backs each    0f43793
hold-count     release runs  n/a         n/a      n/a     n/a        n/a          29 / 30 checks pass   0f43793
release-1.2    detail route  n/a         n/a      n/a     n/a        0 (4)        as in hold-count      6b05667
release-1.2    sign-off      +22.8       0        +4.1    none       0 (4)        1 cell swapped        6b05667
release-1.2    ECO sign-off  +4.9 (7)    0        +4.1    none       0 (4)        28 checks pass        6b05667
release-1.2    views         n/a         n/a      n/a     n/a        n/a          87 read-backs each    6b05667
release-1.2    release runs  n/a         n/a      n/a     n/a        n/a          29 / 30 checks pass   64f2740
=============  ============  ==========  =======  ======  =========  ===========  ====================  =======

(1) Router violations after the first of its passes; the run was stopped.
(2) Repair table of global routing, not a separate timing report.
(3) Second setting, 0.15 on M4 to M7, in a build folder of its own.
(4) Router violations at the end, and markers in the judged rules of sign-off's deck check.
(5) Router violations after the second of its passes; the router stopped in the third.
(6) Stopped by the kernel for memory after 1 h 45 min, when a second heavy job started beside it.
(7) At SS and 1.111 ns, sign-off's slack check on the round's database.
(8) Variant A: clock pins over 60 ps at TT on global-route parasitics (30 for run base-rebuild's global routing).
(9) Variant B: hold repair at global routing stopped after 50 minutes; clock pins not timed.
(10) Variant aL, the wide rule on leaf nets only: clock pins over 60 ps at TT on global-route parasitics (60.1 ps at worst).
(11) With the clock step after global routing: clock pins over 50 ps at TT on global-route parasitics (42.8 ps at worst).
(12) Router violations after its second pass (64,713 after the first); most new markers are Rect Only on the wide clock wires.
(13) No wide rule, with the clock step after global routing: clock pins over 55 ps at TT (50.9 ps at worst, 43.9 ps on a register).
(14) make signoff from a clean clone: clock pins over 50 ps at SS after the clock step on global-route parasitics (49.8 ps at worst); routed, 43.5 ps at TT at worst.
(15) Round 2 with its margins raised, on a variant of its own: setup and hold after repair, before routing; router violations after the second pass of its second attempt.
(16) Round 2 routed as the flow routes, on the same variant: the round's own setup at SS and 1.111 ns after routing; hold is sign-off's at FF.
(17) Router violations at the end; sign-off's deck check fails (23,212 V1 enclosures short of M2, 2,167 corner spacings in 97 windows).
(18) 44 cells edited and the die routed again in 7 passes; equiv, frozen and electrical pass; slack (hold -4.1 ps at FF on one scan input), drc and lvs (13 M2 wire ends missing from the GDS) fail.
(19) The same route with the database written before extraction: equiv, frozen, electrical, drc and lvs pass; slack fails (hold -4.1 ps at FF on one scan input).
(20) The RTL with the HOLD_CYCLES mend; the 900 MHz rounds on it were stopped in round 2 (run hold-count).
(21) Port skew 79.1 ps against 57.8 ps at SS on one intake register that the tree builder left on a branch of the gated tree; every other check passes.

Records:

- ``synth-depth.rst``: first synthesis at depth 4 and 3, choice of depth 3.
- ``place-base/place-base.rst``: outline, placed timing at 1.156 and
  1.111 ns with the check-stage paths, and the layout picture.
- ``cts-trial.rst``: two clock tree attempts; the first stopped in hold
  repair, the second was timed without repair.
- ``cts-probes.rst``: clock tree probes on the base placement, the choice
  of BUFx12 and the second stitching of the chains by clock leaf.
- ``route-base/route-base.rst``: the frozen RTL to global routing and into
  detailed routing, with the layout picture and the tree-step faults that
  sign-off's logic checks found.
- ``route-derate.rst``: a larger global-route derating of M2 and M3, the
  clock detours that it caused, and a second setting with more room above.
- ``route-first/route-first.rst``: the design rebuilt from an empty
  folder into detailed routing, with the router's first pass at both
  global-route deratings, and the layout picture.
- ``place-spread/place-spread.rst``: a lower placement density, judged
  at global routing against run route-first, not taken.
- ``base-fix/base-fix.rst``: a fix in the flow for each miss of run
  base-eco, the base rebuilt from the floorplan and judged at global
  routing, and the router's first pass.
- ``eco-trial/eco-trial.rst``: the first 900 MHz ECO round, tried on run
  base-eco's final database before the base's rebuild.
- ``views-base/views-base.rst``: the base revision's hand-off views and
  their read-back.
- ``gds-first/gds-first.rst``: the router's passes to no violation,
  finish and GDS, the whole sign-off with its four misses, the own checks
  and timing at 1.111 ns, with the layout picture.
- ``base-eco/base-eco.rst``: a rebuild from an empty folder to global
  routing, equal to the routed database's; the routed ECO that stopped in
  the router; the closing ECO by threshold-voltage swaps, its whole
  sign-off, the own checks and the landing checks in two lanes, with the
  layout picture.
- ``base-rebuild/base-rebuild.rst``: the base rebuilt from an empty
  folder with the fixed flow, routed to no violation, its closing ECO,
  whole sign-off and own checks, the clock slew at TT with its cause, and
  the layout picture.
- ``eco-900/eco-900.rst``: the 900 MHz rounds on the rebuilt base, the
  rounds' table and the revision's whole sign-off.
- ``views-rebuild/views-rebuild.rst``: both revisions' hand-off views and
  their read-back.
- ``clock-wide/clock-wide.rst``: an own leaf for each SRAM clock and wide
  clock wires, judged at global routing by the clock slew at TT.
- ``clock-leaf/clock-leaf.rst``: variants of the clock fix at global
  routing, and the split of clock pins over budget after global routing
  that the flow took.
- ``clean-rebuild/clean-rebuild.rst``: make signoff from a clean clone
  with the wide clock rule, stopped in the router's third pass, and the
  rectangles-only markers of the wide wires.
- ``clean-signoff/clean-signoff.rst``: make signoff from a clean clone
  with the present flow, its stage times, both whole sign-offs (SIGNOFF
  PASS), the 900 MHz rounds' table, the views, the release runs and the
  layout picture.
- ``views-margins/views-margins.rst``: the timing models held to flat
  timing under three sets of port conditions, the shift constraints that
  let OpenSTA time through the clock gates, and the views' self-test, on
  run clean-signoff's databases.
- ``round2-trial/round2-trial.rst``: round 2 made to edit on a variant of
  its own; the incremental routing and its DRT-1231 remedy, which never
  finished, then the die routed again as the flow routes it, to 0
  violations, with sign-off's checks on the result (slack fails; drc
  and lvs passed once the database was written before extraction),
  and the released revision's rounds run again with no change.
- ``release-1.1/release-1.1.rst``: make signoff from a clean clone for
  release 1.1, its stage times, both whole sign-offs, the views with the
  models' pessimism, and the release runs.
- ``hold-count/hold-count.rst``: the ``HOLD_CYCLES`` mend and its test,
  both revisions laid out again, the first layout's port skew miss and
  the branch-pin fix in the clock tree, round 2 held to the sign-off
  limits, both whole sign-offs, the views with their shift reference
  chosen over every register (87 of 87 read-back items each) and the
  models' pessimism, with read-back excerpts, the release runs of both
  revisions, and the layout picture.
- ``release-1.2/release-1.2.rst``: make signoff from a clean clone for
  release 1.2, its stage times, the same databases and views as run
  hold-count, and the release runs, with read-back excerpts.
- ``ci-first.rst``: the first run of the landing checks from a clean clone.
- ``ci-pass.rst``: the landing checks after the fixes, all six steps passed.
