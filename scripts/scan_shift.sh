#!/usr/bin/env bash
# ==============================================================================
# scan_shift.sh                      Shift simulation of every scan chain
# ==============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

if [[ $# -ne 2 ]]; then
    echo "usage: scan_shift.sh DATABASE FOLDER (FLOW_HOME, THREADS and DMEM_CHECK_CASE from the environment)"
    exit 2
fi
database=$1
folder=$2
threads=${THREADS:-4}
liberty=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
start=$SECONDS

if [[ ! -f $database ]]; then
    echo "scan-shift: FAIL, $database does not exist"
    exit 1
fi
rm -rf "$folder"
mkdir -p "$folder"

# ------------------------------------------------------------------------------
# Chain walk and netlist
# ------------------------------------------------------------------------------

if ! DMEM_DATABASE=$database DMEM_SCAN_DIR=$folder \
    openroad -exit -no_init -threads "$threads" scripts/scan_shift.tcl > "$folder/netlist.log" 2>&1; then
    grep -E 'ERROR|Error' "$folder/netlist.log" || tail -5 "$folder/netlist.log"
    echo "scan-shift: FAIL, no netlist from $database"
    exit 1
fi
grep 'FLW-095' "$folder/netlist.log"

# ------------------------------------------------------------------------------
# Cell models from the typical Liberty of every threshold
# ------------------------------------------------------------------------------

# ICG cells have no function in Liberty; the bench model stands in for them.
libraries=$(ls "$liberty"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{L,R,SL}VT_TT_nldm_*.lib* | grep -v FAKE)
yosys -q -l "$folder/cells.log" \
    -p "read_liberty -ignore_miss_func $(echo $libraries); write_verilog -noattr $folder/cells.v" > /dev/null

# ------------------------------------------------------------------------------
# Build and run
# ------------------------------------------------------------------------------

# The model is compiled without C++ optimization, which halves the build
# and costs two seconds of run time.
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --threads 1 -j "$threads" --build-jobs "$threads" -CFLAGS -O0 \
    --top-module scan_shift_tb --Mdir "$folder/obj" -o Vscan_shift_tb \
    "$folder/cells.v" tb/models/ICGx1_ASAP7_75t_L.v tb/models/fakeram_256x64.v \
    "$folder/netlist.v" scripts/scan_shift_tb.v > "$folder/build.log" 2>&1; then
    grep -m 20 '%Error' "$folder/build.log" || tail -20 "$folder/build.log"
    echo "scan-shift: FAIL, the netlist does not build"
    exit 1
fi
built=$SECONDS

# Flops start from random values, as after power-on.
"$folder/obj/Vscan_shift_tb" +chains="$folder/chains.txt" +verilator+rand+reset+2 +verilator+seed+7 \
    > "$folder/run.log" 2>&1 || true
grep -v '^- ' "$folder/run.log"

echo "scan-shift: $(verilator --version | cut -d' ' -f1-2), netlist and build $((built - start)) s," \
    "run $((SECONDS - built)) s"
if grep -qx 'SCAN SHIFT PASS' "$folder/run.log" && ! grep -q 'FAIL' "$folder/run.log"; then
    exit 0
fi
exit 1
