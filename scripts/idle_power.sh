#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

out=${CHECKS_DIR:-build/checks}/idle
top_netlist=${TOP_NETLIST:-build/signoff/dpm_top/layout/final.v}
part_netlist=${PART_NETLIST:-build/signoff/dpm_part/layout/final.v}
top_parasitics=${TOP_PARASITICS:-build/signoff/dpm_top/parasitics}
part_parasitics=${PART_PARASITICS:-build/signoff/dpm_part/parasitics}
limit_pct=${IDLE_LIMIT_PCT:-15}
period_ns=0.909
sustained_cycles=512
platform=$FLOW_HOME/platforms/asap7
mkdir -p "$out"

fail() {
  echo "idle_power: FAIL $1"
  exit 1
}

for file in "$top_netlist" "$part_netlist"; do
  [ -s "$file" ] || fail "no netlist $file"
done

# cell models from Liberty
# Yosys gives no model for the clock gates, whose Liberty is a state table, so they are written here: a latch
# open while CLK is low, and an AND. Physical cells get empty modules, and any other cell without a model fails.
models=$out/cells.v
reads=
for vt in LVT RVT SLVT; do
  for family in AO OA SIMPLE INVBUF SEQ; do
    for lib in "$platform"/lib/NLDM/asap7sc7p5t_${family}_${vt}_TT_nldm_2*.lib*; do
      reads="$reads read_liberty -ignore_miss_func $lib;"
      break
    done
  done
done
yosys -q -l "$out/cells.log" -p "$reads write_verilog -noattr $out/liberty_cells.v" || fail "yosys could not model the cells, see $out/cells.log"
{
  cat "$out/liberty_cells.v"
  for cell in $(grep -ho 'cell (ICG[A-Za-z0-9_]*)' "$platform"/lib/NLDM/asap7sc7p5t_SEQ_*_TT_nldm_*.lib | sed 's/cell (\(.*\))/\1/' | sort -u); do
    printf 'module %s (CLK, ENA, SE, GCLK);\n  input CLK;\n  input ENA;\n  input SE;\n  output GCLK;\n' "$cell"
    printf '  reg enable_latch;\n  always_latch if (!CLK) enable_latch = ENA | SE;\n  assign GCLK = CLK & enable_latch;\nendmodule\n'
  done
} > "$models"
modelled=$(grep -o '^module [A-Za-z0-9_]*' "$models" | cut -d' ' -f2 | sort -u)
used=$(grep -ho '^ *[A-Za-z0-9_]*_ASAP7_75t_[A-Z]*\b' "$top_netlist" "$part_netlist" | tr -d ' ' | sort -u)
for cell in $(comm -13 <(echo "$modelled") <(echo "$used")); do
  case $cell in
    TAPCELL*|FILLER*|DECAP*) echo "module $cell; endmodule" >> "$models" ;;
    *) fail "no simulation model for $cell" ;;
  esac
done

# gate-level bench
# Every net of both netlists is sampled in groups of 64, and the counts are kept for the two windows.
# Verilator's own trace is not used, because with the top's nets traced it stops with an internal error in
# the bench's clock processes.
gate=$out/gate
mkdir -p "$gate"
rm -f "$gate/nets.txt"
${PYTHON:-python3} scripts/net_activity.py instrument --first 0 "$part_netlist" "$gate/dpm_part.v" "$gate/nets.txt" dpm_part \
  && ${PYTHON:-python3} scripts/net_activity.py instrument --first 1 "$top_netlist" "$gate/dpm_top.v" "$gate/nets.txt" dpm_top \
  || fail "the netlists could not be instrumented"
