#!/bin/sh
# Builds the back-end unit testbench and runs every test in the vector list.
# Usage: run_tests.sh BUILD_DIR [NUM_QUANTIZERS]
set -e
build=$(realpath "$1")
quantizers=${2:-4}
here=$(dirname "$(realpath "$0")")
root=$(realpath "$here/../../..")
models="$root/tb/models"
[ -n "$MODELS" ] && models="$MODELS"
rtl="${RTL:-$root/rtl}"

mkdir -p "$build"
python3 "$here/gen_vectors.py" "$build/vectors_q$quantizers" --quantizers "$quantizers" > /dev/null
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-WIDTH -Wno-MULTIDRIVEN \
  -GNUM_QUANTIZERS="$quantizers" --top-module back_end_tb -Mdir "$build/obj_q$quantizers" \
  "$rtl/fpe_pkg.sv" "$models/ICGx1_ASAP7_75t_R.sv" "$rtl/fpe_clock_gate.sv" \
  "$rtl/fpe_trial_quantizer.sv" "$rtl/fpe_block_compressor.sv" "$rtl/fpe_rate_controller.sv" \
  "$rtl/fpe_bit_packer.sv" "$here/back_end_tb.sv" > "$build/build_q$quantizers.log" 2>&1 \
  || { tail -30 "$build/build_q$quantizers.log"; exit 1; }

pass=0
fail=0
while read -r name ready lines words cut; do
  if "$build/obj_q$quantizers/Vback_end_tb" +vectors="$build/vectors_q$quantizers/$name" \
       +lines="$lines" +ready="$ready" +cut="$cut" +seed=1 > "$build/$name.q$quantizers.log" 2>&1 \
     && grep -q '^PASS$' "$build/$name.q$quantizers.log" \
     && ! grep -q '%Error' "$build/$name.q$quantizers.log"; then
    pass=$((pass + 1))
  else
    fail=$((fail + 1))
  fi
  grep -E '^RESULT|Assertion|%Error' "$build/$name.q$quantizers.log" | head -3
done < "$build/vectors_q$quantizers/tests.txt"
echo "$pass passed, $fail failed"
[ "$fail" -eq 0 ]
