#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

level=${1:-}
netlist=${2:-}
partition=${3:-}
simulator=${SCAN_SHIFT_SIMULATOR:-verilator}
limit=${SCAN_SHIFT_TIMEOUT:-1800}
work=${SCAN_SHIFT_WORK:-build/scan_shift}/$level
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

fail() {
  echo "scan_shift: FAIL $*"
  exit 1
}

case $level in
  dpm_part)
    chains=4
    netlists=("$netlist")
    memories=(models/fakeram7_128x64.v)
    ;;
  dpm_top)
    chains=19
    netlists=("$netlist" "$partition")
    memories=(models/*.v)
    ;;
  *)
    fail "usage: $0 dpm_part NETLIST | dpm_top NETLIST PARTITION_NETLIST"
    ;;
esac

# combinational cells from the kit
# Flops and clock gates use the bench's own models with nonblocking updates, because the kit's primitive-based
# flops change in the active region and race the gated clocks of a zero-delay run.
models=("$cells"/asap7sc7p5t_{AO,OA,INVBUF,SIMPLE}_RVT_TT_201020.v "$cells/empty.v")
for file in "${netlists[@]}" "${models[@]}" "${memories[@]}"; do
  [ -n "$file" ] && [ -f "$file" ] || fail "missing file '${file}'"
done
rm -rf "$work"
mkdir -p "$work"

# netlists on the RVT model names
# The kit has RVT models only, and the other threshold flavours share their function.
sources=()
for index in "${!netlists[@]}"; do
  sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "${netlists[$index]}" > "$work/netlist$index.v"
  sources+=("$work/netlist$index.v")
done

# scan flops by module
awk '/^module / {name = $2} $1 ~ /^SDFH/ {count[name]++} END {for (name in count) print name, count[name]}' \
  "${sources[@]}" > "$work/scan_flops.txt"
part_flops=$(awk '$1 == "dpm_part" {print $2}' "$work/scan_flops.txt")
top_flops=$(awk '$1 == "dpm_top" {print $2}' "$work/scan_flops.txt")
[ -n "$part_flops" ] || fail "no scan flops in module dpm_part"
[ "$level" = dpm_part ] || [ -n "$top_flops" ] || fail "no scan flops in module dpm_top"
longest=$((part_flops > ${top_flops:-0} ? part_flops : ${top_flops:-0}))

# build and run
bench=(tests/scan/cells/*.v "tests/scan/$level/scan_harness.sv" tests/scan/scan_shift_tb.sv)
case $simulator in
  verilator)
    timeout "$limit" verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --top-module scan_shift_tb -GCHAINS=$chains -GMAX_LENGTH=$longest -j 4 --Mdir "$work/obj" -o scan_shift \
      "${sources[@]}" "${memories[@]}" "${models[@]}" "${bench[@]}" > "$work/build.log" 2>&1
    status=$?
    run=("$work/obj/scan_shift")
    ;;
  icarus)
    timeout "$limit" iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb \
      -P scan_shift_tb.CHAINS=$chains -P scan_shift_tb.MAX_LENGTH=$longest \
      "${sources[@]}" "${memories[@]}" "${models[@]}" "${bench[@]}" > "$work/build.log" 2>&1
    status=$?
    run=(vvp -n "$work/scan_shift.vvp")
    ;;
  *)
    fail "unknown simulator $simulator"
    ;;
esac
[ $status -ne 124 ] || fail "build timed out after $limit s"
[ $status -eq 0 ] || fail "build failed, see $work/build.log"
timeout "$limit" "${run[@]}" > "$work/run.log" 2>&1
status=$?
grep -e '^chain ' -e '^scan_shift_tb:' "$work/run.log"
[ $status -ne 124 ] || fail "run timed out after $limit s"
[ $status -eq 0 ] || fail "run ended with status $status, see $work/run.log"

# lengths against the netlist
# Every scan flop sits on exactly one chain, and chains on one clock are balanced within one flop.
declare -A length
while read -r _ chain _ value _; do
  length[$chain]=$value
done < <(grep '^chain [0-9]* length ' "$work/run.log")
problems=()
[ ${#length[@]} -eq $chains ] || problems+=("${#length[@]} of $chains chains measured")
grep -q '^scan_shift_tb: .* 0 failures$' "$work/run.log" || problems+=("$(grep -m 1 '^scan_shift_tb:' "$work/run.log" || echo 'no verdict from the bench')")

balanced() {
  local low=$1 high=$1 value
  for value in "$@"; do
    low=$((value < low ? value : low))
    high=$((value > high ? value : high))
  done
  [ $((high - low)) -le 1 ]
}

if [ ${#length[@]} -eq $chains ]; then
  part=(${length[0]} ${length[1]} ${length[2]} ${length[3]})
  sum=$((part[0] + part[1] + part[2] + part[3]))
  [ $sum -eq "$part_flops" ] || problems+=("partition chains hold $sum flops, the netlist has $part_flops")
  balanced "${part[@]}" || problems+=("partition chains not balanced: ${part[*]}")
  if [ "$level" = dpm_top ]; then
    for chain in $(seq 4 15); do
      [ "${length[$chain]}" -eq "${part[$((chain % 4))]}" ] || problems+=("chain $chain differs from chain $((chain % 4))")
    done
    sum=$((length[16] + length[17] + length[18]))
    [ $sum -eq "$top_flops" ] || problems+=("top chains hold $sum flops, the netlist has $top_flops")
    balanced "${length[16]}" "${length[17]}" || problems+=("core_clk chains 16 and 17 not balanced")
  fi
fi

if [ ${#problems[@]} -gt 0 ]; then
  printf '%s\n' "${problems[@]}"
  fail "${#problems[@]} problems, first: ${problems[0]}"
fi
echo "scan_shift: PASS $chains chains"
