#!/bin/bash
# Scan shift simulation of one level

set -uo pipefail
cd "$(dirname "$0")/../.."

expect_fail=0
if [ "${1:-}" = "--expect-fail" ]; then
  expect_fail=1
  shift
fi
if [ $# -lt 3 ]; then
  echo "usage: $0 [--expect-fail] engine|cluster WORK_FOLDER NETLIST..." >&2
  exit 2
fi
level=$1
work=$2
shift 2
netlists=("$@")

fail() {
  echo "run_scan $level: FAIL $*"
  exit 1
}

case $level in
  engine) top=tm_engine; chains=4 ;;
  cluster) top=tm_cluster; chains=20 ;;
  *) fail "unknown level $level" ;;
esac
bench=scan_${level}_tb

# Check the inputs. The SRAM model is the 256x64 macro's unless SRAM_MODEL
# names another, such as the 32-bit memory derivative's.
[ -n "${SIMULATOR:-}" ] || fail "SIMULATOR is not set"
[ -n "${CELL_MODELS:-}" ] || fail "CELL_MODELS is not set"
SRAM_MODEL=${SRAM_MODEL:-tb/models/fakeram_256x64.sv}
for file in "${netlists[@]}" $CELL_MODELS tests/scan/clock_gate_cells.sv "$SRAM_MODEL" \
    tests/scan/scan_shift_check.sv tests/scan/$bench.sv; do
  [ -s "$file" ] || fail "missing input $file"
done
mkdir -p "$work"
rm -f "$work"/trace.log "$work"/lengths.args "$work"/sim.log "$work"/summary.txt

# Trace the chains in the netlist for their expected lengths
echo "run_scan $level: tracing the chains of ${netlists[*]}"
python3 scripts/scan_trace.py --top $top --chains $chains --plusargs "$work/lengths.args" "${netlists[@]}" \
  | tee "$work/trace.log"
trace_status=${PIPESTATUS[0]}
[ -s "$work/lengths.args" ] || fail "the trace wrote no lengths"

# Shift the pattern through every chain
{
  printf '%s\n' $CELL_MODELS
  echo tests/scan/clock_gate_cells.sv
  echo "$SRAM_MODEL"
  printf '%s\n' "${netlists[@]}"
  echo tests/scan/scan_shift_check.sv
  echo tests/scan/$bench.sv
} > "$work/files.f"
echo "run_scan $level: shifting at 10 ns"
start=$(date +%s)
# shellcheck disable=SC2046
$SIMULATOR -f "$work/files.f" --top $bench $(cat "$work/lengths.args") +period_ns=10 2>&1 \
  | tee "$work/sim.log" | grep --line-buffered "^scan:"
sim_status=${PIPESTATUS[0]}
echo "run_scan $level: simulation took $(( $(date +%s) - start )) s, exit code $sim_status"

grep "^scan: chain .* length" "$work/sim.log" > "$work/summary.txt"
measured=$(grep -c "^scan: chain .* length" "$work/sim.log")
sim_passed=0
if [ "$sim_status" -eq 0 ] && grep -q "^scan: SCAN PASS" "$work/sim.log" && [ "$measured" -eq $chains ] \
    && ! grep -q "FAIL" "$work/sim.log"; then
  sim_passed=1
fi

# A broken netlist must be caught by the simulation itself, not only by the trace
if [ $expect_fail -eq 1 ]; then
  if [ $sim_passed -eq 1 ]; then
    fail "the simulation passed a netlist that should fail"
  fi
  # A missing expected length comes from the trace, so it does not count here
  if ! grep "^scan: chain .* FAIL" "$work/sim.log" | grep -v "no expected length"; then
    fail "the simulation found no fault in the pattern (exit code $sim_status)"
  fi
  echo "run_scan $level: the simulation failed on the broken chain, as it must"
  exit 0
fi

[ $trace_status -eq 0 ] || fail "the trace found problems"
[ $sim_passed -eq 1 ] || fail "the shift simulation failed, see $work/sim.log"
echo "run_scan $level: PASS, $chains chains"
