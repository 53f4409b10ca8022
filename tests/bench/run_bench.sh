#!/bin/bash
# Build the top-level testbench on the RTL with Verilator and run its cases (all of them, or those named).
set -e
cd "$(dirname "$0")/../.."

build=${BENCH_BUILD:-build/bench/rtl}
mkdir -p "$build"
sources=(rtl/fpe_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/fpe_pkg.sv$') tb/models/*.sv tb/fpe_encoder_tb.sv)
verilator --binary --timing -Wno-fatal -j 4 --top-module fpe_encoder_tb -Mdir "$build/obj" "${sources[@]}" \
  > "$build/verilator.log" 2>&1 || { tail -20 "$build/verilator.log"; exit 1; }

runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  runs=(workload flat_top_budget gaze_rings budget_min budget_mid backpressure reg_snapshot reset_core reset_reg
        reset_defaults bitpos short_frames)
fi

failed=0
for run in "${runs[@]}"; do
  start=$(date +%s.%N)
  "$build/obj/Vfpe_encoder_tb" +test="$run" +period_ns=0.943 > "$build/$run.log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$build/$run.log" | tail -1)
  cycles=$(sed -n 's/^run .*: \([0-9]*\) clk_core cycles.*/\1/p' "$build/$run.log")
  printf '%-16s %-11s %9s cycles %6.2f s\n' "$run" "${verdict:-NO VERDICT}" "$cycles" "$seconds"
  grep -E '^FIGURE' "$build/$run.log" | sed 's/^/  /'
  [ "$verdict" = "BENCH PASS" ] || { failed=1; grep -E '^ERROR' "$build/$run.log" | head -5 | cut -c1-200 | sed 's/^/  /'; }
done
exit $failed
