#!/usr/bin/env bash
# ------------------------------------------------------------------
# run.sh
# Build and run the clock gate testbench
# ------------------------------------------------------------------
# usage: tests/unit/gating/run.sh [--planted]
# --planted also runs the bench on copies of the RTL with one planted
# fault each, and fails unless each fault is caught by its own check.

set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
out=${GATING_BUILD:-build/gating}
bench=tests/unit/gating
mkdir -p "$out"

mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mapfile -t models < <(python3 -c 'import json; print("\n".join(f for f in json.load(open("design.json"))["bench"]["files"] if "/models/" in f or f.endswith("ransac_tb_apb.sv")))')

cells=()
for group in AO INVBUF SEQ; do
  cells+=(-v "$(ls "$FLOW_HOME"/platforms/asap7/verilog/stdcell/asap7sc7p5t_${group}_RVT_TT_*.v)")
done

# build NAME RTL_DIR: the design files from RTL_DIR, or from rtl/ when empty
build() {
  local name=$1 copy=$2
  local files=()
  rm -f "$out/$name.log"
  for file in "${rtl[@]}"; do
    if [ -n "$copy" ]; then
      files+=("$copy/${file#rtl/}")
    else
      files+=("$file")
    fi
  done
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module gating_tb -Mdir "$out/$name" -o gating_tb \
    "${files[@]}" "${cells[@]}" "${models[@]}" "$bench/gating_tb.sv" > "$out/$name.build.log" 2>&1
}

# run NAME: the bench's last word, or FAIL when it has none
run() {
  local name=$1
  "$out/$name/gating_tb" +verilator+seed+"${SEED:-1}" +verilator+rand+reset+2 \
    > "$out/$name.log" 2>&1
  local code=$?
  local last
  last=$(grep -E '^GATING (PASS|FAIL)$' "$out/$name.log" | tail -n 1)
  if [ $code -eq 0 ] && [ "$last" = "GATING PASS" ] && ! grep -q -e '^ERROR' -e '^%Error' "$out/$name.log"; then
    echo PASS
  else
    echo FAIL
  fi
}

# ------------------------------------------------------------------
# Bench on the RTL
# ------------------------------------------------------------------

passed=0
failed=0
if build main ""; then
  verdict=$(run main)
else
  verdict="BUILD FAIL"
fi
grep -h -E '^(checked|observed|[0-9]+ checks)' "$out/main.log" 2>/dev/null | sed 's/^/main: /'
echo "main: $verdict"
if [ "$verdict" = PASS ]; then
  passed=$((passed + 1))
else
  grep -h '^ERROR' "$out/main.log" 2>/dev/null | head -n 10
  failed=$((failed + 1))
fi

# ------------------------------------------------------------------
# Planted faults: name, file, check ## original ## faulty
# ------------------------------------------------------------------

