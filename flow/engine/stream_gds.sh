#!/usr/bin/env bash
# Engine GDS streaming
set -euo pipefail
build=$1
lefs=$2
gds_files=$3
platform=$FLOW_HOME/platforms/asap7

# Write the layer technology next to the DEF, whose folder KLayout reads LEF paths from
tech=$build/klayout.lyt
echo "stream: writing $tech"
${PYTHON_EXE:-python3} "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$platform/KLayout/asap7.lyt" --output "$tech" \
  --lef-files $lefs --reference-dir "$build"

# Merge the cells and the tile. The SRAMs have an abstract only and stay empty.
echo "stream: $build/6_final.def -> $build/6_final.gds"
GDS_ALLOW_EMPTY="fakeram7_128x64" klayout -zz -rd design_name=sle_engine -rd in_def="$build/6_final.def" -rd in_files="$gds_files" \
  -rd seal_file="" -rd out_file="$build/6_final.gds" -rd tech_file="$tech" -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py"
echo "stream: done"
