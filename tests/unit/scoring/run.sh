#!/usr/bin/env bash
# ------------------------------------------------------------------
# run.sh
# Build and run the scoring testbenches
# ------------------------------------------------------------------
# usage: tests/unit/scoring/run.sh [--planted]
# --planted also runs every bench on copies of the RTL with one planted
# fault each, and fails unless every fault is caught.

set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
out=${SCORING_BUILD:-build/scoring}
bench=tests/unit/scoring
threads=4
passed=0
failed=0

# vectors from the models
mkdir -p "$out"
if ! python3 $bench/gen_vectors.py "$out/vectors" --seed "${SEED:-1}" > "$out/vectors.log" 2>&1; then
  cat "$out/vectors.log"
  echo "vectors: FAIL"
  echo "0 passed, 1 failed"
  exit 1
fi

# build one bench: name, top, rtl folder, extra verilator options
build() {
  local name=$1 top=$2 rtl=$3
  shift 3
  local files=("$rtl/ransac_pkg.sv" "$rtl/ransac_score.sv" "$rtl/ransac_rank.sv" "$rtl/ransac_inlier.sv"
               "$bench/scoring_corr_memory.sv" "$bench/scoring_hyp_memory.sv" "$bench/$top.sv")
  verilator --binary --timing -j $threads -Wno-fatal -Wno-WIDTH -I"$rtl" --top-module "$top" \
    -GVECTORS="\"$out/vectors\"" "$@" -Mdir "$out/$name" "${files[@]}" > "$out/$name.build.log" 2>&1
}

# run one bench; its last TEST line decides
run() {
  local name=$1 top=$2
  if ! "$out/$name/V$top" +verilator+error+limit+1000 > "$out/$name.log" 2>&1; then
    echo "FAIL"
    return
  fi
  if grep -q '^TEST PASS' "$out/$name.log"; then
    echo "PASS"
  else
    echo "FAIL"
  fi
}

# one line per bench
bench_line() {
  local name=$1 top=$2 rtl=$3
  shift 3
  if ! build "$name" "$top" "$rtl" "$@"; then
    echo "BUILD FAIL"
    return
  fi
  run "$name" "$top"
}

# ------------------------------------------------------------------
# Benches on the RTL
# ------------------------------------------------------------------
benches=(
  "score_4_4 tb_score -GHYP_LATENCY=4 -GCORR_LATENCY=4"
  "score_2_2 tb_score -GHYP_LATENCY=2 -GCORR_LATENCY=2"
  "score_7_7 tb_score -GHYP_LATENCY=7 -GCORR_LATENCY=7"
  "rank      tb_rank"
  "system    tb_scoring"
)

for entry in "${benches[@]}"; do
  read -r name top options <<< "$entry"
  # shellcheck disable=SC2086
  verdict=$(bench_line "$name" "$top" rtl $options)
  grep -h '^FIGURE' "$out/$name.log" 2>/dev/null | sed "s/^/$name: /"
  echo "$name: $verdict"
  if [ "$verdict" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

# ------------------------------------------------------------------
# Planted faults: name, file, bench ## original text ## faulty text
# ------------------------------------------------------------------
faults=(
  "round     ransac_score.sv  tb_score   ## 14'h2000 ## 14'h0000"
  "bound     ransac_score.sv  tb_score   ## {6'b0, s4_tz[32:3]} ## {5'b0, s4_tz[32:2]}"
  "saturate  ransac_score.sv  tb_score   ## s2_sum[i][34:31] != {4{s2_sum[i][34]}} ## 1'b0"
  "zmin      ransac_score.sv  tb_score   ## ? 18'd1 : score_zmin ## ? 18'd0 : score_zmin"
  "rotation  ransac_score.sv  tb_score   ## if (a_rvalid && tag_first) begin ## if (pose_taken) begin"
  "bubble    ransac_score.sv  tb_score   ## slot_pose && !req_run; ## slot_pose && !req_run && !a_req;"
  "tie       ransac_rank.sv   tb_rank    ## 8'd0, ~HYP_BITS'(p)} ## 8'd0, HYP_BITS'(p)}"
  "cut       ransac_rank.sv   tb_rank    ## (HYP_BITS+1)'(p) >= (survivors >> 1) ## (HYP_BITS+1)'(p) > (survivors >> 1)"
  "snoop     ransac_rank.sv   tb_rank    ## hyp_valid[hyp_waddr] <= hyp_wvalid; ## hyp_valid[hyp_waddr] <= 1'b1;"
  "shuffle   ransac_rank.sv   tb_rank    ## (i >> (HYP_BITS - 1))) & (NUM_HYP - 1) ## (i >> (HYP_BITS - 2))) & (NUM_HYP - 1)"
  "base      ransac_rank.sv   tb_rank    ## if (base >= score_count) begin ## if (base > score_count) begin"
  "gate_rank ransac_rank.sv   tb_scoring ## rounds_start || hyp_we; ## rounds_start;"
  "gate_pass ransac_inlier.sv tb_scoring ## list_we || inlier_start; ## list_we;"
  "limit     ransac_inlier.sv tb_scoring ## 9'(LIST_ENTRIES) ## 9'(LIST_ENTRIES - 1)"
  "entry     ransac_inlier.sv tb_scoring ## {6'b0, res_id, res_index} ## {6'b0, res_index, res_id}"
  "total     ransac_inlier.sv tb_scoring ## inlier_total <= inlier_total + 1'b1; ## inlier_total <= inlier_total + 11'(!list_full);"
)

if [ "${1:-}" = "--planted" ]; then
  for entry in "${faults[@]}"; do
    head=${entry%% ## *}
    read -r fault file top <<< "$head"
    rest=${entry#* ## }
    original=${rest%% ## *}
    faulty=${rest#* ## }
    copy="$out/planted/$fault"
    rm -rf "$copy"
    mkdir -p "$copy"
    cp rtl/ransac_pkg.sv rtl/ransac_score.sv rtl/ransac_rank.sv rtl/ransac_inlier.sv "$copy/"
    python3 - "$copy/$file" "$original" "$faulty" <<'EOF'
import sys
path, original, faulty = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(path).read()
if text.count(original) != 1:
    sys.exit(f"planted fault: '{original}' found {text.count(original)} times in {path}")
open(path, "w").write(text.replace(original, faulty))
EOF
    if [ $? -ne 0 ]; then
      echo "planted $fault: NOT APPLIED"
      failed=$((failed + 1))
      continue
    fi
    verdict=$(bench_line "planted_$fault" "$top" "$copy")
    if [ "$verdict" = "BUILD FAIL" ]; then
      echo "planted $fault: BUILD FAIL"
      failed=$((failed + 1))
    elif [ "$verdict" = PASS ]; then
      echo "planted $fault: MISSED by $top"
      failed=$((failed + 1))
    else
      echo "planted $fault: caught by $top ($(grep -m1 -E 'Error|FAIL' "$out/planted_$fault.log" | cut -c1-110))"
      passed=$((passed + 1))
    fi
  done
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
