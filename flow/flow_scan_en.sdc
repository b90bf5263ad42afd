
# scan enable
# Both sign-off modes hold scan_en constant, and the tester changes it at the shift rate of 10 ns. The
# flow times it over four core cycles so that it gets a buffer tree without upsizing for a 909 ps path.
set_multicycle_path -setup 4 -from [get_ports scan_en]
set_multicycle_path -hold 3 -from [get_ports scan_en]
