#!/usr/bin/env bash
# ------------------------------------------------------------------
# run.sh
# Case files through the top level at its ports
# ------------------------------------------------------------------
# usage: tests/unit/toplevel/run.sh [CASE ...]
# CASE names a file tests/cases/CASE.hex; the default is the P3P cases.

set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
out=${TOPLEVEL_BUILD:-build/toplevel}
mkdir -p "$out/log"

cases=("$@")
if [ ${#cases[@]} -eq 0 ]; then
  cases=(p3p_imprecise p3p_centre p3p_no_root p3p_small_component p3p_far_root p3p_cubic_start p3p_close_roots)
fi

mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mapfile -t models < <(python3 -c 'import json; print("\n".join(f for f in json.load(open("design.json"))["bench"]["files"] if "/models/" in f or f.endswith("ransac_tb_apb.sv")))')

cells=()
for group in AO INVBUF SEQ; do
  cells+=(-v "$(ls "$FLOW_HOME"/platforms/asap7/verilog/stdcell/asap7sc7p5t_${group}_RVT_TT_*.v)")
done

# build
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module toplevel_tb -Mdir "$out/obj" -o toplevel_tb \
    "${rtl[@]}" "${cells[@]}" "${models[@]}" tests/unit/toplevel/toplevel_tb.sv > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "toplevel build failed"
  exit 1
fi

# runs
passed=0
failed=0
for name in "${cases[@]}"; do
  start=$(date +%s%N)
  "$out/obj/toplevel_tb" +case="$name" +verilator+seed+1 +verilator+rand+reset+2 > "$out/log/$name.log" 2>&1
  code=$?
  milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
  last=$(grep -E '^TOPLEVEL (PASS|FAIL)$' "$out/log/$name.log" | tail -n 1)
  printf '%-24s %6d ms  %s\n' "$name" "$milliseconds" "${last:-no verdict}"
  if [ $code -eq 0 ] && [ "$last" = "TOPLEVEL PASS" ] && ! grep -q -e '^ERROR' -e '^%Error' "$out/log/$name.log"; then
    grep -h '^case ' "$out/log/$name.log"
    passed=$((passed + 1))
  else
    grep -h -m 10 -e '^ERROR' -e '^%Error' "$out/log/$name.log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
