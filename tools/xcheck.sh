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

# every register starts unknown; kit cells from the platform's models
poppy sim --timescale 1ns/1ps -nospecify --top xcheck_tb $files $models tests/xcheck/xcheck_tb.sv \
  -v $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v -v $cells/asap7sc7p5t_AO_RVT_TT_201020.v \
  -v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v > "$out/xcheck.log" 2>&1
code=$?
grep -E "XCHECK|Error|error" "$out/xcheck.log" | tail -5
if [ $code -ne 0 ] || ! grep -q "^XCHECK PASS" "$out/xcheck.log"; then
  echo "xcheck: FAIL (see $out/xcheck.log)"
  exit 1
fi
echo "xcheck: PASS"
