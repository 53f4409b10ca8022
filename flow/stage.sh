#!/bin/sh
# usage: stage.sh STAMP OUTPUT INPUT... -- COMMAND...
set -e
stamp=$1
output=$2
shift 2
inputs=""
while [ "$1" != "--" ]; do
  inputs="$inputs $1"
  shift
done
shift

# Inputs by name and content, with STAGE_KEY for settings given on the command line
hash=$( (echo "$STAGE_KEY"; for file in $inputs; do echo "$file"; cat "$file"; done) | sha256sum | cut -d' ' -f1)
if [ -f "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "$(basename "$output"): up to date"
  exit 0
fi

rm -f "$stamp"
mkdir -p "$(dirname "$stamp")"
"$@"
echo "$hash" > "$stamp"
