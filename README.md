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

![Placed database](runs/place-base/dmem_place.png)

## Targets and results

The targets are the specification's limits and goals. Each figure names the
run that made it; run records are in `runs/`.

| Target | Limit | Result | Run | Commit |
|---|---|---|---|---|
| Accesses per cycle, conflict-free stream | at least 2.0 | 2.000 | bench `test=workload` (landing checks) | 2c5e6a8 |
| Conflict-free load latency (cycles) | at most 8 | 7 | bench `test=workload` (landing checks) | 2c5e6a8 |
| Throughput at `BANK_QUEUE_DEPTH` 3 to 6 | at least 2.0 | 2.000 at each | `make sim-depth` | 2c5e6a8 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 28 of 30 / 17 of 20 | landing checks | 2c5e6a8 |
| Lines / branches covered | 90% / 90% | 99.5% / 99.3% | sign-off coverage check | 2c5e6a8 |
| Cells as synthesized | about 50,000, ceiling 100,000 | 80,874 at depth 4, 76,139 at depth 3 | synth-depth | 1852d31 |
| Utilization, placed | 56% planned | 51.3% (55.9% with hold and repair allowances) | place-base | aa25aae |
| Aspect ratio | at most 1.2 | 1.012 (core 209.088 x 211.680 um) | place-base | aa25aae |
| Placed WNS at SS, 1.156 ns | at least -58 ps | 0 (worst core_clk path +82.0 ps) | place-base | aa25aae |
| Placed WNS at SS, 1.111 ns | reported | -2.4 ps (a reset path through the scan bypass; worst core_clk path +37.0 ps) | place-base | aa25aae |
| SLVT share of cells | at most 35% | 5.5% placed | place-base | aa25aae |
| Macro area | at least 11,235 um2 | 11,236 um2 placed | place-base | aa25aae |
| Clock tree, routed timing, GDS, DRC, LVS, power, IR drop | sign-off | not reached; a tree built alone: setup -401 ps, hold -71.7 ps before repair | cts-trial | aa25aae |

## State

Closed: the specification and its review table, RTL of every unit at full
size, the testbench with its reference model (every run passes), both Murphi
models (`make model`, every run passes), constraints for both modes, and the
flow through detailed placement with the designed floorplan, power grid, scan
swap and stitching. The landing checks pass: lock, design, bench and mutants
on the RTL, the flow through placement with its own check, `signoff run
--early` on the placed database, and the own floorplan check with its
self-test.

Open: the clock tree (two attempts put the 81 clock gates on a short tree
of their own, 215 ps ahead of the flops, and the reset-gated port outputs
missed their one-period bound once the reset input counts from the mean
arrival; run cts-trial), routing, GDS and the
whole sign-off run, `make signoff`, the scan shift and four-state
simulations, RTL freeze, and the 900 MHz ECO. Every open item stands in
`signoff/pending` with its figure. The design is not signed off.

The landing checks take about 55 minutes from an empty build folder, well
over the 20 minutes aimed at, mainly in placement (22 minutes on 8 threads).

## Tools

The project needs these installed tools: `signoff` (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with OpenROAD and
Yosys (`$FLOW_HOME`, platform asap7), Verilator, Icarus Verilog, and `rumur`
for the Murphi models (Debian package, installed by `make model-tools`).

## Use

| Command | What it does |
|---|---|
| `make ci` | the landing checks: lock, design, bench and mutants on the RTL, the flow through placement with its checks, `signoff run --early` on the placed database, and the own floorplan check with its self-test |
| `make sim` | every testbench run in Verilator, with a summary |
| `make sim-depth` | the workload run at every `BANK_QUEUE_DEPTH` from 3 to 6 |
| `make model` | both Murphi models (outside CI, about 12 minutes) |
| `make synth floorplan place` | the flow stages, each rerun when its inputs' content changes |
| `make place-timing-1111` | placed timing at the 900 MHz period |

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
