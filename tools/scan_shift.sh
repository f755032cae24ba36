#!/usr/bin/env bash
# ------------------------------------------------------------------
# scan_shift.sh
# Scan shift simulation of the final netlist
# ------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

layout=${1:?final database, or a netlist}
out=${SCAN_BUILD:-build/scan}
mkdir -p "$out/cells"

# netlist of the final layout, unless a netlist is given
if [[ $layout == *.v ]]; then
  cp "$layout" "$out/final.v"
else
  SCAN_ODB=$layout SCAN_NETLIST=$out/final.v ${LAYOUT_EXE:-laypnr} -exit -no_init -threads 4 tools/scan_netlist.tcl \
    > "$out/netlist.log" 2>&1 || { tail -5 "$out/netlist.log"; echo "scan: FAIL (netlist)"; exit 1; }
fi

# The platform models only the RVT cells; the LVT and SLVT cells have the
# same function, so run-time copies with their names stand in.
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
models=()
for file in "$cells"/asap7sc7p5t_*_RVT_TT_*.v; do
  base=$(basename "$file" .v)
  models+=(-v "$file")
  for tag in L SL; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$tag/g" "$file" > "$out/cells/${base}_$tag.v"
    models+=(-v "$out/cells/${base}_$tag.v")
  done
done

poppy sim --timescale 1ns/1ps -nospecify --top scan_tb "$out/final.v" tb/models/fakeram_256x64.sv \
  tb/models/fakeram7_256x32.sv tb/models/fakeram7_64x256.sv tests/scan/scan_tb.sv "${models[@]}" \
  > "$out/scan.log" 2>&1
code=$?
grep -E "^chain|SCAN|rror" "$out/scan.log" | tail -16
if [ $code -ne 0 ] || ! grep -q "^SCAN PASS" "$out/scan.log"; then
  echo "scan: FAIL (see $out/scan.log)"
  exit 1
fi
echo "scan: PASS"
