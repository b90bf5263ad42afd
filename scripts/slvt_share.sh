#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

out=${CHECKS_DIR:-build/checks}/slvt
part_database=${PART_DATABASE:-build/dpm_part/6_final.odb}
top_database=${TOP_DATABASE:-build/dpm_top/6_final.odb}
limit_pct=${SLVT_LIMIT_PCT:-32}
mkdir -p "$out"

# cell counts of each level
declare -A slvt total
for level in dpm_part dpm_top; do
  database=$part_database
  [ $level = dpm_top ] && database=$top_database
  log=$out/$level.log
  if [ ! -s "$database" ]; then
    echo "slvt_share: FAIL no database $database"
    exit 1
  fi
  CHECK_DATABASE=$database timeout 1200 openroad -no_init -no_splash -exit -threads 1 scripts/slvt_share.tcl > "$log" 2>&1
  read -r _ name slvt_count lvt_count rvt_count sram_count < <(grep '^CELLS ' "$log")
  if [ "${name:-}" != $level ]; then
    echo "$level: no cell counts from $database, see $log"
    tail -n 3 "$log"
    echo "slvt_share: FAIL no cell counts for $level"
    exit 1
  fi
  slvt[$level]=$slvt_count
  total[$level]=$((slvt_count + lvt_count + rvt_count + sram_count))
  echo "$level: $slvt_count SLVT, $lvt_count LVT, $rvt_count RVT, $sram_count SRAM of ${total[$level]} cells"
done

# each level, then the chip of four partitions and the top
failed=0
summary=
for scope in dpm_part dpm_top chip; do
  if [ $scope = chip ]; then
    count=$((4 * ${slvt[dpm_part]} + ${slvt[dpm_top]}))
    cells=$((4 * ${total[dpm_part]} + ${total[dpm_top]}))
  else
    count=${slvt[$scope]}
    cells=${total[$scope]}
  fi
  share=$(awk -v a="$count" -v b="$cells" 'BEGIN { printf "%.1f", 100 * a / b }')
  echo "$scope: SLVT $count of $cells cells, $share%"
  if awk -v a="$count" -v b="$cells" -v c="$limit_pct" 'BEGIN { exit !(100 * a > c * b) }'; then
    failed=1
  fi
  summary="$summary, $scope $share%"
done

if [ $failed -ne 0 ]; then
  echo "slvt_share: FAIL ${summary#, } (limit $limit_pct%)"
  exit 1
fi
echo "slvt_share: PASS ${summary#, } (limit $limit_pct%)"