# A fault counts as caught only when the first error of the run comes
# from the check that it aims at. Lines with one name are planted together.
# rank_gate_list_read opens the ranking gate on register reads of an
# inlier list, so only APB traffic after a finished problem shows it.
# The *_load_always faults give a register group of the solver its 3.0
# code, loaded on every edge, and s2_load_after_valid loads stage 2 also
# in the cycle after its last valid operation.
faults=(
  "rank_gate_open    prestatyn_ransac.sv  idle  ## .en      (rank_active | rounds_start | hyp_we | inlier_active | inlier_start), ## .en      (1'b1),"
  "rank_gate_no_sort prestatyn_ransac.sv  sort  ## .en      (rank_active | rounds_start | hyp_we | inlier_active | inlier_start), ## .en      (rounds_start | hyp_we | inlier_active | inlier_start),"
  "rank_gate_no_pass prestatyn_ransac.sv  pass  ## .en      (rank_active | rounds_start | hyp_we | inlier_active | inlier_start), ## .en      (rank_active | rounds_start | hyp_we | inlier_start),"
  "gate_shut_in_reset ransac_clock_gate.sv reset ## assign enable = en | ~rst_n; ## assign enable = en;"
  "rank_wake_no_write prestatyn_ransac.sv  wake  ## .en      (rank_active | rounds_start | hyp_we | inlier_active | inlier_start), ## .en      (rank_active | rounds_start | inlier_active | inlier_start),"
  "rank_wake_no_write ransac_rank.sv       wake  ## || rounds_start || hyp_we; ## || rounds_start;"
  "rank_gate_list_read prestatyn_ransac.sv idle  ## .en      (rank_active | rounds_start | hyp_we | inlier_active | inlier_start), ## .en      (rank_active | rounds_start | hyp_we | inlier_active | inlier_start | list_re1),"
  "s1_load_always       ransac_fma.sv    hold_s1       ## if (in_valid) begin ## if (1'b1) begin"
  "s2_load_always       ransac_fma.sv    hold_s2       ## if (s1_valid) begin ## if (1'b1) begin"
  "s3_load_always       ransac_fma.sv    hold_s3       ## if (s2_valid) begin ## if (1'b1) begin"
  "s4_load_always       ransac_fma.sv    hold_s4       ## if (s3_valid) begin ## if (1'b1) begin"
  "s5_load_always       ransac_fma.sv    hold_s5       ## if (s4_valid) begin ## if (1'b1) begin"
  "out_load_always      ransac_fma.sv    hold_out      ## if (s5_valid) begin ## if (1'b1) begin"
  "operands_load_always ransac_solver.sv hold_operands ## if (ir_valid) begin ## if (1'b1) begin"
  "s2_load_after_valid  ransac_fma.sv    hold_s2       ## if (s1_valid) begin ## if (s1_valid | s2_valid) begin"
)

# plant FILE ORIGINAL FAULTY: exactly one match, or a failure
plant() {
  python3 - "$@" <<'EOF'
import sys
path, original, faulty = sys.argv[1:]
text = open(path).read()
if text.count(original) != 1:
    sys.exit(f"{path}: {text.count(original)} matches of '{original}'")
open(path, "w").write(text.replace(original, faulty))
EOF
}

if [ "${1:-}" = "--planted" ]; then
  names=()
  for entry in "${faults[@]}"; do
    read -r name _ <<< "$entry"
    [[ " ${names[*]} " == *" $name "* ]] || names+=("$name")
  done
  for name in "${names[@]}"; do
    copy="$out/planted/$name"
    rm -rf "$copy"
    mkdir -p "$copy/gen"
    for file in "${rtl[@]}"; do
      cp "$file" "$copy/${file#rtl/}"
    done
    applied=yes
    target=""
    for entry in "${faults[@]}"; do
      head=${entry%% ## *}
      read -r fault file check <<< "$head"
      [ "$fault" = "$name" ] || continue
      rest=${entry#* ## }
      original=${rest%% ## *}
      faulty=${rest#* ## }
      target=$check
      plant "$copy/$file" "$original" "$faulty" || applied=no
    done
    if [ $applied = no ]; then
      echo "planted $name: NOT APPLIED"
      failed=$((failed + 1))
      continue
    fi
    if ! build "planted_$name" "$copy"; then
      echo "planted $name: BUILD FAIL"
      failed=$((failed + 1))
      continue
    fi
    verdict=$(run "planted_$name")
    first=$(grep -m1 '^ERROR' "$out/planted_$name.log" | cut -c1-140)
    if [ "$verdict" = PASS ]; then
      echo "planted $name: MISSED"
      failed=$((failed + 1))
    elif [[ $first != "ERROR $target:"* ]]; then
      echo "planted $name: failed, but not first in '$target': ${first:-no error line}"
      failed=$((failed + 1))
    else
      echo "planted $name: caught: $first"
      passed=$((passed + 1))
    fi
  done
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
