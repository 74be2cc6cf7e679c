#!/usr/bin/env bash
# Check the Murphi protocol models with rumur.
# Usage: formal/run.sh [output folder [model.m ...]]

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-build/model}
shift $(( $# > 0 ? 1 : 0 ))
if [ $# -gt 0 ]; then
  models=("$@")
else
  models=("$root/formal/agr_protocol.m" "$root/formal/agr_bank_pipeline.m")
fi
limit=300

mkdir -p "$out" || exit 1
failed=0

for model in "${models[@]}"; do
  name=$(basename "$model" .m)
  log="$out/$name.log"

  if ! rumur --colour off --deadlock-detection stuttering \
       --output "$out/$name.c" "$model" > "$out/$name.rumur.log" 2>&1; then
    cat "$out/$name.rumur.log"
    echo "FAIL $name: rumur could not translate the model"
    failed=1
    continue
  fi

  if ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread \
       > "$out/$name.cc.log" 2>&1; then
    cat "$out/$name.cc.log"
    echo "FAIL $name: the verifier did not compile"
    failed=1
    continue
  fi

  start=$(date +%s)
  timeout "$limit" "$out/$name" > "$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -Eo '[0-9]+ states' "$log" | tail -1)

  # A verifier that exits 0 without its closing line did not finish.
  if [ $status -eq 124 ]; then
    echo "FAIL $name: no result within $limit s"
    failed=1
  elif [ $status -ne 0 ] || ! grep -q "No error found" "$log"; then
    grep -E -A2 "error trace for the error|not hit|failed" "$log" | head -20
    echo "FAIL $name: see $log"
    failed=1
  else
    echo "PASS $name: ${states:-unknown states}, $seconds s"
  fi
done

exit $failed
