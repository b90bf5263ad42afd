#!/usr/bin/env bash
# Partition bench: dpm_part alone at FFT_WIDTH 16 and 20, runs inflight and held.
# RTL_DIR names another copy of rtl/ (used to show a run failing on a changed partition).
set -u
cd "$(dirname "$0")/../.."

build=${PART_BENCH_BUILD:-build/part_bench}
rtl=${RTL_DIR:-rtl}
widths=${PART_BENCH_WIDTHS:-16 20}
tests=(inflight held)
mkdir -p "$build"

passed=0
failed=0
for width in $widths; do
  obj="$build/obj$width"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
      -I"$rtl/common" -Itests/part_bench -DDPM_PART_FFT_WIDTH="$width" --top-module dpm_part_tb \
      --Mdir "$obj" -o bench -j 4 "$rtl"/common/*.sv "$rtl"/part/*.sv models/fakeram7_128x64.v tests/part_bench/dpm_part_tb.sv \
      > "$build/build$width.log" 2>&1; then
    grep -m 5 '%Error' "$build/build$width.log"
    echo "FAIL  FFT_WIDTH $width: bench does not build, see $build/build$width.log"
    failed=$((failed + ${#tests[@]}))
    continue
  fi
  for name in "${tests[@]}"; do
    log="$build/run$width.$name.log"
    "$obj/bench" +verilator+seed+1 +verilator+rand+reset+2 "+test=$name" +period_ns=0.909 > "$log" 2>&1
    verdict=$(grep -v -e '^- ' -e '^\s*$' "$log" | tail -n 1)
    if [ "$verdict" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '^ERROR' "$log"; then
      passed=$((passed + 1))
      echo "pass  $name FFT_WIDTH $width"
    else
      failed=$((failed + 1))
      first=$(grep -m 1 -e '^ERROR' -e '%Error' -e 'BENCH FAIL' "$log")
      echo "FAIL  $name FFT_WIDTH $width: ${first:-$verdict}"
    fi
    grep '^- ' "$log" | grep -v -e '^- Verilator' -e '^- S i m u l' -e 'Verilog $finish' | sed 's/^/      /'
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
