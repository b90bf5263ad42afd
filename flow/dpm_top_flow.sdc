
# scan enable into the register domain
# The crossing bound from core_clk to reg_clk takes precedence over the multicycle above, so the enable's
# own bound is given again for the register domain.
set_max_delay 3636 -from [get_ports scan_en] -to [get_clocks reg_clk]

# port hold margin
# Extraction moves the mean clock arrival that the port budgets follow, so the flow repairs input hold
# against a minimum delay 30 ps earlier than the budget.
set_input_delay {*}$core_outside -min -30 [concat $sample_inputs [get_ports m_axis_tready] $core_chain_in]
set_input_delay {*}$reg_outside -min -30 [concat $register_inputs $reg_chain_in]

# scan mode
# The flow leaves scan_mode free so that placement buffers its net, and gives it the four cycles of
# scan_en. Both sign-off modes hold it constant, and while it is free the raw resets reach the
# registers' data pins through the reset bypass, which only scan_mode = 1 selects.
set_multicycle_path -setup 4 -from [get_ports scan_mode]
set_multicycle_path -hold 3 -from [get_ports scan_mode]
set_max_delay 3636 -from [get_ports scan_mode] -to [get_clocks reg_clk]
# Through the reset bypass scan_mode also reaches the outputs that the resets force low, where the bound
# above left -880 ps against reg_ack's 2.5 ns output budget, a path that both sign-off modes hold constant
# and that repair chased ahead of every real one (route-top-e). The flow leaves it untimed.
set_false_path -from [get_ports scan_mode] -to [all_outputs]
set_false_path -setup -from [get_ports {core_rst_n reg_rst_n}] -to [all_registers -data_pins]
# Their hold through the bypass stays timed, because shift mode times it: route-top-l missed hold in shift
# by 9.1 ps at TT (7.1 at SS, 9.0 at FF) from core_rst_n to smp_flush[0], a path that the flow left out.
# flow.mk drops the functional SDC's hold exception on the resets from this file, and the lines below give
# the resets the shift mode's exceptions with the ports' 30 ps hold margin: no hold into the reset
# synchronizers, whose release is not timed in shift, and none from reg_rst_n into the core domain.
# The late arrival stays unclocked, as in the functional SDC, so that the resets keep their setup bounds:
# with a minimum input delay alone the timer found no setup path from core_rst_n, and with a clocked
# maximum one the bounds counted the reference register's clock arrival (swap-top-k's database).
set_input_delay -max 0 [get_ports {core_rst_n reg_rst_n}]
set_input_delay {*}$core_outside -min -30 -add_delay [get_ports core_rst_n]
set_input_delay {*}$reg_outside -min -30 -add_delay [get_ports reg_rst_n]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}] -to [get_cells {u_core_rst_sync.* u_reg_rst_sync.* u_crossing_rst_sync.*}]
set_false_path -hold -from [get_ports reg_rst_n] -to [get_clocks core_clk]
# The bypass also takes the resets to s_axis_tready, m_axis_tvalid and reg_ack, which they force low. Those
# bounds add the output budget back, so that one core period stays for the path inside the block.
set_max_delay [expr {909 + 410}] -ignore_clock_latency -from [get_ports core_rst_n] -to [get_ports s_axis_tready]
set_max_delay [expr {909 + 365}] -ignore_clock_latency -from [get_ports core_rst_n] -to [get_ports m_axis_tvalid]
set_max_delay [expr {909 + 2500}] -ignore_clock_latency -from [get_ports reg_rst_n] -to [get_ports reg_ack]
# scan_mode also drives the clock gates' test enables, whose gating check the flow times against a gate clock
# that the balance makes early (95 ps short in the partition's flow). Both sign-off modes hold scan_mode, so
# the flow leaves that check out as well.
set gate_test_enables {}
foreach gate [get_cells -quiet -hierarchical * -filter "ref_name=~ICG*"] {
  lappend gate_test_enables [get_full_name $gate]/SE
}
if {[llength $gate_test_enables]} {
  set_false_path -from [get_ports scan_mode] -to [get_pins $gate_test_enables]
}

# core chains' scan inputs
# With scan_en free the flow times the shift paths from the core chains' scan_in ports at the functional
# period. Sign-off times them in shift mode against its own period and removes their setup check in the
# functional mode (constraints/dpm_top_func_scan.sdc, behind make scan-input-proof). Timed here against the
# views' derated input constraints, they held the ECO's setup repair at u_part1/scan_in[0] (-62.9 ps) and
# the swap stage's at u_part0/scan_in[0] (-136.5 ps) ahead of functional paths (route-top-l). The flow
# leaves their setup out as well; their hold checks stay.
set_false_path -setup -from [delete_from_list [get_ports {scan_in[*]}] [get_ports {scan_in[18]}]]
