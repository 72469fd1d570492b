#!/usr/bin/env bash
# Engine timing view with one output's clock arcs dropped
#
# engine_view_dropped_arc.sh ENGINE_BUILD SCRATCH
# Writes the SS view of the layout in ENGINE_BUILD (6_final.odb and .spef)
# into SCRATCH with the func model's arcs at resp_valid removed. The view
# step must stop with FAIL on the missing clock arc.
set -euo pipefail
cd "$(dirname "$0")/../.."
build=$(realpath "${1:?engine build folder}")
scratch=${2:?scratch folder}
mkdir -p "$scratch"
scratch=$(realpath "$scratch")
ln -sfn "$build/6_final.odb" "$scratch/6_final.odb"
ln -sfn "$build/6_final.spef" "$scratch/6_final.spef"

tile_views=$(realpath "${ENGINE_TILE_VIEWS:-build/tile/views}")
echo "dropped arc: writing the SS view of $build with resp_valid's func arcs dropped"
status=0
env ASAP7_USE_VT="LVT RVT" ENGINE_BUILD_DIR="$scratch" VIEW_PART=SS VIEW_DROP_ARCS="func resp_valid" \
  ENGINE_TILE_LEF="$tile_views/sle_tile.lef" ENGINE_TILE_LIB_SS="$tile_views/sle_tile_SS.lib" \
  ENGINE_TILE_LIB_FF="$tile_views/sle_tile_FF.lib" ENGINE_TILE_LIB_TT="$tile_views/sle_tile_TT.lib" \
  openroad -exit -no_init -threads "${THREADS:-3}" flow/engine/views.tcl > "$scratch/views_SS.log" 2>&1 || status=$?
grep '^views: FAIL' "$scratch/views_SS.log" || true
if [[ $status -ne 0 ]] && grep -q '^views: FAIL: the SS model of mode func has no .* arc from eclk to resp_valid' "$scratch/views_SS.log"; then
  echo "dropped arc: the view step failed on the missing arc, as it must"
  exit 0
fi
echo "dropped arc: the view step did not fail on the missing arc (exit $status), see $scratch/views_SS.log"
exit 1
