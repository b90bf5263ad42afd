include = "signoff/dpm_top.limits.toml"
design = "design.json"

# layout = "3_place" judges a placed database while the flow ends there
[vars]
layout = "6_final"

[files]
synth = "build/dpm_top/1_synth.v"
odb = "build/dpm_top/$layout.odb"
gds = "build/dpm_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dpm_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpm_top_shift.sdc"]

# memories
[[macro]]
name = "fakeram7_2048x39"
model = ["models/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

# hardened partition, four copies
[[macro]]
name = "dpm_part"
lef = "build/dpm_part/abstract/dpm_part.lef"
gds = "build/dpm_part/6_final.gds"
lib = { slow = "build/dpm_part/abstract/dpm_part_slow.lib", typical = "build/dpm_part/abstract/dpm_part_typical.lib", fast = "build/dpm_part/abstract/dpm_part_fast.lib" }

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through the two-flop synchronizers u_core_rst_sync, u_reg_rst_sync and u_crossing_rst_sync"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so the tester drives both resets as data"

# register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.req_q*"]
reason = "four-phase request into the core domain through the two-flop synchronizer u_reg_port.u_req_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.core_ack_q*"]
reason = "four-phase acknowledge into the register domain through the two-flop synchronizer u_reg_port.u_ack_sync"

[[crossing]]
scheme = "qualified"
from = ["access_we*", "access_addr*", "access_wdata*"]
reason = "u_reg_port.we_q, addr_q and wdata_q, named after their nets at the top; held from before the request rises until it falls, and used in the core domain only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.core_rdata_q*"]
reason = "held from before the acknowledge rises, and loaded in the register domain only on the synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops and chains are stitched after synthesis; the RTL ties the top's own scan outputs low"

# register port
[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "every writable register is at most 16 bits wide, so the upper half of the write data is not used (register map, interface specification)"
