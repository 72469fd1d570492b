#!/usr/bin/env bash
# Engine ECO round: extraction, repair, detailed routing of the patch
#
# eco.sh BUILD THREADS IN OUT [REPAIR]   (IN and OUT are database names in BUILD
# without .odb; REPAIR is the round's repair script, flow/engine/eco.tcl for the
# timing rounds and flow/engine/eco_hold.tcl for the closing round)
set -euo pipefail
build=$1
threads=$2
export ENGINE_ECO_IN=$3
export ENGINE_ECO_OUT=$4
repair=${5:-flow/engine/eco.tcl}
run() { openroad -exit -no_init -threads "$threads" "$@"; }
out=$build/$ENGINE_ECO_OUT

rm -f "$out.odb" "${out}_placed.odb"
ENGINE_EXTRACT_ODB=$build/$ENGINE_ECO_IN.odb ENGINE_EXTRACT_SPEF=$build/$ENGINE_ECO_IN.spef run flow/engine/extract.tcl
run "$repair"
if [[ -f $out.odb ]]; then
  exit 0
fi

# Keep the pins freed by an earlier run of this round on the same patch,
# because the router stops on the same pins again at a fixed thread count
key=$(cat "$build/$ENGINE_ECO_IN.odb" "${out}_touched.txt" | sha256sum | cut -d' ' -f1)
if [[ ! -f ${out}_free_pins.key || $(cat "${out}_free_pins.key") != "$key" ]]; then
  rm -f "${out}_free_pins.txt"
  echo "$key" > "${out}_free_pins.key"
elif [[ -f ${out}_free_pins.txt ]]; then
  echo "eco: $(wc -l < "${out}_free_pins.txt") pins freed by an earlier run of this patch"
fi

# Route the patch; on DRT-1231, free the named pins' nets as well and retry
log=$build/logs/${ENGINE_ECO_OUT#5_}_route.log
for attempt in $(seq 1 10); do
  echo "eco: routing attempt $attempt"
  if ENGINE_ECO_FREE_PINS=${out}_free_pins.txt run flow/engine/eco_route.tcl > "$log" 2>&1; then
    tail -n 3 "$log"
    exit 0
  fi
  pins=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$/\1/p' "$log")
  if [[ -z $pins ]]; then
    tail -n 30 "$log"
    echo "eco: routing failed for another reason than DRT-1231" >&2
    exit 1
  fi
  echo "$pins" >> "${out}_free_pins.txt"
  echo "eco: $(echo "$pins" | wc -l) pins without access point, their nets are freed for the next attempt"
done
echo "eco: routing still failed after ten attempts" >&2
exit 1
