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
| Accesses per cycle, conflict-free stream | >= 2.0 | 2.0 | bench `test=workload` | |
| Conflict-free load latency (cycles) | <= 8 | 7 | bench `test=workload` | |
| Cells as synthesized | about 50,000, at most 100,000 | 76,139 at depth 3 | synth-depth | |
| Placed WNS at SS, 1.156 ns | >= -58 ps | | place-base | |
| Placed WNS at SS, 1.111 ns | reported | | place-base | |
| Utilization at placement | 56% planned | | place-base | |
| Aspect ratio | <= 1.2 | | place-base | |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | | CI function step | |
| Routed timing, GDS, DRC, LVS, IR drop, power | sign-off | not run yet | | |

## State

Closed: RTL of every unit at full size, the testbench with its reference
model, the two Murphi models, constraints for both modes, and the flow through
detailed placement with the designed floorplan and power grid.

Open: clock tree, routing, GDS and the full sign-off run, the 900 MHz ECO,
and coverage. Every open item stands in `signoff/pending` with its figure.
The design is not signed off.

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
