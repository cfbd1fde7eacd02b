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

![Floorplan of the final database of run hold-count: SRAMs, bank channels, cell utilization and the M7 to M9 straps](doc/dmem.png)

## Targets and results

The targets are the specification's limits and goals. Each figure names the
run that made it; run records are in `runs/`. The block is one flat level,
so its flat timing is the level's own timing and no separate flat-timing
script is needed.

| Target | Limit | Result | Run | Commit |
|---|---|---|---|---|
| Accesses per cycle, conflict-free stream | at least 2.0 | 2.000 | bench `test=workload` (landing checks) | 9b78ca3 |
| Accesses per cycle, two-bank stream | at least 2.0 | 2.000 | bench `test=bank_pairs` (landing checks) | 9b78ca3 |
| Conflict-free load latency (cycles) | at most 8 | 7 | bench `test=workload` (landing checks) | 9b78ca3 |
| Throughput at `BANK_QUEUE_DEPTH` 3 to 6 | at least 2.0 | 2.000 at each | `make sim-depth` | d6fa9f3 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 29 of 30 / 19 of 20; the two left alive are proved to change no output (`make proof-mutants`) | landing checks | 9b78ca3 |
| Lines / branches covered | 90% / 90% | 100% / 99.3% | landing checks | 9b78ca3 |
| Store written to its SRAM after acceptance | bound of the specification, 830 cycles | 13 cycles against a load stream | bench `test=drain_age` | d6fa9f3 |
| Head age limit (8 cycles), asserted | no load takes the head store's bank after the limit; at most 27 cycles at the head | holds in every run; 9 cycles at the head at worst; `make sim-age-selftest` fails on both planted faults (limit raised to 200, credits lost) | `make sim` | d6fa9f3 |
| `HOLD_CYCLES`, oldest load in check | the exact count of the specification | 1, 0 and 0 cycles for a slot-1 load held beside a dispatching load at `WATERMARK` 8, 0 and 1, and 27 for a load held behind a store waiting for a full buffer; `make sim-age-selftest` fails on a planted counter of the drain priority's hold flag | bench `test=csr_watermark` | d6fa9f3 |
| Cells as synthesized | about 50,000, ceiling 100,000 | 76,130 at depth 3 | hold-count (sign-off) | 9b78ca3 |
| Outline at RTL freeze, from 56% | aspect ratio at most 1.2 | die 213.408 x 216.000 um (46,096 um2), core 209.088 x 211.680 um, aspect 1.012 | route-base | f4a478c |
| SLVT share of cells | at most 35% | 5.7% of the final cells (4,716 of 82,288; ECO revision 4,725) | own check `make targets`, hold-count | 9b78ca3 |
| Placed WNS at SS, 1.156 ns, ideal clocks | at least -58 ps | 0 (worst core_clk path +34.7 ps) | landing checks (`place_report.txt`), hold-count | 9b78ca3 |
| WNS at SS after global routing, 1.156 ns | 0 with 45 ps of margin | +45.36 ps (repair table) | hold-count | 9b78ca3 |
| Hold at FF after global routing | 0 with the margin measured against sign-off | +14.0 ps (14 ps margin, 2,277 hold buffers, and 30 after the clock step) | hold-count | 9b78ca3 |
| Global routing overflow | none | none (27.12% of derated tracks) | hold-count | 9b78ca3 |
| Detailed routing | no violation | 0 after seven passes (30,629 after the first), 1 h 12 min on 12 threads beside the landing checks, 38.2 GB | hold-count | 9b78ca3 |
| Sign-off logic checks on the final netlist | pass | equiv, rtl, structure, crossings and gatesim pass in both revisions: 242 of 242 outputs and 14,415 of 14,415 registers proved equal to the synthesised netlist, 242 outputs and 14,431 register next states to the RTL (both with `scan_en` and `scan_mode` at 0); 0 unlisted structure findings; 207 crossings, 0 unlisted; gate simulation 20 of 20 (the ten bench runs on the synthesised and on the final netlist) | hold-count (sign-off) | 9b78ca3 (base), 2b6cb83 (ECO) |
| Routed setup at SS, 1.156 ns | 0 | +22.8 ps | hold-count (sign-off) | 9b78ca3 |
| Routed hold at FF, both modes | 0 | +4.1 ps; +16.2 ps at TT | hold-count (sign-off) | 9b78ca3 |
| Slew / capacitance at SS | 320 ps / 23.0 fF | 280.8 ps / 13.2 fF, no pin over (14.9 fF at FF) | hold-count (sign-off) | 9b78ca3 |
| Port buffers | every port | every port | hold-count (sign-off) | 9b78ca3 |
| Clock slew at TT | 60 ps, with 5 ps to spare | 43.0 ps at worst (`reorder.entry[8].data_reg[55]/CLK`), 0 of 14,415 clock pins over 60 | hold-count (sign-off) | 9b78ca3 |
| Clock insertion delay / skew, core_clk at SS | goal, no bound | 358 ps / 118 ps; port skew 48.9 ps (limit 57.8) | hold-count (sign-off) | 9b78ca3 |
| Utilization, final | goal, sized from 56% at freeze | 53.2% (82,288 cells, 12,149 um2) | hold-count (sign-off) | 9b78ca3 |
| Power on the workload | reported | 100.8 mW at 1.156 ns (SRAMs 79.8); 103.0 mW at 1.111 ns | hold-count (sign-off) | 9b78ca3 |
| Static IR drop | at most 3% per rail | 1.00% (7.0 mV) / 1.04% (7.3 mV) | hold-count (sign-off), base / ECO | 9b78ca3 |
| DRC / LVS | pass | pass (0 markers in judged rules) / pass, both revisions | hold-count (sign-off) | 9b78ca3 |
| Scan shift, every chain | flushes | 2,025, 5 x 2,023, 2,024 and 247 flops, no error, both revisions | own check `make scan-shift`, hold-count | 9b78ca3 |
| Routed timing of the base at 1.111 ns (R11) | reported | setup -22.2 ps on 10 endpoints (-91.3 ps in all), most of them into the reorder entries' clock-gate enables from the return crossbar's select flops; hold +4.1 ps | hold-count (`make timing-1111`) | 6b05667 |
| 900 MHz ECO, setup at SS, 1.111 ns | 0 | +4.9 ps after round 1 (26 swaps on 26 cells to LVT or SLVT, 0.032% of 82,288 cells), under the round's 10 ps aim on `intake.check_gate.gate/ENA`; round 2 found nothing under the sign-off limits | hold-count | 2b6cb83 |
| 900 MHz ECO, hold at FF, 1.111 ns | 0 | +4.1 ps | hold-count (sign-off) | 2b6cb83 |
| 900 MHz ECO, whole sign-off | SIGNOFF PASS | PASS: 29 checks pass, equiv, frozen and lock among them; power 103.0 mW, drop 1.04% | hold-count | 2b6cb83 |
| Base, whole sign-off | SIGNOFF PASS | PASS: 28 checks pass, lock among them | hold-count | 9b78ca3 |
| Hand-off views read back | every view read by its tool | 87 of 87 items pass in both revisions (`make views`); `make views-selftest` fails each of its three planted cases | hold-count (views) | 0f43793 |
| Timing models against flat timing | no port with more slack in the model; pessimism about 30 ps or less | no port of either model reads above the flat netlist's setup or hold slack under any of the three port conditions; the largest pessimism is 38.1 ps (input setup, SS, strong drivers), 34.5 ps (reset recovery, SS, strong) and 31.2 ps (input hold, SS, weak), the rest 26.7 ps or less | hold-count (views) | 0f43793 |
| Shift constraints timed by OpenSTA | no unconstrained endpoint; worst slack within 2 ps of sign-off | 0 unconstrained endpoints; setup 4,955.23 ps and hold 29.86 ps at SS against sign-off's 4,954.40 and 28.68; 5,321.57 and 4.12 ps at FF against 5,322.38 and 4.12; both revisions | hold-count (views) | 0f43793 |
| Round 2's routed path on a real edit | routes to 0 violations, then equiv, frozen, slack, electrical, drc and lvs | **open**: 44 cells edited (hold 10 ps, slew 20%), the die routed again as the flow routes it, 0 violations after 7 passes (58 min, 12 threads, 40.6 GB); equiv, frozen, electrical, drc and lvs pass; **slack fails**: hold -4.1 ps at FF on one scan input (setup +12.5 ps at 1.111 ns) | round2-trial | 0247243 |
| `make signoff` from an empty folder | about 6 hours | 3 h 29 min from a clean clone of commit 6b05667: base verdict after 2 h 22 min, ECO verdict after 2 h 56 min, then both revisions' views, with the landing checks run twice beside it; every sign-off figure and the views as in run hold-count | release-1.2 | 6b05667 |
| Release bars, both revisions | SIGNOFF PASS with `--release` | PASS on the layout of release 1.2: 29 checks for `dmem`, 30 for `dmem_eco`, lock and record among them (also on run hold-count's build) | release-1.2 (release runs); hold-count | 64f2740; 0f43793 |
| Macro area | at least 11,235 um2 | 11,236 um2 placed | place-base | aa25aae |

## State

RTL freeze: the RTL was frozen at commit f4a478c. Its one later change is
commit eb2975b, which sets the event that `HOLD_CYCLES` counts: the oldest
load in the check stage covered on some but not all lanes. Later RTL
changes need a reason from a report, a review or a failing test.

Closed: the specification with its review table (R1 to R31), RTL of every
unit at full size, the testbench with its reference model (ten runs, every
one passes, with exact `HOLD_CYCLES` cases in the csr_watermark run) and
an assertion of the store buffer's head age limit, both Murphi models
(`make model`, every run passes), constraints for both modes, and the flow
from synthesis to GDS as scripts: the designed floorplan, power grid, scan
swap and stitching, a clock tree with the SRAM clocks on leaf buffers of
their own, register pins on tree branches moved onto leaf buffers of their
own and the chains stitched again by clock leaf, a clock step after global
routing, routing and finish stages, the closing ECO and the 900 MHz
rounds. The landing checks pass: lock, design, bench, coverage and mutants
on the RTL, every testbench run with its probes and the planted-fault
self-test, the reset-cone and four-state checks, the flow through
placement with its own check, `signoff run --early` on the placed
database, and the own floorplan check with its self-test. The benches
catch every drawn mutant but two, and `make proof-mutants` proves that
those two change no output (entry clock gates taken as enables, `scan_en`
low, the `write_second` miter started from zeros). It takes about 13
minutes, so it runs outside CI.

Signed off: both revisions give SIGNOFF PASS on the layout of run
hold-count (commit 9b78ca3, with the 900 MHz rounds at 2b6cb83). The run
laid both revisions out from synthesis in a clean clone with an empty
build folder, with the stages started by hand (`make base-eco`,
`make eco`, then each revision's whole sign-off with `--record`, its own
checks and its views) so that the sign-offs overlapped. The base routed to
no violation (seven passes, 30,629 violations after the first), its
closing ECO swapped one buffer to SLVT, and its whole sign-off gives
`SIGNOFF PASS dmem: 28 passed`: setup +22.8 ps at SS, hold +4.1 ps at FF,
worst clock pin 43.0 ps at TT (limit 60) and port skew 48.9 ps (limit 57.8
ps). The own scan shift, four-state and SLVT checks pass on both
revisions. `signoff/pending` holds no sign-off item. Run release-1.2,
`make signoff` from a clean clone of commit 6b05667, rebuilt both
revisions to the same databases: the same router passes, the same swaps,
every sign-off figure the same, and the same views.

The 900 MHz revision starts at setup -22.2 ps on 10 endpoints at 1.111 ns.
Round 1 swapped 26 cells to faster threshold voltages (0.032% of the
82,288 cells) and took setup to +4.9 ps, under its 10 ps aim on
`intake.check_gate.gate/ENA`, with hold at +4.1 ps; round 2 found nothing
to repair. Round 2 repairs only misses of the sign-off limits, hold below
0 and slew over 320 ps (commits 9940610 and 2b6cb83), since any edit makes
it route the whole die again. The whole sign-off gives `SIGNOFF PASS
dmem_eco: 29 passed`, equivalence and the frozen checks among them.

Open: round 2's routed path fails sign-off on a real edit (run
round2-trial, commit 0247243). With its margins raised it edits 44 cells
and routes the whole die again to 0 violations, and drc, lvs, equiv,
frozen and electrical pass, but hold at FF misses by 4.1 ps on one scan
input, because the new routing moves every net's parasitics after the
round's hold repair. The present layout does not need it. The scripts of
that trial stay in the tree outside the build and CI: the `eco900_trial`
variant runs at commit 0247243 as the record gives, and
`runs/round2-trial/patches_probe.tcl` runs on the kit's gcd example.

