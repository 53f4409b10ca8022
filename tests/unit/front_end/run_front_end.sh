#!/bin/sh
# Front-end unit test: vectors from the reference model, Verilator run per case
set -eu

REPO=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD:-$REPO/build/front/unit}
SEED=${SEED:-1}
CASES=${CASES:-"smoke widths gaze gaps tall wide rings framing pressure clamp"}

mkdir -p "$BUILD"
python3 "$REPO/tests/unit/front_end/front_end_vectors.py" --out "$BUILD/vectors" --seed "$SEED" $CASES

verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --top-module fpe_front_end_tb -Mdir "$BUILD/obj" -o front_end_tb \
  "$REPO/rtl/fpe_pkg.sv" \
  "$REPO/tb/models/ICGx1_ASAP7_75t_R.sv" "$REPO/tb/models/fakeram_256x128.sv" \
  "$REPO/rtl/fpe_clock_gate.sv" "$REPO/rtl/fpe_sram_256x128.sv" \
  "$REPO/rtl/fpe_input_port.sv" "$REPO/rtl/fpe_zone_map.sv" "$REPO/rtl/fpe_row_filter.sv" \
  "$REPO/rtl/fpe_line_store.sv" "$REPO/rtl/fpe_column_filter.sv" "$REPO/rtl/fpe_fovea_delay.sv" \
  "$REPO/tests/unit/front_end/fpe_front_end_tb.sv" > "$BUILD/verilator.log" 2>&1 \
  || { tail -30 "$BUILD/verilator.log"; echo "FAIL build"; exit 1; }

status=0
for name in $CASES; do
  log="$BUILD/$name.log"
  "$BUILD/obj/front_end_tb" +case="$BUILD/vectors/$name" > "$log" 2>&1 || true
  grep -E "^(RESULT|ERROR)" "$log" | head -12
  if ! grep -q "^PASS " "$log"; then
    echo "FAIL $name"
    status=1
  fi
done
[ $status -eq 0 ] && echo "PASS all cases"
exit $status
