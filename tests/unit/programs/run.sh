#!/usr/bin/env bash
# ------------------------------------------------------------------
# run.sh
# Run the solver program unit tests
# ------------------------------------------------------------------

set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"

python3 -m unittest -v \
  tests.unit.programs.test_builder \
  tests.unit.programs.test_p3p \
  tests.unit.programs.test_p3p_depths \
  tests.unit.programs.test_p3p_exact \
  tests.unit.programs.test_p3p_lines \
  tests.unit.programs.test_refine \
  tests.unit.programs.test_scenes
