#!/usr/bin/env bash
# ------------------------------------------------------------------
# run.sh
# Build and run the scoring testbenches
# ------------------------------------------------------------------
# usage: tests/unit/scoring/run.sh [--planted | --netlists DIR]
# --planted also runs every bench on copies of the RTL with one planted
# fault each, and fails unless every fault is caught.
# --netlists also runs the pipeline and the rounds benches on the
# synthesized ransac_score.v, ransac_rank.v and ransac_inlier.v in DIR.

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
# the base runs take the package's batch size
base_size=$(sed -n 's/.*localparam int NUM_HYP *= *\([0-9]*\);.*/\1/p' rtl/ransac_pkg.sv)
if ! python3 $bench/gen_vectors.py "$out/vectors" --seed "${SEED:-1}" --num-hyp "$base_size" > "$out/vectors.log" 2>&1; then
  cat "$out/vectors.log"
  echo "vectors: FAIL"
  echo "0 passed, 1 failed"
  exit 1
fi

# build one bench: name, top, rtl folder, extra verilator options
build() {
  local name=$1 top=$2 rtl=$3
  shift 3
  local files=("$rtl/ransac_pkg.sv" "$rtl/ransac_score.sv" "$rtl/ransac_rank.sv" "$rtl/ransac_inlier.sv")
  # the stores and their macro models come from the repository as they are
  if [ "$top" = tb_scoring_stores ]; then
    files+=(rtl/ransac_corr_store.sv rtl/ransac_hyp_store.sv rtl/ransac_list_store.sv
            rtl/ransac_sram_256x64.sv rtl/ransac_sram_256x32.sv rtl/ransac_sram_64x256.sv
            tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv tb/models/fakeram7_64x256.sv)
  else
    files+=("$bench/scoring_corr_memory.sv" "$bench/scoring_hyp_memory.sv")
  fi
  files+=("$bench/$top.sv")
  local vectors=(-GVECTORS="\"$out/vectors\"")
  for option in "$@"; do
    case $option in -GVECTORS=*) vectors=() ;; esac
  done
  verilator --binary --timing -j $threads -Wno-fatal -Wno-WIDTH --x-assign unique --x-initial unique \
    -I"$rtl" --top-module "$top" \
    "${vectors[@]}" "$@" -Mdir "$out/$name" "${files[@]}" > "$out/$name.build.log" 2>&1
}

# run one bench; its last TEST line decides
run() {
  local name=$1 top=$2
  # registers without a reset start random
  if ! "$out/$name/V$top" +verilator+rand+reset+2 +verilator+seed+"${SEED:-1}" +verilator+error+limit+100000 \
       > "$out/$name.log" 2>&1; then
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
  "score_4_4 tb_score          rtl -GHYP_LATENCY=4 -GCORR_LATENCY=4"
  "score_2_2 tb_score          rtl -GHYP_LATENCY=2 -GCORR_LATENCY=2"
  "score_7_7 tb_score          rtl -GHYP_LATENCY=7 -GCORR_LATENCY=7"
  "rank      tb_rank           rtl"
  "system    tb_scoring        rtl"
  "stores    tb_scoring_stores rtl"
)

# the other batch sizes run on a copy of the package
for size in 64 128; do
  copy="$out/size_$size"
  mkdir -p "$copy"
  cp rtl/ransac_pkg.sv rtl/ransac_score.sv rtl/ransac_rank.sv rtl/ransac_inlier.sv "$copy/"
  python3 $bench/plant_fault.py "$copy/ransac_pkg.sv" "NUM_HYP  = 32;" "NUM_HYP  = $size;"
  python3 $bench/gen_vectors.py "$out/vectors_$size" --seed "${SEED:-1}" --num-hyp $size > "$out/vectors_$size.log" 2>&1
  benches+=("score_$size tb_score $copy -GVECTORS=\"$out/vectors_$size\"")
  benches+=("rank_$size tb_rank $copy -GVECTORS=\"$out/vectors_$size\"")
  benches+=("system_$size tb_scoring $copy -GVECTORS=\"$out/vectors_$size\"")
done

