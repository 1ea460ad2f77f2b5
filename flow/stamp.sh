#!/usr/bin/env bash
# Stage input record
# The record holds a hash of every input and is rewritten only when one of them changes, so
# make reruns a stage on content and not on dates.
set -euo pipefail
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"

record=$(sha256sum -- "$@")
record+=$'\n'"NUM_THREADS=${NUM_THREADS:-}"

if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$record" ]; then
  exit 0
fi
printf '%s\n' "$record" > "$stamp"
echo "stamp: inputs of $stamp changed"
