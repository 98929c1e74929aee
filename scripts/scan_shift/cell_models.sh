#!/bin/sh
# The platform ships cell models for RVT only. LVT and SLVT cells get copies of them under their own names,
# without the primitives that the RVT files already declare.
set -eu
models=$1
out=$2
mkdir -p "$out"

for file in "$models"/asap7sc7p5t_*_RVT_*.v; do
  name=$(basename "$file" .v)
  cp "$file" "$out/$name.v"
  for flavour in L SL; do
    sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$file" > "$out/${name}_$flavour.v"
  done
done
cp "$models/empty.v" "$out/empty.v"
ls "$out"/*.v > "$out/files.f"
