#!/usr/bin/env bash
# Flat timing of the engine with its tiles
#
# run.sh [--corner SS|FF] [--small]
# FLAT_MODES="shift" times only the listed modes, and the run then ends as
# PARTIAL with a failing exit.
# Each mode and corner runs in an sta session of its own. The modes are those
# of signoff/sle_engine.toml, else the one of designs/sle_engine.json. --small
# times the small scan netlists without parasitics, to try the script.
set -euo pipefail
cd "$(dirname "$0")/../.."

corners="SS FF"
small=0
while [[ $# -gt 0 ]]; do
  case $1 in
    --corner) corners=${2:?--corner needs SS or FF}; shift 2 ;;
    --small) small=1; shift ;;
    *) echo "flat-timing: unknown option $1" >&2; exit 2 ;;
  esac
done

out=${FLAT_OUT_DIR:-build/own/flat_timing}
engine_netlist=${FLAT_ENGINE_NETLIST:-build/engine/6_final.v}
tile_netlist=${FLAT_TILE_NETLIST:-build/tile/6_final.v}
if [[ $small -eq 1 ]]; then
  out=build/own/flat_timing/small
  python3 tests/cases/scan_shift_small.py "$out/netlists" > /dev/null
  engine_netlist=$out/netlists/sle_engine.v
  tile_netlist=$out/netlists/sle_tile.v
fi
mkdir -p "$out"

for tool in sta python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "flat-timing: FAIL: $tool is not on PATH"
    exit 1
  fi
done
for file in "$engine_netlist" "$tile_netlist"; do
  if [[ ! -f $file ]]; then
    echo "flat-timing: FAIL: $file is missing"
    exit 1
  fi
done

# Parasitics of a level at a corner: sign-off's extraction, else the flow's
parasitics() {
  local level=$1 corner=$2 flow_spef=$3 name
  for name in $corner ${corner,,} $([[ $corner == SS ]] && echo "slow max" || echo "fast min"); do
    if [[ -f build/signoff/$level/parasitics/$name.spef ]]; then
      echo "build/signoff/$level/parasitics/$name.spef"
      return
    fi
  done
  if [[ -f $flow_spef ]]; then
    echo "$flow_spef"
  fi
}

# List the modes as name, SDC files and variables
mapfile -t modes < <(python3 - <<'EOF'
import json, os, tomllib
config = "signoff/sle_engine.toml"
modes = []
if os.path.exists(config):
    with open(config, "rb") as handle:
        modes = tomllib.load(handle).get("mode", [])
if not modes:
    design = json.load(open("designs/sle_engine.json"))
    modes = [{"name": "func", "sdc": design["flow"]["sdc"]}]
for mode in modes:
    variables = " ".join(f"{key}={value}" for key, value in mode.get("vars", {}).items())
    print(f"{mode['name']}\t{' '.join(mode['sdc'])}\t{variables}")
EOF
)
if [[ ${#modes[@]} -eq 0 ]]; then
  echo "flat-timing: FAIL: no modes found"
  exit 1
fi

failed=0
left_out=0
for corner in $corners; do
  engine_spef=""
  tile_spef=""
  if [[ $small -eq 0 ]]; then
    engine_spef=${FLAT_ENGINE_SPEF:-$(parasitics sle_engine "$corner" build/engine/6_final.spef)}
    tile_spef=$(parasitics sle_tile "$corner" build/tile/6_final.spef)
    if [[ -z $engine_spef || -z $tile_spef ]]; then
      echo "flat-timing: $corner: FAIL: parasitics missing (engine '${engine_spef}', tile '${tile_spef}')"
      failed=1
      continue
    fi
    echo "flat-timing: $corner: parasitics $engine_spef and $tile_spef"
  else
    echo "flat-timing: $corner: small netlists, no parasitics"
  fi
  for entry in "${modes[@]}"; do
    IFS=$'\t' read -r mode sdc variables <<< "$entry"
    if [[ -n ${FLAT_MODES:-} && " $FLAT_MODES " != *" $mode "* ]]; then
      echo "flat-timing: $mode $corner: left out by FLAT_MODES"
      left_out=1
      continue
    fi
    echo "flat-timing: $mode $corner: sta session, SDC $sdc"
    start=$SECONDS
    if env $variables SIGNOFF_MODE="$mode" SIGNOFF_CORNER="$corner" ENGINE_MODE="$mode" \
        FLAT_MODE="$mode" FLAT_CORNER="$corner" FLAT_OUT="$out" FLAT_SDC="$sdc" \
        FLAT_ENGINE_NETLIST="$engine_netlist" FLAT_TILE_NETLIST="$tile_netlist" \
        FLAT_ENGINE_SPEF="$engine_spef" FLAT_TILE_SPEF="$tile_spef" \
        timeout 3600 sta -no_init -no_splash -exit -threads 2 tests/flat_timing/flat_timing.tcl \
        > "$out/$mode.$corner.log" 2>&1; then
      grep "^flat-timing: .*\(WNS\|endpoints\)" "$out/$mode.$corner.log" || true
    else
      grep "^flat-timing: .*\(WNS\|FAIL\)\|Error" "$out/$mode.$corner.log" | head -10 || true
      echo "flat-timing: $mode $corner: FAIL after $((SECONDS - start)) s, log in $out/$mode.$corner.log"
      failed=1
    fi
  done
done

if [[ $failed -ne 0 ]]; then
  echo "flat-timing: FAIL"
  exit 1
fi
if [[ $left_out -ne 0 ]]; then
  echo "flat-timing: PARTIAL: the modes timed passed, but FLAT_MODES left some out"
  exit 1
fi
echo "flat-timing: PASS"
