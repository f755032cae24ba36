#!/usr/bin/env bash
# ------------------------------------------------------------------
# run.sh
# Builds and runs the top-level testbench
# ------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/../../.."

build=build/bench
mkdir -p "$build/log"

# design and bench files and the runs, as sign-off reads them
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mapfile -t bench < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
if [ $# -gt 0 ]; then
  runs=("$@")
fi

# kit cells that the RTL instantiates
cells=()
for group in AO INVBUF SEQ; do
  cells+=(-v "$(ls "$FLOW_HOME"/platforms/asap7/verilog/stdcell/asap7sc7p5t_${group}_RVT_TT_*.v)")
done

# build
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module prestatyn_ransac_tb -Mdir "$build/obj" -o prestatyn_ransac_tb \
    "${rtl[@]}" "${cells[@]}" "${bench[@]}" > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "bench build failed"
  exit 1
fi

# runs
passed=0
failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  # random start state of every register and memory
  seed=$(echo "$run" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p')
  start=$(date +%s.%N)
  "$build/obj/prestatyn_ransac_tb" $run +verilator+seed+${seed:-1} +verilator+rand+reset+2 \
    +period_ns=1.111 > "$build/log/$name.log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$build/log/$name.log" | tail -1)
  figure=$(grep '^FIGURE' "$build/log/$name.log" || true)
  printf '%-32s %6.1f s  %s %s\n' "$name" "$seconds" "$last" "$figure"
  if [ "$last" = "BENCH PASS" ] && [ $code -eq 0 ] && ! grep -q -e '^%Error' -e 'BENCH FAIL' "$build/log/$name.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
printf 'all runs %.1f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
