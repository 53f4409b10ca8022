#!/bin/bash
# Broken copies of a patched tree that its bench runs must catch, with the RTL assertions left out unless a case
# asks for them with '# assertions: on'
# Usage: eco/bad_cases.sh TREE (a patched copy, such as build/eco/eco1/src)
tree=${1:?usage: eco/bad_cases.sh TREE}
cd "$tree" || exit 1
ulimit -c 0

build=build/eco_bad
shopt -s nullglob
scripts=(tests/cases/eco_bad/*.py)
[ ${#scripts[@]} -gt 0 ] || { echo "no bad cases in $tree/tests/cases/eco_bad"; exit 1; }

build_bench() {
  local rtl=$1 obj=$2 assertions=${3:---no-assert}
  local sources=("$rtl/fpe_pkg.sv" $(ls "$rtl"/*.sv | grep -v '/fpe_pkg.sv$') tb/models/*.sv tb/fpe_encoder_tb.sv)
  verilator --binary --timing $assertions -Wno-fatal -j 4 --top-module fpe_encoder_tb -Mdir "$obj" "${sources[@]}" \
    > "$obj.log" 2>&1
}

# A run fails when its verdict is not BENCH PASS and the log holds the expected text
check_failed() {
  local name=$1 log=$2 expect=$3
  local verdict
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
  if [ "$verdict" = "BENCH PASS" ]; then
    echo "$name: MISS, the run passed"
    return 1
  elif ! grep -qF -- "$expect" "$log"; then
    echo "$name: MISS, the run failed without '$expect': $(grep -m1 -E '^ERROR|%Error' "$log" | cut -c1-160)"
    return 1
  fi
  echo "$name: ok, ${verdict:-no verdict}: $(grep -m1 -F -- "$expect" "$log" | cut -c1-160)"
}

failed=0
rm -rf "$build"
mkdir -p "$build"

# A case folder that does not exist must stop the run
if ! build_bench rtl "$build/rtl"; then
  echo "the bench did not build on rtl (see $tree/$build/rtl.log)"
  exit 1
fi
"$build/rtl/Vfpe_encoder_tb" +test=budget_min +cases=tests/no_cases/ +period_ns=0.943 > "$build/no_cases.log" 2>&1
check_failed no_cases "$build/no_cases.log" "missing tests/no_cases/budget_min.scn" || failed=1

for case in "${scripts[@]}"; do
  name=$(basename "$case" .py)
  folder=$build/$name
  expect=$(sed -n '1s/^# expect: //p' "$case")
  run=$(sed -n '2s/^# run: //p' "$case")
  assertions=--no-assert
  sed -n '3p' "$case" | grep -qx '# assertions: on' && assertions=--assert
  if [ -z "$expect" ] || [ -z "$run" ]; then
    echo "$name: MISS, no '# expect:' first line or '# run:' second line"
    failed=1
    continue
  fi

  mkdir -p "$folder"
  if ! python3 "$case" rtl "$folder/rtl" > "$folder/break.log" 2>&1; then
    echo "$name: MISS, could not change the RTL ($(tail -1 "$folder/break.log"))"
    failed=1
    continue
  fi
  if ! build_bench "$folder/rtl" "$folder/obj" $assertions; then
    echo "$name: MISS, the bench did not build (see $tree/$folder/obj.log)"
    failed=1
    continue
  fi
  "$folder/obj/Vfpe_encoder_tb" +test="$run" +period_ns=0.943 > "$folder/$run.log" 2>&1
  check_failed "$name ($run, ${assertions#--})" "$folder/$run.log" "$expect" || failed=1
done
exit $failed
