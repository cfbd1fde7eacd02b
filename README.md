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

![Floorplan of the final database of run base-rebuild: SRAMs, bank channels, cell utilization and the M7 to M9 straps](doc/dmem.png)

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
| SLVT share of cells | at most 35% | 5.7% of the final cells (4,659 of 82,323; ECO revision 4,663) | own check `make targets`, base-rebuild / eco-900 | af5cf4c / d45508e |
| Placed WNS at SS, 1.156 ns, ideal clocks | at least -58 ps | 0 (worst core_clk path +40.9 ps) | base-fix, base-rebuild | af5cf4c |
| WNS at SS after global routing, 1.156 ns | 0 with 45 ps of margin | +45.6 ps (repair table) | base-fix, base-rebuild | af5cf4c |
| Hold at FF after global routing | 0 with the margin measured against sign-off | +14.0 ps (14 ps margin, 1,934 hold buffers) | base-fix, base-rebuild | af5cf4c |
| Global routing overflow | none | none (27.4% of derated tracks) | base-fix, base-rebuild | af5cf4c |
| Detailed routing | no violation | 0 after six passes (29,421 after the first), 1 h 25 min on 12 threads, 38.5 GB | base-rebuild | af5cf4c |
| Sign-off logic checks on the final netlist | pass | equiv, rtl, structure, crossings, gatesim (20 of 20) pass | base-rebuild, eco-900 (sign-off) | af5cf4c, d45508e |
| Routed setup at SS, 1.156 ns | 0 | +35.6 ps | base-rebuild (sign-off) | af5cf4c |
| Routed hold at FF, both modes | 0 | +7.1 ps; +17.2 ps at TT from scan_in[0] | base-rebuild (sign-off) | af5cf4c |
| Slew / capacitance at SS | 320 ps / 23.0 fF | 281.2 ps / 14.6 fF, no pin over | base-rebuild (sign-off) | af5cf4c |
| Port buffers | every port | every port | base-rebuild (sign-off) | af5cf4c |
| Clock slew at TT | 60 ps, with 5 ps to spare | 74.6 ps on 19 of 14,414 clock pins (miss; 59.4 ps in run base-eco) | base-rebuild (sign-off) | af5cf4c |
| Clock slew at TT, flow fix judged at global routing | 60 ps, with 5 ps to spare | estimate 50.9 ps at worst (43.9 ps on a register), no pin over 55, from 96.1 ps with 30 pins over 60; SRAM clocks on leaves of their own and the 70 pins over 50 ps at SS moved to 19 new leaf buffers after global routing; not routed | clock-leaf | a90bd77 |
| Clock insertion delay / skew, core_clk at SS | goal, no bound | 346 ps / 65 ps | base-rebuild (sign-off) | af5cf4c |
| Utilization, final | goal, sized from 56% at freeze | 53.2% | base-rebuild (sign-off) | af5cf4c |
| Power on the workload | reported | 100.5 mW at 1.156 ns (SRAMs 79.8); 102.8 mW at 1.111 ns | base-rebuild / eco-900 (sign-off) | af5cf4c / d45508e |
| Static IR drop | at most 3% per rail | 0.86% (6.0 mV) / 0.88% (6.1 mV) | base-rebuild / eco-900 (sign-off) | af5cf4c / d45508e |
| DRC / LVS | pass | pass (0 markers in judged rules) / pass | base-rebuild, eco-900 (sign-off) | af5cf4c, d45508e |
| Scan shift, every chain | flushes | 2,025, 6 x 2,023 and 247 flops, no error | own check `make scan-shift`, base-rebuild and eco-900 | af5cf4c, d45508e |
| Routed timing of the base at 1.111 ns (R11) | reported | setup -9.4 ps on 7 endpoints (-31.6 ps in all), hold passes | base-rebuild (`make timing-1111`) | af5cf4c |
| 900 MHz ECO, setup at SS, 1.111 ns | 0 | +10.4 ps after round 1 (13 cells swapped to LVT or SLVT, 0.016% of the cells); round 2 found nothing to repair | eco-900 | d45508e |
| 900 MHz ECO, hold at FF, 1.111 ns | 0 | +7.1 ps | eco-900 (sign-off) | d45508e |
| 900 MHz ECO, whole sign-off | SIGNOFF PASS | OPEN: 28 checks pass, equiv and frozen among them; clocks open on the base's clock slew at TT | eco-900 | d45508e |
| Base, whole sign-off | SIGNOFF PASS | OPEN: 27 checks pass; clocks open on clock slew at TT (a first run failed slack and electrical only on their stale pending rows, since removed) | base-rebuild | af5cf4c |
| Hand-off views read back | every view read by its tool | 49 of 49 read-back items pass in each revision; the Liberty models read up to 29 ps more input hold slack than flat timing at SS, a margin the integration notes give the chip (open, in the tool) | views-rebuild | d45508e |
| `make signoff` from an empty folder | about 6 hours | tried from a clean clone with wide clock wires and stopped in the router's third pass (64,713 and 21,538 violations after the first two, 2 h 9 min of routing); with the flow's present settings not run | clean-rebuild | a90bd77 |
| Macro area | at least 11,235 um2 | 11,236 um2 placed | place-base | aa25aae |

