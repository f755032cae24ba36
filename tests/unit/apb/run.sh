#!/usr/bin/env bash
# ------------------------------------------------------------------
# run.sh
# Build and run the register crossing unit benches
# ------------------------------------------------------------------

set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"

out=${APB_BUILD:-build/apb}
seeds=${APB_SEEDS:-"1 2 3 4 5 6"}
here=tests/unit/apb
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
cells=(
  "$stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  "$stdcell/asap7sc7p5t_AO_RVT_TT_201020.v"
  "$stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
)
units=(ransac_pkg ransac_sync ransac_reset_sync ransac_clock_mux ransac_clock_gate ransac_cdc ransac_csr)

# build DIR RTL_DIR TOP: one simulator per bench, one compile thread each
build() {
  local dir=$1 rtl=$2 top=$3
  local files=()
  for unit in "${units[@]}"; do
    files+=("$rtl/$unit.sv")
  done
  mkdir -p "$dir"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    --build-jobs 1 -CFLAGS -O1 --Mdir "$dir/obj_$top" --top-module "$top" -o sim \
    "${files[@]}" "${cells[@]}" "$here/$top.sv" > "$dir/build_$top.log" 2>&1
}

# verdict LOG: the bench's own last word, or a failure when it has none
verdict() {
  local found
  found=$(grep -E '^(APB|WRAPPERS) (PASS|FAIL)$' "$1" | tail -n 1 || true)
  echo "${found:-NO VERDICT}"
}

# run_apb DIR SEED [--plant]: prints the verdict of the run
run_apb() {
  local dir=$1 seed=$2 plant=${3:-}
  local cases=$dir/cases_$seed
  python3 "$here/csr_script.py" --seed "$seed" --out "$cases" $plant > /dev/null
  local steps
  steps=$(cat "$cases/csr_script.len")
  "$dir/obj_apb_tb/sim" +seed="$seed" +script="$cases/csr_script.hex" +lists="$cases/csr_lists.hex" \
    +steps="$steps" +verilator+error+limit+20 > "$dir/run_apb_$seed.log" 2>&1 || true
  verdict "$dir/run_apb_$seed.log"
}

run_wrappers() {
  local dir=$1
  "$dir/obj_wrappers_tb/sim" +verilator+error+limit+20 > "$dir/run_wrappers.log" 2>&1 || true
  verdict "$dir/run_wrappers.log"
}

# ------------------------------------------------------------------
# planted faults
# ------------------------------------------------------------------

# name@file@pattern@replacement, patterns as basic regular expressions
mutants=(
  "thresh_reset@ransac_csr@16'h0029;@16'h0028;"
  "w1c_ignores_data@ransac_csr@req_strb\[0\] \&\& req_wdata\[0\]@req_strb[0]"
  "unaligned_accepted@ransac_csr@mapped      = aligned \&\& @mapped      = "
  "list_select@ransac_csr@list_sel   <= req_addr\[11\]@list_sel   <= req_addr[10]"
  "irq_ignores_enable@ransac_csr@irq_status_next \& irq_enable_next@irq_status_next"
  "strobes_ignored@ransac_csr@assign mask        = .*@assign mask        = '1;"
  "no_reset_wait@ransac_cdc@3'd4;@3'd0;"
  "pready_ungated@ransac_cdc@ready \& presetn;@ready;"
  "no_acknowledge_wait@ransac_cdc@core_up \&\& !acknowledge_seen;@core_up;"
  "stale_acknowledge@ransac_cdc@resp_valid \&\& request_seen \&\& !withdrawn@resp_valid"
  "reset_ignored_in_wait@ransac_cdc@^          if (!core_up) begin@          if (1'b0) begin"
  "reset_ignored_in_pend@ransac_cdc@end else if (!core_up) begin@end else if (1'b0) begin"
  "sync_assert@ransac_reset_sync@posedge clk or negedge arst_n@posedge clk"
  "gate_closed_in_reset@ransac_clock_gate@en | ~rst_n@en"
  "mux_select@ransac_clock_mux@\.B2 (test_mode)@.B2 (function_mode)"
  # release 1.2, failed-pose interrupt
  "version_2_0@ransac_csr@24'h000102@24'h000101"
  "fail_never_set@ransac_csr@irq_fail_status_next = 1'b1;@irq_fail_status_next = 1'b0;"
  "fail_set_by_sent@ransac_csr@if (pose_sent_failed) begin@if (pose_sent) begin"
  "fail_clear_wins@ransac_csr@if (pose_sent_failed) begin@if (pose_sent_failed \&\& !(register_write \&\& word == W_IRQ_STATUS)) begin"
  "fail_cleared_by_bit_0@ransac_csr@req_strb\[0\] \&\& req_wdata\[1\]@req_strb[0] \&\& req_wdata[0]"
  "fail_clear_ignores_strobe@ransac_csr@req_strb\[0\] \&\& req_wdata\[1\]@req_wdata[1]"
  "sent_cleared_by_bit_1@ransac_csr@req_strb\[0\] \&\& req_wdata\[0\]@req_strb[0] \&\& |req_wdata[1:0]"
  "fail_enable_from_bit_0@ransac_csr@irq_fail_enable_next = req_wdata\[1\]@irq_fail_enable_next = req_wdata[0]"
  "fail_irq_ignores_enable@ransac_csr@irq_fail_status_next \& irq_fail_enable_next@irq_fail_status_next"
  "fail_irq_from_sent_enable@ransac_csr@irq_fail_status_next \& irq_fail_enable_next@irq_fail_status_next \& irq_enable_next"
  "fail_status_not_reset@ransac_csr@irq_fail_status <= 1'b0;@irq_fail_status <= irq_fail_status;"
  "fail_enable_not_reset@ransac_csr@irq_fail_enable <= 1'b0;@irq_fail_enable <= irq_fail_enable;"
  "fail_status_unread@ransac_csr@irq_fail_status, irq_status}@1'b0, irq_status}"
  "fail_enable_unread@ransac_csr@irq_fail_enable, irq_enable}@1'b0, irq_enable}"
  # release 2.1, refine-stopped interrupt
  "stop_never_set@ransac_csr@irq_stop_status_next = 1'b1;@irq_stop_status_next = 1'b0;"
  "stop_set_by_sent@ransac_csr@if (pose_sent_stopped) begin@if (pose_sent) begin"
  "stop_set_by_failed@ransac_csr@if (pose_sent_stopped) begin@if (pose_sent_failed) begin"
  "stop_clear_wins@ransac_csr@if (pose_sent_stopped) begin@if (pose_sent_stopped \&\& !(register_write \&\& word == W_IRQ_STATUS)) begin"
  "stop_cleared_by_bit_1@ransac_csr@req_strb\[0\] \&\& req_wdata\[2\]@req_strb[0] \&\& req_wdata[1]"
  "stop_clear_ignores_strobe@ransac_csr@req_strb\[0\] \&\& req_wdata\[2\]@req_wdata[2]"
  "stop_enable_from_bit_1@ransac_csr@irq_stop_enable_next = req_wdata\[2\]@irq_stop_enable_next = req_wdata[1]"
  "stop_irq_ignores_enable@ransac_csr@irq_stop_status_next \& irq_stop_enable_next@irq_stop_status_next"
  "stop_irq_dropped@ransac_csr@| (irq_stop_status_next \& irq_stop_enable_next)@"
  "stop_status_not_reset@ransac_csr@irq_stop_status <= 1'b0;@irq_stop_status <= irq_stop_status;"
  "stop_enable_not_reset@ransac_csr@irq_stop_enable <= 1'b0;@irq_stop_enable <= irq_stop_enable;"
  "stop_status_unread@ransac_csr@irq_stop_status, irq_fail_status@1'b0, irq_fail_status"
  "stop_enable_unread@ransac_csr@irq_stop_enable, irq_fail_enable@1'b0, irq_fail_enable"
)

