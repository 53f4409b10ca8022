#!/bin/sh
# usage: run_scan_shift.sh NETLIST SCAN_CHAINS WORK_DIR
set -e
netlist=$1
chains=$2
work=$3
here=$(dirname "$0")
root=$(cd "$here/../.." && pwd)

for file in "$netlist" "$chains"; do
  if [ ! -f "$file" ]; then
    echo "FAIL scan_shift: $file is missing"
    exit 1
  fi
done
mkdir -p "$work"

# Chain lengths from the stitch record
lengths=$(awk '$1 == "chain" { printf "+length%d=%d ", $2, $6 }' "$chains")
count=$(echo "$lengths" | wc -w)
if [ "$count" -ne 9 ]; then
  echo "FAIL scan_shift: $chains lists $count chains, not 9"
  exit 1
fi

sh "$here/cell_models.sh" "$work/cells.v"
iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb -DSCAN_TOP="${FLOW_TOP:-fpe_encoder}" \
  "$here/scan_shift_tb.sv" "$netlist" "$work/cells.v" "$root/tb/models/fakeram_256x128.sv" \
  > "$work/compile.log" 2>&1 || { tail -20 "$work/compile.log"; echo "FAIL scan_shift: the bench does not compile"; exit 1; }
vvp -n "$work/scan_shift.vvp" $lengths > "$work/simulation.log" 2>&1 || true
grep -E "^(PASS|FAIL)" "$work/simulation.log" || true

if ! grep -q "^PASS scan_shift:" "$work/simulation.log"; then
  grep -q "^FAIL" "$work/simulation.log" || { tail -20 "$work/simulation.log"; echo "FAIL scan_shift: the simulation gave no result"; }
  exit 1
fi
