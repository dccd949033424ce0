#!/usr/bin/env bash
# writes simulation models of the LVT and SLVT cells (build only, never committed)
# the kit ships RVT models, and the flavours differ only in their cell names
set -euo pipefail
out=$1
src=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$(dirname "$out")"
: > "$out"
for flavour in R L SL; do
  for file in "$src"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$src"/asap7sc7p5t_SEQ_RVT_TT_220101.v; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" "$file" >> "$out"
  done
done
