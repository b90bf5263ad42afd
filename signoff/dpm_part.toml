include = "signoff/dpm_part.limits.toml"
design = "designs/dpm_part.json"

# layout = "3_place" judges a placed database while the flow ends there
[vars]
layout = "6_final"

[files]
synth = "build/dpm_part/1_synth.v"
odb = "build/dpm_part/$layout.odb"
gds = "build/dpm_part/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dpm_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpm_part_shift.sdc"]

# partition budget, 40% of the period outside on every port
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# spectra buffer, and the top's memories that the bench instantiates around the partition
[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_2048x39"
model = ["models/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops and chains are stitched after synthesis; the RTL ties scan_out low"

# the partition alone at its ports: a dwell whose flag returns while the previous mask pass still reads, and one
# whose flag returns while the accumulators wait behind a held result (tests/part_bench/dpm_part_tb.sv)
[[extra_bench]]
top = "dpm_part_tb"
files = ["tests/part_bench/dpm_part_tb.sv"]
inc = ["tests/part_bench"]
plusargs = ["+test=inflight", "+test=held"]

# the write pass drops a ready dwell that the mask pass does not accept at once; the partition bench must fail
[[fault]]
name = "write_pass_ready_clear"
patch = "tests/faults/write_pass_ready_clear.patch"
command = "bash tests/part_bench/run.sh"
says = "watchdog: 1 of 2 results"
