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

![Floorplan of the final database of run base-eco: SRAMs, bank channels, cell utilization and the M7 to M9 straps](doc/dmem.png)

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
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 28 of 30 / 19 of 20 | landing checks | 1ce7d25 |
| Lines / branches covered | 90% / 90% | 100% / 99.3% | landing checks | 1ce7d25 |
| Store written to its SRAM after acceptance | bound of the specification, 830 cycles | 13 cycles against a load stream | bench `test=drain_age` | f4a478c |
| Head age limit (8 cycles), asserted | no load takes the head store's bank after the limit; at most 27 cycles at the head | holds in every run; 9 cycles at the head at worst; `make sim-age-selftest` fails on both planted faults (limit raised to 200, credits lost) | `make sim` | 7b4e5a1 |
| Cells as synthesized | about 50,000, ceiling 100,000 | 76,406 at depth 3 | route-base | f4a478c |
| Outline at RTL freeze, from 56% | aspect ratio at most 1.2 | die 213.408 x 216.000 um (46,096 um2), core 209.088 x 211.680 um, aspect 1.012 | route-base | f4a478c |
| SLVT share of cells | at most 35% | 6.1% of the final cells (5,001 of 82,186) | own check `make targets` on the final database of base-eco | 53ea7ab |
| Placed WNS at SS, 1.156 ns, ideal clocks | at least -58 ps | 0 (worst core_clk path +40.4 ps) | route-base | f4a478c |
| WNS at SS after global routing, 1.156 ns | 0 with 45 ps of margin | +45.6 ps (repair table) | base-fix | af5cf4c |
| Hold at FF after global routing | 0 with the margin measured against sign-off | +14.0 ps (14 ps margin, 1,934 hold buffers) | base-fix | af5cf4c |
| Global routing overflow | none | none (27.4% of derated tracks) | base-fix | af5cf4c |
| Sign-off logic checks on the final netlist | pass | equiv, rtl, structure, crossings, gatesim (20 of 20) pass | gds-first, base-eco | 05893ef, 53ea7ab |
| Detailed routing | no violation | 0 after eight passes (29,772 after the first), 3 h 40 min on 8 threads | gds-first | 05893ef |
| Detailed routing of the fixed flow | no violation | 29,421 after the first pass (38 min on 12 threads); stopped by the kernel for memory in the second pass (open) | base-fix | af5cf4c |
| Routed setup at SS, 1.156 ns | 0 | +35.1 ps | gds-first (sign-off) | 05893ef |
| Routed setup at SS after the closing ECO, 1.156 ns | 0 | +35.1 ps | base-eco (sign-off) | 53ea7ab |
| Routed hold at FF | 0 | -3.4 ps on 8 endpoints before the closing ECO; -0.5 ps on 1 after it, a scan-input shift path (miss) | gds-first / base-eco (sign-off) | 05893ef / 53ea7ab |
| Routed timing at 1.111 ns (R11) | reported | setup -9.9 ps (12 endpoints), hold -0.5 ps | eco-trial (start database, base-eco's final one) | 3f5bde6 |
| 900 MHz ECO, setup at SS, 1.111 ns | 0 | +10.1 ps after round 1 (27 cells swapped to LVT or SLVT, 0.03% of 82,186); equiv and frozen pass; hold -0.5 ps is the base's scan-input miss | eco-trial (`make eco-check-round1_setup_vt`) | 3f5bde6 |
| 900 MHz ECO, whole sign-off (trial database) | SIGNOFF PASS | FAIL: 25 checks pass; slack and electrical are the base's misses; power and ir failed on the workload's period, since fixed, and then passed (105.9 mW, drop 0.88%) | eco-trial | 3f5bde6 |
| Hand-off views read back | every view read by its tool | 49 of 49 read-back items pass (base); the Liberty models read up to 30 ps more input hold slack than flat timing at SS, a margin the integration notes give the chip (open, in the tool) | views-base | 2a10c43 |
| Slew at SS | 320 ps | 374 ps on 7 pins before the closing ECO; 326.7 ps on 2 after it (miss) | gds-first / base-eco (sign-off) | 05893ef / 53ea7ab |
| Clock slew at TT | 60 ps | 64.0 ps on 2 clock pins before the closing ECO; 59.4 ps after it | gds-first / base-eco (sign-off) | 05893ef / 53ea7ab |
| Port buffers | every port | scan_in[1], [2], [4] unbuffered (miss) | base-eco (sign-off) | 53ea7ab |
| Utilization, final | goal, sized from 56% at freeze | 53.3% | gds-first (sign-off) | 05893ef |
| Clock insertion delay / skew, core_clk at SS | goal, no bound | 347 ps / 94 ps | gds-first (sign-off) | 05893ef |
| Power on the workload | reported | 103.5 mW (SRAMs 79.8) | gds-first (sign-off) | 05893ef |
| Static IR drop | at most 3% per rail | 0.86% (6.0 mV) | gds-first (sign-off) | 05893ef |
| DRC / LVS | pass | pass (0 markers in judged rules) / pass | gds-first (sign-off) | 05893ef |
| Scan shift, every chain | flushes | 2,025, 6 x 2,023 and 247 flops, no error | own check `make scan-shift` on the final database of base-eco | 53ea7ab |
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
and stitching, a clock tree with the SRAM clocks hung on register leaves
and the chains stitched again by clock leaf, and routing and finish
stages. The landing checks pass: lock, design, bench, coverage and mutants
on the RTL, every testbench run with its probes and the age-limit
self-test, the reset-cone and four-state checks, the flow through
placement with its own check, `signoff run --early` on the placed
database, and the own floorplan check with its self-test.

Open: the design is judged on the final database of run base-eco, made
by a closing ECO (`make base-eco`) that swapped 22 cells for twins of
another threshold voltage on the routed database of run gds-first. Its
whole sign-off passes every check but slack and electrical, which stand
in `signoff/pending` with their figures: hold at FF -0.5 ps on one
scan-input shift path, slew at SS 326.7 ps on 2 pins of one 80 um net,
and three scan inputs with no port buffer. Clock slew at TT passes with
0.6 ps to spare.

Run base-fix put a fix for each of these into the flow: a buffer on
every scan port after each stitching of the chains, slew and
capacitance repaired 20% under the limits, clock leaves of at most 20
registers within 40 um, and a hold margin of 14 ps at global routing,
set from the 13.4 ps measured between the global-route estimate and
sign-off. Its global routing has no overflow, setup +45.6 ps and hold
+14.0 ps in the repair tables, with 1,934 hold buffers. Its detailed
routing was stopped by the kernel for memory in the second pass, after
1 h 45 min, when a whole sign-off run started beside it, so the fixes
have not yet reached a routed database or sign-off. The router's first
pass left 29,421 violations, two thirds on M2, and the second pass ran
no faster on 12 threads than on 8.

The 900 MHz revision has its first ECO round (`eco/`, `make eco`,
`signoff/dmem_eco.toml`), tried on run base-eco's database: 27 cells
swapped to faster threshold voltages take setup at 1.111 ns from -9.9
to +10.1 ps, with equivalence and the frozen checks passing (run
eco-trial). The routed round is written but has not run. The
revision's whole sign-off on that trial database passes 25 checks and
fails on the base's slack and electrical misses, and on power and ir,
whose workload ran at the base period until the configuration was
fixed. The hand-off views of the base
revision are built and read back (run views-base). Its Liberty models
read up to 30 ps more input hold slack than flat timing at SS, since the
tool writes its check arcs without derates and fills early and late
delays from one table; the integration notes give the margins the chip
must add, and this stays open. `make signoff` has not been run from an empty
folder, and by its stage times would take about 7 hours.

The landing checks take about 37 minutes from an empty build folder, over
the 20 minutes aimed at, mainly in synthesis and placement (about 32
minutes on 8 threads), which the RTL checks now run beside.

## Tools

The project needs these installed tools: `signoff` (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with OpenROAD and
Yosys (`$FLOW_HOME`, platform asap7), Verilator, Icarus Verilog, and `rumur`
for the Murphi models (Debian package, installed by `make model-tools`).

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
| `make signoff` | everything to GDS with the closing ECO from a clean checkout, then `signoff run signoff/dmem.toml` and the own checks; about 6 h from empty on this machine by the stage times of runs route-first, gds-first and base-eco (detailed routing 3 h 40 min, the ECO with its final report and GDS 17 min, the sign-off command 34 to 45 min), outside CI |
| `make scan-shift four-state targets reset-cone` | the own checks, each with a `-selftest` target that must fail on its bad inputs |
| `make sim-age-selftest` | the testbench on copies of the RTL with planted faults in the head age limit; passes only when the bench fails on each |
| `make eco` / `make eco-check-ROUND` / `make eco-signoff` | the 900 MHz ECO rounds of `eco/` on the base's final database (variant `eco900`), a database after each round, then the final report and GDS; one round's equivalence, frozen and slack checks against `signoff/dmem_eco.toml`; the whole sign-off of that configuration with the own checks |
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
| `tests/cases/` | bad inputs for the own checks |
