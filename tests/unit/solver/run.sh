#!/usr/bin/env bash
# ------------------------------------------------------------------
# run.sh
# Builds and runs the solver bench against the model
# ------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${SOLVER_BUILD:-$root/build/solver/bench}
mkdir -p "$build"
cd "$root"

# the ROM must match the programs
python3 -m model.gen_solver_rom "$build" > "$build/rom.txt"
for name in ransac_solver_rom.sv ransac_solver_map_pkg.sv; do
  if ! cmp -s "$build/$name" "rtl/gen/$name"; then
    echo "FAIL rtl/gen/$name is out of date; run python3 -m model.gen_solver_rom"
    exit 1
  fi
done

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module solver_tb -Mdir "$build/obj" \
  rtl/ransac_pkg.sv rtl/gen/ransac_solver_map_pkg.sv rtl/gen/ransac_seed_tables.sv \
  rtl/ransac_fma.sv rtl/gen/ransac_solver_rom.sv rtl/ransac_solver_regfile.sv \
  rtl/ransac_solver_side.sv rtl/ransac_solver_fetch.sv rtl/ransac_solver_hypwr.sv \
  rtl/ransac_solver_seq.sv rtl/ransac_solver.sv tests/unit/solver/solver_tb.sv \
  > "$build/verilator.log" 2>&1 || { tail -20 "$build/verilator.log"; exit 1; }

# cases: paired hypotheses, refinements on a few, on too few and on many inliers,
# and the P3P case samples with the refinement of the first on no inliers
status=0
run_case() {
  local name=$1
  shift
  local folder="$build/$name"
  if ! python3 -m tests.unit.solver.make_vectors "$folder" "$@" > "$build/$name.model.txt"; then
    echo "FAIL $name: the model differs from the block IR or breaks a P3P rule"
    cat "$build/$name.model.txt"
    status=1
    return
  fi
  if (cd "$folder" && "$build/obj/Vsolver_tb") > "$build/$name.log" 2>&1 \
      && grep -q "^PASS" "$build/$name.log"; then
    echo "$name: $(grep '^PASS' "$build/$name.log") ($(head -1 "$build/$name.model.txt"))"
  else
    echo "FAIL $name"
    grep -m 10 "MISMATCH\|FAIL\|Error" "$build/$name.log" || tail -5 "$build/$name.log"
    status=1
  fi
}

run_case pairs    --seed 1 --hypotheses 8
run_case refine   --seed 2 --hypotheses 4 --refine 1 --listed 11
run_case few      --seed 3 --hypotheses 2 --refine 2 --listed 3
run_case long     --seed 4 --hypotheses 2 --refine 2 --listed 41
run_case p3p_cases --p3p-cases --refine 1 --listed 0
exit $status
