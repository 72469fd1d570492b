#!/usr/bin/env bash
# Proofs of the surviving tile and engine mutants and the stimulus skid depth
set -euo pipefail
cd "$(dirname "$0")/../.."

bad=""
while [[ $# -gt 0 ]]; do
  case $1 in
    --bad) bad=${2:?--bad needs a case name}; shift 2 ;;
    *) echo "mutant-equivalence: unknown option $1" >&2; exit 2 ;;
  esac
done

here=tests/mutant_equivalence
base=$(realpath -m -s "${MUTANT_EQUIVALENCE_OUT_DIR:-build/own/mutant_equivalence}")
out=$base
mkdir -p "$out"

for tool in sby yosys yosys-smtbmc yices-smt2 yosys-abc python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "mutant-equivalence: FAIL: $tool is not on PATH"
    exit 1
  fi
done

# Read the file lists of both levels
declare -A rtl
for level in tile engine; do
  mapfile -t files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "designs/sle_$level.json")
  if [[ ${#files[@]} -eq 0 ]]; then
    echo "mutant-equivalence: FAIL: designs/sle_$level.json lists no files"
    exit 1
  fi
  for file in "${files[@]}"; do
    if [[ ! -f $file ]]; then
      echo "mutant-equivalence: FAIL: $file is missing"
      exit 1
    fi
  done
  rtl[$level]="${files[*]/#/$PWD/}"
done

# Each proof runs on the original RTL; a deliberate bad case replaces them
proofs=(group0_select reset_differs decay_input response_credit export_snapshot response_snapshot stimulus_skid_depth)
if [[ -n $bad ]]; then
  case_file=tests/cases/mutant_equivalence_$bad.patch
  if [[ ! -f $case_file ]]; then
    echo "mutant-equivalence: FAIL: $case_file is missing"
    exit 1
  fi
  target=$(sed -n 's|^+++ b/||p' "$case_file" | head -1)
  if [[ ! -f $target ]]; then
    echo "mutant-equivalence: FAIL: $case_file names no proof file"
    exit 1
  fi
  out=$base/bad_$bad
  rm -rf "$out"
  mkdir -p "$out"
  cp "$target" "$out/$bad.sv"
  if ! patch -s "$out/$bad.sv" < "$case_file"; then
    echo "mutant-equivalence: FAIL: $case_file does not apply to $target"
    exit 1
  fi
  echo "mutant-equivalence: applied $case_file to a copy of $target"
  proofs=("$bad")
fi

failed=0
for proof in "${proofs[@]}"; do
  source_file=$PWD/$here/$proof.sv
  if [[ -n $bad ]]; then
    source_file=$out/$bad.sv
  fi

  # The engine proofs check the sequencer and its stimulus and response paths
  case $proof in
    response_* | stimulus_*) level=engine ;;
    *) level=tile ;;
  esac

  if [[ $level == tile ]]; then
    sources="${rtl[tile]} $PWD/$here/clock_gate_model.sv $PWD/$here/tile_environment.sv $source_file"
    clock_top=clock_source
    tasks=(prove cover)
  else
    sources="${rtl[engine]} $PWD/$here/clock_gate_model.sv $PWD/$here/sram_macro_model.sv $source_file"
    clock_top=sequencer_clock_source
    tasks=(prove bmc reach)
  fi

  # Write the job: k-induction for the assertions, and a cover run that
  # shows the assumptions leave the covered events reachable; an engine
  # proof adds a deep bmc run, which finds a bad case's counterexample
  cat > "$out/$proof.sby" <<EOF2
[tasks]
prove
cover
bmc
reach

[options]
prove: mode prove
prove: depth 20
cover: mode cover
cover: depth 32
bmc: mode bmc
bmc: depth 140
reach: mode bmc
reach: depth 140
multiclock on

[engines]
prove: smtbmc yices
cover: smtbmc yices
bmc: abc bmc3
reach: abc bmc3

[script]
prove: read_slang -I $PWD/$here $sources --top proof_top
cover: read_slang -I $PWD/$here $sources --top proof_top
bmc: read_slang -I $PWD/$here $sources --top proof_top
reach: read_slang -I $PWD/$here ${sources/%$source_file/$out/${proof}_reach.sv} --top proof_top
read_verilog -formal -sv $PWD/$here/$clock_top.v
prep -top $clock_top
EOF2

  # The engine's responses lie some 50 cycles past the reset, too deep for
  # a cover run in smtbmc, so abc bmc3 must break the negation of each cover.
  cover_lines=""
  if [[ $level == engine ]]; then
    sed -E 's/^( *)cover \((.*)\);$/\1assert (!(\2));/' "$source_file" > "$out/${proof}_reach.sv"
    cover_lines=$(grep -n -E '^ *cover \(' "$source_file" | cut -d: -f1 | tr '\n' ' ')
    if [[ -z $cover_lines ]]; then
      echo "mutant-equivalence: $proof: FAIL: no cover statement"
      failed=1
      continue
    fi
  fi

  for task in "${tasks[@]}"; do
    echo "mutant-equivalence: $proof: $task run"
    start=$SECONDS
    rm -rf "$out/${proof}_$task"
    timeout 3600 sby -f "$out/$proof.sby" "$task" > "$out/${proof}_$task.log" 2>&1 || true
    status=$(awk '{print $1}' "$out/${proof}_$task/status" 2> /dev/null || true)
    elapsed=$((SECONDS - start))
    grep -E "summary: +(engine|successful|counterexample|failed|reached)" "$out/${proof}_$task.log" \
      | sed 's/^SBY *[0-9:]* \[[^]]*\] summary: */  mutant-equivalence: /' || true

    # a reach run passes when it breaks a converted cover and nothing else
    if [[ $task == reach ]]; then
      line=$(grep -o -E "failed assertion .*_reach\.sv:[0-9]+" "$out/${proof}_$task.log" | head -1 | grep -o -E "[0-9]+$" || true)
      if [[ $status == FAIL && -n $line && " $cover_lines " == *" $line "* ]]; then
        status=PASS
      else
        status="${status:-ERROR} (cover not reached)"
      fi
    fi

    if [[ $status == PASS ]]; then
      echo "mutant-equivalence: $proof: $task PASS in ${elapsed} s"
    else
      echo "mutant-equivalence: $proof: $task ${status:-ERROR} in ${elapsed} s, log in $out/${proof}_$task.log"
      failed=1
    fi
  done
done

if [[ $failed -ne 0 ]]; then
  echo "mutant-equivalence: FAIL"
  exit 1
fi
echo "mutant-equivalence: PASS"
