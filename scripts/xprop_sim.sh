#!/usr/bin/env bash
# Four-state simulation of the agr RTL: no control output unknown after reset
# usage: scripts/xprop_sim.sh [rtl/NAME.v=COPY ...], where each COPY stands in for its RTL file
set -euo pipefail

build=${AGR_BUILD:-build/agr}
work=${XPROP_WORK:-$build/checks/xprop}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
clock_gate_model=$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

rtl=(rtl/*.v)
copies=()
for pair in "$@"; do
  original=${pair%%=*}
  copy=${pair#*=}
  found=0
  for index in "${!rtl[@]}"; do
    if [ "${rtl[$index]}" = "$original" ]; then
      rtl[$index]=$copy
      found=1
    fi
  done
  if [ $found -eq 0 ] || [ "$copy" = "$pair" ]; then
    echo "xprop_sim: FAIL, $pair does not name an RTL file and its copy"
    exit 1
  fi
  echo "xprop_sim: $original replaced by $copy"
  copies+=("$copy")
done
for file in "${copies[@]}" "$clock_gate_model"; do
  if [ ! -f "$file" ]; then
    echo "xprop_sim: FAIL, missing input $file"
    exit 1
  fi
done

rm -rf "$work"
mkdir -p "$work"
iverilog -g2012 -o "$work/sim" -s xprop_sim_tb \
  "${rtl[@]}" model/sram/*.v "$clock_gate_model" scripts/xprop_sim_tb.v > "$work/build.log" 2>&1 || {
  cat "$work/build.log"
  echo "xprop_sim: FAIL, simulation not built"
  exit 1
}
vvp -n "$work/sim" > "$work/run.log" 2>&1 || true
cat "$work/run.log"
grep -q "^xprop_sim: PASS" "$work/run.log"
