#!/usr/bin/env bash
# Four-state simulation of the engine RTL and final netlist
set -euo pipefail
cd "$(dirname "$0")/../.."

bad=""
bad_netlist=""
netlist_only=0
while [[ $# -gt 0 ]]; do
  case $1 in
    --bad) bad=${2:?--bad needs a patch name}; shift 2 ;;
    --netlist-only) netlist_only=1; shift ;;
    --bad-netlist) bad_netlist=${2:?--bad-netlist needs a case name}; netlist_only=1; shift 2 ;;
    *) echo "four-state: unknown option $1" >&2; exit 2 ;;
  esac
done
if [[ -n $bad && $netlist_only -eq 1 ]]; then
  echo "four-state: --bad patches the RTL and does not go with the netlist options" >&2
  exit 2
fi

here=tests/four_state
out=${FOUR_STATE_OUT_DIR:-build/own/four_state}
engine_netlist=${FOUR_STATE_ENGINE_NETLIST:-build/engine/6_final.v}
mkdir -p "$out"

for tool in iverilog vvp yosys python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "four-state: FAIL: $tool is not on PATH"
    exit 1
  fi
done

failed=0
finish() {
  if [[ $failed -ne 0 ]]; then
    echo "four-state: FAIL"
    exit 1
  fi
  echo "four-state: PASS"
  exit 0
}

