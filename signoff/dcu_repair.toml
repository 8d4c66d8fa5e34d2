include = "signoff/dcu_spare.limits.toml"
name = "dcu_repair"
design = "build/repair_eco/design.json"

[files]
synth = "build/repair_eco/synthesis/synth.v"
def = "build/repair/final.def"
gds = "build/repair/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/dcu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dcu_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/dcu_bist.sdc"]

# ports outside the interface budgets
[[timing.port]]
name = ["clk", "pclk", "rst_n", "presetn", "scan_in*", "scan_out*"]
modes = ["func", "bist"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# In shift the tester drives and strobes every port 2 ns from the edge.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# sram macros
[[macro]]
name = "fakeram7_128x64"
model = ["build/repair_eco/src/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["build/repair_eco/src/models/fakeram_256x128.sv"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into chains after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch joins the pclk flops of a chain to the clk flops after them"

# interface
[[allow]]
what = "constant_output"
names = ["apb_pready"]
reason = "every APB access takes two cycles, so apb_pready is tied high"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the registers are 32 bits wide and word aligned"

[[allow]]
what = "unread_input"
names = ["core_req_perms[4]", "core_req_perms[5]", "core_req_perms[6]", "core_req_perms[7]",
         "core_req_perms[8]", "core_req_perms[9]", "core_req_perms[10]", "core_req_perms[11]",
         "core_req_perms[12]", "core_req_perms[13]", "core_req_perms[14]"]
reason = "capability permission bits 14 to 4 are ignored"

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func", "bist"]
reason = "each reset port passes a two-flop synchronizer in its own domain before it acts"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.*", "u_core.*"]
to = ["u_config.*_sync.first*"]
gated_by = ["u_config.u_reset_bridge.*"]
reason = "handshake toggles, reset requests, Gray pointers and counters, and the BIST status pass two-flop synchronizers, which the reset bridge holds"

[[crossing]]
scheme = "qualified"
from = ["u_config.*", "u_core.*"]
reason = "configuration and command words are held until a synchronized toggle takes them, fault log words until the synchronized Gray pointer covers them, and BIST results until the synchronized done"

# power
[power]
workload = "test=workload"

# Bumps keep the package's 50 um pitch in two staggered rows at y = 23.06 and
# 73.06 um, VDD and VSS alternating along each. A bump's pad feeds the straps of its
# net within 7 um of its centre, each given as three points 6 um apart. Written by
# scripts/bump_sources.py.
sources.VDD = [["M9", 62.16, 17.06], ["M9", 62.16, 23.06], ["M9", 62.16, 29.06], ["M9", 67.16, 17.06],
               ["M9", 67.16, 23.06], ["M9", 67.16, 29.06], ["M9", 162.16, 17.06], ["M9", 162.16, 23.06],
               ["M9", 162.16, 29.06], ["M9", 167.16, 17.06], ["M9", 167.16, 23.06], ["M9", 167.16, 29.06],
               ["M9", 262.16, 17.06], ["M9", 262.16, 23.06], ["M9", 262.16, 29.06], ["M9", 267.16, 17.06],
               ["M9", 267.16, 23.06], ["M9", 267.16, 29.06], ["M9", 362.16, 17.06], ["M9", 362.16, 23.06],
               ["M9", 362.16, 29.06], ["M9", 367.16, 17.06], ["M9", 367.16, 23.06], ["M9", 367.16, 29.06],
               ["M9", 37.16, 67.06], ["M9", 37.16, 73.06], ["M9", 37.16, 79.06], ["M9", 42.16, 67.06],
               ["M9", 42.16, 73.06], ["M9", 42.16, 79.06], ["M9", 137.16, 67.06], ["M9", 137.16, 73.06],
               ["M9", 137.16, 79.06], ["M9", 142.16, 67.06], ["M9", 142.16, 73.06], ["M9", 142.16, 79.06],
               ["M9", 237.16, 67.06], ["M9", 237.16, 73.06], ["M9", 237.16, 79.06], ["M9", 242.16, 67.06],
               ["M9", 242.16, 73.06], ["M9", 242.16, 79.06], ["M9", 337.16, 67.06], ["M9", 337.16, 73.06],
               ["M9", 337.16, 79.06], ["M9", 342.16, 67.06], ["M9", 342.16, 73.06], ["M9", 342.16, 79.06]]
sources.VSS = [["M9", 9.66, 17.06], ["M9", 9.66, 23.06], ["M9", 9.66, 29.06], ["M9", 14.66, 17.06],
               ["M9", 14.66, 23.06], ["M9", 14.66, 29.06], ["M9", 19.66, 17.06], ["M9", 19.66, 23.06],
               ["M9", 19.66, 29.06], ["M9", 109.66, 17.06], ["M9", 109.66, 23.06], ["M9", 109.66, 29.06],
               ["M9", 114.66, 17.06], ["M9", 114.66, 23.06], ["M9", 114.66, 29.06], ["M9", 119.66, 17.06],
               ["M9", 119.66, 23.06], ["M9", 119.66, 29.06], ["M9", 209.66, 17.06], ["M9", 209.66, 23.06],
               ["M9", 209.66, 29.06], ["M9", 214.66, 17.06], ["M9", 214.66, 23.06], ["M9", 214.66, 29.06],
               ["M9", 219.66, 17.06], ["M9", 219.66, 23.06], ["M9", 219.66, 29.06], ["M9", 309.66, 17.06],
               ["M9", 309.66, 23.06], ["M9", 309.66, 29.06], ["M9", 314.66, 17.06], ["M9", 314.66, 23.06],
               ["M9", 314.66, 29.06], ["M9", 319.66, 17.06], ["M9", 319.66, 23.06], ["M9", 319.66, 29.06],
               ["M9", 84.66, 67.06], ["M9", 84.66, 73.06], ["M9", 84.66, 79.06], ["M9", 89.66, 67.06],
               ["M9", 89.66, 73.06], ["M9", 89.66, 79.06], ["M9", 94.66, 67.06], ["M9", 94.66, 73.06],
               ["M9", 94.66, 79.06], ["M9", 184.66, 67.06], ["M9", 184.66, 73.06], ["M9", 184.66, 79.06],
               ["M9", 189.66, 67.06], ["M9", 189.66, 73.06], ["M9", 189.66, 79.06], ["M9", 194.66, 67.06],
               ["M9", 194.66, 73.06], ["M9", 194.66, 79.06], ["M9", 284.66, 67.06], ["M9", 284.66, 73.06],
               ["M9", 284.66, 79.06], ["M9", 289.66, 67.06], ["M9", 289.66, 73.06], ["M9", 289.66, 79.06],
               ["M9", 294.66, 67.06], ["M9", 294.66, 73.06], ["M9", 294.66, 79.06]]

# The base keeps the outline, pins and supply mesh of release 1.0, so that a chip
# takes it in place of 1.0 or 1.1 without a change to its wiring.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["V8", "M9"]
reason = "the chip wires the repaired base in place of release 1.0, 1.1 or the spare-cell base; M8 is left out because the M7 straps every 2.7 um add M7-M8 vias inside 1.0's M8 straps, whose wires scripts/check_straps.py compares with 1.0's"

[[goal]]
figure = "core_width_um"
min = 368.49
max = 368.50

[[goal]]
figure = "core_height_um"
min = 92.06
max = 92.08
