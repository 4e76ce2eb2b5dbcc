include = ["signoff/head.limits.toml", "signoff/head_sources.toml"]
design = "designs/head.json"

# The gate-level workload run takes about 45 minutes beside other runs,
# since the lanes' clock gates make thousands of clock domains
patience = 3

# Modes, each with its own constraints
[[mode]]
name = "func"
sdc = ["constraints/head_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/head_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/head_bist.sdc"]

# Budgets at the spine, from its registered interface, with the engine's
# buffers as drivers and loads
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["clk"]
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Memories, with the project's models
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# Scan is stitched into the placed design
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the chains after global placement"

# Power of head 0 in the virus window of the engine's virus run. The QK^T
# window of the workload run is -D window=qk -D run=workload.
[vars]
window = "virus"
run = "virus"

[power]
workload = "+test=${run} +case=tests/cases/${run}"
from_ns = "${window}_start_ns"
to_ns = "${window}_end_ns"

[files]
synth = "build/head/synth/mla_head.v"
def = "build/head/results/asap7/head/base/6_final.def"
gds = "build/head/results/asap7/head/base/6_final.gds"
