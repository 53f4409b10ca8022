#!/bin/bash
# Build the top-level bench on each broken RTL copy and require its run to trip the expected assertion.
cd "$(dirname "$0")/.."
ulimit -c 0

cases=${1:-tests/cases/assertion_bad}
run=bitpos
shopt -s nullglob
scripts=("$cases"/*.py)
[ ${#scripts[@]} -gt 0 ] || { echo "no bad cases in $cases"; exit 1; }

failed=0
for case in "${scripts[@]}"; do
  name=$(basename "$case" .py)
  build=build/assertion_bad/$name
  expect=$(sed -n '1s/^# expect: //p' "$case")
  if [ -z "$expect" ]; then
    echo "$name: MISS, no '# expect:' first line"
    failed=1
    continue
  fi

  rm -rf "$build"
  mkdir -p "$build"
  if ! python3 "$case" rtl "$build/rtl" > "$build/break.log" 2>&1; then
    echo "$name: MISS, could not change the RTL ($(tail -1 "$build/break.log"))"
    failed=1
    continue
  fi

  sources=("$build/rtl/fpe_pkg.sv" $(ls "$build"/rtl/*.sv | grep -v '/fpe_pkg.sv$') tb/models/*.sv tb/fpe_encoder_tb.sv)
  if ! verilator --binary --timing -Wno-fatal -j 4 --top-module fpe_encoder_tb -Mdir "$build/obj" "${sources[@]}" \
       > "$build/verilator.log" 2>&1; then
    echo "$name: MISS, the bench did not build (see $build/verilator.log)"
    failed=1
    continue
  fi

  log=$build/$run.log
  "$build/obj/Vfpe_encoder_tb" +test=$run +period_ns=0.943 > "$log" 2>&1
  status=$?
  if [ $status -eq 0 ] || grep -q '^BENCH PASS' "$log"; then
    echo "$name: MISS, run $run passed (exit $status) on the changed RTL"
    failed=1
  elif ! grep -qF -- "$expect" "$log"; then
    echo "$name: MISS, run $run failed (exit $status) without '$expect': $(grep -m1 -E 'Error|FAIL' "$log" | cut -c1-160)"
    failed=1
  else
    echo "$name: ok, run $run failed (exit $status): $(grep -m1 -F -- "$expect" "$log" | cut -c1-160)"
  fi
done
exit $failed
