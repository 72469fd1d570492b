#!/usr/bin/env bash
# Clock arrival of the engine and its tiles
set -uo pipefail
cd "$(dirname "$0")/../.."

corners="SS FF"
small=0
late=""
while [[ $# -gt 0 ]]; do
  case $1 in
    --corner) corners=${2:?--corner needs SS or FF}; shift 2 ;;
    --small) small=1; shift ;;
    --bad) small=1; late=--late-tile; shift ;;
    *) echo "clock-arrival: unknown option $1" >&2; exit 2 ;;
  esac
done

# Bar on each tile copy's mean arrival against the spine's mean, the setup
# uncertainty of eclk
bar=30

out=${ARRIVAL_OUT:-build/own/clock_arrival}
engine_netlist=${ARRIVAL_ENGINE_NETLIST:-build/engine/6_final.v}
tile_netlist=${ARRIVAL_TILE_NETLIST:-build/tile/6_final.v}
srams=16
if [[ $small -eq 1 ]]; then
  out=$out/$([[ -n $late ]] && echo bad || echo small)
  mkdir -p "$out"
  if ! python3 tests/cases/clock_arrival_small.py "$out/netlists" $late; then
    echo "clock-arrival: FAIL: the small netlists could not be written"
    exit 1
  fi
  engine_netlist=$out/netlists/sle_engine.v
  tile_netlist=$out/netlists/sle_tile.v
  srams=1
fi
mkdir -p "$out"
rm -f "$out"/*.table "$out"/*.figures "$out"/*.unannotated "$out"/*.log "$out/summary.txt"

for tool in sta python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "clock-arrival: FAIL: $tool is not on PATH"
    exit 1
  fi
done
if [[ -z ${FLOW_HOME:-} || ! -d $FLOW_HOME/platforms/asap7 ]]; then
  echo "clock-arrival: FAIL: FLOW_HOME does not hold the ASAP7 platform"
  exit 1
fi
for file in "$engine_netlist" "$tile_netlist"; do
  if [[ ! -f $file ]]; then
    echo "clock-arrival: FAIL: $file is missing"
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

# Read the functional mode's SDC files and variables
mode=$(python3 - <<'EOF'
import tomllib
with open("signoff/sle_engine.toml", "rb") as handle:
    modes = tomllib.load(handle).get("mode", [])
for mode in modes:
    if mode["name"] == "func":
        variables = " ".join(f"{key}={value}" for key, value in mode.get("vars", {}).items())
        print(f"{' '.join(mode['sdc'])}\t{variables}")
EOF
)
IFS=$'\t' read -r sdc variables <<< "$mode"
if [[ -z $sdc ]]; then
  echo "clock-arrival: FAIL: signoff/sle_engine.toml has no func mode"
  exit 1
fi
for file in $sdc; do
  if [[ ! -f $file ]]; then
    echo "clock-arrival: FAIL: $file is missing"
    exit 1
  fi
done

# Check that a corner's figures are whole and read as numbers
read_figures() {
  local file=$1 line key
  local -A seen=()
  if [[ ! -s $file ]]; then
    echo "no figures in $file"
    return 1
  fi
  while IFS= read -r line; do
    if [[ ! $line =~ ^([a-z0-9_]+)\ (-?[0-9]+(\.[0-9]+)?|PASS|FAIL)$ ]]; then
      echo "unparsed line '$line' in $file"
      return 1
    fi
    seen[${BASH_REMATCH[1]}]=${BASH_REMATCH[2]}
  done < "$file"
  for key in spine_count tiles_count sram_count pins_count fclk_count tiles_minus_spine_ps boundary_pins verdict; do
    if [[ -z ${seen[$key]:-} ]]; then
      echo "$key is missing from $file"
      return 1
    fi
  done
  if [[ ${seen[verdict]} != PASS ]]; then
    echo "the session gives ${seen[verdict]}"
    return 1
  fi
}

failed=0
for corner in $corners; do
  engine_spef=""
  tile_spef=""
  if [[ $small -eq 0 ]]; then
    engine_spef=${ARRIVAL_ENGINE_SPEF:-$(parasitics sle_engine "$corner" build/engine/6_final.spef)}
    tile_spef=${ARRIVAL_TILE_SPEF:-$(parasitics sle_tile "$corner" build/tile/6_final.spef)}
    if [[ ! -f $engine_spef || ! -f $tile_spef ]]; then
      echo "clock-arrival: $corner: FAIL: parasitics missing (engine '${engine_spef}', tile '${tile_spef}')"
      failed=1
      continue
    fi
    echo "clock-arrival: $corner: parasitics $engine_spef and $tile_spef"
  else
    echo "clock-arrival: $corner: small netlists in $out/netlists, no parasitics"
  fi

  # Run the corner's own sta session, showing its progress
  echo "clock-arrival: $corner: sta session, SDC $sdc"
  start=$SECONDS
  env $variables ARRIVAL_CORNER="$corner" ARRIVAL_OUT="$out" ARRIVAL_SDC="$sdc" ARRIVAL_BAR_PS="$bar" \
    ARRIVAL_SRAMS="$srams" ARRIVAL_ENGINE_NETLIST="$engine_netlist" ARRIVAL_TILE_NETLIST="$tile_netlist" \
    ARRIVAL_ENGINE_SPEF="$engine_spef" ARRIVAL_TILE_SPEF="$tile_spef" \
    timeout 3600 sta -no_init -no_splash -exit -threads 2 tests/clock_arrival/clock_arrival.tcl 2>&1 \
    | tee "$out/$corner.log" | grep --line-buffered "^clock-arrival:"
  status=${PIPESTATUS[0]}
  elapsed=$((SECONDS - start))

  # Judge the session by its exit, its log and its figures
  errors=$(grep -c "^Error" "$out/$corner.log")
  if [[ $errors -gt 0 ]]; then
    grep "^Error" "$out/$corner.log" | head -5
  fi
  misses=$(grep -cE "^Warning [0-9]+: .*\.spef line [0-9]+, .* not found\." "$out/$corner.log")
  if ! reason=$(read_figures "$out/$corner.figures"); then
    echo "clock-arrival: $corner: FAIL: $reason"
    failed=1
  elif [[ $status -ne 0 || $errors -gt 0 ]]; then
    echo "clock-arrival: $corner: FAIL: sta exit $status with $errors errors"
    failed=1
  fi

  # Fail on parasitics that name what the netlist lacks, because OpenSTA drops
  # them and times the net without its wire
  if [[ $misses -gt 0 ]]; then
    grep -m 1 -E "^Warning [0-9]+: .*\.spef line [0-9]+, .* not found\." "$out/$corner.log"
    echo "clock-arrival: $corner: FAIL: $misses parasitic nodes or nets not found in the netlists"
    failed=1
  fi
  echo "clock-arrival: $corner: done in $elapsed s, log in $out/$corner.log"
done

# Write the summary table
verdict=$([[ $failed -eq 0 ]] && echo PASS || echo FAIL)
{
  echo "Clock arrival of sle_engine and its eight tiles, mode func, arrivals in ps"
  echo "netlists $engine_netlist and $tile_netlist"
  echo "bar: each tile copy's mean register arrival within $bar ps of the spine's mean"
  for corner in $corners; do
    echo
    if [[ -f $out/$corner.table ]]; then
      cat "$out/$corner.table"
    else
      echo "$corner: no figures"
    fi
  done
  echo
  echo "clock-arrival: $verdict"
} > "$out/summary.txt"
echo "clock-arrival: summary in $out/summary.txt"
echo "clock-arrival: $verdict"
[[ $failed -eq 0 ]]
