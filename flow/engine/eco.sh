#!/usr/bin/env bash
# Engine timing ECO stage: extraction, repair, detailed routing of the patch
#
# eco.sh BUILD THREADS
set -euo pipefail
build=$1
threads=$2
run() { openroad -exit -no_init -threads "$threads" "$@"; }

rm -f "$build/5_eco.odb" "$build/5_eco_placed.odb" "$build/5_eco_free_pins.txt"
ENGINE_EXTRACT_ODB=$build/5_route.odb ENGINE_EXTRACT_SPEF=$build/5_route.spef run flow/engine/extract.tcl
run flow/engine/eco.tcl
if [[ -f $build/5_eco.odb ]]; then
  exit 0
fi

# Route the patch; on DRT-1231, free the named pins' nets as well and retry
log=$build/logs/eco_route.log
for attempt in 1 2 3 4 5; do
  echo "eco: routing attempt $attempt"
  if ENGINE_ECO_FREE_PINS=$build/5_eco_free_pins.txt run flow/engine/eco_route.tcl > "$log" 2>&1; then
    tail -n 3 "$log"
    exit 0
  fi
  pins=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$/\1/p' "$log")
  if [[ -z $pins ]]; then
    tail -n 30 "$log"
    echo "eco: routing failed for another reason than DRT-1231" >&2
    exit 1
  fi
  echo "$pins" >> "$build/5_eco_free_pins.txt"
  echo "eco: $(echo "$pins" | wc -l) pins without access point, their nets are freed for the next attempt"
done
echo "eco: routing still failed after five attempts" >&2
exit 1
