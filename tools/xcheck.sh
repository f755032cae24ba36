#!/usr/bin/env bash
# ------------------------------------------------------------------
# xcheck.sh
# Four-state reset check in Poppy
# ------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

out=${XCHECK_BUILD:-build/xcheck}
rtl_dir=${XCHECK_RTL:-.}
mkdir -p "$out"

cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
files=$(python3 -c "import json; print(' '.join('$rtl_dir/' + f for f in json.load(open('design.json'))['files']))")
models="tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv tb/models/fakeram7_64x256.sv"
kit=(-v $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v -v $cells/asap7sc7p5t_AO_RVT_TT_201020.v
     -v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v)

# With XCHECK_NETLIST (a final database or a netlist) the netlist of the layout stands
# in for the RTL. The platform models only the RVT cells; run-time copies
# with the LVT and SLVT names stand in for those.
if [ -n "${XCHECK_NETLIST:-}" ]; then
  mkdir -p "$out/cells"
  if [[ $XCHECK_NETLIST == *.v ]]; then
    cp "$XCHECK_NETLIST" "$out/final.v"
  else
    SCAN_ODB=$XCHECK_NETLIST SCAN_NETLIST=$out/final.v ${LAYOUT_EXE:-laypnr} -exit -no_init -threads 4 \
      tools/scan_netlist.tcl > "$out/netlist.log" 2>&1 || { tail -5 "$out/netlist.log"; echo "xcheck: FAIL (netlist)"; exit 1; }
  fi
  files=$out/final.v
  kit=()
  for file in "$cells"/asap7sc7p5t_*_RVT_TT_*.v; do
    base=$(basename "$file" .v)
    kit+=(-v "$file")
    for tag in L SL; do
      sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$tag/g" "$file" > "$out/cells/${base}_$tag.v"
      kit+=(-v "$out/cells/${base}_$tag.v")
    done
  done
fi

# every register starts unknown; kit cells from the platform's models
poppy sim --timescale 1ns/1ps -nospecify --top xcheck_tb $files $models tests/xcheck/xcheck_tb.sv \
  "${kit[@]}" > "$out/xcheck.log" 2>&1
code=$?
grep -E "XCHECK|Error|error" "$out/xcheck.log" | tail -5
if [ $code -ne 0 ] || ! grep -q "^XCHECK PASS" "$out/xcheck.log"; then
  echo "xcheck: FAIL (see $out/xcheck.log)"
  exit 1
fi
echo "xcheck: PASS"
