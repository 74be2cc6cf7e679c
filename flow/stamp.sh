#!/bin/sh
# Usage: stamp.sh STAMP INPUT... [NAME=VALUE...]
# Rewrites STAMP only when the content hash of the inputs changes, so make
# redoes a stage on changed content and never on a touched file alone.
stamp=$1
shift
hash=$(
  for input in "$@"; do
    case $input in
      *=*) echo "$input" ;;
      *) sha256sum "$input" || echo "missing $input" ;;
    esac
  done | sha256sum | cut -d' ' -f1
)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  exit 0
fi
mkdir -p "$(dirname "$stamp")"
echo "$hash" > "$stamp"
