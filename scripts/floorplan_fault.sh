#!/bin/bash
# Turn one bank of a placed engine

set -euo pipefail
source_def=$1
fault_def=$2
mkdir -p "$(dirname "$fault_def")"

# Flip the first SRAM bank from FN (mirrored) to N, so that its pins face west
awk 'BEGIN { done = 0 }
     !done && /fakeram_256x64/ && / FN / { sub(/ FN /, " N "); done = 1 }
     { print }
     END { if (!done) exit 1 }' "$source_def" > "$fault_def"
echo "floorplan_fault: wrote $fault_def with one bank turned"
