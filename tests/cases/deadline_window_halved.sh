#!/bin/sh
# Usage: deadline_window_halved.sh SOURCE_DIR [CASE_DIR]
# A source tree whose banks read a row as expired only within 2^20 cycles of
# its deadline, not 2^21: the deadline compare takes bit 20 of the elapsed
# time for bit 21. Only a run that holds the request port more than 2^20
# cycles past a deadline (deadline_wrap) can see it. With CASE_DIR, the
# rtl/, model/ and tb/ of SOURCE_DIR are copied there first; without it,
# SOURCE_DIR is changed in place.
set -e
source_dir=$(cd "$1" && pwd)
case_dir=${2:-$source_dir}
if [ "$case_dir" != "$source_dir" ]; then
  rm -rf "$case_dir"
  mkdir -p "$case_dir"
  cp -r "$source_dir/rtl" "$source_dir/model" "$source_dir/tb" "$case_dir/"
fi
sed -i 's/~row_full & ~elapsed\[21\];/~row_full \& ~elapsed[20];/' "$case_dir/rtl/agr_bank.v"
grep -q '~elapsed\[20\];' "$case_dir/rtl/agr_bank.v" || { echo "deadline_window_halved: the compare was not found"; exit 1; }
echo "deadline_window_halved: $case_dir/rtl/agr_bank.v compares bit 20"
