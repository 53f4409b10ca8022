#!/bin/bash
# Block latency check on the top-level bench runs, then on broken RTL copies it must catch.
cd "$(dirname "$0")/../.."
ulimit -c 0

build=build/latency_check
checker=tests/latency/latency_check.sv
cases=${1:-tests/cases/latency_bad}
bad_run=bitpos
runs=(workload flat_top_budget gaze_rings budget_min budget_mid backpressure reg_snapshot reset_core reset_reg
      reset_defaults bitpos short_frames)

# Bench on an RTL folder, with the extra files given after the object folder
build_bench() {
  local rtl=$1 obj=$2
  shift 2
  local sources=("$rtl/fpe_pkg.sv" $(ls "$rtl"/*.sv | grep -v '/fpe_pkg.sv$') tb/models/*.sv tb/fpe_encoder_tb.sv "$@")
  verilator --binary --timing -Wno-fatal -j 4 --top-module fpe_encoder_tb -Mdir "$obj" "${sources[@]}" \
    > "$obj.log" 2>&1
}

# A checked run passes with exit 0, BENCH PASS as its verdict, a latency summary and no error at all. Errors
# from final blocks come after the verdict and leave the exit status at 0.
run_passed() {
  local log=$1 status=$2
  [ "$status" -eq 0 ] &&
    [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)" = "BENCH PASS" ] &&
    grep -qE '^LATENCY worst [0-9]+ cycles over [1-9][0-9]* blocks' "$log" &&
    ! grep -q '%Error' "$log"
}

failed=0
start=$(date +%s)

# RTL with the checker
rm -rf "$build/rtl"
mkdir -p "$build/rtl"
if ! build_bench rtl "$build/rtl/obj" "$checker"; then
  echo "build on rtl failed (see $build/rtl/obj.log)"
  tail -5 "$build/rtl/obj.log"
  exit 1
fi

for run in "${runs[@]}"; do
  log=$build/rtl/$run.log
  "$build/rtl/obj/Vfpe_encoder_tb" +test="$run" +period_ns=0.943 > "$log" 2>&1
  status=$?
  summary=$(grep -m1 '^LATENCY worst' "$log")
  if run_passed "$log" $status; then
    printf '%-16s ok    %s\n' "$run" "$summary"
  else
    printf '%-16s FAIL  exit %s, %s, %s\n' "$run" "$status" \
      "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1 || true)" "${summary:-no latency summary}"
    grep -m3 -E '%Error|^ERROR' "$log" | cut -c1-200 | sed 's/^/  /'
    failed=1
  fi
done

# Broken copies, each with the checker and then with the RTL assertions alone
shopt -s nullglob
scripts=("$cases"/*.py)
[ ${#scripts[@]} -gt 0 ] || { echo "no bad cases in $cases"; exit 1; }

for case in "${scripts[@]}"; do
  name=$(basename "$case" .py)
  folder=$build/bad/$name
  expect=$(sed -n '1s/^# expect: //p' "$case")
  if [ -z "$expect" ]; then
    echo "$name: MISS, no '# expect:' first line"
    failed=1
    continue
  fi

  rm -rf "$folder"
  mkdir -p "$folder"
  if ! python3 "$case" rtl "$folder/rtl" > "$folder/break.log" 2>&1; then
    echo "$name: MISS, could not change the RTL ($(tail -1 "$folder/break.log"))"
    failed=1
    continue
  fi
  if ! build_bench "$folder/rtl" "$folder/checked" "$checker" || ! build_bench "$folder/rtl" "$folder/plain"; then
    echo "$name: MISS, the bench did not build (see $folder/*.log)"
    failed=1
    continue
  fi

  log=$folder/$bad_run.log
  "$folder/checked/Vfpe_encoder_tb" +test=$bad_run +period_ns=0.943 > "$log" 2>&1
  status=$?
  if run_passed "$log" $status; then
    echo "$name: MISS, run $bad_run passed with the checker"
    failed=1
  elif ! grep -qF -- "$expect" "$log"; then
    echo "$name: MISS, run $bad_run failed (exit $status) without '$expect': $(grep -m1 -E '%Error|^ERROR' "$log" | cut -c1-160)"
    failed=1
  else
    echo "$name: ok, run $bad_run failed (exit $status): $(grep -m1 -F -- "$expect" "$log" | sed 's/.*\(LATENCY\)/\1/' | cut -c1-160)"
  fi

  plain_log=$folder/$bad_run.plain.log
  "$folder/plain/Vfpe_encoder_tb" +test=$bad_run +period_ns=0.943 > "$plain_log" 2>&1
  status=$?
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$plain_log" | tail -1)
  first_error=$(grep -m1 -E '%Error|^ERROR' "$plain_log" | cut -c1-160)
  echo "  RTL assertions alone: run $bad_run exit $status, ${verdict:-no verdict}${first_error:+, $first_error}"
done

echo "latency check: $(( $(date +%s) - start )) s"
exit $failed
