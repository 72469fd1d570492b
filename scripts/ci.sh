#!/usr/bin/env bash
# Checks run on every landing
set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

run_check() {
  local name=$1
  shift
  echo "=== $name"
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (build/ci/$name.log)"
    tail -n 30 "build/ci/$name.log"
    failed=$((failed + 1))
  fi
}

# Check a signoff verdict line as well as the exit code
signoff_partial() {
  local log=$1
  shift
  signoff run "$@" | tee "$log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && grep -Eq '^SIGNOFF (PARTIAL|PASS|OPEN)' "$log"
}

# Lock, design description and testbench on the RTL
run_check lock_design_bench signoff_partial build/ci/bench.verdict \
  signoff/sle_engine.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff-bench

# Tile flow through global placement
run_check tile_place make --no-print-directory tile-place THREADS=8

# Early sign-off of the tile on its placed database
run_check tile_early signoff_partial build/ci/tile-early.verdict \
  signoff/sle_tile.toml --early build/tile/3_place.odb

# Engine synthesis and early sign-off on views of the placed tile
tile_views=build/tile/early_views
run_check tile_early_views make --no-print-directory tile-early-views THREADS=8
run_check engine_synth make --no-print-directory engine-synth THREADS=8 ENGINE_TILE_VIEWS=$tile_views

# Fail on a missing tile view. Without its Liberty the early run still passes
# but leaves every path into and out of the tiles unjudged, and without its LEF
# it takes the tile's RTL ports.
engine_early() {
  local view
  for view in sle_tile.lef sle_tile_SS.lib sle_tile_TT.lib sle_tile_FF.lib; do
    if [ ! -s "$tile_views/$view" ]; then
      echo "missing tile view $tile_views/$view"
      return 1
    fi
  done
  echo "engine early: tile views from $tile_views"
  signoff_partial build/ci/engine-early.verdict \
    signoff/sle_engine.toml --early build/engine/1_synth.v -D tile_views=$tile_views || return 1
  echo "engine early: tile views that the run read"
  grep -o "\"$tile_views/[^\"]*\"" build/signoff/sle_engine.early/report.json
  echo "engine early: what the run judged"
  python3 - build/signoff/sle_engine.early/report.json <<'PYTHON'
import json
import sys
report = json.load(open(sys.argv[1]))
for check in ("constrained", "exceptions"):
    entry = report["checks"][check]
    for item in entry["items"]:
        print(f"{check} {item['name']}: {item['text']}")
    for note in entry["notes"]:
        print(f"{check} note: {note}")
PYTHON
}
run_check engine_early engine_early

# Show the tile views that the engine's early run read and what it judged
sed -n '/^engine early: tile views that/,$p' build/ci/engine_early.log | sed 's/^/  /'

# The whole-layout rule check, on its planted faults
run_check layout_rules_case tests/layout_rules/run.sh --case

# Floorplan and scan targets of the placed tile
run_check floorplan_targets openroad -exit -no_init -threads 4 scripts/check_floorplan.tcl

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
