#!/usr/bin/env bash
# ------------------------------------------------------------------
# run.sh
# Builds and runs the FMA unit testbench
# ------------------------------------------------------------------

set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"

seed=${FMA_SEED:-1}
count=${FMA_COUNT:-200000}
work=build/fma/unit
mkdir -p "$work"

# model self-test and generated tables
python3 -m model.fp32 | tee "$work/model.log"
python3 -m model.gen_seed_tables --check

# vectors
python3 tests/unit/fma/gen_vectors.py --seed "$seed" --count "$count" --output "$work/vectors.hex"

# build
verilator --binary --timing -Wall -Wno-UNUSEDPARAM \
  --timescale 1ns/1ps --top-module tb_fma --Mdir "$work/obj" --build-jobs 4 -o tb_fma \
  rtl/ransac_pkg.sv rtl/gen/ransac_seed_tables.sv rtl/ransac_fma.sv tests/unit/fma/tb_fma.sv \
  > "$work/build.log" 2>&1 || { tail -40 "$work/build.log"; exit 1; }

# run
status=0
"$work/obj/tb_fma" +vectors="$work/vectors.hex" +seed="$seed" | tee "$work/sim.log" || status=$?
if [ "$status" -ne 0 ]; then
  echo "fma unit test failed (simulator exit $status)"
  exit 1
fi
if ! grep -Eq "^fma bench: [1-9][0-9]* passed, 0 failed$" "$work/sim.log"; then
  echo "fma unit test failed (no passing result line)"
  exit 1
fi
