include = ["signoff/engine.limits.toml", "signoff/engine_sources.toml"]
design = "design.json"

# The merged layout holds all eight heads flat, so DRC and LVS need far
# longer than a block
patience = 4

# Folder of the head's timing views: the flow's, or with -D head_views=
# build/head/views_signoff_rc those of make head-views-signoff-rc, written
# from the head's sign-off extraction
[vars]
head_views = "build/head/results/asap7/head/base"

# Modes, each with its own constraints
[[mode]]
name = "func"
sdc = ["constraints/engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/engine_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/engine_bist.sdc"]

# Drivers and loads of the neighbours, and the budgets of the ports that
# the specification leaves to the plan
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["out_*"]
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["clk", "hclk"]
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Head, hardened, with the views of its own layout
[[macro]]
name = "mla_head"
lef = "build/head/results/asap7/head/base/mla_head.lef"
gds = "build/head/results/asap7/head/base/6_final.gds"
lib = { slow = "${head_views}/mla_head_WC.lib", typical = "${head_views}/mla_head_TC.lib", fast = "${head_views}/mla_head_BC.lib" }

# Memories inside every head, with the project's models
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
hold = { scan_en = 0, "u_head_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the chains after global placement, through a lockup latch into each head's scan inputs; the RTL ties those to 0, and with scan_en low the head does not read them"

# Structure that the design has on purpose
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (DLLx1) that the scan stitching puts where a chain enters a head, so that shift holds across the two levels' clock arrivals"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "hsize", "htrans[0]",
         "hwdata[8]", "hwdata[9]", "hwdata[10]", "hwdata[11]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "registers sit at word addresses and every access is taken as a 32-bit word (IORA-MLA interface, Ports); NONSEQ and SEQ are told from IDLE and BUSY by htrans[1]; no writable field lies above bit 7 (IORA-MLA interface, Registers)"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "the core reset is asserted at once and released through a two-stage reset synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_ahb.*"]
reason = "hresetn is released on an hclk edge and timed as an AHB-Lite input against hclk, so in the fabric domain it is an ordinary synchronous reset; only its way into clk is a crossing"

[[crossing]]
scheme = "synchroniser"
from = ["hresetn", "u_ahb.req", "u_bridge.ack"]
reason = "the fabric reset and the request and acknowledge of the register handshake each enter the other domain through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_head_0.act_phase"]
reason = "head 0's attention phase for STATUS, two bits in Gray code that change one at a time, each through a two-flop synchronizer into hclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset.rst_port_n", "u_bridge.bridge_reset"]
reason = "the core reset and the core half's reset, single bits that the fabric half uses alone, each through a two-flop synchronizer into hclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_sched.busy", "u_sched.done", "u_bist.mbist_done", "u_bist.mbist_fail"]
reason = "two pairs of STATUS bits, busy with done and mbist_done with mbist_fail, each pair changing on one clk edge; every bit passes a two-flop synchronizer, and the fabric half takes a pair into STATUS only once it has read the same on two successive hclk edges, because the one-clk-period bound on these wires keeps the bits of a pair within one hclk edge of each other"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.req_write", "u_ahb.req_word", "u_ahb.req_start", "u_ahb.req_tiles", "u_bridge.ack_rdata"]
reason = "held stable while the request or acknowledge is high, and loaded only once that has passed its synchronizer"

[[crossing]]
scheme = "static"
from = ["scan_en", "mbist_en"]
reason = "set before a test starts and held through it"

# Power in the window of the power-virus run, in which every head attends
# an off-diagonal pair while the next pair expands and the broadcast
# changes every cycle (record Power-virus IR drop)
[power]
workload = "+test=virus +case=tests/cases/virus"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"

# Each head at the power of its own sign-off run on the same window. Without
# it the check takes the head's run only while that run's files are
# unchanged, and else the heads' Liberty power alone, which left 785 mW out.
macro_mw.mla_head = 99.04


[files]
synth = "build/engine/synth/mla_engine.v"
def = "build/engine/results/asap7/engine/eco/6_final.def"
gds = "build/engine/results/asap7/engine/eco/6_final.gds"
