#!/bin/sh
# usage: reset_xcheck.sh NETLIST WORK_DIR
set -e
netlist=$1
work=$2
root=$(cd "$(dirname "$0")/.." && pwd)
bench=${RESET_XCHECK_BENCH:-$root/tests/reset_xcheck/fpe_reset_xcheck_tb.sv}

for file in "$netlist" "$bench"; do
  if [ ! -f "$file" ]; then
    echo "FAIL reset_xcheck: $file is missing"
    exit 1
  fi
done
mkdir -p "$work"

sh "$root/scripts/scan_shift/cell_models.sh" "$work/cells.v"
iverilog -g2012 -o "$work/reset_xcheck.vvp" -s fpe_reset_xcheck_tb \
  "$bench" "$netlist" "$work/cells.v" "$root/tb/models/fakeram_256x128.sv" \
  > "$work/compile.log" 2>&1 || { grep -v "sorry: ifnone" "$work/compile.log" | tail -20; echo "FAIL reset_xcheck: the bench does not compile"; exit 1; }
vvp -n "$work/reset_xcheck.vvp" > "$work/simulation.log" 2>&1 || true

grep "^unknown control output" "$work/simulation.log" || true
result=$(sed -n 's/^XCHECK \(PASS\|FAIL\): /\1 reset_xcheck: /p' "$work/simulation.log")
if [ -z "$result" ]; then
  tail -20 "$work/simulation.log"
  echo "FAIL reset_xcheck: the simulation gave no result"
  exit 1
fi
echo "$result"
case "$result" in
  PASS*) exit 0 ;;
  *) exit 1 ;;
esac
