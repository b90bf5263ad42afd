
# scan enable into the register domain
# The crossing bound from core_clk to reg_clk takes precedence over the multicycle above, so the enable's
# own bound is given again for the register domain.
set_max_delay 3636 -from [get_ports scan_en] -to [get_clocks reg_clk]