for entry in "${benches[@]}"; do
  read -r name top rtl options <<< "$entry"
  # shellcheck disable=SC2086
  verdict=$(bench_line "$name" "$top" "$rtl" $options)
  grep -h '^FIGURE' "$out/$name.log" 2>/dev/null | sed "s/^/$name: /"
  echo "$name: $verdict"
  if [ "$verdict" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

# ------------------------------------------------------------------
# Planted faults: name, file, bench ## original ## faulty ## message
# ------------------------------------------------------------------
# A fault counts as caught only when its bench fails with the message of
# the check that it aims at.
faults=(
  "round     ransac_score.sv  tb_score   ## 6'h20 ## 6'h00 ## got last"
  "bound     ransac_score.sv  tb_score   ## s3_slope[1] <= ## s3_slope[1] <= 20'sd8 + ## got last"
  "saturate  ransac_score.sv  tb_score   ## acc[i][34:31] != {4{acc[i][34]}} ## 1'b0 ## got last"
  "zmin      ransac_score.sv  tb_score   ## ? 18'd1 : score_zmin ## ? 18'd0 : score_zmin ## got last"
  "rotation  ransac_score.sv  tb_score   ## if (a_rvalid && tag_first) begin ## if (pose_taken) begin ## got last"
  "bubble    ransac_score.sv  tb_score   ## slot_pose && !req_run; ## slot_pose && !req_run && !a_req; ## request group"
  "early     ransac_score.sv  tb_score   ## res_valid <= s4_valid; ## res_valid <= s3_valid; ## latency"
  "length    ransac_score.sv  tb_score   ## COUNT_BITS'(ROUND_LENGTH) : count ## COUNT_BITS'(ROUND_LENGTH - 1) : count ## results, want"
  "tie       ransac_rank.sv   tb_rank    ## 8'd0, ~HYP_BITS'(p)} ## 8'd0, HYP_BITS'(p)} ## first"
  "cut       ransac_rank.sv   tb_rank    ## (HYP_BITS+1)'(p) >= (survivors >> 1) ## (HYP_BITS+1)'(p) > (survivors >> 1) ## key"
  "snoop     ransac_rank.sv   tb_rank    ## hyp_valid[hyp_waddr] <= hyp_wvalid; ## hyp_valid[hyp_waddr] <= 1'b1; ## winner"
  "shuffle   ransac_rank.sv   tb_rank    ## (i >> (HYP_BITS - 1))) & (NUM_HYP - 1) ## (i >> (HYP_BITS - 2))) & (NUM_HYP - 1) ## key"
  "base      ransac_rank.sv   tb_rank    ## if (base >= score_count) begin ## if (base > score_count) begin ## first"
  "idle      ransac_rank.sv   tb_rank    ## assign active = (state != R_IDLE) ## assign active = 1'b1 ## still active"
  "gate_rank ransac_rank.sv   tb_scoring ## rounds_start || hyp_we; ## rounds_start; ## winner"
  "gate_pass ransac_inlier.sv tb_scoring ## list_we || inlier_start; ## list_we; ## watchdog"
  "limit     ransac_inlier.sv tb_scoring ## 9'(LIST_ENTRIES) ## 9'(LIST_ENTRIES - 1) ## listed"
  "entry     ransac_inlier.sv tb_scoring ## {6'b0, res_id, res_index} ## {6'b0, res_index, res_id} ## entry"
  "total     ransac_inlier.sv tb_scoring ## inlier_total <= inlier_total + 1'b1; ## inlier_total <= inlier_total + 11'(!list_full); ## total"
  "busy      ransac_inlier.sv tb_scoring ## assign active = running ## assign active = 1'b1 ## still active"
)

if [ "${1:-}" = "--planted" ]; then
  for entry in "${faults[@]}"; do
    head=${entry%% ## *}
    read -r fault file top <<< "$head"
    rest=${entry#* ## }
    original=${rest%% ## *}
    rest=${rest#* ## }
    faulty=${rest%% ## *}
    message=${rest#* ## }
    copy="$out/planted/$fault"
    rm -rf "$copy"
    mkdir -p "$copy"
    cp rtl/ransac_pkg.sv rtl/ransac_score.sv rtl/ransac_rank.sv rtl/ransac_inlier.sv "$copy/"
    if ! python3 $bench/plant_fault.py "$copy/$file" "$original" "$faulty"; then
      echo "planted $fault: NOT APPLIED"
      failed=$((failed + 1))
      continue
    fi
    verdict=$(bench_line "planted_$fault" "$top" "$copy")
    seen=$(grep -m1 -E "(Error|Fatal).*$message" "$out/planted_$fault.log" | cut -c1-120)
    if [ "$verdict" = "BUILD FAIL" ]; then
      echo "planted $fault: BUILD FAIL"
      failed=$((failed + 1))
    elif [ "$verdict" = PASS ] || [ -z "$seen" ]; then
      echo "planted $fault: MISSED by $top (no '$message' error)"
      failed=$((failed + 1))
    else
      echo "planted $fault: caught by $top: $seen"
      passed=$((passed + 1))
    fi
  done
fi

# ------------------------------------------------------------------
# Synthesized netlists with the kit's cell models
# ------------------------------------------------------------------
# The kit has RVT models only, and its flop tables do not build here: the
# LVT and SLVT twins are renamed copies, and the flops come from its
# behavioural dff.v.
if [ "${1:-}" = "--netlists" ]; then
  netlists=$2
  cells="$out/cells"
  models=$FLOW_HOME/platforms/asap7/verilog/stdcell
  rm -rf "$cells"
  mkdir -p "$cells"
  for model in "$models"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_*.v "$models/dff.v"; do
    name=$(basename "$model" .v)
    for vt in R L SL; do
      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$model" > "$cells/${name}_$vt.v"
    done
  done
  for entry in "gate_score tb_score ransac_score" "gate_system tb_scoring ransac_score ransac_rank ransac_inlier"; do
    read -r name top units <<< "$entry"
    files=(rtl/ransac_pkg.sv)
    for unit in $units; do
      files+=("$netlists/$unit.v")
    done
    files+=("$cells"/*.v "$bench/scoring_corr_memory.sv" "$bench/scoring_hyp_memory.sv" "$bench/$top.sv")
    if verilator --binary --timing -j $threads -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
         -Irtl --top-module "$top" -GVECTORS="\"$out/vectors\"" -Mdir "$out/$name" "${files[@]}" \
         > "$out/$name.build.log" 2>&1; then
      verdict=$(run "$name" "$top")
    else
      verdict="BUILD FAIL"
    fi
    echo "$name: $verdict"
    if [ "$verdict" = PASS ]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
    fi
  done
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
