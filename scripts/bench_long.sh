#!/usr/bin/env bash
# Bench runs too long for the sign-off bench's 40-second budget, on a source
# tree (rtl/, model/, tb/): by default the failed-peer mask ECO bench's
# deadline_wrap run, whose request port is held 2^21 cycles past a deadline.
# Verilator builds the bench as the sign-off bench is built, with the SRAM
# behavioural models and the kit's clock-gate model. A run passes when its
# last line, ahead of Verilator's closing report, is BENCH PASS and no line
# says BENCH FAIL.
# Usage: scripts/bench_long.sh SOURCE_DIR [RUN ...]
set -uo pipefail

src=${1:?usage: bench_long.sh SOURCE_DIR [RUN ...]}
shift
runs=("$@")
[ ${#runs[@]} -gt 0 ] || runs=(deadline_wrap)
work=${LONG_WORK:-build/eco/checks/long}
threads=${LONG_THREADS:-4}
period_ns=${LONG_PERIOD_NS:-1.25}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
clock_gate_model=$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

for file in "$src/model/agr_model.sv" "$src/tb/agr_tb.sv" "$clock_gate_model"; do
  [ -f "$file" ] || { echo "bench_long: FAIL, no $file"; exit 1; }
done
command -v verilator > /dev/null || { echo "bench_long: FAIL, no verilator"; exit 1; }

rm -rf "$work"
mkdir -p "$work"
verilator --binary --timing -O2 -CFLAGS -O2 --build-jobs "$threads" -sv --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL \
  --top-module agr_tb --Mdir "$work/obj" -I"$src/model" -I"$src/tb" -I"$src/rtl" \
  "$src"/rtl/*.v "$src"/model/sram/*.v "$clock_gate_model" "$src/model/agr_model.sv" "$src/tb/agr_tb.sv" \
  > "$work/build.log" 2>&1 || {
  grep -m 10 "%Error" "$work/build.log" || tail -10 "$work/build.log"
  echo "bench_long: FAIL, bench not built"
  exit 1
}

status=0
for run in "${runs[@]}"; do
  log="$work/$run.log"
  start=$(date +%s)
  "$work/obj/Vagr_tb" "+test=$run" "+period_ns=$period_ns" > "$log" 2>&1
  rc=$?
  seconds=$(( $(date +%s) - start ))
  # the bench's last line, ahead of Verilator's own report (lines from '- ')
  last=$(grep -v -e '^[[:space:]]*$' -e '^- ' "$log" | tail -1)
  if [ $rc -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    echo "bench_long: $run PASS in $seconds s"
  else
    grep -m 5 "BENCH FAIL\|Error\|error" "$log"
    echo "bench_long: $run FAIL (exit $rc, last line: $last) in $seconds s"
    status=1
  fi
done
[ $status -eq 0 ] && echo "bench_long: PASS" || echo "bench_long: FAIL"
exit $status
