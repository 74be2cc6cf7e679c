#!/bin/sh
# Usage: flat_hold_buffer_bypassed.sh VIEWS_DIR HOLD_BUFFER_PATHS CASE_DIR
# The hand-off views with one hold buffer taken out of the netlist: the first
# hold buffer on the worst hold paths through a hold buffer that the flat
# timing reported at FF.
# Its loads move to its input net. The other views are linked unchanged, so
# the buffer's nets keep their old parasitics.
set -e
views=$(cd "$1" && pwd)
paths=$2
case_dir=$3
rm -rf "$case_dir"
mkdir -p "$case_dir"
for file in "$views"/*; do
  [ -f "$file" ] && [ "$(basename "$file")" != agr.v ] && ln -s "$file" "$case_dir/$(basename "$file")"
done

# First path with a hold buffer on its data part
found=$(awk '
  /^Startpoint:/ { buffer = "" }
  /^Endpoint:/ { endpoint = $2 }
  $NF ~ /^\(BUF/ && $(NF - 1) ~ /\/hold[0-9]+\/Y$/ { buffer = $(NF - 1) }
  /data arrival time/ && buffer != "" { print buffer, endpoint; exit }
' "$paths")
[ -n "$found" ] || { echo "flat_hold_buffer_bypassed: no hold buffer on the paths of $paths"; exit 1; }
buffer=$(echo "$found" | cut -d' ' -f1 | sed 's|^[^/]*/||; s|/Y$||')
endpoint=$(echo "$found" | cut -d' ' -f2 | sed 's|^[^/]*/||')

awk -v name="$buffer" '
  function swap(line,   at, out) {
    out = ""
    while ((at = index(line, "(" output ")")) > 0) {
      out = out substr(line, 1, at - 1) "(" input ")"
      line = substr(line, at + length(output) + 2)
    }
    return out line
  }
  FNR == NR {
    if ($2 == name && $3 ~ /^\(/) { inside = 1 }
    if (inside) {
      text = text $0
      if ($0 ~ /\);$/) { inside = 0 }
    }
    next
  }
  FNR == 1 {
    if (!match(text, /\.A\([^)]*\)/)) { exit 1 }
    input = substr(text, RSTART + 3, RLENGTH - 4)
    if (!match(text, /\.Y\([^)]*\)/)) { exit 1 }
    output = substr(text, RSTART + 3, RLENGTH - 4)
  }
  $2 == name && $3 ~ /^\(/ { skipping = 1 }
  skipping { if ($0 ~ /\);$/) { skipping = 0; removed = 1 }; next }
  { print swap($0) }
  END { if (!removed) exit 1 }
' "$views/agr.v" "$views/agr.v" > "$case_dir/agr.v" || { echo "flat_hold_buffer_bypassed: $buffer not found in $views/agr.v"; exit 1; }

echo "$endpoint" > "$case_dir/endpoint.txt"
echo "flat_hold_buffer_bypassed: $case_dir/agr.v without $buffer before $endpoint"