Views: `make views REVISION=base` and `REVISION=eco` pass all 87 read-back
items of each revision on the layout of run hold-count (commit 0f43793),
and `make views-selftest REVISION=base` fails each of its three planted
cases. In the shift constraints the port budgets count from the register
nearest the mean clock arrival of every register, as in sign-off, chosen
once the 81 clock gates are open to OpenSTA. The models are held to flat
timing by `flow/views/liberty_margins.py`, which folds each port's largest
excess slack over three sets of port conditions, plus 0.5 ps, into the
model that `write_timing_model` writes, and the read-back fails any port
that reads more slack in the model than in the flat netlist. The largest
pessimism left is 38.1 ps (input setup, SS, strong drivers); the
integration notes give the view figures of run hold-count.

Releases: release 1.2 is commit 6b05667, of the current layout, built by
run release-1.2 (`make signoff SIGNOFF_FLAGS=--record` from a clean clone
with an empty build folder). Its release bars pass for both revisions
(`SIGNOFF PASS dmem: 29 passed`, `SIGNOFF PASS dmem_eco: 30 passed`), and
the hand-off views of `make views`, described in `doc/integration.rst`,
pass their read-back. Release 1.1 is commit bef5b81 and release 1.0 commit
544bf46, both of the RTL before commit eb2975b.

The landing checks (`.ci/run`, then `make ci` with 12 steps) passed all 12
steps in 15 min 55 s from a clean clone of commit 6b05667 with an empty
build folder and an empty home folder on this machine, beside the synthesis
and placement of a clean-clone `make signoff`.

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
| `make signoff` | everything from a clean checkout: the base to GDS with its closing ECO and `signoff run signoff/dmem.toml` with the own checks, then the 900 MHz rounds with `make eco-signoff`, then both revisions' views; 2 h 46 min on this machine alone (run clean-signoff), 3 h 29 min with the landing checks beside it (run release-1.2), outside CI; `SIGNOFF_FLAGS=--record` or `--release` passes a flag to both whole runs |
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
