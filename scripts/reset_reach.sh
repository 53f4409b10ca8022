#!/bin/bash
# Reset-reach check (scripts/reset_reach.py) on the RTL, then on each broken
# copy in tests/cases/reset_reach_bad, each of which must fail with the line
# its first comment names.
# Usage: scripts/reset_reach.sh [RTL_FOLDER [NAME]] (default rtl, named rtl)
cd "$(dirname "$0")/.."
set -o pipefail

source_rtl=${1:-rtl}
name=${2:-rtl}
root=build/reset_reach/$name

run() {   # name, RTL folder
  local build=$root/$1
  mkdir -p "$build"
  local files=("$2/fpe_pkg.sv" $(ls "$2"/*.sv | grep -v '/fpe_pkg.sv$'))
  if ! RESET_REACH_JSON=$build/netlist.json FLOW_TOP=fpe_encoder FLOW_RTL="${files[*]}" \
       yosys -c scripts/reset_reach.tcl > "$build/yosys.log" 2>&1; then
    echo "$1: the generic netlist was not written (see $build/yosys.log)"
    return 2
  fi
  python3 scripts/reset_reach.py "$build/netlist.json" > "$build/check.log" 2>&1
}

failed=0
run design "$source_rtl"
status=$?
cat $root/design/check.log 2>/dev/null
if [ $status -ne 0 ] || ! grep -q '^reset_reach: PASS$' $root/design/check.log; then
  echo "reset-reach: FAIL on $source_rtl"
  failed=1
fi

shopt -s nullglob
cases=(tests/cases/reset_reach_bad/*.py)
[ ${#cases[@]} -gt 0 ] || { echo "reset-reach: no bad cases"; exit 1; }
for case in "${cases[@]}"; do
  name=$(basename "$case" .py)
  build=$root/$name
  expect=$(sed -n '1s/^# expect: //p' "$case")
  rm -rf "$build"
  mkdir -p "$build"
  if [ -z "$expect" ]; then
    echo "$name: MISS, no '# expect:' first line"; failed=1; continue
  fi
  if ! python3 "$case" "$source_rtl" "$build/rtl" > "$build/break.log" 2>&1; then
    echo "$name: MISS, could not change the RTL ($(tail -1 "$build/break.log"))"; failed=1; continue
  fi
  run "$name" "$build/rtl"
  status=$?
  if [ $status -eq 0 ]; then
    echo "$name: MISS, the check passed on the changed RTL"; failed=1
  elif [ $status -ne 1 ] || ! grep -qxF -- "$expect" "$build/check.log"; then
    echo "$name: MISS, exit $status without '$expect': $(tail -1 "$build/check.log")"; failed=1
  else
    echo "$name: ok, $(tail -1 "$build/check.log")"
  fi
done
exit $failed
