#!/usr/bin/env bash
# ------------------------------------------------------------------
# run.sh
# Builds and runs the datapath unit testbenches
# ------------------------------------------------------------------
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${DATAPATH_BUILD:-$root/build/datapath/unit}
rtl=${DATAPATH_RTL:-$root/rtl}
mkdir -p "$out"

python3 "$root/tests/unit/datapath/gen_vectors.py" "$out/vectors" || exit 1

benches=${*:-"load corr_store hyp_store list_store sampler pose_out"}
passed=0
failed=0

for bench in $benches; do
  case $bench in
    load)       sources="$rtl/ransac_load.sv" ;;
    corr_store) sources="$rtl/ransac_sram_256x64.sv $rtl/ransac_sram_256x32.sv $rtl/ransac_corr_store.sv" ;;
    hyp_store)  sources="$rtl/ransac_sram_64x256.sv $rtl/ransac_hyp_store.sv" ;;
    list_store) sources="$rtl/ransac_sram_256x32.sv $rtl/ransac_list_store.sv" ;;
    sampler)    sources="$rtl/ransac_sampler.sv" ;;
    pose_out)   sources="$rtl/ransac_pose_out.sv" ;;
    *)          echo "unknown bench $bench"; exit 2 ;;
  esac
  work="$out/$bench"
  rm -rf "$work"
  mkdir -p "$work"
  ln -s "$out/vectors" "$work/vectors"

  # shellcheck disable=SC2086
  if ! verilator --binary --timing -j 4 --timescale 1ns/1ps \
        --x-assign unique --x-initial unique -Wno-fatal \
        --Mdir "$work/obj_dir" --top-module "tb_$bench" \
        "$rtl/ransac_pkg.sv" $root/tb/models/*.sv $sources \
        "$root/tests/unit/datapath/tb_$bench.sv" > "$work/build.log" 2>&1; then
    echo "FAIL tb_$bench (build, see $work/build.log)"
    failed=$((failed + 1))
    continue
  fi

  (cd "$work" && timeout 120 "./obj_dir/Vtb_$bench" +verilator+rand+reset+2 +verilator+seed+7 > run.log 2>&1)
  status=$?
  result=$(grep -E '^(PASS|FAIL) tb_' "$work/run.log" | tail -n 1)
  grep -E '^tb_' "$work/run.log" | tail -n 1
  if [ $status -eq 0 ] && [ "$result" = "PASS tb_$bench" ]; then
    echo "$result"
    passed=$((passed + 1))
  else
    grep -m 5 ERROR "$work/run.log"
    echo "FAIL tb_$bench (exit $status, see $work/run.log)"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
