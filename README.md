# Rothesay-DMEM

Rothesay-DMEM is the 32 KB banked data memory and load/store pipeline of one
VLIW DSP core. The core issues packets of up to two memory operations on the
north side. Loads are checked against a 16-entry store buffer, forwarded when
older stores cover them, and otherwise sent through a request crossbar to
sixteen bank queues, each in front of one 256 x 64 SRAM (`fakeram_256x64`).
Read data comes back through a return crossbar into a 16-entry reorder buffer,
which returns up to two loads a cycle in program order. A DMA port on the
south side takes idle bank cycles, and a register port on the west side, on
its own 100 MHz clock, holds the drain watermark and the status counters.

The block is one flat level, `dmem`, on ASAP7 with OpenROAD-flow-scripts. The
base revision closes at 865 MHz (1.156 ns); the 900 MHz revision (1.111 ns) is
a timing ECO on the routed base database.

![Floorplan of the final database of run clean-signoff: SRAMs, bank channels, cell utilization and the M7 to M9 straps](doc/dmem.png)

## Targets and results

The targets are the specification's limits and goals. Each figure names the
run that made it; run records are in `runs/`. The block is one flat level,
so its flat timing is the level's own timing and no separate flat-timing
script is needed.

| Target | Limit | Result | Run | Commit |
|---|---|---|---|---|
| Accesses per cycle, conflict-free stream | at least 2.0 | 2.000 | bench `test=workload` (landing checks) | f4a478c |
| Accesses per cycle, two-bank stream | at least 2.0 | 2.000 | bench `test=bank_pairs` (landing checks) | f4a478c |
| Conflict-free load latency (cycles) | at most 8 | 7 | bench `test=workload` (landing checks) | f4a478c |
| Throughput at `BANK_QUEUE_DEPTH` 3 to 6 | at least 2.0 | 2.000 at each | `make sim-depth` | f4a478c |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 29 of 30 / 19 of 20; the two left alive are proved to change no output (`make proof-mutants`) | landing checks, with the queue-full case of the conflicts run | a90bd77 |
| Lines / branches covered | 90% / 90% | 100% / 99.3% | landing checks | a90bd77 |
| Store written to its SRAM after acceptance | bound of the specification, 830 cycles | 13 cycles against a load stream | bench `test=drain_age` | f4a478c |
| Head age limit (8 cycles), asserted | no load takes the head store's bank after the limit; at most 27 cycles at the head | holds in every run; 9 cycles at the head at worst; `make sim-age-selftest` fails on both planted faults (limit raised to 200, credits lost) | `make sim` | 7b4e5a1 |
| Cells as synthesized | about 50,000, ceiling 100,000 | 76,406 at depth 3 | route-base | f4a478c |
| Outline at RTL freeze, from 56% | aspect ratio at most 1.2 | die 213.408 x 216.000 um (46,096 um2), core 209.088 x 211.680 um, aspect 1.012 | route-base | f4a478c |
| SLVT share of cells | at most 35% | 5.7% of the final cells (4,663 of 81,749; ECO revision 4,678) | own check `make targets`, clean-signoff | d2c9830 |
| Placed WNS at SS, 1.156 ns, ideal clocks | at least -58 ps | 0 (worst core_clk path +40.9 ps) | base-fix, base-rebuild | af5cf4c |
| WNS at SS after global routing, 1.156 ns | 0 with 45 ps of margin | +45.65 ps (repair table) | clean-signoff | d2c9830 |
| Hold at FF after global routing | 0 with the margin measured against sign-off | +14.0 ps (14 ps margin, 1,446 hold buffers, and 15 after the clock step) | clean-signoff | d2c9830 |
| Global routing overflow | none | none (27.35% of derated tracks) | clean-signoff | d2c9830 |
| Detailed routing | no violation | 0 after nine passes (29,312 after the first), 56 min on 12 threads, 37.5 GB | clean-signoff | d2c9830 |
| Sign-off logic checks on the final netlist | pass | equiv, rtl, structure, crossings, gatesim (20 of 20) pass in both revisions | clean-signoff (sign-off) | d2c9830 |
| Routed setup at SS, 1.156 ns | 0 | +31.5 ps | clean-signoff (sign-off) | d2c9830 |
| Routed hold at FF, both modes | 0 | +6.1 ps; +16.6 ps at TT | clean-signoff (sign-off) | d2c9830 |
| Slew / capacitance at SS | 320 ps / 23.0 fF | 286.1 ps / 14.8 fF, no pin over (16.5 fF at FF) | clean-signoff (sign-off) | d2c9830 |
| Port buffers | every port | every port | clean-signoff (sign-off) | d2c9830 |
| Clock slew at TT | 60 ps, with 5 ps to spare | 43.5 ps at worst (`reorder.entry[1].control_reg[11]/CLK`), 0 of 14,414 clock pins over 60; 74.6 ps before the clock fix (run base-rebuild) | clean-signoff (sign-off) | d2c9830 |
| Clock insertion delay / skew, core_clk at SS | goal, no bound | 345 ps / 59 ps; port skew 16.8 ps (limit 57.8) | clean-signoff (sign-off) | d2c9830 |
| Utilization, final | goal, sized from 56% at freeze | 53.1% (81,749 cells, 12,094 um2) | clean-signoff (sign-off) | d2c9830 |
| Power on the workload | reported | 100.6 mW at 1.156 ns (SRAMs 79.8); 102.9 mW at 1.111 ns | clean-signoff (sign-off) | d2c9830 |
| Static IR drop | at most 3% per rail | 0.86% (6.0 mV) / 0.88% (6.2 mV) | clean-signoff (sign-off), base / ECO | d2c9830 |
| DRC / LVS | pass | pass (0 markers in judged rules) / pass, both revisions | clean-signoff (sign-off) | d2c9830 |
| Scan shift, every chain | flushes | 2,025, 6 x 2,023 and 247 flops, no error, both revisions | own check `make scan-shift`, clean-signoff | d2c9830 |
| Routed timing of the base at 1.111 ns (R11) | reported | setup -13.5 ps on 20 of 30,089 endpoints (-125.1 ps in all), from `intake.check_packet[179]` to bit 59 of the reorder entries; hold +6.1 ps | clean-signoff (`make timing-1111`, and round 1's start) | d2c9830 |
| 900 MHz ECO, setup at SS, 1.111 ns | 0 | +8.3 ps after round 1 (40 swaps on 34 cells to LVT or SLVT, 0.042% of 81,749 cells); round 2 found nothing to repair | clean-signoff | d2c9830 |
| 900 MHz ECO, hold at FF, 1.111 ns | 0 | +6.1 ps | clean-signoff (sign-off) | d2c9830 |
| 900 MHz ECO, whole sign-off | SIGNOFF PASS | PASS: 28 checks pass, equiv and frozen among them; every figure as in run clean-signoff | release-1.1 | bef5b81 |
| Base, whole sign-off | SIGNOFF PASS | PASS: 27 checks pass; every figure as in run clean-signoff | release-1.1 | bef5b81 |
| Hand-off views read back | every view read by its tool | 87 of 87 read-back items pass in each revision | release-1.1 | bef5b81 |
| Timing models against flat timing | no port with more slack in the model; pessimism about 30 ps or less | no port of either model above the flat netlist's setup or hold slack, by port and edge, at SS and FF, under three sets of port conditions; largest pessimism 38.9 ps (input setup, SS, strong drivers) and 37.5 ps (reset recovery), above 30 ps since the model's checks are single values over input transition; the rest 30.4 ps or less; no margin for the chip to add | release-1.1 | bef5b81 |
| Shift constraints timed by OpenSTA | no unconstrained endpoint; worst slack within 2 ps of sign-off | 0 unconstrained endpoints at SS and FF; setup 4,915.87 and hold 21.08 ps at SS against sign-off's 4,916.05 and 21.08, 5,348.59 and 6.12 ps at FF against 5,347.67 and 6.12 | release-1.1 | bef5b81 |
| Round 2's routed path on a real edit | routes to 0 violations, then equiv, frozen, slack, electrical, drc and lvs | **open**: 44 cells edited (hold 10 ps, slew 20%), the die routed again as the flow routes it, 0 violations after 7 passes (58 min, 12 threads, 40.6 GB); equiv, frozen, electrical, drc and lvs pass; **slack fails**: hold -4.1 ps at FF on one scan input (setup +12.5 ps at 1.111 ns) | round2-trial | 0247243 |
| `make signoff` from an empty folder | about 6 hours | 3 h 27 min from a clean clone: base verdict after 2 h 27 min, ECO verdict after 2 h 59 min, then both revisions' views; other jobs on the machine slowed global and detailed routing (22 min 42 s and 1 h 12 min 46 s, against 16 min 20 s and 56 min 22 s alone in run clean-signoff) | release-1.1 | bef5b81 |
| Release bars, both revisions | SIGNOFF PASS with `--release` | PASS: 29 checks for `dmem`, 30 for `dmem_eco`, lock and record among them | release-1.1 (release runs) | bef5b81 |
| Macro area | at least 11,235 um2 | 11,236 um2 placed | place-base | aa25aae |

## State

RTL freeze: the RTL is frozen at commit f4a478c. Later RTL changes need a
reason from a report, a review or a failing test.

Closed: the specification with its review
table (R1 to R31), RTL of every unit at full size, the testbench with its
reference model (ten runs, every one passes) and an assertion of the
store buffer's head age limit, both Murphi models (`make
model`, every run passes), constraints for both modes, and the flow from
synthesis to GDS as scripts: the designed floorplan, power grid, scan swap
and stitching, a clock tree with the SRAM clocks on leaf buffers of their own
and the chains stitched again by clock leaf, a clock step after global
routing, routing and finish stages, the closing ECO and the 900 MHz
rounds. The landing checks pass: lock, design, bench, coverage and mutants
on the RTL, every testbench run with its probes and the age-limit
self-test, the reset-cone and four-state checks, the flow through
placement with its own check, `signoff run --early` on the placed
database, and the own floorplan check with its self-test. The benches
catch every drawn mutant but two, and `make proof-mutants` proves that
those two change no output (entry clock gates taken as enables, `scan_en`
low, the `write_second` miter started from zeros). It takes about 13
minutes, so it runs outside CI.

Signed off: both revisions give SIGNOFF PASS. Run release-1.1 ran
`make signoff SIGNOFF_FLAGS=--record` once in a clean clone of commit
bef5b81 with an empty build folder, and it took 3 h 27 min on this
machine with other jobs beside it. Its base and 900 MHz databases repeat
run clean-signoff's (the same router violations after each of the nine
passes, and every sign-off figure the same). The base routed to no
violation (29,312 after the first pass), its closing ECO swapped one
buffer, and its whole sign-off gives SIGNOFF PASS with 27 checks passing:
setup +31.5 ps at SS, hold +6.1 ps at FF, worst clock pin 43.5 ps at TT
(limit 60) and port skew 16.8 ps. The own scan shift, four-state and SLVT
checks pass on both revisions. `signoff/pending` holds no item.

The 900 MHz revision starts at setup -13.5 ps on 20 endpoints at 1.111 ns.
Round 1 swapped 34 cells to faster threshold voltages (0.042% of the
81,749 cells) and took setup to +8.3 ps with hold at +6.1 ps; round 2
found nothing to repair. Its whole sign-off gives SIGNOFF PASS with 28
checks passing, equivalence and the frozen checks among them.

Open: round 2's routed path fails sign-off on a real edit (run
round2-trial). With its margins raised on a variant of its own, round 2
edits 44 cells. Incremental routing around the kept wires never
finished: the router stopped with DRT-1231 on untouched queue-slot flops,
taking off the named nets' wires met a new such pin each attempt, and a
second router run in the same session kept the stopped one's 617
violations through 20 passes. Round 2 now takes off all fill and every
wire after its global routes and routes the die as the flow does (commits
85f5040 and 3ef3416): 0 violations after 7 passes in 58 minutes on 12
threads (40.6 GB). On that database sign-off's equiv, frozen and
electrical checks pass, but slack fails (hold -4.1 ps at FF on one scan
input, since routing the whole die again moves every net's parasitics
after the round's hold repair), drc fails (23,212 V1 enclosures short of
M2, and corner spacings on M2 and M3: the router run inside the round
stores none of the small patches that the flow's router stage stores)
and lvs fails (13 M2 wire ends written as 3 nm steps, which the GDS
stream joins away). The patches were lost because the round wrote its
database after `extract_parasitics`, which takes them out of the wires
in memory (shown on the kit's gcd example by `runs/round2-trial/patches_probe.tcl`);
commit 0247243 writes it before, and with that the same route passes
drc and lvs (159,829 patches); slack still fails on the hold miss. Round
2's routed path is not fit for use until a routed edit passes. Round 2
makes no edit in the released revision, whose rounds, run again at
3ef3416, give release 1.1's database byte for byte.

Views: each revision's hand-off views are read back with 87 of 87 items
passing (run release-1.1). The Liberty models are held to flat timing:
`flow/views/liberty_margins.py` folds each port's largest excess slack
over three sets of port conditions, plus 0.5 ps, into the model that
`write_timing_model` writes, with a second clock-to-output arc for the
earliest delay, and the read-back fails any port that reads more slack
in the model than in the flat netlist. The pessimism left is 30.4 ps or
less for every kind but input setup and reset recovery, 38.9 ps and
37.5 ps at SS, because the tool writes each check as one value for every
input transition (integration notes, section 10.3); the chip adds no
margin. The shift constraints hold `scan_en` on the loads of its tree
instead of its port and leave the clock gates' test enable undecided,
since OpenSTA otherwise passes no rising edge through the kit's clock
gate; OpenSTA then times every endpoint in shift, within 2 ps of the
whole sign-off's worst slack (section 9).

Release 1.1 is commit bef5b81, built by run release-1.1 at that commit;
the commits after it add the run's record and the documents and change
no design, constraint, flow or view file. In the project's checkout, on
that run's build folder, `signoff run signoff/dmem.toml --release` gives
`SIGNOFF PASS dmem: 29 passed` and `signoff run signoff/dmem_eco.toml
--release` gives `SIGNOFF PASS dmem_eco: 30 passed`, with lock and record
among the passed checks (antenna, rebuilt, levels and faults have nothing
to judge, and the base freezes nothing). Release 1.0 is commit 544bf46,
built by run clean-signoff at commit d2c9830, with the same databases and
sign-off figures, and with the views as they were then (49 read-back
items each, models that needed the chip's margins, and 7,130 endpoints
untimed by OpenSTA in shift). The base revision (865 MHz) and
the 900 MHz revision are handed off with the views of `make views`,
described in `doc/integration.rst`.

The landing checks (`.ci/run`, then `make ci` with 12 steps) passed all
12 steps in 19 min 17 s from a clean clone of commit bef5b81 with an
empty build folder and an empty home folder on this machine, beside the
release run's detailed routing; alone they took 16 min 20 s (commit
2316bf0).

## Tools

The project needs these installed tools: `signoff` (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with OpenROAD and
Yosys (`$FLOW_HOME`, platform asap7), Verilator, Icarus Verilog, SymbiYosys
with Yices and `yosys-abc` for the mutant proofs, and `rumur` for the Murphi
models (Debian package, installed by `make model-tools`).

## Use

| Command | What it does |
|---|---|
| `make ci` | the landing checks, in two lanes side by side: lock, design, bench, coverage and mutants on the RTL, `make sim` and its planted-fault self-test, with the reset-cone and four-state checks and their self-tests; and the flow through placement with its checks, `signoff run --early` on the placed database, and the own floorplan check with its self-test |
| `make sim` | every testbench run in Verilator, with the internal probes, and a summary |
| `make sim-depth` | the workload run at every `BANK_QUEUE_DEPTH` from 3 to 6 |
| `make model` | both Murphi models (outside CI, about 20 minutes on one thread) |
| `make synth floorplan place cts grt route final gds` | the flow stages, each rerun when its inputs' content changes |
| `make base-eco` | the closing ECO on the routed base database (threshold-voltage swaps, no routing), then the final report and GDS of the `base_eco` variant, which sign-off judges by default |
| `make base-eco-dry` | the closing ECO's swaps, with nothing written |
| `make signoff` | everything from a clean checkout: the base to GDS with its closing ECO and `signoff run signoff/dmem.toml` with the own checks, then the 900 MHz rounds with `make eco-signoff`, then both revisions' views; 2 h 46 min on this machine alone (run clean-signoff), 3 h 27 min with other jobs beside it (run release-1.1), outside CI; `SIGNOFF_FLAGS=--record` or `--release` passes a flag to both whole runs |
| `make scan-shift four-state targets reset-cone` | the own checks, each with a `-selftest` target that must fail on its bad inputs |
| `make proof-mutants` / `make proof-mutants-selftest` | proofs that the two mutants the benches leave alive change no output (about 13 minutes on one thread, outside CI); the self-test passes only when each check of the proofs fails on its bad input |
| `make sim-age-selftest` | the testbench on copies of the RTL with planted faults in the head age limit and in the `HOLD_CYCLES` event; passes only when the bench fails on each |
| `make eco` / `make eco-check-ROUND` / `make eco-signoff` | the 900 MHz ECO rounds of `eco/` on the base's final database (variant `eco900`), a database after each round, then the final report and GDS; one round's equivalence, frozen, slack, clocks and bench checks and the goals against `signoff/dmem_eco.toml`; the whole sign-off of that configuration with the own checks. `ECO900_VARIANT=NAME` writes the rounds into a variant of their own, and `ECO900_ROUTED_HOLD_MARGIN` and `ECO900_SLEW_MARGIN` set round 2's margins, for a trial that leaves the revision untouched |
| `make views REVISION=base` / `REVISION=eco` | the hand-off views of a revision (GDS, LEF abstract, Liberty per corner held to flat timing, netlist, SPEF per corner, SDC per mode) in `build/views/REVISION`, each read back by the tool that uses it; needs the revision's whole sign-off in `build/signoff/`, whose slack each mode's constraints must match |
| `make views-selftest REVISION=base` | the view read-back on three bad cases of `tests/cases/views_*`; passes only when each fails its item |
| `make picture` | the floorplan picture `doc/dmem.png` from the final database |
| `make place-timing-1111` | placed timing at the 900 MHz period |
| `make timing-1111` | sign-off's slack check on the final database at the 900 MHz period, in `build/signoff/dmem-1111` |
| `make route ROUTE_END_ITERATION=N ROUTE_CORES=T` | detailed routing capped at passes 0 to N (20 by default) on T threads (12 by default); both are in its content stamp, and the violations of every pass are written out |

The CI entry is `.ci/run`, which installs its packages and calls `make ci`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the testbench, its reference model and the simulation models of the SRAM and clock gate |
| `model/` | the Murphi models |
| `constraints/` | SDC for the flow and for the `func` and `shift` modes |
| `flow/` | ORFS configuration and Tcl hooks by stage, and the view scripts in `flow/views/` |
| `eco/` | the 900 MHz ECO rounds, one script a round |
| `scripts/` | own checks and CI steps |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, ports and registers, design review, integration notes |
| `runs/` | run records, report excerpts and the layout picture |
| `tests/cases/` | bad inputs for the own checks, and the miter and scripts of the mutant proofs |
