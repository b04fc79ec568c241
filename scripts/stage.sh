#!/bin/bash
set -euo pipefail

name=$1
output=$2
shift 2
inputs=()
while [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
shift

# The record holds a hash of the inputs' names and contents and of the command,
# so a stage reruns on a change of content and never on a date alone.
hash=$(
  for input in "${inputs[@]}"; do
    basename "$input"
    sha256sum < "$input"
  done
  echo "$@" | sed "s|$PWD/||g"
  echo "${REVISION:-a}"
)
hash=$(echo "$hash" | sha256sum | cut -d' ' -f1)
record=$BUILD_DIR/$name.hash
if [ -f "$output" ] && [ -f "$record" ] && [ "$(cat "$record")" = "$hash" ]; then
  echo "$name: up to date"
  exit 0
fi

mkdir -p "$BUILD_DIR/logs"
rm -f "$record"
echo "$name: running"
# Each stage's wall time and peak memory go beside its log, for the run
# records.
usage=$BUILD_DIR/logs/$name.usage
if ! /usr/bin/time -f "%e s, %M kB" -o "$usage" "$@" > "$BUILD_DIR/logs/$name.log" 2>&1; then
  tail -n 30 "$BUILD_DIR/logs/$name.log"
  echo "$name: failed, see $BUILD_DIR/logs/$name.log"
  exit 1
fi
echo "$hash" > "$record"
echo "$name: done, $(awk -F'[ ,]+' '{printf "%.1f min, %.1f GB peak", $1 / 60, $3 / 1048576}' "$usage")"
