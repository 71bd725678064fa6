#!/bin/bash
# Faults for the floorplan check

set -euo pipefail

# Swap the shapes of two pins in a copy of an abstract
if [ "${1:-}" = "--swap-pins" ]; then
  source_lef=$2
  fault_lef=$3
  first=$4
  second=$5
  mkdir -p "$(dirname "$fault_lef")"
  awk -v first="$first" -v second="$second" '
    NR == FNR {
      if ($1 == "PIN") { pin = $2 }
      else if ($1 == "END" && $2 == pin) { pin = "" }
      else if ($1 == "RECT" && (pin == first || pin == second)) { shape[pin] = $0; found++ }
      next
    }
    $1 == "PIN" { pin = $2 }
    $1 == "END" && $2 == pin { pin = "" }
    $1 == "RECT" && pin == first { $0 = shape[second]; swapped++ }
    $1 == "RECT" && pin == second { $0 = shape[first]; swapped++ }
    { print }
    END { if (found != 2 || swapped != 2) exit 1 }' "$source_lef" "$source_lef" > "$fault_lef"
  echo "floorplan_fault: wrote $fault_lef with pins $first and $second swapped"
  exit 0
fi

source_def=$1
fault_def=$2
mkdir -p "$(dirname "$fault_def")"

# Flip the first SRAM bank from FN (mirrored) to N, so that its pins face west
awk 'BEGIN { done = 0 }
     !done && /fakeram_256x64/ && / FN / { sub(/ FN /, " N "); done = 1 }
     { print }
     END { if (!done) exit 1 }' "$source_def" > "$fault_def"
echo "floorplan_fault: wrote $fault_def with one bank turned"