# Read the engine's file list
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("designs/sle_engine.json"))["files"]))')
if [[ ${#rtl[@]} -eq 0 ]]; then
  echo "four-state: FAIL: designs/sle_engine.json lists no files"
  exit 1
fi
for file in "${rtl[@]}"; do
  if [[ ! -f $file ]]; then
    echo "four-state: FAIL: $file is missing"
    exit 1
  fi
done

# Apply a deliberate bug to a copy of the RTL
if [[ -n $bad ]]; then
  patch_file=tests/cases/four_state_$bad.patch
  if [[ ! -f $patch_file ]]; then
    echo "four-state: FAIL: $patch_file is missing"
    exit 1
  fi
  out=$out/bad_$bad
  rm -rf "$out"
  mkdir -p "$out/copy"
  cp --parents "${rtl[@]}" "$out/copy/"
  patch -s -p1 -d "$out/copy" < "$patch_file"
  echo "four-state: applied $patch_file to a copy in $out/copy"
  for index in "${!rtl[@]}"; do
    rtl[$index]=$out/copy/${rtl[$index]}
  done
fi

# The tile's own files give way to the stub in the isolation run
tile_files='/(sle_tile|sle_lane|sle_node_file|sle_read_port)\.sv$'
top_rtl=()
for file in "${rtl[@]}"; do
  if [[ ! /$file =~ $tile_files ]]; then
    top_rtl+=("$file")
  fi
done
models=("$here/cell_models.v" tb/fakeram7_128x64.sv)

# Compile and run one simulation in a folder that holds its top_flops.svh
simulate() {
  local name=$1 work=$2 limit=$3
  shift 3
  echo "four-state: $name run"
  if ! iverilog -g2012 -I "$work" -o "$work/$name.vvp" -s four_state_tb "$@" > "$work/$name.compile.log" 2>&1; then
    grep -v "sorry: constant selects" "$work/$name.compile.log" | head -20
    echo "four-state: FAIL: $name run does not compile"
    failed=1
    return
  fi
  local start=$SECONDS
  timeout "$limit" vvp -n "$work/$name.vvp" > "$work/$name.log" 2>&1 || true
  grep "^four-state:" "$work/$name.log" | sed 's/^/  /'
  if tail -n 3 "$work/$name.log" | grep -q "^FOUR-STATE PASS"; then
    echo "four-state: $name run PASS ($((SECONDS - start)) s)"
  else
    echo "four-state: $name run FAIL, log in $work/$name.log"
    failed=1
  fi
}

# Run one sweep case and print its result line
sweep_case() {
  local name=$1 work=$2 count=$3 index=$4 scene=$5 position=$6 offset=$7 phase=$8
  local log=$work/sweep_${scene}_${position}_${offset}_${phase}.log
  local label="$name $index/$count $scene position $position cycle $offset phase $phase ps"
  timeout 300 vvp -n "$work/sweep.vvp" +scene="$scene" +pass_wait=$((90 + position)) +offset="$offset" \
    +phase_ps="$phase" > "$log" 2>&1 || true
  local unknown
  unknown=$(sed -n 's/^SWEEP UNKNOWN_IN_RESET //p' "$log")
  if tail -n 3 "$log" | grep -q "^FOUR-STATE PASS"; then
    echo "four-state: $label: PASS, ${unknown:-?} register wires unknown during the reset"
  else
    touch "$log.failed"
    echo "four-state: $label: FAIL, log in $log"
    grep "^four-state:" "$log" | head -12 | sed 's/^/  /' || true
  fi
}

# Compile the sweep bench and run the cases listed in cases
sweep() {
  local name=$1 work=$2
  shift 2
  local parallel=${FOUR_STATE_JOBS:-2}
  echo "four-state: $name run, ${#cases[@]} runs, $parallel at a time"
  if ! iverilog -g2012 -DRESET_SWEEP -I "$work" -o "$work/sweep.vvp" -s reset_sweep_tb "$@" \
      > "$work/sweep.compile.log" 2>&1; then
    grep -v "sorry: constant selects" "$work/sweep.compile.log" | head -20
    echo "four-state: FAIL: $name run does not compile"
    failed=1
    return
  fi
  rm -f "$work"/sweep_*.log "$work"/sweep_*.log.failed
  local start=$SECONDS index=0 entry
  for entry in "${cases[@]}"; do
    index=$((index + 1))
    while [[ $(jobs -rp | wc -l) -ge $parallel ]]; do
      wait -n || true
    done
    sweep_case "$name" "$work" ${#cases[@]} $index $entry &
  done
  wait

  # count the runs and list every register that an injected unknown reached
  local logs sweep_failed
  logs=$(find "$work" -maxdepth 1 -name 'sweep_*.log' | wc -l)
  sweep_failed=$(find "$work" -maxdepth 1 -name 'sweep_*.log.failed' | wc -l)
  cat "$work"/sweep_*.log | sed -n 's/^SWEEP WIRE //p' | sort -u > "$work/sweep_wires.txt"
  echo "four-state: $name: $(wc -l < "$work/sweep_wires.txt") top register wires went unknown during a reset, list in $work/sweep_wires.txt"
  if [[ $logs -ne ${#cases[@]} ]]; then
    echo "four-state: $name run FAIL, $logs logs for ${#cases[@]} runs"
    failed=1
  elif [[ $sweep_failed -eq 0 ]]; then
    echo "four-state: $name run PASS, ${#cases[@]} runs ($((SECONDS - start)) s)"
  else
    echo "four-state: $name run FAIL, $sweep_failed of ${#cases[@]} runs ($((SECONDS - start)) s)"
    failed=1
  fi
}

# Simulate the engine netlist with the tiles stubbed and isolation on
netlist_run() {
  local work=$out/netlist netlist=$engine_netlist
  if [[ -n $bad_netlist ]]; then
    work=$out/bad_netlist_$bad_netlist
  fi
  rm -rf "$work"
  mkdir -p "$work"
  echo "four-state: netlist run on $netlist"
  if [[ ! -f $netlist ]]; then
    echo "four-state: FAIL: $netlist is missing"
    failed=1
    return
  fi
  if [[ -z ${FLOW_HOME:-} ]]; then
    echo "four-state: FAIL: FLOW_HOME is not set"
    failed=1
    return
  fi

  # Edit a copy of the netlist for a bad case
  if [[ -n $bad_netlist ]]; then
    local edit=tests/cases/four_state_netlist_$bad_netlist.py
    if [[ ! -f $edit ]]; then
      echo "four-state: FAIL: $edit is missing"
      failed=1
      return
    fi
    if ! python3 "$edit" "$netlist" "$work/edited.v"; then
      echo "four-state: FAIL: $edit could not edit $netlist"
      failed=1
      return
    fi
    netlist=$work/edited.v
  fi

  # List the cell types
  if ! python3 "$here/netlist_flops.py" cells "$netlist" sle_engine "$work/cells.txt"; then
    failed=1
    return
  fi

  # Build cell models from the kit's Liberty, clock gates from the own model
  if ! tests/gate_models.sh "$work/cells.txt" "$work" "$here/cell_models.v"; then
    echo "four-state: FAIL: no cell models for the netlist"
    failed=1
    return
  fi

  # List the sequential cells and write their checks
  if ! python3 "$here/netlist_flops.py" check "$netlist" sle_engine "$work/top_flops.svh" \
      "$work/liberty_models.v" "$work/icg_models.v"; then
    failed=1
    return
  fi

  simulate netlist "$work" 3600 -DISOLATION -DNETLIST "$work/liberty_models.v" "$work/icg_models.v" tb/fakeram7_128x64.sv \
    "$here/sle_tile_stub.sv" rtl/sle_pkg.sv "$netlist" "$here/four_state_tb.sv"

  # Hook the 344 clamp outputs by name (eight tiles of 43)
  if ! python3 "$here/netlist_flops.py" clamps "$netlist" sle_engine "$work/clamp_hooks.svh" 344 \
      "$work/liberty_models.v" "$work/icg_models.v"; then
    failed=1
    return
  fi

  # Cover each scene at every offset in cycle 7, the other pass cycles at offsets -1 to 1
  cases=()
  for scene in passes status response; do
    for offset in -4 -3 -2 -1 0 1 2 3 4; do
      for phase in 50 500 950; do
        cases+=("$scene 7 $offset $phase")
      done
    done
  done
  for position in 0 1 2 3 4 5 6 8 9; do
    for offset in -1 0 1; do
      for phase in 50 950; do
        cases+=("passes $position $offset $phase")
      done
    done
  done
  sweep "netlist sweep" "$work" -DNETLIST "$work/liberty_models.v" "$work/icg_models.v" tb/fakeram7_128x64.sv \
    "$here/sle_tile_stub.sv" rtl/sle_pkg.sv "$netlist" "$here/reset_sweep_tb.sv"
}

if [[ $netlist_only -eq 1 ]]; then
  netlist_run
  finish
fi

# List the top's flops with Yosys
echo "four-state: listing the top's flops with Yosys"
cat > "$out/list_flops.ys" <<EOF
read_verilog -lib ${models[*]}
read_slang ${top_rtl[*]} $here/sle_tile_stub.sv --top sle_engine
hierarchy -top sle_engine
proc
flatten
memory_collect
write_json $out/top_flops.json
EOF
if ! yosys -q -l "$out/list_flops.log" "$out/list_flops.ys" > /dev/null; then
  echo "four-state: FAIL: Yosys stopped, see $out/list_flops.log"
  exit 1
fi
python3 "$here/list_flops.py" "$out/top_flops.json" "$out/top_flops.svh"

simulate reset "$out" 600 "${models[@]}" "${rtl[@]}" "$here/four_state_tb.sv"
simulate isolation "$out" 600 -DISOLATION "${models[@]}" "${top_rtl[@]}" "$here/sle_tile_stub.sv" "$here/four_state_tb.sv"

# The RTL patches of --bad leave the netlist as it is
if [[ -z $bad ]]; then
  netlist_run
else
  echo "four-state: netlist run left out, --bad patches the RTL only"
fi

# Sweep the erst_n assertion through the isolation clamps. Each run makes
# the tile outputs unknown in one eclk cycle around the assertion, at one
# phase of the erst_n edge against eclk. The passes scene also moves the
# assertion through every cycle of a 10-word pass: position p asserts it
# 90 + p cycles after START, well inside the passes.
offsets=(-4 -3 -2 -1 0 1 2 3 4)
cases=()
for position in 0 1 2 3 4 5 6 7 8 9; do
  for offset in "${offsets[@]}"; do
    for phase in 50 500 950; do
      cases+=("passes $position $offset $phase")
    done
  done
done
for scene in status response; do
  for offset in "${offsets[@]}"; do
    for phase in 50 250 500 750 950; do
      cases+=("$scene 7 $offset $phase")
    done
  done
done
sweep sweep "$out" "${models[@]}" "${top_rtl[@]}" "$here/sle_tile_stub.sv" "$here/reset_sweep_tb.sv"

finish
