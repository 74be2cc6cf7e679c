#!/bin/sh
# Usage: handoff_ff_copied_from_ss.sh HANDOFF_DIR CASE_DIR
# The hand-off folder with its FF model replaced by the SS model, renamed
# agr_ff. This is what a session with both corners loaded gave the fast view.
set -e
source_dir=$(cd "$1" && pwd)
case_dir=$2
rm -rf "$case_dir"
mkdir -p "$case_dir"
for file in "$source_dir"/*; do
  [ -f "$file" ] && ln -s "$file" "$case_dir/$(basename "$file")"
done
rm "$case_dir/agr_ff.lib"
sed 's/^library (agr_ss)/library (agr_ff)/' "$source_dir/agr_ss.lib" > "$case_dir/agr_ff.lib"
echo "case: $case_dir/agr_ff.lib is agr_ss.lib named agr_ff"
