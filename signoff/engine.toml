include = "signoff/engine.limits.toml"
design = "design.json"

# The merged layout holds all eight heads flat, so DRC and LVS need far
# longer than a block
patience = 4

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
lib = { slow = "build/head/results/asap7/head/base/mla_head_WC.lib", typical = "build/head/results/asap7/head/base/mla_head_TC.lib", fast = "build/head/results/asap7/head/base/mla_head_BC.lib" }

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
from = ["u_reset.rst_port_n", "u_bridge.bridge_reset", "u_sched.busy", "u_sched.done", "u_bist.mbist_done", "u_bist.mbist_fail"]
reason = "single status bits of the core, brought into hclk for STATUS by two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.req_write", "u_ahb.req_word", "u_ahb.req_start", "u_ahb.req_tiles", "u_bridge.ack_rdata"]
reason = "held stable while the request or acknowledge is high, and loaded only once that has passed its synchronizer"

[[crossing]]
scheme = "static"
from = ["scan_en", "mbist_en"]
reason = "set before a test starts and held through it"

# Power in the virus window of the workload run
[power]
workload = "+test=workload +case=tests/cases/workload"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"

# Bumps on a 50 um pitch, VDD and VSS as a checkerboard, each 20 um pad fed
# as two points on every M9 strap of its net under it. Copied from the
# sources.toml that flow/common/floorplan.py writes beside the floorplan.
sources.VDD = [
  ["M9", 22.14, 38.7], ["M9", 22.14, 48.7], ["M9", 32.14, 38.7], ["M9", 32.14, 48.7],
  ["M9", 22.14, 138.7], ["M9", 22.14, 148.7], ["M9", 32.14, 138.7], ["M9", 32.14, 148.7],
  ["M9", 22.14, 238.7], ["M9", 22.14, 248.7], ["M9", 32.14, 238.7], ["M9", 32.14, 248.7],
  ["M9", 22.14, 338.7], ["M9", 22.14, 348.7], ["M9", 32.14, 338.7], ["M9", 32.14, 348.7],
  ["M9", 72.14, 88.7], ["M9", 72.14, 98.7], ["M9", 82.14, 88.7], ["M9", 82.14, 98.7],
  ["M9", 72.14, 188.7], ["M9", 72.14, 198.7], ["M9", 82.14, 188.7], ["M9", 82.14, 198.7],
  ["M9", 72.14, 288.7], ["M9", 72.14, 298.7], ["M9", 82.14, 288.7], ["M9", 82.14, 298.7],
  ["M9", 72.14, 388.7], ["M9", 72.14, 398.7], ["M9", 82.14, 388.7], ["M9", 82.14, 398.7],
  ["M9", 122.14, 38.7], ["M9", 122.14, 48.7], ["M9", 132.14, 38.7], ["M9", 132.14, 48.7],
  ["M9", 122.14, 138.7], ["M9", 122.14, 148.7], ["M9", 132.14, 138.7], ["M9", 132.14, 148.7],
  ["M9", 122.14, 238.7], ["M9", 122.14, 248.7], ["M9", 132.14, 238.7], ["M9", 132.14, 248.7],
  ["M9", 122.14, 338.7], ["M9", 122.14, 348.7], ["M9", 132.14, 338.7], ["M9", 132.14, 348.7],
  ["M9", 172.14, 88.7], ["M9", 172.14, 98.7], ["M9", 182.14, 88.7], ["M9", 182.14, 98.7],
  ["M9", 172.14, 188.7], ["M9", 172.14, 198.7], ["M9", 182.14, 188.7], ["M9", 182.14, 198.7],
  ["M9", 172.14, 288.7], ["M9", 172.14, 298.7], ["M9", 182.14, 288.7], ["M9", 182.14, 298.7],
  ["M9", 172.14, 388.7], ["M9", 172.14, 398.7], ["M9", 182.14, 388.7], ["M9", 182.14, 398.7],
  ["M9", 222.14, 38.7], ["M9", 222.14, 48.7], ["M9", 232.14, 38.7], ["M9", 232.14, 48.7],
  ["M9", 222.14, 138.7], ["M9", 222.14, 148.7], ["M9", 232.14, 138.7], ["M9", 232.14, 148.7],
  ["M9", 222.14, 238.7], ["M9", 222.14, 248.7], ["M9", 232.14, 238.7], ["M9", 232.14, 248.7],
  ["M9", 222.14, 338.7], ["M9", 222.14, 348.7], ["M9", 232.14, 338.7], ["M9", 232.14, 348.7],
  ["M9", 272.14, 88.7], ["M9", 272.14, 98.7], ["M9", 282.14, 88.7], ["M9", 282.14, 98.7],
  ["M9", 272.14, 188.7], ["M9", 272.14, 198.7], ["M9", 282.14, 188.7], ["M9", 282.14, 198.7],
  ["M9", 272.14, 288.7], ["M9", 272.14, 298.7], ["M9", 282.14, 288.7], ["M9", 282.14, 298.7],
  ["M9", 272.14, 388.7], ["M9", 272.14, 398.7], ["M9", 282.14, 388.7], ["M9", 282.14, 398.7],
  ["M9", 322.14, 38.7], ["M9", 322.14, 48.7], ["M9", 332.14, 38.7], ["M9", 332.14, 48.7],
  ["M9", 322.14, 138.7], ["M9", 322.14, 148.7], ["M9", 332.14, 138.7], ["M9", 332.14, 148.7],
  ["M9", 322.14, 238.7], ["M9", 322.14, 248.7], ["M9", 332.14, 238.7], ["M9", 332.14, 248.7],
  ["M9", 322.14, 338.7], ["M9", 322.14, 348.7], ["M9", 332.14, 338.7], ["M9", 332.14, 348.7],
  ["M9", 372.14, 88.7], ["M9", 372.14, 98.7], ["M9", 382.14, 88.7], ["M9", 382.14, 98.7],
  ["M9", 372.14, 188.7], ["M9", 372.14, 198.7], ["M9", 382.14, 188.7], ["M9", 382.14, 198.7],
  ["M9", 372.14, 288.7], ["M9", 372.14, 298.7], ["M9", 382.14, 288.7], ["M9", 382.14, 298.7],
  ["M9", 372.14, 388.7], ["M9", 372.14, 398.7], ["M9", 382.14, 388.7], ["M9", 382.14, 398.7],
  ["M9", 422.14, 38.7], ["M9", 422.14, 48.7], ["M9", 432.14, 38.7], ["M9", 432.14, 48.7],
  ["M9", 422.14, 138.7], ["M9", 422.14, 148.7], ["M9", 432.14, 138.7], ["M9", 432.14, 148.7],
  ["M9", 422.14, 238.7], ["M9", 422.14, 248.7], ["M9", 432.14, 238.7], ["M9", 432.14, 248.7],
  ["M9", 422.14, 338.7], ["M9", 422.14, 348.7], ["M9", 432.14, 338.7], ["M9", 432.14, 348.7],
  ["M9", 472.14, 88.7], ["M9", 472.14, 98.7], ["M9", 482.14, 88.7], ["M9", 482.14, 98.7],
  ["M9", 472.14, 188.7], ["M9", 472.14, 198.7], ["M9", 482.14, 188.7], ["M9", 482.14, 198.7],
  ["M9", 472.14, 288.7], ["M9", 472.14, 298.7], ["M9", 482.14, 288.7], ["M9", 482.14, 298.7],
  ["M9", 472.14, 388.7], ["M9", 472.14, 398.7], ["M9", 482.14, 388.7], ["M9", 482.14, 398.7],
  ["M9", 522.14, 38.7], ["M9", 522.14, 48.7], ["M9", 532.14, 38.7], ["M9", 532.14, 48.7],
  ["M9", 522.14, 138.7], ["M9", 522.14, 148.7], ["M9", 532.14, 138.7], ["M9", 532.14, 148.7],
  ["M9", 522.14, 238.7], ["M9", 522.14, 248.7], ["M9", 532.14, 238.7], ["M9", 532.14, 248.7],
  ["M9", 522.14, 338.7], ["M9", 522.14, 348.7], ["M9", 532.14, 338.7], ["M9", 532.14, 348.7],
  ["M9", 572.14, 88.7], ["M9", 572.14, 98.7], ["M9", 582.14, 88.7], ["M9", 582.14, 98.7],
  ["M9", 572.14, 188.7], ["M9", 572.14, 198.7], ["M9", 582.14, 188.7], ["M9", 582.14, 198.7],
  ["M9", 572.14, 288.7], ["M9", 572.14, 298.7], ["M9", 582.14, 288.7], ["M9", 582.14, 298.7],
  ["M9", 572.14, 388.7], ["M9", 572.14, 398.7], ["M9", 582.14, 388.7], ["M9", 582.14, 398.7],
  ["M9", 622.14, 38.7], ["M9", 622.14, 48.7], ["M9", 632.14, 38.7], ["M9", 632.14, 48.7],
  ["M9", 622.14, 138.7], ["M9", 622.14, 148.7], ["M9", 632.14, 138.7], ["M9", 632.14, 148.7],
  ["M9", 622.14, 238.7], ["M9", 622.14, 248.7], ["M9", 632.14, 238.7], ["M9", 632.14, 248.7],
  ["M9", 622.14, 338.7], ["M9", 622.14, 348.7], ["M9", 632.14, 338.7], ["M9", 632.14, 348.7],
  ["M9", 672.14, 88.7], ["M9", 672.14, 98.7], ["M9", 682.14, 88.7], ["M9", 682.14, 98.7],
  ["M9", 672.14, 188.7], ["M9", 672.14, 198.7], ["M9", 682.14, 188.7], ["M9", 682.14, 198.7],
  ["M9", 672.14, 288.7], ["M9", 672.14, 298.7], ["M9", 682.14, 288.7], ["M9", 682.14, 298.7],
  ["M9", 672.14, 388.7], ["M9", 672.14, 398.7], ["M9", 682.14, 388.7], ["M9", 682.14, 398.7],
  ["M9", 722.14, 38.7], ["M9", 722.14, 48.7], ["M9", 732.14, 38.7], ["M9", 732.14, 48.7],
  ["M9", 722.14, 138.7], ["M9", 722.14, 148.7], ["M9", 732.14, 138.7], ["M9", 732.14, 148.7],
  ["M9", 722.14, 238.7], ["M9", 722.14, 248.7], ["M9", 732.14, 238.7], ["M9", 732.14, 248.7],
  ["M9", 722.14, 338.7], ["M9", 722.14, 348.7], ["M9", 732.14, 338.7], ["M9", 732.14, 348.7],
  ["M9", 772.14, 88.7], ["M9", 772.14, 98.7], ["M9", 782.14, 88.7], ["M9", 782.14, 98.7],
  ["M9", 772.14, 188.7], ["M9", 772.14, 198.7], ["M9", 782.14, 188.7], ["M9", 782.14, 198.7],
  ["M9", 772.14, 288.7], ["M9", 772.14, 298.7], ["M9", 782.14, 288.7], ["M9", 782.14, 298.7],
  ["M9", 772.14, 388.7], ["M9", 772.14, 398.7], ["M9", 782.14, 388.7], ["M9", 782.14, 398.7],
  ["M9", 822.14, 38.7], ["M9", 822.14, 48.7], ["M9", 832.14, 38.7], ["M9", 832.14, 48.7],
  ["M9", 822.14, 138.7], ["M9", 822.14, 148.7], ["M9", 832.14, 138.7], ["M9", 832.14, 148.7],
  ["M9", 822.14, 238.7], ["M9", 822.14, 248.7], ["M9", 832.14, 238.7], ["M9", 832.14, 248.7],
  ["M9", 822.14, 338.7], ["M9", 822.14, 348.7], ["M9", 832.14, 338.7], ["M9", 832.14, 348.7],
]
sources.VSS = [
  ["M9", 27.14, 88.7], ["M9", 27.14, 98.7], ["M9", 37.14, 88.7], ["M9", 37.14, 98.7],
  ["M9", 27.14, 188.7], ["M9", 27.14, 198.7], ["M9", 37.14, 188.7], ["M9", 37.14, 198.7],
  ["M9", 27.14, 288.7], ["M9", 27.14, 298.7], ["M9", 37.14, 288.7], ["M9", 37.14, 298.7],
  ["M9", 27.14, 388.7], ["M9", 27.14, 398.7], ["M9", 37.14, 388.7], ["M9", 37.14, 398.7],
  ["M9", 77.14, 38.7], ["M9", 77.14, 48.7], ["M9", 87.14, 38.7], ["M9", 87.14, 48.7],
  ["M9", 77.14, 138.7], ["M9", 77.14, 148.7], ["M9", 87.14, 138.7], ["M9", 87.14, 148.7],
  ["M9", 77.14, 238.7], ["M9", 77.14, 248.7], ["M9", 87.14, 238.7], ["M9", 87.14, 248.7],
  ["M9", 77.14, 338.7], ["M9", 77.14, 348.7], ["M9", 87.14, 338.7], ["M9", 87.14, 348.7],
  ["M9", 127.14, 88.7], ["M9", 127.14, 98.7], ["M9", 137.14, 88.7], ["M9", 137.14, 98.7],
  ["M9", 127.14, 188.7], ["M9", 127.14, 198.7], ["M9", 137.14, 188.7], ["M9", 137.14, 198.7],
  ["M9", 127.14, 288.7], ["M9", 127.14, 298.7], ["M9", 137.14, 288.7], ["M9", 137.14, 298.7],
  ["M9", 127.14, 388.7], ["M9", 127.14, 398.7], ["M9", 137.14, 388.7], ["M9", 137.14, 398.7],
  ["M9", 177.14, 38.7], ["M9", 177.14, 48.7], ["M9", 187.14, 38.7], ["M9", 187.14, 48.7],
  ["M9", 177.14, 138.7], ["M9", 177.14, 148.7], ["M9", 187.14, 138.7], ["M9", 187.14, 148.7],
  ["M9", 177.14, 238.7], ["M9", 177.14, 248.7], ["M9", 187.14, 238.7], ["M9", 187.14, 248.7],
  ["M9", 177.14, 338.7], ["M9", 177.14, 348.7], ["M9", 187.14, 338.7], ["M9", 187.14, 348.7],
  ["M9", 227.14, 88.7], ["M9", 227.14, 98.7], ["M9", 237.14, 88.7], ["M9", 237.14, 98.7],
  ["M9", 227.14, 188.7], ["M9", 227.14, 198.7], ["M9", 237.14, 188.7], ["M9", 237.14, 198.7],
  ["M9", 227.14, 288.7], ["M9", 227.14, 298.7], ["M9", 237.14, 288.7], ["M9", 237.14, 298.7],
  ["M9", 227.14, 388.7], ["M9", 227.14, 398.7], ["M9", 237.14, 388.7], ["M9", 237.14, 398.7],
  ["M9", 277.14, 38.7], ["M9", 277.14, 48.7], ["M9", 287.14, 38.7], ["M9", 287.14, 48.7],
  ["M9", 277.14, 138.7], ["M9", 277.14, 148.7], ["M9", 287.14, 138.7], ["M9", 287.14, 148.7],
  ["M9", 277.14, 238.7], ["M9", 277.14, 248.7], ["M9", 287.14, 238.7], ["M9", 287.14, 248.7],
  ["M9", 277.14, 338.7], ["M9", 277.14, 348.7], ["M9", 287.14, 338.7], ["M9", 287.14, 348.7],
  ["M9", 327.14, 88.7], ["M9", 327.14, 98.7], ["M9", 337.14, 88.7], ["M9", 337.14, 98.7],
  ["M9", 327.14, 188.7], ["M9", 327.14, 198.7], ["M9", 337.14, 188.7], ["M9", 337.14, 198.7],
  ["M9", 327.14, 288.7], ["M9", 327.14, 298.7], ["M9", 337.14, 288.7], ["M9", 337.14, 298.7],
  ["M9", 327.14, 388.7], ["M9", 327.14, 398.7], ["M9", 337.14, 388.7], ["M9", 337.14, 398.7],
  ["M9", 377.14, 38.7], ["M9", 377.14, 48.7], ["M9", 387.14, 38.7], ["M9", 387.14, 48.7],
  ["M9", 377.14, 138.7], ["M9", 377.14, 148.7], ["M9", 387.14, 138.7], ["M9", 387.14, 148.7],
  ["M9", 377.14, 238.7], ["M9", 377.14, 248.7], ["M9", 387.14, 238.7], ["M9", 387.14, 248.7],
  ["M9", 377.14, 338.7], ["M9", 377.14, 348.7], ["M9", 387.14, 338.7], ["M9", 387.14, 348.7],
  ["M9", 427.14, 88.7], ["M9", 427.14, 98.7], ["M9", 437.14, 88.7], ["M9", 437.14, 98.7],
  ["M9", 427.14, 188.7], ["M9", 427.14, 198.7], ["M9", 437.14, 188.7], ["M9", 437.14, 198.7],
  ["M9", 427.14, 288.7], ["M9", 427.14, 298.7], ["M9", 437.14, 288.7], ["M9", 437.14, 298.7],
  ["M9", 427.14, 388.7], ["M9", 427.14, 398.7], ["M9", 437.14, 388.7], ["M9", 437.14, 398.7],
  ["M9", 477.14, 38.7], ["M9", 477.14, 48.7], ["M9", 487.14, 38.7], ["M9", 487.14, 48.7],
  ["M9", 477.14, 138.7], ["M9", 477.14, 148.7], ["M9", 487.14, 138.7], ["M9", 487.14, 148.7],
  ["M9", 477.14, 238.7], ["M9", 477.14, 248.7], ["M9", 487.14, 238.7], ["M9", 487.14, 248.7],
  ["M9", 477.14, 338.7], ["M9", 477.14, 348.7], ["M9", 487.14, 338.7], ["M9", 487.14, 348.7],
  ["M9", 527.14, 88.7], ["M9", 527.14, 98.7], ["M9", 537.14, 88.7], ["M9", 537.14, 98.7],
  ["M9", 527.14, 188.7], ["M9", 527.14, 198.7], ["M9", 537.14, 188.7], ["M9", 537.14, 198.7],
  ["M9", 527.14, 288.7], ["M9", 527.14, 298.7], ["M9", 537.14, 288.7], ["M9", 537.14, 298.7],
  ["M9", 527.14, 388.7], ["M9", 527.14, 398.7], ["M9", 537.14, 388.7], ["M9", 537.14, 398.7],
  ["M9", 577.14, 38.7], ["M9", 577.14, 48.7], ["M9", 587.14, 38.7], ["M9", 587.14, 48.7],
  ["M9", 577.14, 138.7], ["M9", 577.14, 148.7], ["M9", 587.14, 138.7], ["M9", 587.14, 148.7],
  ["M9", 577.14, 238.7], ["M9", 577.14, 248.7], ["M9", 587.14, 238.7], ["M9", 587.14, 248.7],
  ["M9", 577.14, 338.7], ["M9", 577.14, 348.7], ["M9", 587.14, 338.7], ["M9", 587.14, 348.7],
  ["M9", 627.14, 88.7], ["M9", 627.14, 98.7], ["M9", 637.14, 88.7], ["M9", 637.14, 98.7],
  ["M9", 627.14, 188.7], ["M9", 627.14, 198.7], ["M9", 637.14, 188.7], ["M9", 637.14, 198.7],
  ["M9", 627.14, 288.7], ["M9", 627.14, 298.7], ["M9", 637.14, 288.7], ["M9", 637.14, 298.7],
  ["M9", 627.14, 388.7], ["M9", 627.14, 398.7], ["M9", 637.14, 388.7], ["M9", 637.14, 398.7],
  ["M9", 677.14, 38.7], ["M9", 677.14, 48.7], ["M9", 687.14, 38.7], ["M9", 687.14, 48.7],
  ["M9", 677.14, 138.7], ["M9", 677.14, 148.7], ["M9", 687.14, 138.7], ["M9", 687.14, 148.7],
  ["M9", 677.14, 238.7], ["M9", 677.14, 248.7], ["M9", 687.14, 238.7], ["M9", 687.14, 248.7],
  ["M9", 677.14, 338.7], ["M9", 677.14, 348.7], ["M9", 687.14, 338.7], ["M9", 687.14, 348.7],
  ["M9", 727.14, 88.7], ["M9", 727.14, 98.7], ["M9", 737.14, 88.7], ["M9", 737.14, 98.7],
  ["M9", 727.14, 188.7], ["M9", 727.14, 198.7], ["M9", 737.14, 188.7], ["M9", 737.14, 198.7],
  ["M9", 727.14, 288.7], ["M9", 727.14, 298.7], ["M9", 737.14, 288.7], ["M9", 737.14, 298.7],
  ["M9", 727.14, 388.7], ["M9", 727.14, 398.7], ["M9", 737.14, 388.7], ["M9", 737.14, 398.7],
  ["M9", 777.14, 38.7], ["M9", 777.14, 48.7], ["M9", 787.14, 38.7], ["M9", 787.14, 48.7],
  ["M9", 777.14, 138.7], ["M9", 777.14, 148.7], ["M9", 787.14, 138.7], ["M9", 787.14, 148.7],
  ["M9", 777.14, 238.7], ["M9", 777.14, 248.7], ["M9", 787.14, 238.7], ["M9", 787.14, 248.7],
  ["M9", 777.14, 338.7], ["M9", 777.14, 348.7], ["M9", 787.14, 338.7], ["M9", 787.14, 348.7],
  ["M9", 827.14, 88.7], ["M9", 827.14, 98.7], ["M9", 837.14, 88.7], ["M9", 837.14, 98.7],
  ["M9", 827.14, 188.7], ["M9", 827.14, 198.7], ["M9", 837.14, 188.7], ["M9", 837.14, 198.7],
  ["M9", 827.14, 288.7], ["M9", 827.14, 298.7], ["M9", 837.14, 288.7], ["M9", 837.14, 298.7],
  ["M9", 827.14, 388.7], ["M9", 827.14, 398.7], ["M9", 837.14, 388.7], ["M9", 837.14, 398.7],
]

[files]
synth = "build/engine/synth/mla_engine.v"
def = "build/engine/results/asap7/engine/eco/6_final.def"
gds = "build/engine/results/asap7/engine/eco/6_final.gds"
