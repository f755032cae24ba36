#!/usr/bin/env bash
# ------------------------------------------------------------------
# eqcheck.sh
# Placed netlist against the RTL in eqcheck
# ------------------------------------------------------------------

set -euo pipefail

fail() {
  echo "eqcheck: FAIL: $*" >&2
  exit 1
}

# eqcheck refuses paths through a symbolic link and inputs in its
# working folder, so it runs in the resolved folder with inputs in in/.
mkdir -p "$EQ_BUILD"
work=$(cd "$EQ_BUILD" && pwd -P)
rm -rf "$work/in" "$work"/*.yaml "$work"/*.json "$work"/*.log "$work"/*.vcd
mkdir -p "$work/in"

# ================================================================
# Libraries
# ================================================================

libs=()
for vt in RVT LVT SLVT; do
  for group in INVBUF SIMPLE AO OA; do
    libs+=("$PLATFORM_DIR"/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz)
  done
  libs+=("$PLATFORM_DIR"/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib)
done
for macro in $EQ_MACROS; do
  libs+=("$PLATFORM_DIR/lib/NLDM/$macro.lib")
done
for lib in "${libs[@]}"; do
  [[ -f $lib ]] || fail "library $lib is missing"
done
lib_list=$(printf "'%s', " "${libs[@]}")
lib_list="[${lib_list%, }]"

# ================================================================
# Netlists without scan outputs
# ================================================================

write_netlist() {
  local odb=$1 netlist=$2
  [[ -f $odb ]] || fail "layout $odb is missing"
  EQ_ODB="$odb" EQ_NETLIST="$netlist" EQ_SCAN_OUTPUTS="$EQ_SCAN_OUTPUTS" \
    "$LAYOUT_EXE" -exit -no_init -threads "$EQ_THREADS" "$EQ_TOOLS/eqcheck_netlist.tcl" \
    > "$netlist.log" 2>&1 || { tail -20 "$netlist.log"; fail "netlist not written from $odb"; }
}

write_netlist "$EQ_SYNTH_ODB" "$work/in/synth.v"
write_netlist "$EQ_ODB" "$work/in/placed.v"

# ================================================================
# Reference
# ================================================================

ref_libs=()
for lib in "${libs[@]}"; do
  ref_libs+=(--lib "$lib")
done
"$SYNTH_EXE" ref --top "$EQ_TOP" "${ref_libs[@]}" --remove-port scan_out --threads "$EQ_THREADS" \
  -o "$work/in/ref.v" --findings "$work/in/ref.findings" $EQ_FILES \
  > "$work/in/ref.log" 2>&1 || { tail -20 "$work/in/ref.log"; fail "reference not written"; }

# A read past the end of a vector is x in the reference, and the proof
# ends with no answer unless that x may take any value (golden_x: dont_care).
# Such reads are listed with each run, since the proof says nothing of them.
grep '^warning .*pass the end' "$work/in/ref.findings" || true

[[ -f $EQ_STAGES/hints.lec ]] || fail "synthesis stages $EQ_STAGES are missing"
cp -r "$EQ_STAGES" "$work/in/stages"

# ================================================================
# Jobs
# ================================================================

# The placed netlist is proved against the synthesized one register by
# register, and that against the RTL with the stages of synthesis as
# hints, which also pair each inferred clock gate with the enable it
# replaces (clock_gates: as_enables). A single job from the RTL to the placed netlist passes too, but
# on a layout fault it searched for 15 minutes and ended with no answer,
# where the paired job refutes the fault in seconds and names the cell.
cat > "$work/rtl.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/synth.v', 'in/ref.v.boxes']
verilog_design1_top: '$EQ_TOP'
verilog_design2_top: '$EQ_TOP'
liberty_files: $lib_list
mode: replace
golden_x: dont_care
coarse_cells: true
clock: [clk, pclk]
control_rule: off
constants: {scan_en: 0, test_mode: 0}
hints: ['in/stages']
clock_gates: as_enables
threads: $EQ_THREADS
budget_wall_s: $EQ_WALL_S
report_json: rtl.json
log_file: rtl.log
trace_vcd: rtl.vcd
JOB

cat > "$work/layout.yaml" <<JOB
input_paths:
  - ['in/synth.v']
  - ['in/placed.v']
verilog_design1_top: '$EQ_TOP'
verilog_design2_top: '$EQ_TOP'
liberty_files: $lib_list
registers: paired
clock: [clk, pclk]
control_rule: off
constants: {scan_en: 0, test_mode: 0}
threads: $EQ_THREADS
budget_wall_s: $EQ_WALL_S
report_json: layout.json
log_file: layout.log
trace_vcd: layout.vcd
JOB

# ================================================================
# Proofs
# ================================================================

prove() {
  local job=$1 start status seconds reason
  start=$(date +%s)
  set +e
  (cd "$work" && "$EQ_EXE" --config $job.yaml > $job.run.log 2>&1)
  status=$?
  set -e
  seconds=$(( $(date +%s) - start ))
  case $status in
    0) reason="equivalent" ;;
    1) reason="not equivalent" ;;
    2) reason="no answer" ;;
    3) reason="the candidate netlist was refused" ;;
    4) reason="the job, a library or the golden design was refused" ;;
    5) reason="the tool could not run" ;;
    *) reason="unknown exit status" ;;
  esac
  grep -v "is at work" "$work/$job.run.log" | tail -12
  echo "eqcheck: $job: exit $status ($reason) after $seconds s"
  [[ $status -eq 0 ]] || fail "$job: $reason, see $work/$job.run.log"
}

prove layout
prove rtl
echo "eqcheck: PASS after $SECONDS s"
