#!/usr/bin/env bash
# Shift a pattern through every scan chain of the agr netlist
# usage: scripts/scan_shift_sim.sh [DATABASE] (default: the latest routed or placed database)
set -euo pipefail

build=${AGR_BUILD:-build/agr}
work=${SCAN_WORK:-$build/checks/scan}
chains=${SCAN_CHAINS:-$build/scan_chains.txt}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
threads=${CHECK_THREADS:-4}

database=${1:-}
if [ -z "$database" ]; then
  for stage in 7_eco 6_final 5_route 4_cts 3_place; do
    if [ -f "$build/$stage.odb" ]; then
      database=$build/$stage.odb
      break
    fi
  done
fi
for file in "$database" "$chains"; do
  if [ ! -f "$file" ]; then
    echo "scan_shift_sim: FAIL, missing input ${file:-database}"
    exit 1
  fi
done
echo "scan_shift_sim: $database, chains from $chains"

rm -rf "$work"
mkdir -p "$work"

# Netlist and chain table
SCAN_DB=$database SCAN_CHAINS=$chains SCAN_WORK=$work \
  openroad -no_splash -exit -threads 1 scripts/scan_shift_sim.tcl > "$work/netlist.log" 2>&1 || {
  tail -5 "$work/netlist.log"
  echo "scan_shift_sim: FAIL, netlist not written"
  exit 1
}
grep "^scan netlist" "$work/netlist.log"

# Cell models from the kit's Liberty, every flavour the flow uses
liberty=$flow_home/platforms/asap7/lib/NLDM
reads=""
for flavour in L R SL; do
  for group in AO_${flavour}VT_SS_nldm_211120.lib.gz INVBUF_${flavour}VT_SS_nldm_220122.lib.gz \
               OA_${flavour}VT_SS_nldm_211120.lib.gz SIMPLE_${flavour}VT_SS_nldm_211120.lib.gz \
               SEQ_${flavour}VT_SS_nldm_220123.lib; do
    reads="$reads read_liberty -ignore_miss_func $liberty/asap7sc7p5t_$group;"
  done
done
yosys -q -l "$work/cells.log" -p "$reads write_verilog -noattr $work/cells.v" > /dev/null || {
  echo "scan_shift_sim: FAIL, cell models not written"
  exit 1
}

# Build and run
verilator --binary --timing -O2 -CFLAGS -O2 --build-jobs "$threads" -sv --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-LATCH -Wno-COMBDLY \
  --top-module scan_shift_sim_tb --Mdir "$work/obj" -I"$work" \
  "$work/cells.v" "$work/extra_cells.v" model/sram/*.v "$work/netlist.v" scripts/scan_shift_sim_tb.sv \
  > "$work/build.log" 2>&1 || {
  grep -m 10 "%Error" "$work/build.log" || tail -10 "$work/build.log"
  echo "scan_shift_sim: FAIL, simulation not built"
  exit 1
}
"$work/obj/Vscan_shift_sim_tb" > "$work/run.log" 2>&1 || true
cat "$work/run.log"
grep -q "^scan_shift_sim: PASS" "$work/run.log"
