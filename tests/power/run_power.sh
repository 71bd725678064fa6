#!/bin/bash
# Idle and workload power of the cluster netlist

set -uo pipefail
cd "$(dirname "$0")/../.."

expect_fail=0
if [ "${1:-}" = "--expect-fail" ]; then
  expect_fail=1
  shift
fi
if [ $# -ne 1 ]; then
  echo "usage: $0 [--expect-fail] WORK_FOLDER" >&2
  exit 2
fi
work=$1

fail() {
  echo "run_power: FAIL $*"
  exit 1
}

# Check the inputs
for name in SIMULATOR ANALYZER CELL_MODELS ENGINE_NETLIST CLUSTER_NETLIST POWER_LIBS POWER_SDC; do
  [ -n "${!name:-}" ] || fail "$name is not set"
done
ENGINE_SPEF=${ENGINE_SPEF:-}
CLUSTER_SPEF=${CLUSTER_SPEF:-}
POWER_LIMIT=${POWER_LIMIT:-0.15}
# Largest workload standard-cell power in mW, where a grade sets one
POWER_WORKLOAD_MOST=${POWER_WORKLOAD_MOST:-}
IDLE_PLUSARGS=${IDLE_PLUSARGS:-}
WORKLOAD_REPORT=${WORKLOAD_REPORT:-}
# The clk period of both runs in ns, where it is not the benches' 1.176
POWER_PERIOD_NS=${POWER_PERIOD_NS:-}
PERIOD_PLUSARGS=${POWER_PERIOD_NS:++period_ns=$POWER_PERIOD_NS}
# The SRAM model, where it is not the 256x64 macro's
SRAM_MODEL=${SRAM_MODEL:-tb/models/fakeram_256x64.sv}
for file in $CELL_MODELS $ENGINE_NETLIST $CLUSTER_NETLIST $POWER_LIBS $POWER_SDC $ENGINE_SPEF $CLUSTER_SPEF \
    rtl/tm_pkg.sv tests/scan/clock_gate_cells.sv "$SRAM_MODEL" tb/tm_ref_model.sv tb/tb_cluster.sv \
    tests/power/power_idle_tb.sv tests/power/power_capture.sv tests/power/power_report.tcl; do
  [ -s "$file" ] || fail "missing input $file"
done
if [ -n "$ENGINE_SPEF$CLUSTER_SPEF" ] && { [ -z "$ENGINE_SPEF" ] || [ -z "$CLUSTER_SPEF" ]; }; then
  fail "parasitics are given for one level only"
fi
mkdir -p "$work"
rm -f "$work"/*.log "$work"/*.vcd "$work"/*.power "$work"/*.annotation "$work"/*.f "$work"/summary.txt

# Simulate a bench on the netlists inside the activity capture, which dumps
# only when it is given a window
simulate() {
  local bench=$1 log=$2
  shift 2
  {
    echo "+define+POWER_BENCH=$bench"
    echo rtl/tm_pkg.sv
    printf '%s\n' $CELL_MODELS
    echo tests/scan/clock_gate_cells.sv
    echo "$SRAM_MODEL"
    echo "$ENGINE_NETLIST"
    echo "$CLUSTER_NETLIST"
    if [ "$bench" = tb_cluster ]; then
      echo tb/tm_ref_model.sv
      echo tb/tb_cluster.sv
    else
      echo tests/power/$bench.sv
    fi
    echo tests/power/power_capture.sv
  } > "$work/$bench.f"
  local start
  start=$(date +%s)
  $SIMULATOR -f "$work/$bench.f" --top power_capture "$@" > "$log" 2>&1
  local status=$?
  echo "run_power: $(basename "$log") took $(( $(date +%s) - start )) s, exit code $status"
  return $status
}

figure() {
  local value
  value=$(sed -n "s/^FIGURE $1 \([0-9.]*\)$/\1/p" "$2" | tail -1)
  [ -n "$value" ] || fail "no FIGURE $1 in $2"
  echo "$value"
}

# Capture the activity of one run: a first pass finds its window, a second dumps it
capture() {
  local name=$1 bench=$2 pass_line=$3 from_figure=$4 to_figure=$5
  shift 5
  echo "run_power: $name run of $bench $*"
  simulate $bench "$work/$name.log" "$@" || fail "the $name run failed, see $work/$name.log"
  grep -q "$pass_line" "$work/$name.log" || fail "the $name run did not end with '$pass_line', see $work/$name.log"
  local from to
  from=$(figure "$from_figure" "$work/$name.log")
  to=$(figure "$to_figure" "$work/$name.log")
  echo "run_power: $name window from $from ns to $to ns"
  simulate $bench "$work/${name}_capture.log" "$@" +power_from_ns=$from +power_to_ns=$to \
    +power_vcd="$work/$name.vcd" || fail "the $name capture failed, see $work/${name}_capture.log"
  grep -q "power_capture: window ended" "$work/${name}_capture.log" \
    || fail "the $name capture did not reach the end of its window"
  [ -s "$work/$name.vcd" ] || fail "no activity file $work/$name.vcd"
  echo "run_power: $name activity in $work/$name.vcd ($(du -m "$work/$name.vcd" | cut -f1) MB)"
}

# A failing case may take the workload's report from an earlier run
runs="workload idle"
if [ -n "$WORKLOAD_REPORT" ]; then
  for file in "$WORKLOAD_REPORT" "$WORKLOAD_REPORT.annotation"; do
    [ -s "$file" ] || fail "missing input $file"
  done
  cp "$WORKLOAD_REPORT" "$work/workload.power"
  cp "$WORKLOAD_REPORT.annotation" "$work/workload.power.annotation"
  echo "run_power: workload power from $WORKLOAD_REPORT"
  runs="idle"
else
  # shellcheck disable=SC2086
  capture workload tb_cluster "BENCH PASS" load_start_ns load_end_ns +test=workload $PERIOD_PLUSARGS
fi
# shellcheck disable=SC2086
capture idle power_idle_tb "power_idle_tb: PASS" idle_start_ns idle_end_ns +tick_shift=10 $IDLE_PLUSARGS $PERIOD_PLUSARGS

# Compute the power of both runs side by side
spefs=""
if [ -n "$CLUSTER_SPEF" ]; then
  spefs=". $CLUSTER_SPEF u_engine_nw $ENGINE_SPEF u_engine_ne $ENGINE_SPEF u_engine_sw $ENGINE_SPEF u_engine_se $ENGINE_SPEF"
fi
for name in $runs; do
  POWER_LIBS="$POWER_LIBS" POWER_NETLISTS="$ENGINE_NETLIST $CLUSTER_NETLIST" POWER_TOP=tm_cluster \
  POWER_SDC=$POWER_SDC POWER_SPEFS="$spefs" POWER_TREES=${POWER_TREES:-0} \
  POWER_VCD="$work/$name.vcd" POWER_SCOPE=power_capture/bench/dut POWER_REPORT="$work/$name.power" \
    $ANALYZER tests/power/power_report.tcl > "$work/${name}_power.log" 2>&1 &
done
echo "run_power: computing the power of the $runs run"
failed=0
for job in $(jobs -p); do
  wait "$job" || failed=1
done
[ $failed -eq 0 ] || fail "a power run failed, see the *_power.log files in $work"
for name in $runs; do
  grep "^power_report:" "$work/${name}_power.log" | sed "s/^/  $name: /"
done

# Judge the idle share
python3 scripts/power_share.py --workload "$work/workload.power" --idle "$work/idle.power" \
  --limit "$POWER_LIMIT" ${POWER_WORKLOAD_MOST:+--most-workload "$POWER_WORKLOAD_MOST"} \
  --summary "$work/summary.txt" | tee "$work/share.log"
status=${PIPESTATUS[0]}

if [ $expect_fail -eq 1 ]; then
  [ "$status" -ne 0 ] || fail "the idle share passed where it should fail"
  grep -q "^power_share: FAIL idle standard-cell power" "$work/share.log" \
    || fail "the check stopped before it judged the idle share"
  echo "run_power: the check failed, as it must"
  exit 0
fi
[ "$status" -eq 0 ] || fail "see $work/share.log"
echo "run_power: PASS"
