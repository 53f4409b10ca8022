#!/bin/sh
# usage: cell_models.sh OUTPUT
set -e
output=$1
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$(dirname "$output")"
: > "$output"

# The kit models only RVT; the other flavours share its functions under their own names.
# The models have no delay, so a flop behind a deeper clock buffer would see its
# neighbour's new output in the same time step: give every flop output 10 ps.
for flavour in R L SL; do
  for file in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
        -e 's/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #0.01 (\2, \3);/' \
        "$models/asap7sc7p5t_$file.v" >> "$output"
  done
done
cat "$models/empty.v" >> "$output"

if ! grep -q 'buf #0.01 (QN, int_fwire_IQN)' "$output"; then
  echo "cell_models.sh: no flop output delay was added" >&2
  exit 1
fi
