#!/usr/bin/env bash
# Both levels to GDS, in the order in which the signed-off databases were built: the top is placed on the
# placed tile's estimated views and built up to its detailed routing on those of the tile's tree step, beside
# the tile's own routing; its ECO rounds then run on the routed tile's views.
#
#   bash scripts/build_levels.sh          run every step whose output is missing, so that a build stopped
#                                         part-way goes on from the last stage that it finished
#
# A step is skipped when its output exists. The flow's stage rules list the Liberty files, the tile's views
# among them, so once the tile's views change the top's stages run by the flow's do- targets, which have no
# prerequisites, and by this project's own rules, which name only the database before them. Make's command-
# line settings, such as NUM_CORES, reach every step through MAKEFLAGS.
set -euo pipefail
cd "$(dirname "$0")/.."

make_=${MAKE:-make}
tile=build/bcu_tile/results/asap7/bcu_tile/base
top=build/bcu_top/results/asap7/bcu_top/base
views=build/views
log=build/build_levels
mkdir -p "$log"

note() { echo "=== build_levels $(date -u '+%F %T'): $*"; }

# step OUTPUT NAME COMMAND...: runs COMMAND unless OUTPUT exists, with its output in build/build_levels/NAME.log
step() {
  local output=$1 name=$2
  shift 2
  if [ -e "$output" ]; then
    note "$name: $output exists, skipped"
    return 0
  fi
  note "$name: $*"
  local start=$SECONDS
  if "$@" > "$log/$name.log" 2>&1; then
    [ -e "$output" ] || { note "$name: finished without writing $output"; return 1; }
    note "$name: done in $(( (SECONDS - start) / 60 )) min"
  else
    note "$name: FAILED after $(( (SECONDS - start) / 60 )) min, see $log/$name.log"
    tail -n 30 "$log/$name.log"
    return 1
  fi
}

# Two lanes side by side; fails if either fails
lanes() {
  local a=$1 b=$2 rc=0
  "$a" & local pa=$!
  "$b" & local pb=$!
  wait "$pa" || rc=1
  wait "$pb" || rc=1
  return $rc
}

# The tile through placement, and its estimated views from there
step "$tile/3_place.odb" tile_place $make_ --no-print-directory tile-place
step "$log/tile_place_views.done" tile_place_views \
  sh -c "$make_ --no-print-directory tile-place-views && touch $log/tile_place_views.done"

# The tile's tree step beside the top's synthesis, floorplan and placement on the placed tile's views
tile_cts() { step "$tile/4_cts.odb" tile_cts $make_ --no-print-directory tile-cts; }
top_place() { step "$top/3_place.odb" top_place $make_ --no-print-directory top-place; }
lanes tile_cts top_place

# The estimated views of the tile's tree step
step "$log/tile_cts_views.done" tile_cts_views \
  sh -c "$make_ --no-print-directory tile-cts-views && touch $log/tile_cts_views.done"

# The tile's routing, ECO and finish beside the top's tree step, global and detailed routing on those views
tile_final() { step "$tile/6_final.odb" tile_final $make_ --no-print-directory tile-final; }
top_routed() {
  step "$top/4_cts.odb" top_cts sh -c "$make_ --no-print-directory top-orfs-do-cts && \
    $make_ --no-print-directory top-check-cts" &&
  step "$top/5_1_grt.odb" top_grt $make_ --no-print-directory "$PWD/$top/5_1_grt.odb" &&
  step "$top/5_3_fillcell.odb" top_droute $make_ --no-print-directory top-orfs-do-5_2_route top-orfs-do-5_3_fillcell
}
lanes tile_final top_routed

# The routed tile's views, then the top's ECO rounds on them and its finish
step "$log/tile_views.done" tile_views \
  sh -c "$make_ --no-print-directory tile-write-views && touch $log/tile_views.done"
step "$top/5_route.odb" top_eco $make_ --no-print-directory "$PWD/$top/5_route.odb"
step "$top/6_final.gds" top_finish sh -c "$make_ --no-print-directory top-orfs-do-finish && \
  $make_ --no-print-directory top-orfs-do-gds && $make_ --no-print-directory top-check-final"
note "both levels built"
