#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

out=${CHECKS_DIR:-build/checks}/floorplan
part_database=${PART_DATABASE:-build/dpm_part/6_final.odb}
top_database=${TOP_DATABASE:-build/dpm_top/6_final.odb}
target_pct=54
# The core is sized for the target from the synthesized cells, and the clock tree and timing repair add
# cells later. Two points, as in the floorplan's own setting, leave room for them.
tolerance_pct=${UTILIZATION_TOLERANCE_PCT:-2}
channel_limit_um=${CHANNEL_LIMIT_UM:-12}
mkdir -p "$out"

for database in "$part_database" "$top_database"; do
  if [ ! -s "$database" ]; then
    echo "floorplan_figures: FAIL no database $database"
    exit 1
  fi
done
CHECK_DATABASE=$part_database timeout 1200 openroad -no_init -no_splash -exit -threads 1 \
  scripts/floorplan_figures.tcl > "$out/dpm_part.log" 2>&1
CHECK_DATABASE=$top_database timeout 1200 openroad -no_init -no_splash -exit -threads 1 \
  scripts/floorplan_figures.tcl > "$out/dpm_top.log" 2>&1

# partition utilization
failed=0
read -r _ name utilization _ core _ cells _ taps _ macros _ added < <(grep '^UTILIZATION ' "$out/dpm_part.log")
if [ "${name:-}" != dpm_part ]; then
  echo "no utilization from $part_database, see $out/dpm_part.log"
  tail -n 3 "$out/dpm_part.log"
  echo "floorplan_figures: FAIL no partition utilization"
  exit 1
fi
echo "dpm_part: utilization $utilization% of $core um2 (cells $cells, taps $taps, macros $macros um2)"
echo "dpm_part: $added points of it are cells that placement, the clock tree and repair added"
if awk -v u="$utilization" -v t="$target_pct" -v d="$tolerance_pct" 'BEGIN { exit !(u < t - d || u > t + d) }'; then
  failed=1
fi

# channels at the top
channels=$(grep -c '^CHANNEL ' "$out/dpm_top.log")
if ! grep -q "^CHANNELS $channels\$" "$out/dpm_top.log" || [ "$channels" -eq 0 ]; then
  echo "no partition channels found in $top_database, see $out/dpm_top.log"
  tail -n 3 "$out/dpm_top.log"
  echo "floorplan_figures: FAIL utilization $utilization%, no partition channel measured"
  exit 1
fi
grep '^CHANNEL ' "$out/dpm_top.log" | awk '{ printf "%s to %s, %s: %s um\n", $2, $3, $4, $5 }'
read -r widest between < <(awk '$1 == "CHANNEL" && $5 > widest { widest = $5; between = $2 " to " $3 }
  END { print widest, between }' widest=-1 "$out/dpm_top.log")
if awk -v w="$widest" -v l="$channel_limit_um" 'BEGIN { exit !(w > l) }'; then
  failed=1
fi

figures="partition utilization $utilization% (target $target_pct +-$tolerance_pct), widest channel $widest um $between (limit $channel_limit_um um)"
if [ $failed -ne 0 ]; then
  echo "floorplan_figures: FAIL $figures"
  exit 1
fi
echo "floorplan_figures: PASS $figures"
