#!/bin/sh
# Usage: handoff_tt_pin_removed.sh HANDOFF_DIR CASE_DIR
# The hand-off folder with the pin group of irq taken out of the TT model.
set -e
source_dir=$(cd "$1" && pwd)
case_dir=$2
rm -rf "$case_dir"
mkdir -p "$case_dir"
for file in "$source_dir"/*; do
  [ -f "$file" ] && ln -s "$file" "$case_dir/$(basename "$file")"
done
rm "$case_dir/agr_tt.lib"
awk '
  /pin\("irq"\) *\{/ { skipping = 1; depth = 0 }
  skipping {
    depth += gsub(/\{/, "{") - gsub(/\}/, "}")
    if (depth == 0) { skipping = 0; removed = 1 }
    next
  }
  { print }
  END { if (!removed) exit 1 }
' "$source_dir/agr_tt.lib" > "$case_dir/agr_tt.lib"
echo "case: $case_dir/agr_tt.lib lacks the pin irq"
