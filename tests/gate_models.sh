#!/usr/bin/env bash
# Gate-level cell models for the netlist simulations
#
# gate_models.sh CELLS WORK ICG_MODEL [COMPILED]
set -uo pipefail

cells=$1
work=$2
icg_model=$3
compiled=${4:-}
liberty=$FLOW_HOME/platforms/asap7/lib/NLDM

# Read the Liberty of every threshold flavour in use
files=()
for flavour in L R SL; do
  if grep -q "_ASAP7_75t_${flavour}\$" "$cells"; then
    vt=${flavour}VT
    files+=("$liberty/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz" "$liberty/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
            "$liberty/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz" "$liberty/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
            "$liberty/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
  fi
done

# Write the models of the logic cells
{
  echo "read_liberty -ignore_miss_func ${files[*]}"
  echo "select $(grep -v '^ICG\|^fakeram7\|^sle_tile$' "$cells" | tr '\n' ' ')"
  echo "write_verilog -noattr -selected $work/liberty_models.v"
} > "$work/models.ys"
if ! yosys -q -l "$work/models.log" "$work/models.ys" > /dev/null 2>&1; then
  tail -5 "$work/models.log"
  echo "Yosys could not write the cell models, see $work/models.log"
  exit 1
fi

# Give every clock gate size the ICGx2 model under its own name
: > "$work/icg_models.v"
for icg in $(grep '^ICG' "$cells" || true); do
  if [[ -n $compiled ]] && grep -q "^module $icg\b" "$compiled"; then
    continue
  fi
  sed -n '/^module ICGx2_ASAP7_75t_R/,/^endmodule/p' "$icg_model" | sed "s/ICGx2_ASAP7_75t_R/$icg/" >> "$work/icg_models.v"
done
