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

![GDS of run gds-first, M2 to M9](runs/gds-first/dmem_gds.png)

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
| Cells as synthesized | about 50,000, ceiling 100,000 | 76,406 at depth 3 | route-base | f4a478c |
| Outline at RTL freeze, from 56% | aspect ratio at most 1.2 | die 213.408 x 216.000 um (46,096 um2), core 209.088 x 211.680 um, aspect 1.012 | route-base | f4a478c |
| SLVT share of cells | at most 35% | 6.1% of the final cells (4,991 of 82,186) | own check `make targets` on the final database of gds-first | 05893ef |
| Placed WNS at SS, 1.156 ns, ideal clocks | at least -58 ps | 0 (worst core_clk path +40.4 ps) | route-base | f4a478c |
| WNS at SS after global routing, 1.156 ns | 0 with 45 ps of margin | +46.0 ps (repair table) | route-first (setting of route-derate) | 55f924c |
| Hold at FF after global routing | 0 | +10.0 ps (10 ps margin met, 251 hold buffers) | route-first (setting of route-derate) | 55f924c |
| Global routing overflow | none | none (27.4% of derated tracks) | route-first (setting of route-derate) | 55f924c |
| Sign-off logic checks on the final netlist | pass | equiv, rtl, structure, crossings, gatesim (20 of 20) pass | gds-first | 05893ef |
| Detailed routing | no violation | 0 after eight passes (29,772 after the first), 3 h 40 min on 8 threads | gds-first | 05893ef |
| Routed setup at SS, 1.156 ns | 0 | +35.1 ps | gds-first (sign-off) | 05893ef |
| Routed hold at FF | 0 | -3.4 ps, 8 endpoints (miss) | gds-first (sign-off) | 05893ef |
| Routed timing at 1.111 ns (R11) | reported | setup -9.9 ps (12 endpoints), hold -3.4 ps | gds-first (`make timing-1111`) | 05893ef |
| Slew at SS / clock slew at TT | 320 ps / 60 ps | 374 ps on 7 pins / 64.0 ps on 2 clock pins (misses) | gds-first (sign-off) | 05893ef |
| Port buffers | every port | scan_in[1], [2], [4] unbuffered (miss) | gds-first (sign-off) | 05893ef |
| Utilization, final | goal, sized from 56% at freeze | 53.3% | gds-first (sign-off) | 05893ef |
| Clock insertion delay / skew, core_clk at SS | goal, no bound | 347 ps / 94 ps | gds-first (sign-off) | 05893ef |
| Power on the workload | reported | 103.5 mW (SRAMs 79.8) | gds-first (sign-off) | 05893ef |
| Static IR drop | at most 3% per rail | 0.86% (6.0 mV) | gds-first (sign-off) | 05893ef |
| DRC / LVS | pass | pass (0 markers in judged rules) / pass | gds-first (sign-off) | 05893ef |
| Scan shift, every chain | flushes | 2,025, 6 x 2,023 and 247 flops, no error | own check `make scan-shift` on the final database of gds-first | 05893ef |
| Macro area | at least 11,235 um2 | 11,236 um2 placed | place-base | aa25aae |

## State

RTL freeze: the RTL is frozen at commit f4a478c. Later RTL changes need a
reason from a report, a review or a failing test.

The design is not signed off. Closed: the specification with its review
table (R1 to R31), RTL of every unit at full size, the testbench with its
reference model (ten runs, every one passes), both Murphi models (`make
model`, every run passes), constraints for both modes, and the flow from
synthesis to GDS as scripts: the designed floorplan, power grid, scan swap
and stitching, a clock tree with the SRAM clocks hung on register leaves
and the chains stitched again by clock leaf, and routing and finish
stages. The landing checks pass: lock, design, bench, coverage and mutants
on the RTL, the reset-cone and four-state checks, the flow through
placement with its own check, `signoff run --early` on the placed
database, and the own floorplan check with its self-test.

Open: run gds-first took the frozen RTL to a final database and GDS, with
no router violation after eight passes, and ran the whole sign-off (`make
signoff`); the run with `--record` (runs/signoff.csv) ended `SIGNOFF OPEN
dmem: 25 passed; open: slack, clocks, electrical`. Every check passes but
four misses of the final database, each
in `signoff/pending` with its figure: hold at FF (-3.4 ps on 8
endpoints), slew at SS (7 pins up to 374 ps against 320), clock slew at
TT (2 pins at 64 ps against 60), and three scan inputs with no port
buffer. They are to be fixed by an ECO stage on the routed database,
which is not written yet. The own scan shift, four-state and SLVT checks
pass on that database. At 1.111 ns the routed base misses setup by 9.9 ps
on 12 endpoints; the 900 MHz ECO is not started. Detailed routing takes 3
hours 40 minutes on 8 threads and about 36 GB, so only one runs on this
machine at a time.

The landing checks take about an hour from an empty build folder, well
over the 20 minutes aimed at, mainly in placement (22 minutes on 8
threads) and the mutant run.

## Tools

The project needs these installed tools: `signoff` (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with OpenROAD and
Yosys (`$FLOW_HOME`, platform asap7), Verilator, Icarus Verilog, and `rumur`
for the Murphi models (Debian package, installed by `make model-tools`).

## Use

| Command | What it does |
|---|---|
| `make ci` | the landing checks: lock, design, bench, coverage and mutants on the RTL, the reset-cone and four-state checks with their self-tests, the flow through placement with its checks, `signoff run --early` on the placed database, and the own floorplan check with its self-test |
| `make sim` | every testbench run in Verilator, with the internal probes, and a summary |
| `make sim-depth` | the workload run at every `BANK_QUEUE_DEPTH` from 3 to 6 |
| `make model` | both Murphi models (outside CI, about 20 minutes on one thread) |
| `make synth floorplan place cts grt route final gds` | the flow stages, each rerun when its inputs' content changes |
| `make signoff` | everything to GDS from a clean checkout, then `signoff run signoff/dmem.toml` and the own checks; about 5 h 40 min from empty on this machine by the stage times of runs route-first and gds-first (detailed routing 3 h 40 min, the sign-off command 34 min), outside CI |
| `make scan-shift four-state targets reset-cone` | the own checks, each with a `-selftest` target that must fail on its bad inputs |
| `make place-timing-1111` | placed timing at the 900 MHz period |
| `make timing-1111` | sign-off's slack check on the final database at the 900 MHz period, in `build/signoff/dmem-1111` |
| `make route ROUTE_END_ITERATION=N` | detailed routing capped at passes 0 to N, for a first routed database that is not clean; the cap has its own content stamp |

The CI entry is `.ci/run`, which installs its packages and calls `make ci`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the testbench, its reference model and the simulation models of the SRAM and clock gate |
| `model/` | the Murphi models |
| `constraints/` | SDC for the flow and for the `func` and `shift` modes |
| `flow/` | ORFS configuration and Tcl hooks by stage |
| `scripts/` | own checks and CI steps |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, ports and registers, design review, integration notes |
| `runs/` | run records, report excerpts and the layout picture |
| `tests/cases/` | bad inputs for the own checks |