## State

RTL freeze: the RTL is frozen at commit f4a478c. Later RTL changes need a
reason from a report, a review or a failing test.

The design is not signed off. Closed: the specification with its review
table (R1 to R31), RTL of every unit at full size, the testbench with its
reference model (ten runs, every one passes) and an assertion of the
store buffer's head age limit, both Murphi models (`make
model`, every run passes), constraints for both modes, and the flow from
synthesis to GDS as scripts: the designed floorplan, power grid, scan swap
and stitching, a clock tree with the SRAM clocks on leaf buffers of their own
and the chains stitched again by clock leaf, and routing and finish
stages. The landing checks pass: lock, design, bench, coverage and mutants
on the RTL, every testbench run with its probes and the age-limit
self-test, the reset-cone and four-state checks, the flow through
placement with its own check, `signoff run --early` on the placed
database, and the own floorplan check with its self-test. The benches
catch every drawn mutant but two, and `make proof-mutants` proves that
those two change no output (entry clock gates taken as enables, `scan_en`
low, the `write_second` miter started from zeros). It takes about 13
minutes, so it runs outside CI.

Open: the base is not signed off, and neither is the 900 MHz revision.
Run base-rebuild rebuilt the base from an empty build folder with the
fixes of run base-fix in the flow (a buffer on every scan port, slew and
capacitance repaired 20% under the limits, a hold margin of 14 ps at
global routing), routed it with no violation in 1 h 25 min, and closed it
with a closing ECO of 4 threshold-voltage swaps. Its whole sign-off gives
SIGNOFF OPEN with 27 checks passing: setup +35.6 ps, hold +7.1 ps, worst
slew 281 ps and every port buffered. The one open class is clock slew at TT, 74.6 ps
on 19 of 14,414 clock pins against 60, in `signoff/pending` with its
cause: the leaf nets of the tree run on M2 to M4, because the global
router keeps the clock layers for non-leaf nets only, and each SRAM clock
pin (25 fF) hangs at the end of a register leaf. Leaves of at most 20
registers (run base-fix) and SLVT leaf drivers in the closing ECO did not
mend it. The flow now gives each SRAM clock a leaf buffer of its own,
and after global routing it times every clock pin on the global routes
and moves the pins over 50 ps at SS onto new leaf buffers beside their
leaf (`flow/grt_post.tcl`). On the global routes no clock pin then reads
over 55 ps at TT (run clock-leaf). Leaf clock wires of twice the width
were tried first, and a rebuild from a clean clone with them (run
clean-rebuild) stopped in detailed routing: the wide wires break the
kit's rectangles-only rule on M3 to M5, and the router's second pass
still left 21,538 violations. The wide rule is off in the flow now, and
the flow as it stands has not been routed.

The 900 MHz revision (run eco-900) swapped 13 cells to faster threshold
voltages in round 1, which took setup at 1.111 ns from -9.4 to +10.4 ps;
round 2 found nothing to repair, so its routed path is still untried on
a real edit. Its whole sign-off gives SIGNOFF OPEN with 28 checks passing,
equivalence and the frozen checks among them, and only the base's clock
slew open (`dmem_eco:clocks` in `signoff/pending`). The hand-off views of both
revisions are built and read back with 49 of 49 items passing each (run
views-rebuild). The Liberty models read up to 29 ps more input hold slack
than flat timing at SS, since the tool writes its check arcs without
derates and fills early and late delays from one table; the integration
notes give the margins the chip must add, and this stays open.

`make signoff` has not yet run to its end from a clean clone. On this
machine the stages of run base-rebuild add up to about 3 h 40 min for the whole
target: 2 h 5 min to the routed database, 14 min for the closing ECO and
GDS, 18 min for each whole sign-off, 10 min for the ECO rounds and about
10 min for each revision's views. Release 1.0 is not made.

The landing checks take 17 minutes from an empty build folder on this
machine (`make ci`, 12 steps), within the 20 minutes aimed at.

## Tools

The project needs these installed tools: `signoff` (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with OpenROAD and
Yosys (`$FLOW_HOME`, platform asap7), Verilator, Icarus Verilog, SymbiYosys
with Yices and `yosys-abc` for the mutant proofs, and `rumur` for the Murphi
models (Debian package, installed by `make model-tools`).

## Use

| Command | What it does |
|---|---|
| `make ci` | the landing checks, in two lanes side by side: lock, design, bench, coverage and mutants on the RTL, `make sim` and the age-limit self-test, with the reset-cone and four-state checks and their self-tests; and the flow through placement with its checks, `signoff run --early` on the placed database, and the own floorplan check with its self-test |
| `make sim` | every testbench run in Verilator, with the internal probes, and a summary |
| `make sim-depth` | the workload run at every `BANK_QUEUE_DEPTH` from 3 to 6 |
| `make model` | both Murphi models (outside CI, about 20 minutes on one thread) |
| `make synth floorplan place cts grt route final gds` | the flow stages, each rerun when its inputs' content changes |
| `make base-eco` | the closing ECO on the routed base database (threshold-voltage swaps, no routing), then the final report and GDS of the `base_eco` variant, which sign-off judges by default |
| `make base-eco-dry` | the closing ECO's swaps, with nothing written |
| `make signoff` | everything from a clean checkout: the base to GDS with its closing ECO and `signoff run signoff/dmem.toml` with the own checks, then the 900 MHz rounds with `make eco-signoff`, then both revisions' views; about 3 h 40 min on this machine by the stage times of runs base-rebuild and eco-900, outside CI |
| `make scan-shift four-state targets reset-cone` | the own checks, each with a `-selftest` target that must fail on its bad inputs |
| `make proof-mutants` / `make proof-mutants-selftest` | proofs that the two mutants the benches leave alive change no output (about 13 minutes on one thread, outside CI); the self-test passes only when each check of the proofs fails on its bad input |
| `make sim-age-selftest` | the testbench on copies of the RTL with planted faults in the head age limit; passes only when the bench fails on each |
| `make eco` / `make eco-check-ROUND` / `make eco-signoff` | the 900 MHz ECO rounds of `eco/` on the base's final database (variant `eco900`), a database after each round, then the final report and GDS; one round's equivalence, frozen, slack, clocks and bench checks and the goals against `signoff/dmem_eco.toml`; the whole sign-off of that configuration with the own checks |
| `make views REVISION=base` / `REVISION=eco` | the hand-off views of a revision (GDS, LEF abstract, Liberty per corner, netlist, SPEF per corner, SDC per mode) in `build/views/REVISION`, each read back by the tool that uses it |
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