one_mutant() {
  local spec=$1
  local name file pattern replacement
  IFS='@' read -r name file pattern replacement <<< "$spec"
  local dir=$out/mutant_$name
  rm -rf "$dir"
  mkdir -p "$dir/rtl"
  for unit in "${units[@]}"; do
    cp "rtl/$unit.sv" "$dir/rtl/"
  done
  if ! grep -q -- "$pattern" "$dir/rtl/$file.sv"; then
    echo "mutant $name: pattern not found, FAIL"
    return 0
  fi
  sed -i -e "0,/$pattern/s//$replacement/" "$dir/rtl/$file.sv"
  if cmp -s "rtl/$file.sv" "$dir/rtl/$file.sv"; then
    echo "mutant $name: file unchanged, FAIL"
    return 0
  fi
  local lines=""
  if ! build "$dir" "$dir/rtl" apb_tb || ! build "$dir" "$dir/rtl" wrappers_tb; then
    echo "mutant $name: build failed, FAIL"
    return 0
  fi
  lines+="$(run_wrappers "$dir")"$'\n'
  for seed in 1 2; do
    lines+="$(run_apb "$dir" "$seed")"$'\n'
  done
  if grep -q -v -E '^(APB|WRAPPERS) PASS$' <<< "${lines%$'\n'}"; then
    echo "mutant $name: caught"
  else
    echo "mutant $name: missed, FAIL"
  fi
}

if [[ ${1:-} == one-mutant ]]; then
  one_mutant "$2"
  exit 0
fi

if [[ ${1:-} == mutants ]]; then
    results=$(printf '%s\0' "${mutants[@]}" | xargs -0 -P 4 -I{} "$0" one-mutant {})
  echo "$results"

  # a wrong expected value in the model script
  build "$out/main" rtl apb_tb
  planted=$(run_apb "$out/main" 1 --plant)
  if [[ $planted == "APB PASS" ]]; then
    results+=$'\n'"mutant planted_expectation: missed, FAIL"
  else
    results+=$'\n'"mutant planted_expectation: caught"
  fi
  echo "${results##*$'\n'}"
  caught=$(grep -c ': caught$' <<< "$results" || true)
  missed=$(grep -c 'FAIL$' <<< "$results" || true)
  echo "$caught passed, $missed failed"
  [[ $missed -eq 0 ]]
  exit
fi

# ------------------------------------------------------------------
# benches
# ------------------------------------------------------------------

build "$out/main" rtl apb_tb
build "$out/main" rtl wrappers_tb

passed=0
failed=0
line=$(run_wrappers "$out/main")
echo "wrappers: $line"
if [[ $line == "WRAPPERS PASS" ]]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
for seed in $seeds; do
  line=$(run_apb "$out/main" "$seed")
  echo "apb seed $seed: $(grep -E '^(seed|script|failed pose|stopped pose|sweep|access)' "$out/main/run_apb_$seed.log" | tr '\n' ';') $line"
  if [[ $line == "APB PASS" ]]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
done
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
