# functional mode: setup of the core chains' scan inputs
# This file follows dpm_top_func.sdc in the functional mode. That file holds scan_en low, so every scan flop
# takes D and no SI pin is sampled; the core chains' scan_in ports carry no data in this mode and shift mode
# times their paths against its own period. scripts/scan_input_proof.py shows on the final netlists of both
# levels that each of these ports reaches only SI pins of scan flops, through buffers and inverters, that each
# of those flops' SE follows scan_en through buffers, and that a scan flop's next state with SE low does not
# depend on SI (make scan-input-proof). The hold checks from these ports stay. Bit 18, the reg_clk chain,
# keeps its setup check against its 2.5 ns budget.
# The flow's own SDC does not read this file; it carries the same setup exception (flow/dpm_top_flow.sdc),
# since it times shift paths at the functional period.
set_false_path -setup -from [delete_from_list [get_ports {scan_in[*]}] [get_ports {scan_in[18]}]]
