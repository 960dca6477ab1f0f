#!/bin/sh
# Rewrite a stamp only when the content of its inputs changed, so make redoes a stage on content, not dates
out=$1
shift
new=$(cat "$@" | sha256sum | cut -d' ' -f1)
if [ -f "$out" ] && [ "$(cat "$out")" = "$new" ]; then
  exit 0
fi
mkdir -p "$(dirname "$out")"
echo "$new" > "$out"
