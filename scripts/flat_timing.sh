#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

out=${CHECKS_DIR:-build/checks}/flat
sessions=(func_SS func_FF shift_SS shift_FF)

# one sta process on one thread for each mode and corner
for session in "${sessions[@]}"; do
  bash scripts/flat_session.sh "${session%_*}" "${session#*_}" &
done
wait

# setup and hold in every mode and corner
failed=0
missing=0
worst_setup=
worst_hold=
for session in "${sessions[@]}"; do
  log=$out/$session.log
  if ! grep -q '^session complete$' "$log" 2>/dev/null || [ ! -f "$log.key" ]; then
    echo "$session: no complete session"
    missing=$((missing + 1))
    continue
  fi
  read -r setup_wns setup_tns hold_wns hold_tns < <(awk '
    $1 == "FIGURE" { figure[$2] = $3 }
    END { print figure["setup_wns_ps"], figure["setup_tns_ps"], figure["hold_wns_ps"], figure["hold_tns_ps"] }' "$log")
  if [ -z "$hold_tns" ]; then
    echo "$session: slack figures missing from $log"
    missing=$((missing + 1))
    continue
  fi
  printf '%-9s setup WNS %9s ps TNS %11s ps   hold WNS %9s ps TNS %11s ps\n' \
    "$session" "$setup_wns" "$setup_tns" "$hold_wns" "$hold_tns"
  if awk -v a="$setup_wns" -v b="$hold_wns" 'BEGIN { exit !(a < 0 || b < 0) }'; then
    failed=1
  fi
  if [ -z "$worst_setup" ] || awk -v a="$setup_wns" -v b="${worst_setup% *}" 'BEGIN { exit !(a < b) }'; then
    worst_setup="$setup_wns $session"
  fi
  if [ -z "$worst_hold" ] || awk -v a="$hold_wns" -v b="${worst_hold% *}" 'BEGIN { exit !(a < b) }'; then
    worst_hold="$hold_wns $session"
  fi
done

if [ $missing -eq ${#sessions[@]} ]; then
  echo "flat_timing: FAIL no session gave slack figures"
  exit 1
fi
figures="worst setup ${worst_setup% *} ps (${worst_setup#* }), worst hold ${worst_hold% *} ps (${worst_hold#* })"
if [ $missing -gt 0 ]; then
  echo "flat_timing: FAIL $missing of ${#sessions[@]} sessions did not run, $figures"
  exit 1
fi
if [ $failed -ne 0 ]; then
  echo "flat_timing: FAIL $figures"
  exit 1
fi
echo "flat_timing: PASS $figures"
