#!/usr/bin/env bash
# ASAP7 width and short-edge gap rules over the whole of both final layouts
#
# run.sh          check build/tile/6_final.gds and build/engine/6_final.gds
# run.sh --case   check the planted faults of tests/cases/layout_rules_faults.py:
#                 passes only if the check fails on exactly those faults
#
# check.py says which rules these are and why sign-off's DRC does not stand in
# for them. Each layout must exist; a missing one fails.
set -uo pipefail
cd "$(dirname "$0")/../.."

python=${PYTHON_EXE:-python3}
out=build/own/layout_rules
mkdir -p "$out"

if [[ ${1:-} == --case ]]; then
  "$python" tests/cases/layout_rules_faults.py "$out/faults.gds" || { echo "layout-rules: FAIL: the case was not written"; exit 1; }
  "$python" tests/layout_rules/check.py "$out/faults.gds" > "$out/faults.log" 2>&1
  status=$?
  cat "$out/faults.log"
  if [[ $status -ne 1 ]]; then
    echo "layout-rules: FAIL: the check gave exit $status on the planted faults, not 1"
    exit 1
  fi
  # each planted fault once, and no other marker
  expected="M2.S.2=1 M2.S.4=1 M3.S.3=1 M4.W.3=1 M7.W.3=3"
  found=$(sed -nE 's/^layout-rules: (M[0-9]\.[A-Z]\.[0-9]) .*: ([0-9]+) judged.*/\1=\2/p' "$out/faults.log" | grep -v '=0$' | sort | xargs)
  if [[ "$found" != "$expected" ]]; then
    echo "layout-rules: FAIL: planted faults found as '$found', expected '$expected'"
    exit 1
  fi
  echo "layout-rules: the planted faults are found, each once: $found"
  echo "layout-rules: PASS"
  exit 0
fi

failed=0
for level in tile engine; do
  gds=build/$level/6_final.gds
  top=sle_$level
  if [[ ! -f $gds ]]; then
    echo "layout-rules: $top: FAIL: $gds is missing"
    failed=1
    continue
  fi
  # the engine's tile copies are those of the tile's own run
  block=()
  if [[ $level == engine ]]; then
    block=(--block sle_tile)
  fi
  "$python" tests/layout_rules/check.py "$gds" --top "$top" "${block[@]}" > "$out/$level.log" 2>&1
  status=$?
  sed "s/^layout-rules: /layout-rules: $top: /" "$out/$level.log"
  if [[ $status -ne 0 ]]; then
    failed=1
  fi
done

if [[ $failed -ne 0 ]]; then
  echo "layout-rules: FAIL"
  exit 1
fi
echo "layout-rules: PASS"
