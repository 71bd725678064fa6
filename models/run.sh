#!/bin/bash
# Protocol model checks

set -u

here=$(cd "$(dirname "$0")" && pwd)
out=$(cd "$here/.." && pwd)/build/models
limit=${MODEL_TIME_LIMIT:-300}
threads=4
failures=0

if ! command -v rumur > /dev/null; then
  echo "FAIL rumur is not installed (Debian package rumur)"
  exit 1
fi
mkdir -p "$out"

# Check one model, with any constants changed as NAME=value, against the expected verdict
check() {
  local model=$1 expect=$2
  shift 2
  local name=$model source=$here/$model.m setting constant value
  if [ $# -gt 0 ]; then
    source=$out/$model.m
    cp "$here/$model.m" "$source"
    for setting in "$@"; do
      constant=${setting%%=*}
      value=${setting#*=}
      name=${name}_${constant,,}_$value
      sed -i -E "s/^(  $constant: ).*;/\1$value;/" "$source"
      if ! grep -q "^  $constant: $value;" "$source"; then
        echo "FAIL $name: no constant $constant in $model.m"
        failures=$((failures + 1))
        return
      fi
    done
    mv "$source" "$out/$name.m"
    source=$out/$name.m
  fi

  echo "---- $name"
  if ! rumur --quiet --threads $threads --deadlock-detection stuck \
      --output "$out/$name.c" "$source" > "$out/$name.gen.log" 2>&1; then
    echo "FAIL $name: model does not compile, see $out/$name.gen.log"
    failures=$((failures + 1))
    return
  fi
  if ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.cc.log" 2>&1; then
    echo "FAIL $name: verifier does not build, see $out/$name.cc.log"
    failures=$((failures + 1))
    return
  fi

  local start=$SECONDS status
  timeout "$limit" "$out/$name" --colour off > "$out/$name.log" 2>&1
  status=$?
  local took=$((SECONDS - start))
  grep -E "states, .* rules fired" "$out/$name.log" | tail -1 | sed 's/^[[:space:]]*/  /'

  if [ $status -eq 124 ]; then
    echo "FAIL $name: no verdict within $limit s"
    failures=$((failures + 1))
  elif [ "$expect" = pass ]; then
    if [ $status -eq 0 ] && grep -q "No error found" "$out/$name.log"; then
      echo "PASS $name in $took s"
    else
      echo "FAIL $name:$(grep -m1 -A1 'error trace for the error' "$out/$name.log" | tail -1)"
      failures=$((failures + 1))
    fi
  else
    if [ $status -ne 0 ] && grep -q "$expect" "$out/$name.log"; then
      echo "PASS $name fails as expected ($expect) in $took s"
    else
      echo "FAIL $name: expected a counterexample for \"$expect\""
      failures=$((failures + 1))
    fi
  fi
}

# Engine read-modify-write pipeline
check engine_pipeline pass
check engine_pipeline "state bank read in E1 and written in E8" EVEN_PHASE=false
check engine_pipeline "E6 operand lost or repeated an update" REPLACE_LEAST_RECENTLY_WRITTEN=false
check engine_pipeline "E6 operand lost or repeated an update" CACHE_ENTRIES=2
check engine_pipeline "E3 took a stale or future last" FORWARD_LAST=false
check engine_pipeline "no free context" THREADS=3
check engine_pipeline 'cover "every context takes an operation" not hit' ROTATE_ALLOCATION=false
check engine_pipeline 'cover "the last context takes a table operation" not hit' ROTATE_ALLOCATION=false THREADS=4
check engine_pipeline "E3 took the lane of another table operation" TABLE_ALONE=false

# Spine, engine, reorder buffer and APB messages
check messages pass
check messages "overflow" HEADROOM_FOR_BOTH=false
check messages "uncontended result later than LAT" REFRESH_ONLY_IN_FREE_SLOTS=false
check messages "request raised across a clk reset was executed\|registers cleared by presetn" SETTLE_AFTER_RESET=false
check messages "registers cleared by presetn" LATCH_COMMAND=false
check messages "result registers cleared by a clk reset" HOLD_RESULT_THROUGH_RESET=false
check messages "result of another request" BUSY_LEVEL=false
check messages "completed without error but not executed\|result of another request" STATUS_UNTIL_RESUMED=false

# APB handshake. The scheme as first built lacks the four parts of the fix,
# and its runs reproduce the hazards that the fix closes.
built="SEQUENCE_TAG=false WAIT_BEFORE_RAISE=false IGNORE_AFTER_PRESET=false REFUSE_UNTIL_LOW=false"
check handshake pass
check handshake "result registers changed under the acknowledge" $built PCLK_RESETS=0
check handshake "request raised across a clk reset was executed" $built PCLK_RESETS=0 CHECK_STABLE_RESULT=false
check handshake "completed without error but not executed" $built REFUSE_UNTIL_LOW=true PCLK_RESETS=0 CHECK_STABLE_RESULT=false
check handshake "table write built from registers cleared by presetn" $built CLK_RESETS=0
check handshake "table write built from registers cleared by presetn" CLK_PER_PCLK=3

# Each part of the fix removed on its own
check handshake "result registers changed under the acknowledge" SEQUENCE_TAG=false
check handshake "completed without error but not executed" WAIT_BEFORE_RAISE=false
check handshake "table write built from registers cleared by presetn" IGNORE_AFTER_PRESET=false CLK_RESETS=0
check handshake "request raised across a clk reset was executed" REFUSE_UNTIL_LOW=false

# Other parts of the scheme, from one clk reset per run
base="CLK_RESETS=1"
check handshake "request raised across a clk reset was executed" $base ECHO_RESET_FLAG=false
check handshake "completed without error but not executed" $base NOTE_ABANDONED=false
check handshake "completed without error but not executed" $base DROP_WAITING_COMMAND=false
check handshake "table write built from registers cleared by presetn" $base CAPTURE_ON_ARRIVAL=false

if [ $failures -ne 0 ]; then
  echo "models: $failures check(s) failed"
  exit 1
fi
echo "models: all checks passed"
