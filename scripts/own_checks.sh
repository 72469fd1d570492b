#!/usr/bin/env bash
# Project checks beside sign-off
#
# own_checks.sh [CHECK...]   four_state mutant_equivalence scan_shift flat_timing clock_arrival vt_mix floorplan upf layout_rules (default: all)
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/own/logs
mkdir -p "$logs"

all_checks=(four_state mutant_equivalence scan_shift flat_timing clock_arrival vt_mix floorplan upf layout_rules)
checks=("$@")
if [[ ${#checks[@]} -eq 0 ]]; then
  checks=("${all_checks[@]}")
fi

command_of() {
  case $1 in
    four_state) echo "tests/four_state/run.sh" ;;
    mutant_equivalence) echo "tests/mutant_equivalence/run.sh" ;;
    scan_shift) echo "tests/scan_shift/run.sh" ;;
    flat_timing) echo "tests/flat_timing/run.sh" ;;
    clock_arrival) echo "tests/clock_arrival/run.sh" ;;
    vt_mix) echo "openroad -exit -no_init -threads 2 scripts/vt_mix.tcl" ;;
    floorplan) echo "env FLOORPLAN_REQUIRE_ENGINE=1 openroad -exit -no_init -threads 2 scripts/check_floorplan.tcl" ;;
    upf) echo "tests/upf/run.sh" ;;
    layout_rules) echo "tests/layout_rules/run.sh" ;;
    *) return 1 ;;
  esac
}

passed=0
failed=0
failures=()
for check in "${checks[@]}"; do
  if ! command=$(command_of "$check"); then
    echo "own-checks: $check: FAIL: no such check (${all_checks[*]})"
    failed=$((failed + 1))
    failures+=("$check")
    continue
  fi

  # Run one check, showing its own progress lines
  echo "own-checks: $check: $command"
  start=$SECONDS
  $command 2>&1 | tee "$logs/$check.log" | grep --line-buffered -E "^ *(four-state|mutant-equivalence|scan-shift|flat-timing|clock-arrival|vt-mix|floorplan|upf|layout-rules):"
  status=${PIPESTATUS[0]}
  elapsed=$((SECONDS - start))
  if [[ $status -eq 0 ]]; then
    echo "own-checks: $check: PASS in ${elapsed} s"
    passed=$((passed + 1))
  else
    echo "own-checks: $check: FAIL (exit $status) in ${elapsed} s, log in $logs/$check.log"
    failed=$((failed + 1))
    failures+=("$check")
  fi
done

if [[ $failed -gt 0 ]]; then
  echo "own-checks: failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
