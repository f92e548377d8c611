#!/usr/bin/env bash
set -euo pipefail

models="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell"
output="${1:?output file}"

ls "$models"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_TT_*.v > /dev/null || { echo "no ASAP7 cell models in $models" >&2; exit 1; }
mkdir -p "$(dirname "$output")"

# The kit ships RVT models only, and every flavour shares their function, so
# each model is copied under the other suffixes.
# Flops and latches get 50 ps on their outputs. With zero delay, a register
# behind a deeper branch of the clock tree would capture the new value of its
# neighbour, and a scan chain would skip bits.
for flavour in R L SL SRAM; do
  { cat "$models"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_*.v "$models/empty.v"
    sed -E 's/^\tbuf \((QN?), /\tbuf #0.05 (\1, /' "$models"/asap7sc7p5t_SEQ_RVT_TT_*.v
  } | sed -E "s/_ASAP7_75t_R\\b/_ASAP7_75t_$flavour/g"
done > "$output.partial"
mv "$output.partial" "$output"
