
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
# The flow leaves scan_mode free so that its net is buffered, and scan_mode selects the reset bypass
# into every register. Both sign-off modes hold it constant, so it gets the four cycles of scan_en.
set_multicycle_path -setup 4 -from [get_ports scan_mode]
set_multicycle_path -hold 3 -from [get_ports scan_mode]
set_max_delay 3636 -from [get_ports scan_mode] -to [get_clocks reg_clk]
