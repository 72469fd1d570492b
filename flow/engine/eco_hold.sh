#!/usr/bin/env bash
# Engine closing ECO round: repair of data cells and routing of the patch
#
# eco_hold.sh BUILD THREADS IN OUT
set -euo pipefail
build=$1
threads=$2
export ENGINE_ECO_IN=$3
export ENGINE_ECO_OUT=$4
out=$build/$ENGINE_ECO_OUT
log=$build/logs/${ENGINE_ECO_OUT#5_}_route.log
openroad_run() { openroad -exit -no_init -threads "$threads" "$@"; }

rm -f "$out.odb" "${out}_placed.odb" "${out}_free_pins.txt"
ENGINE_EXTRACT_ODB=$build/$ENGINE_ECO_IN.odb ENGINE_EXTRACT_SPEF=$build/$ENGINE_ECO_IN.spef openroad_run flow/engine/extract.tcl
openroad_run flow/engine/eco_hold.tcl
[[ -f $out.odb ]] && exit 0

# Route the patch; a pin without access point (DRT-1231) frees its net too
for attempt in 1 2 3 4 5; do
  echo "eco: routing attempt $attempt"
  if ENGINE_ECO_FREE_PINS=${out}_free_pins.txt openroad_run flow/engine/eco_route.tcl > "$log" 2>&1; then
    tail -n 3 "$log"
    exit 0
  fi
  pins=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$/\1/p' "$log")
  if [[ -z $pins ]]; then
    tail -n 30 "$log"
    echo "eco: routing stopped without DRT-1231" >&2
    exit 1
  fi
  echo "$pins" >> "${out}_free_pins.txt"
  echo "eco: $(wc -l <<< "$pins") pins without access point, freed for the next attempt"
done
echo "eco: routing still failed after five attempts" >&2
exit 1