sources=("$models" "$gate/dpm_part.v" "$gate/dpm_top.v" models/*.v tb/dpm_tb.sv \
  scripts/net_activity_final.sv scripts/net_activity.cpp)
# The build takes minutes, so a bench built from the same sources is kept.
key=$(sha256sum "${sources[@]}")
if [ ! -x "$gate/obj/bench" ] || [ "$(cat "$gate/build.key" 2>/dev/null)" != "$key" ]; then
  rm -f "$gate/build.key"
  timeout 3600 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique --top-module dpm_tb --Mdir "$gate/obj" -o bench -j 4 "${sources[@]}" \
    > "$gate/build.log" 2>&1 || fail "the gate-level bench does not build, see $gate/build.log"
  echo "$key" > "$gate/build.key"
fi

# windows from a first run
timeout 600 "$gate/obj/bench" +verilator+seed+1 +cases=tests/cases +test=workload +period_ns=$period_ns \
  > "$gate/first.log" 2>&1
figures=$(grep -e '^FIGURE idle_start_ns ' -e '^FIGURE idle_end_ns ' "$gate/first.log")
idle_start=$(awk '$2 == "idle_start_ns" { print $3 }' <<< "$figures")
idle_end=$(awk '$2 == "idle_end_ns" { print $3 }' <<< "$figures")
if ! grep -q '^BENCH PASS$' "$gate/first.log" || [ -z "$idle_start" ] || [ -z "$idle_end" ]; then
  fail "the workload does not pass on the netlists or prints no idle window, see $gate/first.log"
fi
# The sustained window is the last 512 cycles of input, two whole groups, ending at the last valid sample.
read -r sustained_start sustained_end < <(awk -v s="$idle_start" -v p=$period_ns -v n=$sustained_cycles \
  'BEGIN { last = s - 256 * p; printf "%.3f %.3f\n", last - n * p, last }')
echo "sustained window $sustained_start to $sustained_end ns, idle window $idle_start to $idle_end ns"

# counted run
rm -f "$gate/counts.txt"
timeout 600 "$gate/obj/bench" +verilator+seed+1 +cases=tests/cases +test=workload +period_ns=$period_ns \
  +activity_windows=$sustained_start:$sustained_end,$idle_start:$idle_end +activity_counts=$gate/counts.txt \
  > "$gate/counted.log" 2>&1
if ! grep -q '^BENCH PASS$' "$gate/counted.log" \
    || [ "$(grep -e '^FIGURE idle_start_ns ' -e '^FIGURE idle_end_ns ' "$gate/counted.log")" != "$figures" ]; then
  fail "the counted run differs from the first, see $gate/counted.log"
fi
${PYTHON:-python3} scripts/net_activity.py table "$gate/counts.txt" "$gate/nets.txt" dpm_tb.dut \
  "$sustained_start:$sustained_end:$out/sustained.activity" "$idle_start:$idle_end:$out/idle.activity" \
  > "$out/activity.log" 2>&1 || { tail -n 3 "$out/activity.log"; fail "the counts could not be read"; }

# power sessions, both windows at the slow and the typical corner
sessions=(sustained_SS idle_SS sustained_TT idle_TT)
for session in "${sessions[@]}"; do
  window=${session%_*}
  corner=${session#*_}
  top_spef=$top_parasitics
  part_spef=$part_parasitics
  [ -d "$top_spef" ] && top_spef=$top_spef/$corner.spef
  [ -d "$part_spef" ] && part_spef=$part_spef/$corner.spef
  if [ ! -s "$top_spef" ] || [ ! -s "$part_spef" ]; then
    echo "ERROR missing parasitics $top_spef or $part_spef" > "$out/$session.log"
    continue
  fi
  POWER_CORNER=$corner POWER_TOP_NETLIST=$top_netlist POWER_PART_NETLIST=$part_netlist \
    POWER_TOP_SPEF=$top_spef POWER_PART_SPEF=$part_spef POWER_ACTIVITY=$out/$window.activity \
    timeout 3600 sta -no_init -no_splash -threads 1 -exit scripts/idle_power.tcl > "$out/$session.log" 2>&1 &
done
wait

declare -A power
for session in "${sessions[@]}"; do
  log=$out/$session.log
  read -r _ annotated connected ports inputs < <(grep '^ANNOTATED ' "$log")
  watts=$(awk '$1 == "FIGURE" && $2 == "cell_power_mw" { print $3 }' "$log")
  if ! grep -q '^session complete$' "$log" || [ -z "$watts" ]; then
    grep -m 3 -e '^Error' -e '^ERROR' "$log"
    fail "no power from the session $session, see $log"
  fi
  unexpected=$(grep '^Warning' "$log" \
    | grep -v -e 'timing group from output port\.$' \
    -e 'library asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407 already exists\.$' \
    -e 'module \(TAPCELL\|FILLER\|DECAP\)[A-Za-z0-9_]* not found\. Creating black box' | head -n 3)
  if [ -n "$unexpected" ]; then
    echo "$unexpected"
    fail "unexpected warnings in the session $session, see $log"
  fi
  # Every connected cell pin and input port must take its activity from the counts.
  if [ "$annotated" -ne "$connected" ] || [ "$ports" -ne "$inputs" ]; then
    grep -m 5 '^NOT SIMULATED' "$log"
    fail "$session: $annotated of $connected cell pins and $ports of $inputs inputs have simulated activity"
  fi
  power[$session]=$(printf '%.3f' "$watts")
  echo "$session: standard cells ${power[$session]} mW, $annotated pins annotated"
done

ratio_ss=$(awk -v a="${power[idle_SS]}" -v b="${power[sustained_SS]}" 'BEGIN { printf "%.1f", 100 * a / b }')
ratio_tt=$(awk -v a="${power[idle_TT]}" -v b="${power[sustained_TT]}" 'BEGIN { printf "%.1f", 100 * a / b }')
result="idle ${power[idle_SS]} mW of sustained ${power[sustained_SS]} mW at SS, $ratio_ss% (TT $ratio_tt%, limit $limit_pct%)"
if awk -v a="${power[idle_SS]}" -v b="${power[sustained_SS]}" -v l="$limit_pct" 'BEGIN { exit !(100 * a > l * b) }'; then
  fail "$result"
fi
echo "idle_power: PASS $result"
