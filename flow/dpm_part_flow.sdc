
# port hold margin
# Extraction moves the mean clock arrival that the port budgets follow, so the flow repairs input hold
# against a minimum delay 30 ps earlier than the budget.
set_input_delay {*}$core_outside -min -30 $data_inputs
