#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

mode=$1
corner=$2
out=${CHECKS_DIR:-build/checks}/flat
log=$out/${mode}_$corner.log
mkdir -p "$out"

# Netlists and parasitics default to the sign-off run's own extraction. A parasitics path that is a folder
# holds CORNER.spef, and a single file (such as the flow's 6_final.spef) serves every corner.
top_netlist=${TOP_NETLIST:-build/signoff/dpm_top/layout/final.v}
part_netlist=${PART_NETLIST:-build/signoff/dpm_part/layout/final.v}
top_parasitics=${TOP_PARASITICS:-build/signoff/dpm_top/parasitics}
part_parasitics=${PART_PARASITICS:-build/signoff/dpm_part/parasitics}
[ -d "$top_parasitics" ] && top_parasitics=$top_parasitics/$corner.spef
[ -d "$part_parasitics" ] && part_parasitics=$part_parasitics/$corner.spef
# The port budgets' reference registers come from the top's sign-off run of the same mode and corner.
top_effective_sdc=${TOP_SIGNOFF:-build/signoff/dpm_top}/timing/$mode/$corner/effective.sdc

inputs=("$top_netlist" "$part_netlist" "$top_parasitics" "$part_parasitics" \
  "$top_effective_sdc" "constraints/dpm_top_$mode.sdc" scripts/flat_timing.tcl /opt/signoff/sdc.tcl)
for file in "${inputs[@]}"; do
  if [ ! -s "$file" ]; then
    echo "ERROR missing input $file" > "$log"
    cat "$log"
    exit 1
  fi
done

# reuse a complete session on the same inputs
key=$(stat -L -c '%n %s %Y' "${inputs[@]}")
if [ -f "$log.key" ] && [ "$(cat "$log.key")" = "$key" ] && grep -q '^session complete$' "$log"; then
  echo "$mode $corner: reusing $log"
  exit 0
fi
rm -f "$log.key"

FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_WORK=$out FLAT_TOP_EFFECTIVE_SDC=$top_effective_sdc FLAT_TOP_NETLIST=$top_netlist FLAT_PART_NETLIST=$part_netlist \
  FLAT_TOP_SPEF=$top_parasitics FLAT_PART_SPEF=$part_parasitics \
  timeout "${FLAT_TIMEOUT:-3600}" sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl > "$log" 2>&1
status=$?
if [ $status -ne 0 ] || ! grep -q '^session complete$' "$log"; then
  echo "$mode $corner: session failed (exit $status), see $log"
  grep -m 3 '^Error' "$log" || tail -n 3 "$log"
  exit 1
fi

# Expected warnings: the kit's own Liberty, its two files of one library at FF, black boxes for physical
# cells, and no common period between the asynchronous clocks. Any other warning, such as a net of the SPEF
# or an object of the SDC not found, fails the session.
unexpected=$(grep '^Warning' "$log" \
  | grep -v -e 'timing group from output port\.$' \
  -e 'library asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407 already exists\.$' \
  -e 'module \(TAPCELL\|FILLER\|DECAP\)[A-Za-z0-9_]* not found\. Creating black box' \
  -e 'No common period was found between clocks core_clk and reg_clk\.$' | head -n 5)
if [ -n "$unexpected" ]; then
  echo "$mode $corner: unexpected warnings, see $log"
  echo "$unexpected"
  exit 1
fi
echo "$key" > "$log.key"
echo "$mode $corner: session complete, $log"
