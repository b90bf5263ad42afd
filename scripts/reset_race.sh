#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

# RTL_ROOT names another tree with rtl/ and models/, for example an older commit's
rtl_root=${RTL_ROOT:-.}
out=build/reset_race
mkdir -p "$out"

# The hierarchy is kept and u_reg_port takes its core reset through a branch net of its own
# (port_core_rst_n, a plain copy of core_rst_sync_n). Icarus merges a net with the input ports it feeds,
# so a force on u_reg_port.core_rst_n would otherwise move the reset of every core block.
sources=("$rtl_root"/rtl/common/*.sv "$rtl_root"/rtl/part/*.sv "$rtl_root"/rtl/top/*.sv)
yosys -q -l "$out/yosys.log" -p "read_verilog -lib $rtl_root/models/*.v; read_slang ${sources[*]} --top dpm_top --keep-hierarchy; proc; bwmuxmap; opt_clean; cd dpm_top; add -wire port_core_rst_n 1; connect -set port_core_rst_n core_rst_sync_n; connect -nomap -port u_reg_port core_rst_n port_core_rst_n; cd; write_verilog -noattr $out/dpm_top_rtl.v"

iverilog -g2012 -o "$out/dpm_reset_race_tb.vvp" -s dpm_reset_race_tb \
  "$out/dpm_top_rtl.v" "$rtl_root"/models/*.v tests/reset_race/dpm_reset_race_tb.sv
vvp -n "$out/dpm_reset_race_tb.vvp" | tee "$out/dpm_reset_race_tb.log"

# one count per case, two cases
grep -qx '2 passed, 0 failed' "$out/dpm_reset_race_tb.log"
