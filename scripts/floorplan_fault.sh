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

# Move one pin north by a distance in DEF units in a copy of a layout
if [ "${1:-}" = "--move-pin" ]; then
  source_def=$2
  fault_def=$3
  pin=$4
  distance=$5
  mkdir -p "$(dirname "$fault_def")"
  awk -v pin="$pin" -v distance="$distance" '
    /^PINS / { in_pins = 1 }
    /^END PINS/ { in_pins = 0 }
    in_pins && $1 == "-" { current = $2 }
    in_pins && current == pin && !moved && match($0, /(PLACED|FIXED|COVER) \( -?[0-9]+ -?[0-9]+ \)/) {
      split(substr($0, RSTART, RLENGTH), words, " ")
      $0 = substr($0, 1, RSTART - 1) words[1] " ( " words[3] " " words[4] + distance " )" substr($0, RSTART + RLENGTH)
      moved = 1
    }
    { print }
    END { if (!moved) exit 1 }' "$source_def" > "$fault_def"
  echo "floorplan_fault: wrote $fault_def with pin $pin moved $distance DEF units north"
  exit 0
fi

source_def=$1
fault_def=$2
mkdir -p "$(dirname "$fault_def")"

# Flip the first SRAM macro from FN (mirrored) to N, so that its pins face
# west. In the 32-bit memory derivative that turns one half of a bank.
turned=$(awk -v out="$fault_def" '
  !turned && / fakeram[0-9a-z_]* / && / FN / { sub(/ FN /, " N "); turned = $2 }
  { print > out }
  END { if (!turned) exit 1; print turned }' "$source_def")
echo "floorplan_fault: wrote $fault_def with $turned turned"
